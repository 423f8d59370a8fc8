# ===========================================================================
# __init__.py  Bit-accurate reference model of the estimator
# ===========================================================================
"""Bit-accurate reference model of the Cavansite power-profile estimator."""

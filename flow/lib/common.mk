# ===========================================================================
# common.mk  Synthesis settings shared by every level
# ===========================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export CORNER                  = WC

# The stock adder map (FAx1, HAxp5) gives slower adders than the gates
# that ABC maps by itself, so it is left empty.
export ADDER_MAP_FILE =

# LVT comes first, so flops, clock buffers, ties and taps are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# The quarter-wave cosine and reciprocal seed tables are read-only arrays
# that synthesis turns into logic, the largest 512 x 15 bits.
export SYNTH_MEMORY_MAX_BITS = 16384

#!/usr/bin/env python3
# ===========================================================================
# link_profile.py  Profiles of synthetic links through the model
# ===========================================================================
"""Estimate the profile of synthetic links with the nonlinearity in one step.

With --second-coeff the link turns into a second fiber type at step 16,
and the estimator's step tables are programmed for it unless
--reset-tables leaves them as in the base revision.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ppe_model import fp32, link, solver, tile  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", type=int, nargs="+", default=[0, 2, 13, 22, 31])
    parser.add_argument("--blocks", type=int, nargs="+", default=[1, 4])
    parser.add_argument("--gain", type=float, default=8.0)
    parser.add_argument("--noise", type=float, default=1.0)
    parser.add_argument("--disp-coeff", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--second-coeff", type=int, help="per-step dispersion of the second fiber")
    parser.add_argument("--second-weight", type=float, default=0.6, help="its relative nonlinear coefficient")
    parser.add_argument("--reset-tables", action="store_true")
    arguments = parser.parse_args()

    cumulative = nonlinear = offsets = weights = None
    if arguments.second_coeff is not None:
        cumulative, nonlinear = link.mixed_fiber(arguments.disp_coeff, arguments.second_coeff,
                                                 arguments.second_weight)
        if not arguments.reset_tables:
            offsets, weights = link.step_tables(arguments.disp_coeff, cumulative, nonlinear)

    print(f"{'step':>4}  {'blocks':>6}  {'peak at':>7}  {'peak':>7}  {'largest other':>13}  {'reason':>6}  {'iterations':>10}")
    for step in arguments.steps:
        for count in arguments.blocks:
            estimator = tile.Estimator([arguments.disp_coeff] * tile.TILES, offsets, weights)
            blocks = link.make_blocks(count, arguments.seed + step, arguments.disp_coeff, {step: arguments.gain},
                                      arguments.noise, cumulative, nonlinear)
            for index, block in enumerate(blocks):
                estimator.add_block(block, index == 0)
            result = solver.solve(estimator.gather_words())
            profile = np.array([fp32.to_float(value) for value in result["x"]])
            other = np.abs(np.delete(profile, step)).max()
            print(f"{step:>4}  {count:>6}  {int(np.argmax(profile)):>7}  {profile[step]:>7.3f}  {other:>13.3f}  "
                  f"{result['reason']:>6}  {result['iterations']:>10}")


if __name__ == "__main__":
    main()

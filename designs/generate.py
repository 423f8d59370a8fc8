#!/usr/bin/env python3
# ===========================================================================
# generate.py  Writes the design descriptions of the three levels
# ===========================================================================
"""Write designs/ppe_top.json, ppe_tile.json and ppe_solver.json from the RTL tree."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BENCH_FILES = ["tb/ppe_tb_tap_check.sv", "tb/ppe_tb_ring_check.sv", "tb/ppe_top_tb.sv"]
BENCH_RUNS = [
    "+test=regs",
    "+test=ring_reset",
    "+test=estimates",
    "+test=fullscale",
    "+test=capture",
    "+test=reset_phases",
    "+test=profile_cut +cut_last=9",
    "+test=profile_cut +cut_first=10",
    "+test=order",
    "+test=workload",
    "+test=loading",
    "+test=iterations",
]
MACROS = {
    "ppe_top": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "ppe_tile", "ppe_solver"],
    "ppe_tile": ["fakeram_256x64", "fakeregfile_128x64"],
    "ppe_solver": ["fakeram_256x64", "fakeregfile_128x64"],
}


def sources(folder):
    files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
    return [name for name in files if name.endswith("_pkg.sv")] + [name for name in files if not name.endswith("_pkg.sv")]


def description(level):
    common = sources("rtl")
    units = {"ppe_tile": sources("rtl/tile"), "ppe_solver": sources("rtl/solver"), "ppe_top": sources("rtl/top")}
    everything = common + units["ppe_tile"] + units["ppe_solver"] + units["ppe_top"]
    packages = [name for name in everything if name.endswith("_pkg.sv")]
    everything = packages + [name for name in everything if name not in packages]
    if level == "ppe_top":
        files = everything
        bench = {"top": "ppe_top_tb", "files": BENCH_FILES}
    else:
        # The block buffer wrapper is the top's alone
        files = [name for name in everything if name in common + units[level] and not name.endswith("ppe_sram_64x256.sv")]
        rest = [name for name in everything if name not in files]
        bench = {"top": "ppe_top_tb", "files": rest + BENCH_FILES, "instance": "dut.u_tile0" if level == "ppe_tile" else "dut.u_solver"}
    bench |= {"inc": [], "data": ["tests/cases/top"], "seconds": 40, "plusargs": BENCH_RUNS}
    figure = {"ppe_top": "bench_solve_cycles", "ppe_tile": "bench_tile_block_cycles", "ppe_solver": "bench_solve_cycles"}[level]
    return {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/ppe_model/__init__.py",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.sdc"]},
        "goal": {"figure": figure, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    stale = []
    for level in ("ppe_top", "ppe_tile", "ppe_solver"):
        path = ROOT / "designs" / f"{level}.json"
        text = json.dumps(description(level), indent=2) + "\n"
        if "--check" in sys.argv:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print("design descriptions out of date: " + " ".join(stale) + " (run python3 designs/generate.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# top_unit_mutants.py  Show that the top unit testbenches catch faults
# ===========================================================================

"""Runs each unit testbench of the top level on copies of rtl/top with one
known fault each. Every fault must make its testbench fail. Exits non-zero
when a fault is not applied or survives."""

import os
import shutil
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(REPO, "build", "top", "mutants")

# (testbench, file, original text, faulty text, fault)
MUTANTS = [
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "abort_pending <= out_packet;", "abort_pending <= 1'b0;",
     "no ABORT after a short reset"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "decode_state <= in_packet ? DECODE_DISCARD : DECODE_HEADER;", "decode_state <= DECODE_HEADER;",
     "rest of a cut packet decoded"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "end else if (response_valid) begin", "end else if (response_valid & ~profile_pending) begin",
     "PROFILE ahead of a pending response"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "(owner != OWNER_FORWARD) & engine_idle;", "(owner != OWNER_FORWARD);",
     "foreign packet ahead of a response"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "      if (boundary) begin", "      if (owner == OWNER_NONE) begin",
     "next packet chosen while cfg_out is stalled"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "in_packet <= ~cfg_in_tlast;", "in_packet <= 1'b0;",
     "input framing not kept"),
    ("ppe_ring_stop_tb", "ppe_ring_buffer.sv",
     "in_ready  <= (level_next != 2'd2) & ~hold;", "in_ready  <= (level_next != 2'd2);",
     "ready during reset"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "assign framing_kept = ~hold | framing_match;", "assign framing_kept = ~hold;",
     "framing cleared by every reset"),
    ("ppe_ring_stop_tb", "ppe_ring_stop.sv",
     "assign framing_kept = ~hold | framing_match;", "assign framing_kept = 1'b1;",
     "framing kept through the power-up reset"),
    ("ppe_ring_stop_tb", "ppe_request_engine.sv",
     "ANSWER_TIMEOUT = 4'd12;", "ANSWER_TIMEOUT = 4'd4;",
     "answer window too short"),
    ("ppe_ring_stop_tb", "ppe_request_engine.sv",
     "end else if (opcode_write & (data_words != count_words)) begin", "end else if (1'b0) begin",
     "WRITE length not checked"),
    ("ppe_capture_tb", "ppe_capture.sv",
     "assign beat_position = beat_first ? 6'd0 : burst_count;", "assign beat_position = burst_count;",
     "first beat does not restart the count"),
    ("ppe_capture_tb", "ppe_capture.sv",
     "assign block_lost       = capturing & (~beat_valid | beat_first);",
     "assign block_lost       = capturing & ~beat_valid;",
     "abandon by a first beat not counted"),
    ("ppe_capture_tb", "ppe_capture.sv",
     "(beat_position == 6'd0) & enable & buffer_free;", "(beat_position == 6'd0) & enable;",
     "capture into a full buffer"),
    ("ppe_capture_tb", "ppe_sequencer.sv",
     "replay_done & (replay_count == 4'd8);", "replay_done & (replay_count == 4'd7);",
     "buffer freed after the eighth replay"),
    ("ppe_capture_tb", "ppe_replay.sv",
     "read_gap <= ~read_gap;", "read_gap <= 1'b0;",
     "replay beat every cycle"),
    ("ppe_sequencer_tb", "ppe_sequencer.sv",
     "& ~gather_pending & ~gather_running;", "& ~gather_pending;",
     "accumulation during a gather"),
    ("ppe_sequencer_tb", "ppe_sequencer.sv",
     "gather_pending & ~gather_running & ~solve_busy_q;", "gather_pending & ~gather_running;",
     "gather while the solver is busy"),
    ("ppe_sequencer_tb", "ppe_sequencer.sv",
     "blocks_target <= (blocks_setting == 16'd0) ? 16'd1 : blocks_setting;", "blocks_target <= blocks_setting;",
     "BLOCKS of 0 not taken as 1"),
]


def main():
    survivors = 0
    for number, (bench, name, original, faulty, fault) in enumerate(MUTANTS):
        folder = os.path.join(WORK, str(number))
        rtl = os.path.join(folder, "rtl")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(REPO, "rtl", "top"), rtl)
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print(f"MUTANT {number} NOT APPLIED: {fault}")
            survivors += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(original, faulty))
        environment = dict(os.environ, TOP_RTL=rtl, TOP_WORK=os.path.join(folder, "work"))
        result = subprocess.run([os.path.join(REPO, "tb", "unit", "top_unit_bench.sh"), bench],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        killed = result.returncode != 0 and "BENCH PASS" not in result.stdout
        errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
        first = errors[0] if errors else "(no ERROR line)"
        print(f"MUTANT {number} {'killed' if killed else 'SURVIVED'} by {bench}: {fault}: {first}")
        if not killed:
            survivors += 1
    print(f"{len(MUTANTS) - survivors} killed, {survivors} survived")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes copies of rtl/ that carry one mutant each, most of them sign-off's, for bad-input runs of
the bench and for the equivalence proof of a mutant that no bench can tell apart.

usage: mutant_copies.py OUT [NAME...]   (OUT/NAME/rtl/ for each name, all names by default)
       mutant_copies.py --list
"""

import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name: (sign-off's change, [(file, text, replacement)]); each text must occur exactly once
MUTANTS = {
    "sync_stage1_falling": (
        "rtl/sync_cell.v:11: clk inverted at pin CLK of u_core.u_in_fifo.g_sync[2].u_wr_to_rd.u_stage1",
        [
            ("sync_cell.v",
             "module sync_cell (\n",
             "module sync_cell #(\n    parameter STAGE1_FALLING = 0\n) (\n"),
            ("sync_cell.v",
             "        .CLK     (clk),\n        .RESET_B (rst_n),\n        .D       (d),",
             "        .CLK     (STAGE1_FALLING ? ~clk : clk),\n        .RESET_B (rst_n),\n        .D       (d),"),
            # only bit 2 of the input FIFO's write pointer, the one of width 46
            ("cdc_fifo.v",
             "            sync_cell u_wr_to_rd (",
             "            sync_cell #(\n                .STAGE1_FALLING (WIDTH == 46 && bit_index == 2)\n"
             "            ) u_wr_to_rd ("),
        ],
    ),
    "core_reset_bypass_inverted": (
        "rtl/reset_mux.v:9: u_core.u_core_reset_sync.u_bypass.select inverted at pin S",
        [
            ("fll_core.v",
             "        .arst_n    (rst_n),\n        .test_mode (test_mode),",
             "        .arst_n    (rst_n),\n        .test_mode (~test_mode),"),
        ],
    ),
    "disc_gate_open": (
        "rtl/clock_gate.v:9: u_core.u_disc.u_clock_gate.enable stuck at 1 at pin GATE",
        [
            ("discriminator.v",
             ".enable      (cg_force | frame_start | sq_valid | frame_done | !disc_idle),",
             ".enable      (1'b1),"),
        ],
    ),
    "frame_start_every_group": (
        "rtl/fft_engine.v:536: 's5_valid & (s5_pass == 3'd7)' stuck at 1, in the logic of frame_start",
        [
            ("fft_engine.v",
             "frame_start <= s5_valid & (s5_pass == 3'd7) & (s5_group == 6'd0);",
             "frame_start <= s5_group == 6'd0;"),
        ],
    ),
    # Sign-off's mutant inverts the constant of the ST_IDLE item in the decode of element alone,
    # so that item matches ST_CLEAR. In ST_CLEAR that branch holds element, as ST_CLEAR does,
    # because start_ok needs ST_IDLE; in ST_IDLE element takes the default item's update.
    "bist_element_start": (
        "rtl/mbist.v:94: bit 0 of a constant inverted in 'if (bist_start && start_ok) begin', "
        "in the logic of u_core.u_mbist.element",
        [
            ("mbist.v",
             "                ST_IDLE: begin\n"
             "                    if (bist_start && start_ok) begin\n"
             "                        state <= ST_MARCH;\n"
             "                        phase_b <= 1'b0;\n"
             "                        element <= 3'd0;\n",
             "                ST_IDLE: begin\n"
             "                    if (drain_count == DRAIN_LAST) begin\n"
             "                        element <= 3'd0;\n"
             "                    end\n"
             "                    if (bist_start && start_ok) begin\n"
             "                        state <= ST_MARCH;\n"
             "                        phase_b <= 1'b0;\n"),
        ],
    ),
    # not one of sign-off's: the fault that the functional test pattern leaves undetected, which
    # the zero window of the reset_core run shows in Z alone
    "loop_zero_input_stuck": (
        "rtl/freq_loop.v: res_zero stuck at 0 at the input of the loop's zero register",
        [
            ("freq_loop.v",
             "zero <= res_zero | loop_hold;",
             "zero <= loop_hold;"),
        ],
    ),
    # caught by the bench; the proof job must find it
    "bist_element_step": (
        "rtl/mbist.v:110: bit 0 of 'element + 3'd1' stuck at 0, in the logic of u_core.u_mbist.element",
        [
            ("mbist.v",
             "element <= element + 3'd1;",
             "element <= (element + 3'd1) & 3'b110;"),
        ],
    ),
}


def write_copy(out, name):
    rtl = out / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for file_name, text, replacement in MUTANTS[name][1]:
        path = rtl / file_name
        source = path.read_text()
        count = source.count(text)
        if count != 1:
            raise SystemExit(f"{name}: the text to change occurs {count} times in rtl/{file_name}")
        path.write_text(source.replace(text, replacement))
    print(f"{name}: {rtl} ({MUTANTS[name][0]})")


def main(argv):
    if argv == ["--list"]:
        for name, (change, _) in MUTANTS.items():
            print(f"{name}: {change}")
        return 0
    if not argv:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    out = Path(argv[0])
    names = argv[1:] or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        print(f"unknown mutant: {' '.join(unknown)}", file=sys.stderr)
        return 2
    for name in names:
        write_copy(out, name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

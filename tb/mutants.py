"""Copies rtl/ to a scratch folder with one of sign-off's surviving mutants applied.

python3 tb/mutants.py NUMBER FOLDER [--rtl DIR]
"""

import argparse
import os
import shutil
import sys

PARTS = range(8)


def instances(path):
    """The instance of path in every partition, for $sformatf("%m") inside {...}."""
    return ", ".join('"cfe_tb.dut.u_part%d.%s"' % (part, path) for part in PARTS)


def picked(path):
    return 'bit picked; initial picked = $sformatf("%%m") inside {%s}; ' % instances(path)


# Survivors and the partition mutants that our bench catches: file, edits as (line, text on that
# line, its replacement), sign-off's description. Sign-off changes some in one instance only, and
# the copy then picks those instances by name. A partition mutant of lane 0 or lane 1 is in that
# lane of every partition.
MUTANTS = {
    6: ("cfe_reset_window.sv",
        [(33, "assign clear_pointer = active && age_q[CLEAR_AGE-2];",
          picked("u_lane1.u_elastic_buffer.u_write_window")
          + "assign clear_pointer = active && (age_q[CLEAR_AGE-2] || picked);")],
        "age_q[2] stuck at 1 in clear_pointer of lane 1's write window, in every partition"),
    7: ("cfe_lane_capture.sv",
        [(33, "assign word_valid = valid_q & enabled_q;",
          picked("u_lane0.u_capture") + "assign word_valid = valid_q & (enabled_q || picked);")],
        "enabled_q stuck at 1 in lane 0's capture, in every partition"),
    8: ("cfe_deskew_control.sv", [(158, "(flit_broken & (word_index != '0))", "(flit_broken & 1'b1)")],
        "word_index != '0 stuck at 1 in broken_now"),
    10: ("cfe_reset_sync.sv",
         [(11, "logic stage2_q;", "logic stage2_q; " + picked("u_lane0.u_lane_reset_sync")),
          (17, "stage2_q <= 1'b0;", "stage2_q <= picked ? stage1_q : 1'b0;")],
         "lane 0's stage2_q not cleared by the reset, so the lane reset waits for the next lane clock edge"),
    14: ("cfe_lane.sv",
         [(149, "rx_os_info <= {buffer_entry[39:32], buffer_entry[15:8]};",
           "rx_os_info <= {buffer_entry[39:32], buffer_entry[15:8]} & ((LOCAL_LANE == 0) ? 16'h7FFF : 16'hFFFF);")],
         "lane 0's rx_os_info[15] stuck at 0"),
    19: ("cfe_fec_combine.sv", [(93, "|(parts_q & ~share_valid_q)", "|(parts_q & ~(share_valid_q | PARTS'(8'h80)))")],
         "partition 7's share counted as present in shares_missing"),
    22: ("cfe_lane_capture.sv",
         [(33, "assign word_valid = valid_q & enabled_q;",
           'bit picked; initial picked = $sformatf("%m") == "cfe_tb.dut.u_part0.u_lane0.u_capture"; '
           + "assign word_valid = valid_q & (enabled_q || picked);")],
         "enabled_q stuck at 1 in valid_q & enabled_q of lane 0's capture in partition 0"),
    30: ("cfe_fec_share.sv",
         [(276, "first_choices[s][code] = FIRST_WEIGHTS[lane_number][code][s];",
           "first_choices[s][code] = FIRST_WEIGHTS[lane_number][code][s] | ((lane == 1 && code == 1 && s == 0) ? 8'h01 : 8'h00);")],
         "bit 0 of lane 1's first-word weight of class 0 at x2 stuck at 1"),
    96: ("cfe_descrambler.sv",
         [(134, "end else if (in_btype != BTYPE_IDLE) begin",
           "end else if (in_btype != BTYPE_IDLE || lane_number[0]) begin")],
         "lane 1 takes a word of the reserved block type for an ordered set"),
    102: ("cfe_sync.sv",
          [(12, "logic [WIDTH-1:0] stage2_q;",
            "logic [WIDTH-1:0] stage2_q; " + picked("u_lane0.u_elastic_buffer.u_writer_window_sync")),
           (16, "stage2_q <= stage1_q;", "stage2_q <= picked ? '0 : stage1_q;")],
          "stage2_q stuck at 0 in lane 0's writer window synchronizer, so the reader never sees the window"),
    103: ("cfe_deskew_fifo.sv",
          [(42, "logic        seeking_q;", "logic        seeking_q; " + picked("u_lane0.u_deskew")),
           (68, ".enable   (store && (write_index_q == index_t'(i))),",
            ".enable   ((store || (i == 4 && picked)) && (write_index_q == index_t'(i))),")],
          "lane 0's deskew entry 4 written in every cycle that the write pointer is at it, push or not"),
    107: ("cfe_reg_block.sv", [(98, "core_in_reset & age_q[CLEAR_AGE-1]", "!core_in_reset & age_q[CLEAR_AGE-1]")],
          "core_in_reset inverted in clear_answer"),
    108: ("cfe_reset_window.sv",
          [(28, "in_reset_q <= !rst_n;",
            'in_reset_q <= ($sformatf("%m") == "cfe_tb.dut.u_part5.u_lane1.u_elastic_buffer.u_read_window") || !rst_n;')],
          "in_reset_q stuck at 1 in the read window of lane 11's elastic buffer"),
}


def apply(number, folder, rtl):
    name, edits, description = MUTANTS[number]
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder)
    path = os.path.join(folder, name)
    with open(path) as stream:
        lines = stream.readlines()
    for line, before, after in edits:
        if before not in lines[line - 1]:
            sys.exit("mutant %d: %s line %d no longer reads '%s'" % (number, name, line, before))
        lines[line - 1] = lines[line - 1].replace(before, after)
    with open(path, "w") as stream:
        stream.writelines(lines)
    print("mutant %d in %s: %s line %d, %s" % (number, folder, name, edits[-1][0], description))


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/mutants.py")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("folder")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    apply(args.number, args.folder, args.rtl)


main()

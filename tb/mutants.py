"""Copies rtl/ to a scratch folder with one of sign-off's surviving mutants applied.

python3 tb/mutants.py NUMBER FOLDER [--rtl DIR]
"""

import argparse
import os
import shutil
import sys

ODD_LANE_WRITE_WINDOWS = ", ".join('"cfe_tb.dut.u_part%d.u_lane1.u_elastic_buffer.u_write_window"' % part
                                  for part in range(8))

# Survivors: file, line, text on that line, its replacement, sign-off's description. Sign-off
# changes some in one instance only, and the copy then picks those instances by name.
MUTANTS = {
    6: ("cfe_reset_window.sv", 33, "assign clear_pointer = active && age_q[CLEAR_AGE-2];",
        'bit picked; initial picked = $sformatf("%%m") inside {%s}; ' % ODD_LANE_WRITE_WINDOWS
        + "assign clear_pointer = active && (age_q[CLEAR_AGE-2] || picked);",
        "age_q[2] stuck at 1 in clear_pointer of lane 1's write window, in every partition"),
    8: ("cfe_deskew_control.sv", 98, "(flit_broken & (word_index != '0))", "(flit_broken & 1'b1)",
        "word_index != '0 stuck at 1 in broken_now"),
    19: ("cfe_fec_combine.sv", 93, "|(parts_q & ~share_valid_q)", "|(parts_q & ~(share_valid_q | PARTS'(8'h80)))",
         "partition 7's share counted as present in shares_missing"),
    104: ("cfe_reg_block.sv", 98, "core_in_reset & age_q[CLEAR_AGE-1]", "!core_in_reset & age_q[CLEAR_AGE-1]",
          "core_in_reset inverted in clear_answer"),
    106: ("cfe_reset_window.sv", 28, "in_reset_q <= !rst_n;",
          'in_reset_q <= ($sformatf("%m") == "cfe_tb.dut.u_part5.u_lane1.u_elastic_buffer.u_read_window") || !rst_n;',
          "in_reset_q stuck at 1 in the read window of lane 11's elastic buffer"),
}


def apply(number, folder, rtl):
    name, line, before, after, _ = MUTANTS[number]
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder)
    path = os.path.join(folder, name)
    with open(path) as stream:
        lines = stream.readlines()
    if before not in lines[line - 1]:
        sys.exit("mutant %d: %s line %d no longer reads '%s'" % (number, name, line, before))
    lines[line - 1] = lines[line - 1].replace(before, after)
    with open(path, "w") as stream:
        stream.writelines(lines)
    print("mutant %d in %s: %s line %d, %s" % (number, folder, name, line, MUTANTS[number][4]))


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/mutants.py")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("folder")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    apply(args.number, args.folder, args.rtl)


main()

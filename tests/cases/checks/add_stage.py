#!/usr/bin/env python3
"""Copy of an RTL folder with one more pipeline stage between the accumulator and the result register."""
import argparse
import os
import re
import shutil
import sys

# Accumulator outputs as the datapath connects them
OUTPUTS = [("out_valid", "accum_valid"), ("out_ctrl", "accum_ctrl"), ("out_closed", "accum_closed"),
           ("out_sum", "accum_sum")]

DECLARATIONS = """\
  logic                              accum_valid_early;
  chunk_ctrl_t                       accum_ctrl_early;
  logic [LANES-1:0][31:0]            accum_closed_early;
  logic [LANES-1:0][SLOTS-2:0][31:0] accum_sum_early;

"""

# The stage holds with the result register, so split holds and stalls still
# line up, and every result leaves one cycle later than in the original.
STAGE = """
  // extra stage in front of the result register
  always_ff @(posedge clk) begin
    if (rst) begin
      accum_valid <= 1'b0;
    end else if (!stall_result) begin
      accum_valid <= accum_valid_early;
    end
    if (!stall_result) begin
      accum_ctrl <= accum_ctrl_early;
      accum_closed <= accum_closed_early;
      accum_sum <= accum_sum_early;
    end
  end
"""


def replace_once(text, pattern, make, path):
    text, count = re.subn(pattern, make, text)
    if count != 1:
        sys.exit(f"add_stage: {path} does not hold exactly one match of {pattern}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--out", required=True, help="new RTL folder, replaced if it exists")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.rtl, "datapath.sv")):
        sys.exit(f"add_stage: no datapath.sv in {args.rtl}")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)

    path = os.path.join(args.out, "datapath.sv")
    with open(path) as handle:
        text = handle.read()

    # accumulator outputs onto the early nets
    for port, net in OUTPUTS:
        text = replace_once(text, rf"(\.{port}\s*)\({net}\)", lambda match, net=net: f"{match.group(1)}({net}_early)",
                            path)
    text = replace_once(text, r"\n  accum u_accum \(", lambda match: "\n" + DECLARATIONS + "  accum u_accum (", path)

    # stage in front of the result
    text = replace_once(text, r"\n  // result register and port\n",
                        lambda match: STAGE + "\n  // result register and port\n", path)

    with open(path, "w") as handle:
        handle.write(text)
    print(f"add_stage: {args.out}/datapath.sv has one more stage between the accumulator and the result register")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a copy of one RTL module with a sign-off mutant applied."""

import argparse
import pathlib
import re
import sys

# Each mutant is the module's file and exact text edits, each of which must
# match once. The "visible" twins change an output on purpose, so that every
# proof can be seen to fail.
MUTANTS = {
    "13": ("rtl/doa_cfloat_mul.sv", "doa_cfloat_mul", [
        ("if (is_empty || exp_sum < -13'sd512) begin",
         "if (is_empty || $signed({exp_sum[12:10], 1'b1, exp_sum[8:0]}) < -13'sd512) begin"),
    ]),
    "13-visible": ("rtl/doa_cfloat_mul.sv", "doa_cfloat_mul", [
        ("if (is_empty || exp_sum < -13'sd512) begin",
         "if (is_empty || exp_sum < -13'sd511) begin"),
    ]),
    "90": ("rtl/doa_lane.sv", "doa_lane", [
        ("      {rounded1_fits, rounded1_sign, rounded1_top} <= shift_for_rounding(result1[37:0], distance);\n",
         "      {rounded1_sign, rounded1_top} <= 21'(shift_for_rounding(result1[37:0], distance));\n"),
        ("      {rounded2_fits, rounded2_sign, rounded2_top} <= shift_for_rounding(result2[37:0], distance);\n    end\n",
         "      {rounded2_fits, rounded2_sign, rounded2_top} <= shift_for_rounding(result2[37:0], distance);\n    end\n"
         "    rounded1_fits <= 1'(shift_for_rounding(result1[37:0], distance) >> 21);\n"),
    ]),
    "90-visible": ("rtl/doa_lane.sv", "doa_lane", [
        ("      {rounded1_fits, rounded1_sign, rounded1_top} <= shift_for_rounding(result1[37:0], distance);\n",
         "      {rounded1_fits, rounded1_sign, rounded1_top} <= 22'(shift_for_rounding(result1[37:0], distance) | 22'h200000);\n"),
    ]),
    "90-reset": ("rtl/doa_lane.sv", "doa_lane", [
        ("      row_write <= 1'b0;\n", "      row_write <= 1'b1;\n"),
    ]),
    "97": ("rtl/doa_lane.sv", "doa_lane", [
        ("      operand_a2 <= multiplicand2;\n", ""),
        ("      operand_b4 <= multiplier4;\n    end\n",
         "      operand_b4 <= multiplier4;\n    end\n    operand_a2 <= multiplicand2;\n"),
    ]),
    "97-visible": ("rtl/doa_lane.sv", "doa_lane", [
        ("      operand_b2 <= multiplier2;\n", ""),
        ("      operand_b4 <= multiplier4;\n    end\n",
         "      operand_b4 <= multiplier4;\n    end\n    operand_b2 <= multiplier3;\n"),
    ]),
    "99": ("rtl/doa_lane_control.sv", "doa_lane_control", [
        ("end else if (project_start) begin\n      jacobi_mode  <= 1'b0;",
         "end else if (project_start) begin\n      jacobi_mode  <= 1'b1;"),
    ]),
    "99-visible": ("rtl/doa_lane_control.sv", "doa_lane_control", [
        ("end else if (jacobi_start) begin\n      jacobi_mode <= 1'b1;\n      list_active <= 1'b1;",
         "end else if (jacobi_start) begin\n      jacobi_mode <= 1'b1;\n      project_mode <= 1'b1;\n      list_active <= 1'b1;"),
    ]),
    "100": ("rtl/doa_lane_control.sv", "doa_lane_control", [
        ("      op_column    <= '0;\n    end\n  end\n",
         "    end\n    if (!stream_beat) begin\n      op_column <= '0;\n    end\n  end\n"),
    ]),
    "100-visible": ("rtl/doa_lane_control.sv", "doa_lane_control", [
        ("      op_column    <= stream_column;\n", "      op_column    <= '0;\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rename", help="module name of the copy")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--wrapper", help="a wrapper of the module, copied to instantiate the renamed copy")
    parser.add_argument("--wrapper-output")
    args = parser.parse_args()
    if bool(args.wrapper) != bool(args.wrapper_output) or (args.wrapper and not args.rename):
        sys.exit("mutate: --wrapper needs --wrapper-output and --rename")

    path, module, edits = MUTANTS[args.mutant]
    text = pathlib.Path(path).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {path}: edit of mutant {args.mutant} matches {count} times, not once")
        text = text.replace(old, new)

    if args.rename:
        header = f"module {module} "
        if text.count(header) != 1:
            sys.exit(f"mutate: {path}: module {module} not found once")
        text = text.replace(header, f"module {args.rename} ")

    pathlib.Path(args.output).write_text(text)

    if args.wrapper:
        wrapper = pathlib.Path(args.wrapper).read_text()
        names = re.findall(r"^module (\w+)", wrapper, re.MULTILINE)
        instances = re.findall(rf"^  {module} (?=(?:#\(|u_))", wrapper, re.MULTILINE)
        if len(names) != 1 or len(instances) != 1:
            sys.exit(f"mutate: {args.wrapper}: needs one module and one instance of {module}")
        wrapper = re.sub(rf"^module {names[0]}\b", f"module {names[0]}_mutant", wrapper, flags=re.MULTILINE)
        wrapper = re.sub(rf"^  {module} ", f"  {args.rename} ", wrapper, flags=re.MULTILINE)
        pathlib.Path(args.wrapper_output).write_text(wrapper)


if __name__ == "__main__":
    main()

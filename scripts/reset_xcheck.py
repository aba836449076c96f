#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

SRAM_MACROS = (
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
)


def sram_models(kit):
    files = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    return files + [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in SRAM_MACROS]


def read_file_list(path, root):
    files = []
    with open(path) as file_list:
        for line in file_list:
            line = line.strip()
            if line and not line.startswith("#"):
                files.append(os.path.join(root, line))
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check: no control output unknown after rst_n.")
    parser.add_argument("--design", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--files", default="rtl/files.f",
                        help="RTL file list, its paths from the repository root")
    parser.add_argument("--netlist", default="build/synth/epu_chip.v")
    parser.add_argument("--out", default="build/reset_xcheck")
    parser.add_argument("--simulator", required=True,
                        help="command that takes the argument file as its last word")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

    # The RTL instantiates two kit cells and the pads, which the designers'
    # cell file models. A netlist takes the kit's own cell and pad models.
    if args.design == "rtl":
        design = [os.path.join(root, "tb", "cells", "sg13g2_sim_cells.sv")]
        design += read_file_list(args.files, root)
    else:
        design = [
            f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
            f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
            f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
            os.path.join(root, "tests", "scan", "bondpad_70x70.v"),
            os.path.abspath(args.netlist),
        ]
    sources = sram_models(kit) + design + [os.path.join(root, "tests", "reset", "reset_xcheck_tb.sv")]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit("reset xcheck: missing " + ", ".join(missing))

    out = os.path.join(args.out, args.design)
    os.makedirs(out, exist_ok=True)
    argument_file = os.path.join(out, "xcheck.f")
    with open(argument_file, "w") as arguments:
        arguments.write("+define+FUNCTIONAL\n")
        for path in sources:
            arguments.write(os.path.normpath(path) + "\n")

    log_path = os.path.join(out, "xcheck.log")
    command = shlex.split(args.simulator) + [argument_file]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        log.write(run.stdout)
    lines = run.stdout.splitlines()
    results = [line for line in lines if line.startswith("reset xcheck:")]
    print("\n".join(results))

    if run.returncode != 0 or "reset xcheck: PASS" not in "\n".join(results):
        print("\n".join(line for line in lines[-20:] if line not in results))
        print(f"reset xcheck: FAIL on the {args.design} (simulator exit {run.returncode}, log {log_path})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CHAINS = 4
KINDS = ("rise", "fall", "lockup")
SRAM_MACROS = (
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
)


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as chains_file:
        for number, line in enumerate(chains_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[3] not in KINDS:
                sys.exit(f"{path}:{number}: expected 'chain order instance kind'")
            chain, order, instance, kind = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if order != len(chains[chain]):
                sys.exit(f"{path}:{number}: chain {chain} order {order} out of sequence")
            chains[chain].append((instance, kind))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def check_first_stages(chain, elements):
    # A synchroniser's first stage must feed a flop, never a lockup latch
    # or the scan_out pad.
    for position, (instance, _) in enumerate(elements):
        if re.search(r"(^|\.)stage1(\$|$)", instance.replace("\\", "")):
            following = elements[position + 1][1] if position + 1 < len(elements) else "scan_out"
            if following not in ("rise", "fall"):
                sys.exit(f"chain {chain}: first stage {instance} feeds a {following}")


def shift_length(elements):
    # Only rising-edge flops add a cycle. A falling-edge flop stands at the
    # head of its chain and takes scan_in in the cycle it is driven.
    kinds = [kind for _, kind in elements]
    flops = [kind for kind in kinds if kind != "lockup"]
    if "fall" in flops[flops.count("fall"):]:
        sys.exit("a falling-edge flop follows a rising-edge flop, which loses a bit in shift")
    if kinds[-1] == "lockup":
        sys.exit("a chain ends on a lockup latch")
    return kinds.count("rise")


def model_files(kit):
    files = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    files += [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in SRAM_MACROS]
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of the stitched netlist against its chains file.")
    parser.add_argument("--netlist", default="build/place/epu_chip.v")
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--simulator", required=True,
                        help="command that takes the argument file as its last word")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    lengths = []
    for chain in range(CHAINS):
        elements = chains[chain]
        flops = sum(kind != "lockup" for _, kind in elements)
        lockups = len(elements) - flops
        check_first_stages(chain, elements)
        lengths.append(shift_length(elements))
        print(f"scan shift: chain {chain}, {flops} flops, {lockups} lockup latches, "
              f"shift length {lengths[-1]}, ends on {elements[-1][0]}")

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, "..", "tests", "scan")
    sources = model_files(kit) + [
        os.path.join(bench, "bondpad_70x70.v"),
        os.path.abspath(args.netlist),
        os.path.join(bench, "scan_shift_tb.sv"),
    ]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit("scan shift: missing " + ", ".join(missing))

    os.makedirs(args.out, exist_ok=True)
    argument_file = os.path.join(args.out, "shift.f")
    with open(argument_file, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in sources:
            out.write(os.path.normpath(path) + "\n")
        for chain, length in enumerate(lengths):
            out.write(f"+shift_length{chain}={length}\n")

    log_path = os.path.join(args.out, "shift.log")
    command = shlex.split(args.simulator) + [argument_file]
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    lines = run.stdout.splitlines()
    results = [line for line in lines if line.startswith("scan shift:")]
    print("\n".join(results))

    if run.returncode != 0 or f"scan shift: PASS, {CHAINS} chains" not in results:
        print("\n".join(line for line in lines[-20:] if line not in results))
        print(f"scan shift: FAIL (simulator exit {run.returncode}, log {log_path})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

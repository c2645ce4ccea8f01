#!/usr/bin/env python3
"""Summarize the out-of-context run of the core and check the history RAM mapping."""
import argparse
import collections
import json
import re
import sys

BUDGET = {"LUT4": 4000 + 12000 + 8000 + 4400 + 6000, "DP16KD": 96 + 4 + 8, "MULT18X18D": 96 + 12 + 4}


def fail(message):
    print(f"ooc_summary: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            netlist = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        fail(str(error))

    module = netlist["modules"].get("eq_core")
    if module is None:
        fail("eq_core is missing from the netlist")
    counts = collections.Counter(cell["type"] for cell in module["cells"].values())

    # every history copy is six block RAMs and nothing else
    copies = collections.Counter()
    for name, cell in module["cells"].items():
        match = re.match(r"(.*history\.copies\[\d\]\.ram)\.", name)
        if match:
            copies[(match.group(1), cell["type"])] += 1
    problems = []
    names = sorted({name for name, _ in copies})
    if len(names) != 16:
        problems.append(f"{len(names)} history copies found, 16 expected")
    for name in names:
        blocks = copies[(name, "DP16KD")]
        other = {kind: count for (copy, kind), count in copies.items() if copy == name and kind != "DP16KD"}
        if blocks != 6:
            problems.append(f"{name}: {blocks} DP16KD")
        if any(kind.startswith("TRELLIS_DPR") for kind in other):
            problems.append(f"{name}: LUT RAM {other}")
    lut_ram = sum(count for kind, count in counts.items() if kind.startswith("TRELLIS_DPR"))

    lut = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 2 * lut_ram
    print(f"LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)} (LUTs counted {lut}, budget {BUDGET['LUT4']})")
    print(f"TRELLIS_FF {counts.get('TRELLIS_FF', 0)}, PFUMX {counts.get('PFUMX', 0)}, L6MUX21 {counts.get('L6MUX21', 0)}")
    print(f"DP16KD {counts.get('DP16KD', 0)} (budget {BUDGET['DP16KD']}), LUT RAM {lut_ram}")
    print(f"MULT18X18D {counts.get('MULT18X18D', 0)} (budget {BUDGET['MULT18X18D']})")
    print(f"history copies {len(names)}, each six DP16KD and no LUT RAM: {'yes' if not problems else 'no'}")

    # only the figures after routing count; the estimate after placement comes first
    routed = log.partition("Info: Routing complete.")
    if not routed[1]:
        fail("routing did not complete, so the log holds only the estimate after placement")
    frequency = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", routed[2])
    if not frequency:
        fail("no clock frequency after routing in the nextpnr log")
    for clock, value, verdict, target in frequency:
        print(f"clock {clock}: {value} MHz, {verdict} at {target} MHz")
    paths = re.findall(r"Info: Critical path report for clock '[^']+' \(posedge -> posedge\):\n(.*?)\n\n", log, re.S)
    if paths:
        lines = paths[-1].splitlines()
        print("critical path, first and last lines:")
        for line in lines[:4] + ["..."] + lines[-6:]:
            print("  " + line.replace("Info: ", ""))

    for problem in problems:
        print("problem: " + problem)
    ok = not problems and all(verdict == "PASS" for _, _, verdict, _ in frequency)
    print(("1 passed, 0 failed" if ok else "0 passed, 1 failed"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

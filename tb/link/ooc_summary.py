#!/usr/bin/env python3
import argparse
import json
import re
import sys

LINK_CLOCKS = ("tx_clk", "rx_clk", "core_clk")
CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")


def fail(message):
    print(f"ooc_summary: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def guide(text):
    name, _, value = text.partition("=")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=MHZ")


def main():
    parser = argparse.ArgumentParser(description="summarize an out-of-context run of a unit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--target", type=float, required=True, help="constraint in MHz")
    parser.add_argument("--clock", type=guide, action="append", default=[],
                        help="NAME=MHZ, a clock and its guide; the link clocks at the target without it")
    parser.add_argument("--stat", help="yosys stat of the synthesis, for its cell counts")
    args = parser.parse_args()
    guides = dict(args.clock) or {clock: args.target for clock in LINK_CLOCKS}

    try:
        with open(args.log) as handle:
            log = handle.read()
        with open(args.report) as handle:
            report = json.load(handle)
        stat = open(args.stat).read() if args.stat else ""
    except (OSError, ValueError) as error:
        fail(str(error))

    if "Program finished normally" not in log:
        fail("nextpnr did not finish")

    # the last line per clock is the routed figure
    routed = {}
    for clock, value in re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at", log):
        routed[clock] = float(value)

    fmax = report.get("fmax", {})
    paths = {}
    for path in report.get("critical_paths", []):
        if path["from"] == path["to"]:
            paths[path["from"].split()[-1]] = path["path"]

    failed = False
    for clock, wanted in guides.items():
        if clock not in fmax:
            fail(f"no Fmax for {clock} in the report")
        if clock not in routed:
            fail(f"no routed Fmax for {clock} in the log")
        achieved = fmax[clock]["achieved"]
        if abs(achieved - routed[clock]) > 0.01:
            fail(f"{clock}: report gives {achieved:.2f} MHz, log {routed[clock]:.2f} MHz")
        if abs(fmax[clock]["constraint"] - args.target) > 0.01:
            fail(f"{clock} is constrained at {fmax[clock]['constraint']} MHz, not {args.target:g} MHz")

        verdict = "met" if achieved >= wanted else "MISSED"
        failed |= achieved < wanted
        print(f"{clock}: {achieved:.2f} MHz ({1000 / achieved:.2f} ns) against {wanted:g} MHz {verdict}")

        steps = paths.get(clock)
        if steps:
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            levels = sum(1 for step in steps if step["type"] == "logic")
            print(f"  worst path {logic + routing:.2f} ns ({logic:.2f} logic, {routing:.2f} routing, {levels} logic steps):"
                  f" {steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}.{steps[-1]['to']['port']}")

            # source lines of the nets on the path, with --detailed-timing-report
            lines = []
            for step in steps:
                for source in step.get("sources", []):
                    match = re.match(r"((?:rtl|tb)/[^:]+:\d+)", source)
                    if match and match.group(1) not in lines:
                        lines.append(match.group(1))
            if lines:
                print(f"  through {', '.join(lines)}")

    # the stat ends with the totals of the design
    for cell in CELLS:
        counts = re.findall(rf"^\s+(\d+)\s+{cell}$", stat, re.MULTILINE)
        if counts:
            print(f"{cell} {counts[-1]} synthesized")
    used = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        if cell in used:
            print(f"{cell} {used[cell]['used']}")

    print("1 passed, 0 failed" if not failed else "0 passed, 1 failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summary of the routed seeds: Fmax per clock, hold, worst core paths, utilization and runtime."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_crossings import clock_name  # noqa: E402
from report_utilization import ROWS  # noqa: E402

FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"([0-9]+) Hold/min time violations")
USE = re.compile(r"^Info:\s+([A-Z0-9_]+):\s+([0-9]+)/\s*([0-9]+)\s+[0-9]+%$")
CORE_CLOCK = "core_clk"


def read_log(path):
    """Final timing block of a nextpnr log, or the reason it cannot be trusted."""
    result = {"fmax": collections.OrderedDict(), "placed": collections.OrderedDict(), "utilization": {},
              "hold": [], "hold_count": None, "problem": None}
    if not os.path.exists(path):
        result["problem"] = "no log"
        return result
    lines = open(path, encoding="utf-8", errors="replace").read().splitlines()

    # hold lines are looked for in the whole log, so one printed before routing still counts
    for line in lines:
        if "Hold/min time violation" in line:
            result["hold"].append(line.strip())
            count = HOLD_COUNT.search(line)
            if count:
                result["hold_count"] = int(count.group(1))

    # device utilisation after packing, and the estimate that placement ends with
    for line in lines:
        match = USE.match(line)
        if match:
            result["utilization"][match.group(1)] = {"used": int(match.group(2)), "available": int(match.group(3))}
    routing = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing.."]
    for line in lines[:routing[0] if routing else len(lines)]:
        match = FMAX.match(line.strip())
        if match:
            result["placed"][clock_name(match.group(2))] = (float(match.group(3)), float(match.group(5)),
                                                            match.group(4) == "PASS")

    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        result["problem"] = "log ends before routing completed"
        return result
    tail = lines[routed[-1]:]

    for line in tail:
        if "Max frequency for clock" not in line:
            continue
        match = FMAX.match(line.strip())
        if not match:
            result["problem"] = f"unparsed line: {line.strip()}"
            return result
        _, clock, achieved, verdict, constraint = match.groups()
        result["fmax"][clock_name(clock)] = (float(achieved), float(constraint), verdict == "PASS")

    if not result["fmax"]:
        result["problem"] = "no Fmax lines after routing"
    elif not any(line.startswith("Info: Slack histogram:") for line in tail):
        result["problem"] = "no slack histogram after routing"
    elif not any(line.strip() == "Info: Program finished normally." for line in tail[-3:]):
        result["problem"] = "log cut off before the end of the run"
    return result


def load_seed(folder):
    seed = {"exit": None, "seconds": None, "report": None, "paths": None}
    for key in ("exit", "seconds"):
        name = os.path.join(folder, "exit_code" if key == "exit" else "seconds")
        if os.path.exists(name):
            text = open(name, encoding="utf-8").read().strip()
            seed[key] = int(text) if text.isdigit() else None
    path = os.path.join(folder, "report.json")
    if os.path.exists(path):
        report = json.load(open(path, encoding="utf-8"))
        if report.get("fmax"):
            seed["report"] = report
    path = os.path.join(folder, "paths.json")
    if os.path.exists(path):
        seed["paths"] = json.load(open(path, encoding="utf-8"))
    seed["log"] = read_log(os.path.join(folder, "nextpnr.log"))
    return seed


def judge(seed):
    """Setup and hold verdicts of one seed, each 'met', 'not met' or the reason it is unknown."""
    log = seed["log"]
    if log["problem"]:
        unknown = f"unknown ({log['problem']})"
        return unknown, unknown
    setup = "met" if all(passed for _, _, passed in log["fmax"].values()) else "not met"
    if log["hold"]:
        count = log["hold_count"] if log["hold_count"] is not None else len(log["hold"])
        hold = f"not met ({count} violations)"
    else:
        hold = "met"
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", action="append", required=True, help="N=folder")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    seeds = collections.OrderedDict()
    for item in args.seed:
        number, folder = item.split("=", 1)
        seeds[number] = load_seed(folder)
    if args.committed not in seeds:
        print(f"report_timing: committed seed {args.committed} was not run")
        return 1

    lines = ["# Place and route", ""]

    # fmax of every clock on every seed, after routing and as estimated after placement
    for key, title in (("fmax", "Fmax after routing (MHz)"), ("placed", "Fmax estimated after placement (MHz), not a sign-off figure")):
        clocks = []
        for seed in seeds.values():
            clocks += [clock for clock in seed["log"][key] if clock not in clocks]
        lines += [f"{title}:", "", "| Clock | Constraint (MHz) | " + " | ".join(f"Seed {n}" for n in seeds) + " |",
                  "|---|---|" + "---|" * len(seeds)]
        if not clocks:
            lines.append("| none | | " + " | ".join("-" for _ in seeds) + " |")
        for clock in clocks:
            constraint = None
            cells = []
            for seed in seeds.values():
                entry = seed["log"][key].get(clock)
                if entry is None:
                    cells.append("-")
                    continue
                constraint = entry[1]
                cells.append(f"{entry[0]:.1f}" + ("" if entry[2] else " FAIL"))
            lines.append(f"| {clock} | {constraint:.1f} | " + " | ".join(cells) + " |")
        lines.append("")

    # verdicts
    passed = {}
    lines += ["| Seed | nextpnr exit | Runtime (min) | Setup | Hold |", "|---|---|---|---|---|"]
    for number, seed in seeds.items():
        setup, hold = judge(seed)
        passed[number] = seed["exit"] == 0 and setup == "met" and hold == "met"
        runtime = f"{seed['seconds'] / 60:.1f}" if seed["seconds"] is not None else "-"
        mark = " (committed)" if number == args.committed else ""
        lines.append(f"| {number}{mark} | {seed['exit']} | {runtime} | {setup} | {hold} |")
    lines += ["", "Hold is met on a seed only when its log shows the final timing analysis after routing "
              "and no hold-violation line.", ""]
    for number, seed in seeds.items():
        for line in seed["log"]["hold"][:10]:
            lines.append(f"    seed {number}: {line}")

    # worst core paths of every seed
    for number, seed in seeds.items():
        lines += ["", f"## Worst {CORE_CLOCK} paths, seed {number}", ""]
        paths = seed["paths"]
        if not paths:
            lines.append("No path report.")
            passed[number] = False
            continue
        lines += ["| Delay (ns) | Slack (ns) | Logic levels | Start | End |", "|---|---|---|---|---|"]
        for path in paths["paths"]:
            lines.append(f"| {path['delay']:.2f} | {path['slack']:.2f} | {path['levels']} "
                         f"| {path['start']} | {path['end']} |")

    # utilization of the committed seed against the requirements' budget
    report = seeds[args.committed]["report"]
    utilization = (report or {}).get("utilization") or seeds[args.committed]["log"]["utilization"]
    lines += ["", f"## Utilization, seed {args.committed}", ""]
    if utilization:
        lines += ["| Resource | Used | Budget | Device |", "|---|---|---|---|"]
        for label, bel, budget in ROWS:
            entry = utilization.get(bel)
            if entry is None:
                lines.append(f"| {label} | missing | | |")
                passed[args.committed] = False
                continue
            over = " (over budget)" if budget is not None and entry["used"] > budget else ""
            lines.append(f"| {label} | {entry['used']:,}{over} | {'-' if budget is None else f'{budget:,}'} "
                         f"| {entry['available']:,} |")
    else:
        lines.append("No utilization in the report.")
        passed[args.committed] = False

    text = "\n".join(lines) + "\n"
    open(args.output, "w", encoding="utf-8").write(text)
    others = [n for n in seeds if n != args.committed]
    verdict = passed[args.committed] and any(passed[n] for n in others)
    for number, seed in seeds.items():
        setup, hold = judge(seed)
        print(f"report_timing: seed {number}: exit {seed['exit']}, setup {setup}, hold {hold}")
    print(f"report_timing: committed seed {args.committed} {'met' if passed[args.committed] else 'not met'}, "
          f"{sum(passed[n] for n in others)} of {len(others)} other seeds met")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

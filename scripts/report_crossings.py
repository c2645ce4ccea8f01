#!/usr/bin/env python3
"""Every routed path between clock domains, matched to its synchronizer and checked against its bound."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdf_timing  # noqa: E402

ASYNC = "<async>"
PAD_TYPES = {"TRELLIS_IO"}


# nextpnr names a promoted clock net after a pad that it drives or that drives it: sys_clk
# after the SDRAM clock output, and the RGMII receive clock after its input buffer
CLOCK_ALIASES = {"sdram_clk$TRELLIS_IO_OUT": "sys_clk", "rgmii_rxc$TRELLIS_IO_IN": "rgmii_rxc"}


def clock_name(event):
    name = re.sub(r"^(posedge|negedge) ", "", event).replace("$glbnet$", "")
    return CLOCK_ALIASES.get(name, name)


def read_table(path):
    """Rows of capture pattern, source clocks, target clocks, method and bound."""
    rows = []
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in re.split(r"\s+\|\s+", text)]
        if len(fields) != 5:
            raise SystemExit(f"report_crossings: {path}:{number}: expected five fields")
        pattern, sources, targets, method, bound = fields
        if not re.fullmatch(r"[0-9.]+|target|source|faster", bound):
            raise SystemExit(f"report_crossings: {path}:{number}: bound '{bound}' not understood")
        rows.append({"line": number, "pattern": re.compile(pattern), "sources": sources.split(","),
                     "targets": targets.split(","), "method": method, "bound": bound})
    return rows


def bound_ns(row, source, target, periods):
    if re.fullmatch(r"[0-9.]+", row["bound"]):
        return float(row["bound"])
    if row["bound"] == "target":
        return periods.get(target)
    if row["bound"] == "source":
        return periods.get(source)
    known = [periods[clock] for clock in (source, target) if clock in periods]
    return min(known) if known else None


def match(rows, source, target, text):
    for row in rows:
        if ("*" in row["sources"] or source in row["sources"]) and \
           ("*" in row["targets"] or target in row["targets"]) and row["pattern"].search(text):
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--sdf", required=True, help="SDF of the same routed design")
    parser.add_argument("--table", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in (args.report, args.sdf, args.table):
        if not os.path.exists(path):
            print(f"report_crossings: {path} is missing")
            return 1
    report = json.load(open(args.report, encoding="utf-8"))
    nets = report.get("detailed_net_timings")
    if not nets:
        print(f"report_crossings: no detailed net timing in {args.report}")
        return 1
    rows = read_table(args.table)
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}

    design = sdf_timing.Design(args.sdf)
    types = design.cell_type

    # crossing endpoints from the detailed report, pads excluded because the interface budgets cover them
    crossings = collections.OrderedDict()
    for net in nets:
        source = clock_name(net["event"])
        for end in net["endpoints"]:
            target = clock_name(end["event"])
            if source == target or types.get(end["cell"]) in PAD_TYPES:
                continue
            key = (source, target, end["cell"], end["port"])
            entry = crossings.setdefault(key, {"net": net["net"], "driver": net["driver"], "report": 0.0})
            entry["report"] = max(entry["report"], max(end["delay"]))

    # routed path delay from the launching registers of the source clock
    clock_pins = {}
    for (cell, _), (clock_pin, _) in design.setup.items():
        clock_pins.setdefault(cell, clock_pin)
    trees = collections.defaultdict(set)
    for net in nets:
        for end in net["endpoints"]:
            driver = design.clock_source(end["cell"], clock_pins.get(end["cell"]))
            if driver:
                trees[clock_name(end["event"])].add(driver)
    arrivals = {}
    for source in {key[0] for key in crossings}:
        if source == ASYNC or not trees.get(source):
            continue
        launches = [cell for cell, arcs in design.launch.items()
                    if any(design.clock_source(cell, pin) in trees[source] for pin, _, _ in arcs)]
        arrivals[source] = design.propagate(launches)

    lines = ["# Clock-domain crossings", "",
             "Every routed path whose launch and capture clocks differ, from the detailed timing report of "
             "nextpnr and the SDF of the same run. Report is the largest arrival that the detailed report gives "
             "for the capturing pin, Path the longest path from a register of the launching clock in the SDF, "
             "both from the launching clock edge and including clock-to-output, logic and routing. The larger "
             "of the two is held against the bound.", "",
             "| From | To | Capture | Net | Report (ns) | Path (ns) | Logic | Method | Bound (ns) | Result |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    failures = 0
    summary = collections.Counter()
    for (source, target, cell, port), entry in sorted(crossings.items()):
        capture = f"{cell}.{port}"
        path = None
        logic = "-"
        if source in arrivals:
            arrival, previous = arrivals[source]
            if (cell, port) in arrival:
                path = arrival[(cell, port)]
                pins = design.trace(previous, (cell, port))
                logic = str(len({name for name, _ in pins[1:-1]} - {pins[0][0], cell}))
        delay = max(entry["report"], path or 0.0)
        row = match(rows, source, target, capture) or match(rows, source, target, entry["net"])
        if row is None:
            result, method, bound = "FAIL unmatched", "-", None
        else:
            method = row["method"]
            bound = bound_ns(row, source, target, periods)
            if bound is None:
                result = "FAIL no bound"
            elif delay > bound:
                result = "FAIL over bound"
            else:
                result = "ok"
        failures += result != "ok"
        summary[(source, target, method, result)] += 1
        lines.append(f"| {source} | {target} | {capture} | {entry['net']} | {entry['report']:.2f} "
                     f"| {'-' if path is None else f'{path:.2f}'} | {logic} | {method} "
                     f"| {'-' if bound is None else f'{bound:.1f}'} | {result} |")

    lines += ["", "## By clock pair and method", "", "| From | To | Method | Paths | Result |",
              "|---|---|---|---|---|"]
    for (source, target, method, result), count in sorted(summary.items()):
        lines.append(f"| {source} | {target} | {method} | {count} | {result} |")
    open(args.output, "w", encoding="utf-8").write("\n".join(lines) + "\n")

    print(f"report_crossings: {len(crossings)} crossing paths, {failures} failing")
    for (source, target, method, result), count in sorted(summary.items()):
        if result != "ok":
            print(f"report_crossings: {source} -> {target}: {count} {result} ({method})")
    return 1 if failures or not crossings else 0


if __name__ == "__main__":
    sys.exit(main())

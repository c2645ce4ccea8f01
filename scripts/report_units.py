#!/usr/bin/env python3
"""Cells of every core unit against the requirements' budget, from a synthesis with the hierarchy kept."""

import argparse
import collections
import json
import re
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# buffers onto a primary clock network take no logic
BUFFERS = {"DCCA"}

# requirements' budget per unit of the core: count, LUTs, RAMs, multipliers, and the modules charged to it
BUDGET = [
    ("Sample-history wrappers", 4, 4000, 96, 0, ["eq_history", "lib_ram_dp"]),
    ("Delay-search correlator", 1, 6000, 8, 4, ["eq_search"]),
    ("Matrix entries, bulk delay plus window", 16, 12000, 0, 96, ["eq_entry", "eq_stream"]),
    ("LMS adaptation and re-centering", 1, 8000, 4, 12, ["eq_lms"]),
    ("Per-stream phase tracking and slicer", 4, 4400, 0, 0, ["eq_phase", "eq_cordic"]),
]


def base_name(module):
    name = module.lstrip("\\")
    match = re.match(r"\$paramod\$?[0-9a-f]*\\([A-Za-z0-9_]+)", name)
    return match.group(1) if match else name


def luts(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="yosys stat -json of the hierarchical synthesis")
    parser.add_argument("--netlist", help="yosys write_json of the same design, for instance names")
    parser.add_argument("--top", default="eq_core")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = json.load(open(args.stat, encoding="utf-8")).get("modules")
    if not modules:
        print(f"report_units: no modules in {args.stat}")
        return 1
    own = {name: collections.Counter(data["num_cells_by_type"]) for name, data in modules.items()}
    top = "\\" + args.top
    if top not in own:
        print(f"report_units: {args.top} not in {args.stat}")
        return 1

    def resolve(kind):
        return kind if kind in own else ("\\" + kind if "\\" + kind in own else None)

    # instance names from the netlist, else numbered by type
    children = collections.defaultdict(list)
    if args.netlist:
        netlist = json.load(open(args.netlist, encoding="utf-8"))["modules"]
        for name, data in netlist.items():
            for cell, body in data["cells"].items():
                if resolve(body["type"]) and resolve(name):
                    children[resolve(name)].append((cell, resolve(body["type"])))
    else:
        for name, counts in own.items():
            for kind, count in counts.items():
                if resolve(kind):
                    children[name] += [(f"{base_name(kind)}[{index}]", resolve(kind)) for index in range(count)]

    totals = {}

    def total(name):
        if name not in totals:
            counts = collections.Counter({kind: own[name].get(kind, 0) for kind in KINDS})
            for _, kind in children.get(name, []):
                counts.update(total(kind))
            totals[name] = counts
        return totals[name]

    unknown = {kind for counts in own.values() for kind in counts
               if not resolve(kind) and kind not in KINDS and kind not in BUFFERS
               and not kind.startswith("$scopeinfo")}
    rows = []

    def walk(name, path, parent):
        rows.append((path, base_name(name), total(name), parent))
        for cell, kind in sorted(children.get(name, [])):
            walk(kind, f"{path}.{cell.lstrip(chr(92))}", base_name(name))

    walk(top, args.top, None)

    lines = ["| Instance | Module | LUT4 | CCU2C | LUTs | FF | DPR16X4 | DP16KD | MULT18X18D |",
             "|---|---|---|---|---|---|---|---|---|"]
    for path, module, counts, _ in rows:
        lines.append(f"| {path} | {module} | {counts['LUT4']:,} | {counts['CCU2C']:,} | {luts(counts):,} "
                     f"| {counts['TRELLIS_FF']:,} | {counts['TRELLIS_DPR16X4']:,} | {counts['DP16KD']:,} "
                     f"| {counts['MULT18X18D']:,} |")

    # budget rows: every instance charged once, to the unit of its nearest budgeted module
    charged = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for path, module, counts, parent in rows:
        units = [unit for unit in BUDGET if module in unit[5]]
        if units and not any(parent in unit[5] for unit in BUDGET):
            charged[units[0][0]].update(counts)
            if module == units[0][5][0]:
                instances[units[0][0]] += 1
    whole = total(top)
    rest = collections.Counter(whole)
    for counts in charged.values():
        rest.subtract(counts)

    # a DPR16X4 takes LUTs of its slice as memory, so it is listed beside the logic LUTs
    lines += ["", "| Unit | Count | LUTs | Budget | DPR16X4 | RAMs | Budget | Mults | Budget |",
              "|---|---|---|---|---|---|---|---|---|"]
    for name, count, lut_budget, ram_budget, mult_budget, _ in BUDGET:
        counts = charged[name]
        lines.append(f"| {name} | {instances[name]} of {count} | {luts(counts):,} | {lut_budget:,} "
                     f"| {counts['TRELLIS_DPR16X4']:,} | {counts['DP16KD']} | {ram_budget} | {counts['MULT18X18D']} | {mult_budget} |")
    lines.append(f"| Control, pilot tables and glue (no budget row) | | {luts(rest):,} | - "
                 f"| {rest['TRELLIS_DPR16X4']:,} | {rest['DP16KD']} | - | {rest['MULT18X18D']} | - |")
    lines.append(f"| Core total | | {luts(whole):,} | {sum(u[2] for u in BUDGET):,} "
                 f"| {whole['TRELLIS_DPR16X4']:,} | {whole['DP16KD']} "
                 f"| {sum(u[3] for u in BUDGET)} | {whole['MULT18X18D']} | {sum(u[4] for u in BUDGET)} |")

    open(args.output, "w", encoding="utf-8").write("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(BUDGET) + 4):]))
    if unknown:
        print(f"report_units: cell types not counted: {', '.join(sorted(unknown))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

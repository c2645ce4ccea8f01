#!/usr/bin/env python3
"""Cells of chosen core instances in the flattened synthesis of the whole design."""

import argparse
import collections
import json
import re
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# nets named by synthesis after a neighbouring cell carry its type in the name
MADE_NAME = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|PFUMX|L6MUX21)_")


def rtl_file(cell):
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        if part.startswith("rtl/"):
            return part.split(":")[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys write_json of the flattened design")
    parser.add_argument("--top", default="goanna_eq_top")
    parser.add_argument("--module", action="append", required=True,
                        help="module whose instances are reported, with every instance below them")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist, encoding="utf-8"))["modules"]
    if args.top not in design:
        print(f"report_flat_units: {args.top} not in {args.netlist}")
        return 1
    top = design[args.top]
    cells = top["cells"]

    # instances and their source files from the scope cells that flattening leaves
    instance_file = {}
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            source = cell["attributes"].get("module_src", "").split(":")[0]
            instance_file[name] = (cell["attributes"].get("module", ""), source)
    if not instance_file:
        print(f"report_flat_units: no scope cells in {args.netlist}, flatten with scope names kept")
        return 1
    chosen = sorted(name for name, (module, source) in instance_file.items() if module in args.module)
    if not chosen:
        print(f"report_flat_units: no instance of {', '.join(args.module)}")
        return 1

    def instance_of(name):
        parts = name.split(".")
        for length in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:length])
            if prefix in instance_file:
                return prefix
        return ""

    # RTL names of every bit
    names = collections.defaultdict(list)
    for name, net in top["netnames"].items():
        if "$" in name or MADE_NAME.search(name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    drivers, readers = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers.setdefault(bit, name)
                else:
                    readers[bit].append(name)

    def outputs(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) == "output" for bit in bits if isinstance(bit, int)]

    def inputs(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) != "output" for bit in bits if isinstance(bit, int)]

    # the one instance of a file under the closest enclosing instance that has any
    by_source = collections.defaultdict(list)
    for name, (module, source) in instance_file.items():
        by_source[source].append(name)

    def nearest(instance, source):
        parts = instance.split(".") if instance else []
        for length in range(len(parts), -1, -1):
            prefix = ".".join(parts[:length])
            below = [i for i in by_source[source] if not prefix or i == prefix or i.startswith(prefix + ".")]
            if len(below) == 1:
                return below[0]
            if below:
                return None
        return None

    # a cell with a source line: the instance of that file among the names it drives, then its own name
    placed, how = {}, collections.Counter()
    pending = {}
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        source = rtl_file(cell)
        if source is None:
            continue
        candidates = [instance_of(n) for bit in outputs(name) for n in names.get(bit, [])] + [instance_of(name)]
        matching = [nearest(i, source) for i in candidates]
        matching = [i for i in matching if i]
        if matching:
            placed[name] = collections.Counter(matching).most_common(1)[0][0]
            how["source file and driven name"] += 1
        else:
            pending[name] = source

    # otherwise the instance of the same file that its placed neighbours have
    while pending:
        settled = {}
        for name, source in pending.items():
            around = collections.Counter()
            for bit in outputs(name):
                around.update(placed.get(reader) for reader in readers.get(bit, []))
            for bit in inputs(name):
                around[placed.get(drivers.get(bit))] += 1
            matching = [(count, i) for i, count in around.items() if i and instance_file[i][1] == source]
            if matching:
                settled[name] = max(matching)[1]
        if not settled:
            break
        for name, instance in settled.items():
            placed[name] = instance
            del pending[name]
            how["source file and placed neighbours"] += 1
    for name in pending:
        placed[name] = None
    how["source file only, instance unknown"] += len(pending)

    # a cell without one: the instance of the RTL net it drives, else of the first placed cells it drives
    split, unreached = collections.Counter(), collections.Counter()
    for name, cell in cells.items():
        if cell["type"] not in KINDS or name in placed:
            continue
        named = {instance_of(n) for bit in outputs(name) for n in names.get(bit, [])}
        if len(named) == 1:
            placed[name] = named.pop()
            how["driven RTL net"] += 1
            continue
        found, seen, frontier = collections.Counter(), {name}, [name]
        while frontier and not found:
            following = []
            for current in frontier:
                for bit in outputs(current):
                    for reader in readers.get(bit, []):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if placed.get(reader) is not None:
                            found[placed[reader]] += 1
                        elif cells[reader]["type"] in KINDS:
                            following.append(reader)
            frontier = following
        if not found:
            placed[name] = None
            unreached[cell["type"]] += 1
            continue
        placed[name] = found.most_common(1)[0][0]
        if len(found) > 1:
            split[cell["type"]] += 1
        how["traced forward to the first placed cell"] += 1

    def inside(instance, root):
        return instance is not None and (instance == root or instance.startswith(root + "."))

    roots = [name for name in chosen if not any(inside(name, other) for other in chosen if other != name)]
    counts = {root: collections.Counter() for root in roots}
    for name, instance in placed.items():
        for root in roots:
            if inside(instance, root):
                counts[root][cells[name]["type"]] += 1
    by_file = collections.Counter()
    files = {instance_file[root][1] for root in roots}
    unknown = collections.Counter()
    for name in placed:
        if rtl_file(cells[name]) in files:
            by_file[cells[name]["type"]] += 1
            if placed[name] is None:
                unknown[cells[name]["type"]] += 1

    def row(label, c):
        return (f"| {label} | {c['LUT4']:,} | {c['CCU2C']:,} | {c['LUT4'] + 2 * c['CCU2C']:,} | {c['TRELLIS_FF']:,} "
                f"| {c['TRELLIS_DPR16X4']:,} | {c['DP16KD']:,} | {c['MULT18X18D']:,} |")

    total = collections.Counter()
    lines = ["| Instance | LUT4 | CCU2C | LUTs | FF | DPR16X4 | DP16KD | MULT18X18D |",
             "|---|---|---|---|---|---|---|---|"]
    for root in roots:
        lines.append(row(root, counts[root]))
        total.update(counts[root])
    lines.append(row(f"{len(roots)} instances", total))
    lines += ["", "| Charged by | Cells |", "|---|---|"]
    lines += [f"| {key} | {value:,} |" for key, value in sorted(how.items())]
    lines += [f"| reaching no cell with a source line, {kind} | {value:,} |" for kind, value in sorted(unreached.items())]
    lines += [f"| traced to several instances, charged to the most reached, {kind} | {value:,} |"
              for kind, value in sorted(split.items())]
    lines += ["", "Cells with a source line in " + ", ".join(sorted(files)) + ", whatever the instance: " +
              ", ".join(f"{by_file[kind]:,} {kind}" for kind in KINDS if by_file[kind]) +
              ", and of these with no instance found: " +
              (", ".join(f"{unknown[kind]:,} {kind}" for kind in KINDS if unknown[kind]) or "none") + "."]

    text = "\n".join(lines) + "\n"
    open(args.output, "w", encoding="utf-8").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults", "table.tsv")
FIELDS = ["id", "path", "occurrence", "anchor", "operator", "check", "status", "note"]

# Only active rows are run. A row leaves the run, never the table, when its copy does not build, when
# it is shown equivalent, or when its line was deleted with the logic around it, its note giving why.
STATUSES = ["active", "no-build", "equivalent", "deleted"]

# operators: name -> (pattern, replacement), applied to the first match on the line
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    "minus_to_plus": (r"(?<=[\w\)\]] )-(?= [\w\(])", "+"),
    "drop_not": (r"[~!](?=[\w\(])", ""),
    "const_plus_one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "stuck_zero": (r"(<=\s*)([^;]+);", r"\g<1>0;"),
    "lt_to_le": (r"(?<![<=])<(?![<=])", "<="),
    "ge_to_gt": (r">=", ">"),
    "lpf_freq_half": (r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", None),
    "lpf_iotype": (r"IO_TYPE=(\w+)", None),
    "lpf_site": (r"(SITE\s+\")(\w+)(\")", None),
}

VERILOG_OPERATORS = [name for name in OPERATORS if not name.startswith("lpf_")]
LPF_OPERATORS = [name for name in OPERATORS if name.startswith("lpf_")]

# the check that must catch a fault in each area; the first matching prefix wins
CHECKS = [
    ("rtl/core/eq_search", "test-search"),
    ("rtl/core/eq_pilot", "test-search"),
    ("rtl/core/", "test-core"),
    ("rtl/lib/generic/lib_ram", "test-core"),
    ("rtl/proto/link_", "test-link"),
    ("rtl/proto/bridge_", "test-link"),
    ("rtl/proto/trace_", "test-trace"),
    ("rtl/proto/sdram_", "test-trace"),
    ("rtl/proto/eth_", "test-eth"),
    ("rtl/lib/generic/lib_iddrx1", "test-eth"),
    ("rtl/lib/generic/lib_oddrx1", "test-eth"),
    ("rtl/common/", "test-link"),
    ("rtl/lib/generic/", "test-link"),
    ("rtl/proto/", "test-top"),
    ("constraints/", "pins"),
]


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    raise SystemExit(f"plant_faults: no check covers {path}")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")]
    for row in rows:
        missing = [field for field in FIELDS if row.get(field) is None]
        if missing:
            raise SystemExit(f"plant_faults: row {row.get('id')} lacks {missing}")
        if row["status"] not in STATUSES:
            raise SystemExit(f"plant_faults: row {row['id']} has the unknown status '{row['status']}'")
        if row["status"] != "active" and not row["note"]:
            raise SystemExit(f"plant_faults: row {row['id']} is {row['status']} without a note")
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        handle.write("# fault table drawn by scripts/plant_faults.py; rows are only added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def code_part(line, path):
    if path.endswith(".lpf"):
        return "" if line.lstrip().startswith("#") else line
    return line.split("//", 1)[0]


def mutate(line, operator, path):
    pattern, replacement = OPERATORS[operator]
    code = code_part(line, path)
    comment = line[len(code):]
    match = re.search(pattern, code)
    if not match:
        return None
    if operator == "const_plus_one":
        new = code[:match.start()] + str(int(match.group(1)) + 1) + code[match.end():]
    elif operator == "lpf_freq_half":
        value = float(match.group(2)) / 2
        new = code[:match.start()] + match.group(1) + f"{value:g}" + code[match.end():]
    elif operator == "lpf_iotype":
        other = "LVCMOS33" if match.group(1) != "LVCMOS33" else "LVCMOS25"
        new = code[:match.start()] + f"IO_TYPE={other}" + code[match.end():]
    elif operator == "lpf_site":
        site = match.group(2)
        moved = site[:-1] + str((int(site[-1]) + 1) % 10) if site[-1].isdigit() else site + "1"
        new = code[:match.start()] + match.group(1) + moved + match.group(3) + code[match.end():]
    else:
        new = code[:match.start()] + match.expand(replacement) + code[match.end():]
    if new == code:
        return None
    return new + comment


def locate(lines, anchor, occurrence):
    hits = [index for index, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) <= occurrence:
        return None
    return hits[occurrence]


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                         check=True, capture_output=True, text=True).stdout
    return [path for path in out.splitlines() if path and not path.startswith("build")]


def draw(count, seed, areas):
    rows = read_table()
    taken = {(row["path"], row["anchor"], row["occurrence"]) for row in rows}
    rng = random.Random(seed)
    files = tracked_files()
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = []
    for area in areas:
        # an area is a path prefix, optionally with ":text" that the drawn line must contain
        prefix, _, text = area.partition(":")
        candidates = []
        for path in sorted(files):
            if not path.startswith(prefix) or not (path.endswith(".v") or path.endswith(".lpf")):
                continue
            operators = LPF_OPERATORS if path.endswith(".lpf") else VERILOG_OPERATORS
            lines = open(os.path.join(ROOT, path)).read().split("\n")
            seen = {}
            for line in lines:
                anchor = line.strip()
                occurrence = seen.get(anchor, 0)
                seen[anchor] = occurrence + 1
                if not anchor or (path, anchor, str(occurrence)) in taken or text not in anchor:
                    continue
                for operator in operators:
                    if mutate(line, operator, path) is not None:
                        candidates.append((path, occurrence, anchor, operator))
        if not candidates:
            raise SystemExit(f"plant_faults: nothing to draw in {area}")
        for _ in range(count):
            path, occurrence, anchor, operator = rng.choice(candidates)
            row = {"id": f"F{next_id:03d}", "path": path, "occurrence": str(occurrence), "anchor": anchor,
                   "operator": operator, "check": check_for(path), "status": "active", "note": ""}
            next_id += 1
            rows.append(row)
            added.append(row)
    write_table(rows)
    for row in added:
        print(f"{row['id']} {row['path']}: {row['operator']} on '{row['anchor']}' -> {row['check']}")


def apply(row, tree):
    path = os.path.join(tree, row["path"])
    if not os.path.exists(path):
        raise RuntimeError(f"{row['id']}: {row['path']} is gone")
    lines = open(path).read().split("\n")
    index = locate(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        raise RuntimeError(f"{row['id']}: anchor not found in {row['path']}: {row['anchor']}")
    new = mutate(lines[index], row["operator"], row["path"])
    if new is None:
        raise RuntimeError(f"{row['id']}: {row['operator']} does not apply to: {row['anchor']}")
    lines[index] = new
    open(path, "w").write("\n".join(lines))
    return lines[index].strip()


def run(ids, jobs, timeout, build):
    # a deleted row whose line is still there has lost its fault by mistake
    for row in read_table():
        if row["status"] == "deleted" and os.path.exists(os.path.join(ROOT, row["path"])):
            lines = open(os.path.join(ROOT, row["path"])).read().split("\n")
            if locate(lines, row["anchor"], int(row["occurrence"])) is not None:
                raise SystemExit(f"plant_faults: row {row['id']} is deleted, but its line is still in {row['path']}")
    rows = [row for row in read_table() if row["status"] == "active" and (not ids or row["id"] in ids)]
    if not rows:
        raise SystemExit("plant_faults: no active rows to run")
    base = os.path.join(os.path.abspath(build), "faults")
    os.makedirs(base, exist_ok=True)
    files = tracked_files()
    running = []
    results = {}

    def start(row):
        tree = os.path.join(base, row["id"])
        shutil.rmtree(tree, ignore_errors=True)
        for path in files:
            target = os.path.join(tree, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(ROOT, path), target)
        mutated = apply(row, tree)
        log = open(os.path.join(base, row["id"] + ".log"), "w")
        log.write(f"{row['id']}: {row['path']}: {mutated}\n")
        log.flush()
        # a fault that does not build says nothing about the checks, so lint first
        script = f"make -C {tree} BUILD=build {row['check']}"
        if row["path"].endswith(".v"):
            script = f"make -C {tree} BUILD=build lint || exit 99; " + script
        process = subprocess.Popen(["bash", "-c", script], stdout=log, stderr=subprocess.STDOUT)
        return process, time.time(), log

    pending = list(rows)
    while pending or running:
        while pending and len(running) < jobs:
            row = pending.pop(0)
            try:
                process, started, log = start(row)
            except RuntimeError as error:
                results[row["id"]] = ("error", str(error))
                continue
            running.append((row, process, started, log))
        time.sleep(1)
        for item in list(running):
            row, process, started, log = item
            code = process.poll()
            if code is None and time.time() - started > timeout:
                process.kill()
                process.wait()
                results[row["id"]] = ("timeout", f"{row['check']} ran past {timeout} s")
            elif code is None:
                continue
            elif code == 99:
                results[row["id"]] = ("no-build", "the faulty copy does not pass lint")
            elif code == 0:
                results[row["id"]] = ("missed", f"{row['check']} passed with the fault in place")
            else:
                results[row["id"]] = ("caught", f"{row['check']} failed as it must")
            log.close()
            running.remove(item)

    caught = sum(1 for status, _ in results.values() if status == "caught")
    for row in rows:
        status, text = results[row["id"]]
        print(f"{row['id']} {status}: {row['path']} {row['operator']}: {text}")
    print(f"faults: {caught} caught of {len(rows)}")
    print(f"{caught} passed, {len(rows) - caught} failed")
    return 0 if caught == len(rows) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("areas", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    run_parser.add_argument("ids", nargs="*")
    show_parser = sub.add_parser("show")
    show_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.areas)
    elif args.command == "run":
        sys.exit(run(args.ids, args.jobs, args.timeout, args.build))
    else:
        for row in read_table():
            if args.ids and row["id"] not in args.ids:
                continue
            print(f"{row['id']} {row['status']} {row['path']}#{row['occurrence']} {row['operator']} -> {row['check']}: {row['anchor']}")


if __name__ == "__main__":
    main()

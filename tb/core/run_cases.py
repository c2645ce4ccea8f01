#!/usr/bin/env python3
"""Run core cases through the model and the Verilator bench and compare them."""
import argparse
import os
import subprocess
import sys
import time

D_DEF = 95


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def read_list(path):
    cases = []
    folder = os.path.dirname(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 3:
                raise SystemExit(f"run_cases: {path}:{number}: expected 'NAME SOURCE CONFIG [CHECK or +ARGUMENT ...]'")
            name, source, config = fields[:3]
            source = os.path.join(folder, source)
            if config != "-":
                source += "," + os.path.join(folder, config)
            # a field that starts with + goes to the bench
            checks = [field for field in fields[3:] if not field.startswith("+")]
            plusargs = [field for field in fields[3:] if field.startswith("+")]
            cases.append((name, source, checks, plusargs))
    return cases


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            values = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
            events.append((int(fields[0]), fields[1], fields[2:], values))
    return events


def read_delays(path):
    delays = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                delays.append([int(value) for value in fields[-16:]])
    return delays


def entries(text):
    return [int(value) for value in text.split(",")]


# properties of a run that the bench reproduced bit for bit, read from the model's events and probe
def check(base, checks):
    if not checks:
        return []
    events = read_events(base + ".ev")
    delays = read_delays(base + ".probe")
    if not delays:
        return ["the probe holds no sample"]
    problems = []
    searches = {}
    for n, kind, words, values in events:
        if kind == "search":
            searches.setdefault(int(words[0]), []).append(values["result"])
    for item in checks:
        key, _, value = item.partition("=")
        if key == "recentered":
            moved = {int(words[0]) for _, kind, words, values in events
                     if kind == "switch" and values.get("kind") == "recenter"}
            if len(moved) < int(value):
                problems.append(f"{len(moved)} entries re-centered, fewer than {value}")
        elif key == "both_ways":
            shifts = [int(values["shift"]) for _, kind, _, values in events if kind == "recenter"]
            if not any(s > 0 for s in shifts) or not any(s < 0 for s in shifts):
                problems.append(f"re-centering shifts {sorted(set(shifts))} do not go both ways")
        elif key in ("search_fail", "search_pass"):
            wanted = "fail" if key == "search_fail" else "pass"
            for entry in entries(value):
                results = searches.get(entry, [])
                if not results or any(result != wanted for result in results):
                    problems.append(f"entry {entry} searched {results or 'never'}, every result should be {wanted}")
        elif key in ("stage_start", "stage_end"):
            change = key[6:]
            changes = [n for n, kind, words, _ in events if kind == "stage" and words[1] == change]
            if len(changes) != int(value):
                problems.append(f"{len(changes)} stage lines '{change}', not {value}")
        elif key == "stage_end_step":
            if not any(kind == "stage" and words[1] == "end" and values.get("step") == value
                       for _, kind, words, values in events):
                problems.append(f"no stage ends with step {value}")
        elif key == "pass_in_stage":
            running = set()
            inside = False
            for n, kind, words, _ in events:
                if kind == "stage":
                    (running.add if words[1] == "start" else running.discard)(int(words[0]))
                elif kind == "pass" and words[0] == "start" and running:
                    inside = True
            if not inside:
                problems.append("no search pass starts while a stage runs")
        elif key in ("whole_bin", "fraction_bin"):
            wanted = "0" if key == "whole_bin" else "1"
            found = [n for n, kind, _, values in events if kind == "classify" and values.get("bin") == wanted]
            if len(found) < int(value):
                problems.append(f"{len(found)} entries classified into bin {wanted}, fewer than {value}")
        elif key in ("load_peak", "load_fraction", "load_project"):
            wanted = key[5:]
            found = [n for n, kind, _, values in events if kind == "switch" and values.get("load") == wanted]
            if len(found) < int(value):
                problems.append(f"{len(found)} switches with load={wanted}, fewer than {value}")
        elif key == "fraction_from":
            found = [n for n, kind, _, values in events if kind == "switch" and values.get("load") == "fraction"]
            if not found or min(found) < int(value):
                problems.append(f"fractional loads at {found[:8]}, all of them should be at sample {value} or later")
        elif key == "track_fraction":
            tracks = [n for n, kind, words, _ in events if kind == "mode" and words[0] == "TRACK"]
            if not tracks or not any(kind == "switch" and n > tracks[0] and values.get("kind") == "search"
                                     and values.get("load") == "fraction" for n, kind, _, values in events):
                problems.append("no search switch in TRACK loads a fractional window")
        elif key == "edge_whole":
            # the search line, its classification and its switch, by entry in order
            for lag in entries(value):
                found = False
                for index, (n, kind, words, values) in enumerate(events):
                    if kind != "search" or values.get("lag") != str(lag) or values.get("result") != "pass":
                        continue
                    entry = words[0]
                    later = [(k, w, v) for _, k, w, v in events[index + 1:] if w and w[0] == entry]
                    classify = next((v for k, w, v in later if k == "classify"), None)
                    switch = next((v for k, w, v in later if k == "switch"), None)
                    if (classify and classify["bin"] == "0" and
                            32 * int(classify["neighbour"]) >= 23 * int(classify["peak"]) and
                            switch and switch.get("load") == "peak"):
                        found = True
                if not found:
                    problems.append(f"no search at lag {lag} with a neighbour above the threshold keeps the single-tap load")
        elif key == "search_switch":
            for entry in entries(value):
                if not any(kind == "switch" and int(words[0]) == entry and values.get("kind") == "search"
                           and values.get("load") == "project" for _, kind, words, values in events):
                    problems.append(f"entry {entry} has no projected search switch")
        elif key == "kept":
            for entry in entries(value):
                seen = sorted({row[entry] for row in delays})
                if seen != [D_DEF]:
                    problems.append(f"entry {entry} took the delays {seen}, it should keep {D_DEF}")
        elif key == "untouched_from":
            start = int(value)
            passes = [n for n, kind, words, _ in events if kind == "pass" and words[0] == "start" and n >= start]
            if not passes:
                problems.append(f"no search pass starts from sample {start} on")
                continue
            results = [(n, int(words[0]), values) for n, kind, words, values in events
                       if kind == "search" and n >= passes[0]]
            if len(results) != 16:
                problems.append(f"the pass from sample {passes[0]} decides {len(results)} entries, not 16")
            for n, entry, values in results:
                if values.get("result") != "pass" or int(values.get("delay", -1)) != delays[n][entry]:
                    problems.append(f"entry {entry} of the pass does not confirm its delay {delays[n][entry]}: {values}")
            for n, kind, words, _ in events:
                if n >= start and kind in ("switch", "mode", "recenter"):
                    problems.append(f"sample {n}: '{kind} {' '.join(words)}' after sample {start}")
        else:
            problems.append(f"unknown check '{item}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--eqmodel", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stall-rate", default="0.2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-probe", action="store_true")
    parser.add_argument("--list", action="append", default=[],
                        help="file of cases, one 'NAME SOURCE CONFIG [CHECK or +ARGUMENT ...]' per line")
    parser.add_argument("case", nargs="*",
                        help="NAME=SCENARIO.ini[,CONFIG.cfg] or NAME=INPUT.cin[,CONFIG.cfg]")
    args = parser.parse_args()

    cases = []
    for path in args.list:
        cases += read_list(path)
    for spec in args.case:
        name, _, source = spec.partition("=")
        cases.append((name, source, [], []))
    if not cases:
        print("run_cases: no case given")
        print("0 passed, 1 failed")
        return 1

    # cases share one folder, so a name given twice would overwrite the other's files
    names = [case[0] for case in cases]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        print("run_cases: case names given twice: " + " ".join(repeated))
        print("0 passed, 1 failed")
        return 1

    for tool in (args.bench, args.eqmodel):
        if not os.access(tool, os.X_OK):
            print(f"run_cases: {tool} is missing")
            print("0 passed, 1 failed")
            return 1

    os.makedirs(args.folder, exist_ok=True)
    passed = failed = 0
    for index, (name, source, checks, plusargs) in enumerate(cases):
        base = os.path.join(args.folder, name)
        start = time.time()
        source, _, config = source.partition(",")
        config = config or None
        if checks and args.no_probe:
            print(f"{name}: FAIL, its checks need the probe")
            failed += 1
            continue
        if source.endswith(".ini"):
            status = run([args.eqmodel, "gen", "--scenario", source, "--cin", base + ".cin",
                          "--sym", base + ".sym"], base + ".gen.log")
            if status != 0:
                print(f"{name}: FAIL, generator exit {status}")
                failed += 1
                continue
            stimulus = base + ".cin"
        else:
            stimulus = source

        model = [args.eqmodel, "run", "--cin", stimulus, "--cout", base + ".cout",
                 "--events", base + ".ev"]
        bench = [args.bench, "--cin", stimulus, "--cout", base + ".cout", "--events", base + ".ev",
                 "--stall-rate", args.stall_rate, "--seed", str(args.seed + index)] + plusargs
        if not args.no_probe:
            model += ["--probe", base + ".probe"]
            bench += ["--probe", base + ".probe"]
        if config:
            model += ["--cfg", config]
            bench += ["--cfg", config]

        status = run(model, base + ".model.log")
        if status != 0:
            print(f"{name}: FAIL, model exit {status}")
            failed += 1
            continue
        status = run(bench, base + ".bench.log")
        with open(base + ".bench.log") as log:
            lines = log.read().splitlines()
        summary = next((line for line in lines if line.startswith("tb_core: ") and " samples, " in line), None)
        try:
            problems = check(base, checks) if status == 0 and summary is not None else []
        except (OSError, ValueError, KeyError, IndexError) as problem:
            problems = [f"the checks could not run: {problem!r}"]
        seconds = time.time() - start
        if status == 0 and summary is not None and not problems:
            print(f"{name}: pass, {summary[9:]}, {seconds:.0f} s" + (f", {len(checks)} checks" if checks else ""))
            passed += 1
        elif status == 0 and summary is not None:
            print(f"{name}: FAIL, bit for bit with the model, but {len(problems)} checks fail, {seconds:.0f} s")
            for problem in problems[:12]:
                print("    " + problem)
            failed += 1
        else:
            print(f"{name}: FAIL, bench exit {status}, {seconds:.0f} s")
            for line in lines[:12]:
                print("    " + line)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

T_SEARCH = 608
LAST_DELAY = 127


class Mismatch(Exception):
    pass


def read_model(path, limit=None):
    searches, starts, ends = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            n = int(fields[0])
            if limit is not None and n >= limit:
                continue
            if fields[1] == "search":
                values = dict(field.split("=", 1) for field in fields[3:])
                searches.append({"n": n, "entry": int(fields[2]), "marker": int(values["marker"]),
                                 "lag": int(values["lag"]) if "lag" in values else None,
                                 "result": values["result"], "delay": int(values.get("delay", -1))})
            elif fields[1:3] == ["pass", "start"]:
                starts.append(n)
            elif fields[1:3] == ["pass", "end"]:
                ends.append(n)
    return searches, starts, ends


def read_bench(path):
    segments = [{"starts": [], "results": [], "done": [], "powers": [], "end": None}]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                raise Mismatch(f"{where}: empty line")
            if fields[0] == "reset":
                segments.append({"starts": [], "results": [], "done": [], "powers": [], "end": None,
                                 "reset": int(fields[1])})
                continue
            if fields[0] == "end":
                segments[-1]["end"] = int(fields[1])
                continue
            n, kind = int(fields[0]), fields[1]
            segment = segments[-1]
            if kind == "start" and len(fields) == 4:
                segment["starts"].append({"n": n, "entry": int(fields[2]), "address": int(fields[3])})
            elif kind == "search" and len(fields) == 8:
                values = dict(field.split("=", 1) for field in fields[3:])
                segment["results"].append({"n": n, "entry": int(fields[2]),
                                           **{key: int(value) for key, value in values.items()}})
            elif kind == "done" and len(fields) == 2:
                segment["done"].append(n)
            elif kind == "power" and len(fields) == 5:
                segment["powers"].append({"n": n, "entry": int(fields[2]), "lag": int(fields[3]),
                                          "value": int(fields[4])})
            else:
                raise Mismatch(f"{where}: unparsed line '{line.strip()}'")
    if segments[-1]["end"] is None:
        raise Mismatch(f"{path}: the bench log has no end line")
    return segments


def model_search(eqmodel, cin, entry, marker):
    output = subprocess.run([eqmodel, "prim", "search", "--cin", cin, "--stream", str(entry >> 2),
                             "--antenna", str(entry & 3), "--marker", str(marker)],
                            check=True, capture_output=True, text=True).stdout.split("\n")
    if len(output) < 70 or not output[64].startswith("lag ") or not output[69].startswith("bin "):
        raise Mismatch(f"prim search gave an unexpected listing for entry {entry}")
    return [int(line) for line in output[:64]], int(output[69].split()[1])


def compare_segment(label, model, segment, eqmodel, cin, bins):
    searches, pass_starts, pass_ends = model
    if not searches:
        raise Mismatch(f"{label}: the model reports no search result, so nothing is checked")
    results = segment["results"]
    if [(r["n"], r["entry"]) for r in results] != [(s["n"], s["entry"]) for s in searches]:
        raise Mismatch(f"{label}: results at (period, entry) {[(r['n'], r['entry']) for r in results]}, "
                       f"model {[(s['n'], s['entry']) for s in searches]}")

    powers_checked = 0
    for search, result in zip(searches, results):
        where = f"{label}: entry {search['entry']} decided in period {result['n']}"
        frame = search["result"] != "noframe"
        passed = search["result"] == "pass"
        if result["frame"] != int(frame):
            raise Mismatch(f"{where}: frame {result['frame']}, model {search['result']}")
        if result["pass"] != int(passed):
            raise Mismatch(f"{where}: pass {result['pass']}, model {search['result']}")
        if frame and result["lag"] != search["lag"]:
            raise Mismatch(f"{where}: lag {result['lag']}, model {search['lag']}")
        if passed and result["delay"] != search["delay"]:
            raise Mismatch(f"{where}: delay {result['delay']}, model {search['delay']}")

        started = [s for s in segment["starts"] if s["n"] <= result["n"] and s["entry"] == result["entry"]]
        if not started or started[-1]["n"] != result["n"] - (T_SEARCH - 1):
            raise Mismatch(f"{where}: the entry did not start {T_SEARCH - 1} periods before its result")
        if not frame:
            continue
        if started[-1]["address"] != search["marker"] % 4096:
            raise Mismatch(f"{where}: first read at {started[-1]['address']}, model marker {search['marker']}")
        lags = [p for p in segment["powers"]
                if started[-1]["n"] <= p["n"] <= result["n"] and p["entry"] == result["entry"]]
        expected, load_bin = model_search(eqmodel, cin, search["entry"], search["marker"])
        if [p["lag"] for p in lags] != list(range(64)):
            raise Mismatch(f"{where}: lag powers came out for lags {[p['lag'] for p in lags]}")
        for power, value in zip(lags, expected):
            if power["value"] != value:
                raise Mismatch(f"{where}: power of lag {power['lag']} is {power['value']}, model {value}")
        if result["bin"] != load_bin:
            raise Mismatch(f"{where}: load bin {result['bin']}, model {load_bin}")
        bins[load_bin] += 1
        powers_checked += 1

    bench_starts = {(s["n"], s["entry"]) for s in segment["starts"]}
    for n in pass_starts:
        if (n, 0) not in bench_starts:
            raise Mismatch(f"{label}: the model starts a pass in period {n}, the bench does not")
    if segment["done"] != pass_ends:
        raise Mismatch(f"{label}: pass done in periods {segment['done']}, model {pass_ends}")
    return powers_checked


def check_expectations(label, expect, searches):
    outcome = [s["result"] for s in searches]
    if "pass" in expect and outcome.count("pass") != expect["pass"]:
        raise Mismatch(f"{label}: scenario gives {outcome.count('pass')} passes, not {expect['pass']}")
    if "pass_min" in expect and outcome.count("pass") < expect["pass_min"]:
        raise Mismatch(f"{label}: scenario gives {outcome.count('pass')} passes, fewer than {expect['pass_min']}")
    if "lags" in expect and [s["lag"] for s in searches[:16]] != expect["lags"]:
        raise Mismatch(f"{label}: scenario lags {[s['lag'] for s in searches[:16]]}, not {expect['lags']}")
    if "pass_entries" in expect:
        for entry in expect["pass_entries"]:
            if not any(s["entry"] == entry and s["result"] == "pass" for s in searches):
                raise Mismatch(f"{label}: scenario entry {entry} does not pass")
    if "fail_min" in expect and outcome.count("fail") < expect["fail_min"]:
        raise Mismatch(f"{label}: scenario gives {outcome.count('fail')} failures, fewer than {expect['fail_min']}")
    if "noframe" in expect and outcome.count("noframe") != expect["noframe"]:
        raise Mismatch(f"{label}: scenario gives {outcome.count('noframe')} entries without a frame")
    if "frame" in expect and len(outcome) - outcome.count("noframe") != expect["frame"]:
        raise Mismatch(f"{label}: scenario gives {len(outcome) - outcome.count('noframe')} entries with a frame")
    for entry, marker in expect.get("markers", {}).items():
        if not any(s["entry"] == int(entry) and s["marker"] == marker for s in searches):
            raise Mismatch(f"{label}: scenario entry {entry} does not use marker {marker}")
    for entry, half in expect.get("half", {}).items():
        found = [s for s in searches if s["entry"] == int(entry) and s["result"] == "pass"]
        if not found or LAST_DELAY - found[0]["lag"] - found[0]["delay"] != half:
            raise Mismatch(f"{label}: scenario entry {entry} does not pass with h = {half}")
    for number, result in expect.get("results", {}).items():
        if outcome[int(number)] != result:
            raise Mismatch(f"{label}: scenario result {number} is {outcome[int(number)]}, not {result}")


def run_case(args, case):
    name = case["name"]
    base = os.path.join(args.folder, name)
    command = [args.bench, "--cin", base + ".cin", "--cfg", base + ".cfg", "--log", base + ".log",
               "--seed", str(case["seed"]), "--stall", str(case["stall"])]
    if case["reset_at"] is not None:
        command += ["--reset-at", str(case["reset_at"])]
    try:
        bench = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if bench.returncode != 0:
            return False, f"FAIL {name}: the bench stopped\n{bench.stderr.strip()}", [0, 0]
        segments = read_bench(base + ".log")
        reset_at = case["reset_at"]
        if reset_at is None:
            if len(segments) != 1:
                raise Mismatch(f"{name}: the bench reset without being asked")
            plan = [(name, read_model(base + ".ev"), segments[0], base + ".cin")]
        else:
            if len(segments) != 2 or segments[1]["reset"] != reset_at:
                raise Mismatch(f"{name}: the bench log does not hold one reset at sample {reset_at}")
            plan = [(name + " before reset", read_model(base + ".ev", limit=reset_at), segments[0], base + ".cin"),
                    (name + " after reset", read_model(base + "_tail.ev"), segments[1], base + "_tail.cin")]

        checked = 0
        bins = [0, 0]
        for label, model, segment, cin in plan:
            checked += compare_segment(label, model, segment, args.eqmodel, cin, bins)
        check_expectations(plan[-1][0], case["expect"], plan[-1][1][0])
    except Mismatch as problem:
        return False, f"FAIL {problem}", [0, 0]
    except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as problem:
        return False, f"FAIL {name}: the comparison could not run: {problem!r}", [0, 0]

    outcome = [s["result"] for _, model, _, _ in plan for s in model[0]]
    return True, (f"PASS {name}: {len(outcome)} results ({outcome.count('pass')} pass, {outcome.count('fail')} fail, "
                  f"{outcome.count('noframe')} no frame), {checked} power sets, load bins {bins[0]} whole and "
                  f"{bins[1]} fractional"), bins


def main():
    parser = argparse.ArgumentParser(description="run the delay-search bench on every case and compare with the model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--eqmodel", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    with open(os.path.join(args.folder, "manifest.json")) as handle:
        cases = json.load(handle)
    if not cases:
        print("FAIL the manifest lists no case")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: run_case(args, case), cases))
    for _, message, _ in outcomes:
        print(message)
    failed = sum(1 for ok, _, _ in outcomes if not ok)

    # the bin compare is seen to act only if both bins occur
    for number, kind in enumerate(("whole-sample", "fractional")):
        if not any(bins[number] for _, _, bins in outcomes):
            print(f"FAIL no case gives a {kind} load bin")
            failed += 1
    print(f"test-search: {len(cases) - failed} of {len(cases)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

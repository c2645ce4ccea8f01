#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_list(path):
    cases = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = shlex.split(line)
            if len(fields) < 3:
                sys.exit("%s:%d: expected 'LABEL CASE STIMULUS [+ARG ..] [expect=REGEX]'" % (path, number))
            case = {"label": fields[0], "case": fields[1], "stimulus": fields[2], "args": [], "expect": None}
            for field in fields[3:]:
                if field.startswith("expect="):
                    case["expect"] = field[len("expect="):]
                elif field.startswith("+"):
                    case["args"].append(field)
                else:
                    sys.exit("%s:%d: unknown field '%s'" % (path, number, field))
            cases.append(case)
    return cases


def stimulus(case, options, folder):
    cin = os.path.join(folder, case["label"] + ".cin")
    source = case["stimulus"]
    if source.startswith("loop:"):
        fields = source.split(":")
        frames, seed = fields[1:3]
        command = [sys.executable, options.loop_model, "gen", "--cin", cin, "--frames", frames, "--seed", seed]
        if len(fields) > 3:
            command += ["--tail", fields[3]]
        configuration = None
    else:
        scenario = os.path.join(options.cases, source)
        command = [options.eqmodel, "gen", "--scenario", scenario, "--cin", cin,
                   "--sym", os.path.join(folder, case["label"] + ".sym")]
        configuration = os.path.splitext(scenario)[0] + ".cfg"
        if not os.path.exists(configuration):
            configuration = None
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return cin, configuration, result.returncode, result.stdout


def run(case, options):
    folder = os.path.join(case["out"], case["label"])
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sim.log")
    start = time.time()
    cin, configuration, status, text = stimulus(case, options, folder)
    if status != 0:
        return case, False, "stimulus could not be generated:\n" + text, 0, 0, time.time() - start
    command = [case["binary"], "+case=" + case["case"], "+cin=" + cin, "+out=" + folder,
               "+model=" + case["model"]] + case["args"]
    if configuration:
        command.append("+cfg=" + configuration)
    try:
        with open(log_path, "w") as log:
            log.write(" ".join(shlex.quote(part) for part in command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    elapsed = time.time() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    summary = SUMMARY.match(lines[-1]) if lines else None
    passed, failed = (int(summary.group(1)), int(summary.group(2))) if summary else (0, 0)
    failures = [line for line in lines if " FAIL: " in line]

    if status is None:
        return case, False, "timed out after %d s" % options.timeout, passed, failed, elapsed
    if not summary:
        return case, False, "no closing summary line (status %s)" % status, passed, failed, elapsed
    if case["expect"]:
        caught = status != 0 and any(re.search(case["expect"], line) for line in failures)
        note = "planted fault caught" if caught else "planted fault not caught (expected a failure matching '%s')" % case["expect"]
        return case, caught, note, passed, failed, elapsed
    good = status == 0 and failed == 0
    return case, good, "\n".join(failures[:10]), passed, failed, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", nargs=4, action="append", required=True,
                        metavar=("BINARY", "LIST", "OUT", "MODEL"))
    parser.add_argument("--eqmodel", default="")
    parser.add_argument("--loop-model", default=os.path.join(os.path.dirname(__file__), "loop_model.py"))
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--only", default="")
    options = parser.parse_args()

    cases = []
    for binary, listing, out, model in options.suite:
        if not os.access(binary, os.X_OK):
            sys.exit("testbench binary %s is missing" % binary)
        for case in read_list(listing):
            case.update(binary=binary, out=out, model=model)
            cases.append(case)
    if options.only:
        cases = [case for case in cases if re.search(options.only, case["label"])]
    if not cases:
        sys.exit("no cases selected")

    good_cases = bad_cases = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for case, good, note, passed, failed, elapsed in pool.map(lambda c: run(c, options), cases):
            print("%-28s %s  %d passed, %d failed  %.0f s" % (case["label"], "ok  " if good else "MISS", passed,
                                                              failed, elapsed))
            if note and (not good or case["expect"]):
                for line in note.splitlines():
                    print("    " + line)
            if good:
                good_cases += 1
            else:
                bad_cases += 1
    print("%d passed, %d failed" % (good_cases, bad_cases))
    return 0 if bad_cases == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pickle
import re
import shutil
import subprocess
import sys

import compare

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# (name, pattern, replacement, cases compared bit for bit, meaning); each pattern must match
# exactly once in reference.py
FAULTS = [
    ("leak_everywhere", r"if leak_enable and referenced:", "if leak_enable:",
     ["leak_train", "stair_hold"], "leakage in updates without a reference"),
    ("leak_needs_error", r"if leak_enable and referenced:", "if leak_enable and referenced and error != (0, 0):",
     ["leak_zero_error"], "no leakage on a zero error"),
    ("leak_shift", r"S_LEAK = 10", "S_LEAK = 9",
     ["leak_dead_band"], "leakage shift of 9"),
    ("leak_split_rounding", r"old\[0\] \+ rnd\(c\[0\] - leak\[0\], mu\)",
     "old[0] + rnd(c[0], mu) - rnd(leak[0], mu)",
     ["leak_dead_band"], "product and leakage rounded apart for I"),
    ("leak_enable_ignored", r'leak_enable = acquire_fields\(self.config\["acquire"\]\)\["leak_enable"\]',
     "leak_enable = 1", ["leak_off"], "leak_enable cleared still leaks"),
    ("acquire_reset", r'"acquire": \(0x02C, "rw", 0x823326, 24\)', '"acquire": (0x02C, "rw", 0x821305, 24)',
     ["modes"], "leak_enable cleared at reset"),
    ("off_at_equal", r'self.running = self.stage < config\["mu_track"\]', 'self.running = self.stage <= config["mu_track"]',
     ["stair_off"], "mu_acquire equal to mu_track starts a staircase"),
    ("stage_capped", r"stair.stage = min\(mu_track, max", "stair.stage = min(7, max",
     ["stair_mu_track_above"], "stages capped at the mu_track of the start"),
    ("restart_in_track", r"if new_mode == TRACK and mode != TRACK:\n            for i, stair",
     "if new_mode == TRACK and (mode != TRACK or self.commands & 4):\n            for i, stair",
     ["stair_max"], "a forced TRACK in TRACK restarts the staircase"),
    ("start_forced_only", r"if new_mode == TRACK and mode != TRACK:\n            for i, stair",
     "if new_mode == TRACK and mode != TRACK and self.commands & 4:\n            for i, stair",
     ["stair_ratio"], "no staircase after TRAIN"),
    ("start_once", r"if new_mode == TRACK and mode != TRACK:\n            for i, stair",
     "if new_mode == TRACK and mode != TRACK and not self.stages:\n            for i, stair",
     ["stair_search"], "the staircase starts only at the first TRACK"),
    ("minimum_literal", r'max\(rule\["min"\], 2\)', 'rule["min"]',
     ["stair_limits"], "acquire_min 0 and 1 let block 1 end a stage"),
    ("maximum_floor", r'max\(rule\["max"\], 1\)', 'max(rule["max"], 2)',
     ["stair_limits"], "acquire_max 0 and 1 act as 2"),
    ("ratio_ignored", r'if level or stair.blocks >= max', "if stair.blocks >= max",
     ["stair_ratio"], "stages end on the count alone"),
    ("ratio_shift", r'asr\(stair.previous, 2 \+ rule\["ratio"\]\)', 'asr(stair.previous, 1 + rule["ratio"])',
     ["stair_ratio"], "level threshold twice as wide"),
    ("rise_not_level", r'stair.previous - stair.total < asr',
     "0 <= stair.previous - stair.total < asr", ["stair_rise"], "a rising block does not level off"),
    ("mu_acquire_latched", r'mu_acquire = acquire_fields\(self.config\["acquire"\]\)\["mu_acquire"\]',
     'mu_acquire = rule["mu_acquire"]', ["stair_mu_acquire"], "mu_acquire taken from the latched rule"),
    ("rule_live", r'1 << \(6 \+ stair.rule\["block"\]\)', '1 << (6 + acquire_fields(self.config["acquire"])["block"])',
     ["stair_rule"], "acquire_block acts within the stage"),
    ("lowered_late", r"if stair.stage >= mu_track:", "if stair.stage > mu_track:",
     ["stair_mu_track_at"], "mu_track written equal to the stage does not end the staircase"),
    ("lowered_in_track", r"if stair.stage >= mu_track:", "if stepping and stair.stage >= mu_track:",
     ["stair_mu_track_paused"], "a lower mu_track ends the staircase only in TRACK with lms_enable set"),
    ("stage_step_after_write",
     r"steps\[i\] = stair.stage if stair.running and stair.stage < mu_track else mu_track",
     "steps[i] = stair.stage if stair.running else mu_track",
     ["stair_mu_track_below"], "the old stage kept in the period of a lower mu_track"),
    ("recenter_not_held", r"if self.stairs\[i\].running or self.warming", "if self.warming",
     ["stair_recenter"], "re-centering during a staircase"),
    ("hold_counted", r"if not \(stepping and instant and m >= 0 and self.reference_history\[i\]\[m\]\):",
     "if not (stepping and instant and m >= 0):", ["stair_hold"], "symbols without a reference counted"),
    ("running_at_reset", r"self.running = False\n        self.total = 0",
     "self.running = True\n        self.total = 0", ["saturation"], "core reset leaves every staircase running"),
]


def plant(build, name, pattern, replacement):
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "model"))
    os.makedirs(os.path.join(folder, "tests"))
    shutil.copy(os.path.join(ROOT, "model", "projection.mem"), os.path.join(folder, "model"))
    os.symlink(os.path.join(ROOT, "tests", "cases"), os.path.join(folder, "tests", "cases"))
    shutil.copytree(HERE, os.path.join(folder, "tests", "model"),
                    ignore=shutil.ignore_patterns("__pycache__", "reference_faults.py"))
    target = os.path.join(folder, "tests", "model", "reference.py")
    with open(target) as handle:
        text = handle.read()
    count = len(re.findall(pattern, text))
    if count != 1:
        raise SystemExit("reference_faults: pattern of %s matches %d times, expected once" % (name, count))
    with open(target, "w") as handle:
        handle.write(re.sub(pattern, lambda match: replacement, text))
    return folder


def differences(folder, cases, python):
    """Bit-exact comparisons that a model with the fault would fail, per case."""
    found = {}
    for name in cases:
        good = compare.reference_result(*compare.case_paths(name), os.environ.get("MODELTEST_CACHE"))
        script = ("import pickle, sys, compare\n"
                  "outcome = compare.reference_result(*compare.case_paths(%r))\n"
                  "pickle.dump((outcome.cout, outcome.probe, outcome.weights, outcome.events), sys.stdout.buffer)\n" % name)
        result = subprocess.run([python, "-c", script], cwd=os.path.join(folder, "tests", "model"),
                                capture_output=True, timeout=1200)
        if result.returncode:
            raise SystemExit("reference_faults: mutated reference failed on %s: %s" % (name, result.stderr.decode()))
        cout, probe, weights, events = pickle.loads(result.stdout)
        messages = []
        if cout != good.cout:
            messages.append("test_output")
        if compare.first_difference(good.probe, probe, compare.PROBE_FIELDS, "probe"):
            messages.append("test_probe")
        if compare.first_difference(good.weights, weights, compare.WEIGHT_FIELDS, "weights"):
            messages.append("test_weights")
        if compare.event_difference(good.events, events):
            messages.append("test_events")
        found[name] = messages
    return found


def checks(folder, cases, python):
    """Tests of test_acquire.py that fail with the mutated reference, the check over every
    case only on the fault's own cases."""
    selection = "not model and (not before_first_track or %s)" % " or ".join(cases)
    # without a cache folder the session does not warm every case
    environment = {key: value for key, value in os.environ.items() if key != "MODELTEST_CACHE"}
    environment["PYTHONDONTWRITEBYTECODE"] = "1"
    result = subprocess.run([python, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-rf", "-k", selection, "test_acquire.py"],
                            cwd=os.path.join(folder, "tests", "model"), capture_output=True, text=True,
                            timeout=1800, env=environment)
    failed = re.findall(r"^FAILED test_acquire.py::(\S+)", result.stdout, re.M)
    if result.returncode not in (0, 1) or result.returncode == 1 and not failed:
        raise SystemExit("reference_faults: pytest could not run in %s:\n%s" % (folder, result.stdout[-2000:]))
    return failed


def run_fault(build, python, fault):
    name, pattern, replacement, cases, meaning = fault
    folder = plant(build, name, pattern, replacement)
    return name, meaning, differences(folder, cases, python), checks(folder, cases, python)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    build = os.path.join(os.path.abspath(args.build), "reference_faults")
    selected = [fault for fault in FAULTS if not args.names or fault[0] in args.names]
    missed = []
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for name, meaning, found, failed in pool.map(run_fault, [build] * len(selected),
                                                     [args.python] * len(selected), selected):
            compared = "; ".join("%s: %s" % (case, ", ".join(tests) or "equal") for case, tests in found.items())
            print("%-24s %s\n    compared  %s\n    checks    %s" % (
                name, meaning, compared, ", ".join(failed) or "none"), flush=True)
            if not failed and not any(found.values()):
                missed.append(name)
    if missed:
        print("reference_faults: not caught: %s" % ", ".join(missed))
        return 1
    print("reference_faults: all %d caught" % len(selected))
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
     ["leak_train", "stage_hold"], "leakage in updates without a reference"),
    ("leak_needs_error", r"if leak_enable and referenced:", "if leak_enable and referenced and error != (0, 0):",
     ["leak_zero_error"], "no leakage on a zero error"),
    ("leak_shift", r"S_LEAK = 10", "S_LEAK = 9",
     ["leak_dead_band"], "leakage shift of 9"),
    ("leak_split_rounding", r"old\[0\] \+ rnd\(c\[0\] - leak\[0\], mu\)",
     "old[0] + rnd(c[0], mu) - rnd(leak[0], mu)",
     ["leak_dead_band"], "product and leakage rounded apart for I"),
    ("leak_enable_ignored", r'leak_enable = acquire_fields\(self.config\["acquire"\]\)\["leak_enable"\]',
     "leak_enable = 1", ["leak_off"], "leak_enable cleared still leaks"),
    ("acquire_reset", r'"acquire": \(0x02C, "rw", 0x000066, 24\)', '"acquire": (0x02C, "rw", 0x000046, 24)',
     ["modes"], "leak_enable cleared at reset"),

    # classification and window load
    ("load_reset", r'"acquire": \(0x02C, "rw", 0x000066, 24\)', '"acquire": (0x02C, "rw", 0x000026, 24)',
     ["search_lag"], "load_enable cleared at reset"),
    ("bin_threshold", r"BIN_NEIGHBOUR, BIN_PEAK = 32, 23", "BIN_NEIGHBOUR, BIN_PEAK = 36, 26",
     ["load_bins"], "threshold 0.722 in place of 23/32"),
    ("bin_strict", r">= BIN_PEAK \* powers\[lag\]", "> BIN_PEAK * powers[lag]",
     ["load_bins"], "a ratio of exactly 23/32 stays whole-sample"),
    ("bin_lag_ends", r"not 1 <= lag <= N_LAG - 2", "not 0 <= lag <= N_LAG - 1",
     ["load_bins"], "lags 0 and 63 classified like the others"),
    ("bin_later_neighbour", r"return max\(before, after\)", "return after",
     ["load_bins"], "only the later neighbour classifies"),
    ("bin_neighbour_sum", r"return max\(before, after\)", "return before + after",
     ["load_bins"], "both neighbours summed"),
    ("load_enable_ignored", r"bin_ = load_bin\(powers, lag, load_enable\)", "bin_ = load_bin(powers, lag, 1)",
     ["load_off"], "load_enable cleared still loads a window"),
    ("load_enable_at_switch", r'load_enable = acquire_fields\(self.config\["acquire"\]\)\["load_enable"\]',
     'load_enable = acquire_fields(([value for when, _, name, value in self.pending_config '
     'if name == "acquire" and when <= n + W] or [self.config["acquire"]])[-1])["load_enable"]',
     ["load_write"], "load_enable read in the switch period"),
    ("load_enable_late", r'load_enable = acquire_fields\(self.config\["acquire"\]\)\["load_enable"\]',
     'load_enable = acquire_fields(([value for when, _, name, value in self.pending_config '
     'if name == "acquire" and when <= n + 1] or [self.config["acquire"]])[-1])["load_enable"]',
     ["load_write"], "load_enable read one period after the decision"),
    ("window_rounding", r"rnd\(factor \* part, LOAD_FRACTION\)", "asr(factor * part, LOAD_FRACTION)",
     ["load_bins"], "window factors truncated"),
    ("window_half_ignored", r"factors = LOAD_WINDOWS\[bin_\]\[half\]", "factors = LOAD_WINDOWS[bin_][0]",
     ["load_bins"], "peak always on tap 1"),
    ("window_table", r"\[-706, 4324, 4324, -706\], \[-706, 4324, 4324, -706\]",
     "[-706, 4324, 4324, -706], [0, -706, 4324, 4324]", ["load_bins"], "half-sample window on taps 1 to 3 for a peak on tap 2"),
    ("fraction_not_reported", r'load = "fraction" if switch.bin else "peak"', 'load = "peak"',
     ["load_bins"], "a bin 1 load reported as peak"),
    ("classify_always", r"if load_enable:\n                self.events.append\(\(\"classify\"",
     'if True:\n                self.events.append(("classify"', ["load_off"], "classify lines with load_enable cleared"),

    # first stage
    ("stage_zero_length", r' and fields\["stage_length"\] != 0', "",
     ["stage_off"], "stage_length 0 does not turn the stage off"),
    ("stage_off_at_equal", r'self.running = self.step < config\["mu_track"\]', 'self.running = self.step <= config["mu_track"]',
     ["stage_off"], "mu_acquire equal to mu_track starts a stage"),
    ("stage_step_not_min", r'self.step = min\(fields\["mu_acquire"\], config\["mu_track"\]\)',
     'self.step = fields["mu_acquire"]', ["stage_off"], "a_i not limited to mu_track"),
    ("restart_in_track", r"if new_mode == TRACK and mode != TRACK:\n            for i, stage",
     "if new_mode == TRACK and (mode != TRACK or self.commands & 4):\n            for i, stage",
     ["stage_forced"], "a forced TRACK in TRACK restarts the stage"),
    ("start_forced_only", r"if new_mode == TRACK and mode != TRACK:\n            for i, stage",
     "if new_mode == TRACK and mode != TRACK and self.commands & 4:\n            for i, stage",
     ["stage_train"], "no stage after TRAIN"),
    ("start_once", r"if new_mode == TRACK and mode != TRACK:\n            for i, stage",
     "if new_mode == TRACK and mode != TRACK and not self.stages:\n            for i, stage",
     ["stage_search"], "the stage starts only at the first TRACK"),
    ("stop_not_reported", r"elif was_running:", "elif False:",
     ["stage_off"], "a start that does not run writes no end line over a running stage"),
    ("length_strict", r"if stage.count >= STAGE_BLOCK \* length:", "if stage.count > STAGE_BLOCK * length:",
     ["stage_train"], "the stage ends one symbol late"),
    ("length_latched", r'length = acquire_fields\(self.config\["acquire"\]\)\["stage_length"\]',
     'length = self.__dict__.setdefault("first_length", acquire_fields(self.config["acquire"])["stage_length"])',
     ["stage_length_longer"], "stage_length read once"),
    ("mu_acquire_live", r"steps\[i\] = stage.step if stage.running and stage.step < mu_track else mu_track",
     'steps[i] = min(acquire_fields(self.config["acquire"])["mu_acquire"], mu_track) '
     "if stage.running and stage.step < mu_track else mu_track",
     ["stage_mu_acquire"], "a write of mu_acquire acts within the stage"),
    ("stage_step_after_write", r"steps\[i\] = stage.step if stage.running and stage.step < mu_track else mu_track",
     "steps[i] = stage.step if stage.running else mu_track",
     ["stage_mu_track_below"], "the stage step kept in the period of a lower mu_track"),
    ("lowered_late", r"if stage.step >= mu_track:", "if stage.step > mu_track:",
     ["stage_mu_track_at"], "mu_track written equal to the step does not end the stage"),
    ("lowered_in_track", r"if stage.step >= mu_track:", "if stepping and stage.step >= mu_track:",
     ["stage_mu_track_paused", "stage_mu_track_train"], "a lower mu_track ends the stage only in TRACK with lms_enable set"),
    ("count_end_keeps_step", r"                stage.step = mu_track\n", "",
     ["stage_mu_track_above"], "a_i kept at the stage's step after its count"),
    ("count_outside_track", r"mode == TRACK and lms_enable\)", "lms_enable)",
     ["stage_forced"], "the stage counts in TRAIN"),
    ("count_without_lms", r"mode == TRACK and lms_enable\)", "mode == TRACK)",
     ["stage_lms_paused"], "the stage counts with lms_enable cleared"),
    ("count_without_reference", r"if not \(stepping and instant and m >= 0 and self.reference_history\[i\]\[m\]\):",
     "if not (stepping and instant and m >= 0):", ["stage_hold"], "symbols without a reference counted"),
    ("recenter_not_held", r"if self.first_stages\[i\].running or self.warming", "if self.warming",
     ["stage_recenter"], "re-centering during a stage"),
    ("running_at_reset", r"self.running = False\n        self.count = 0",
     "self.running = True\n        self.count = 0", ["saturation"], "core reset leaves every stage running"),
]


def plant(build, name, pattern, replacement):
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "model"))
    os.makedirs(os.path.join(folder, "tests"))
    for table in ("projection.mem", "load_table.mem"):
        shutil.copy(os.path.join(ROOT, "model", table), os.path.join(folder, "model"))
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
    """Tests of test_acquire.py that fail with the mutated reference, the checks over every
    case only on the fault's own cases."""
    selection = "not model and (not (before_first_track or follow_the_rule) or %s)" % " or ".join(cases)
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

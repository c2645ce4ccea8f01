#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

CASES = ["model_snr30", "model_drift", "model_drift_together", "model_drift_short", "model_drift_all",
         "model_whole_half", "model_nopilot", "model_silent", "model_range", "model_search_track"]
WEIGHT_CASES = ["model_silent"]
# too long for a probe file, delays are followed through the switch events
NO_PROBE_CASES = ["model_range"]
DRIFT_CASES = ["model_drift", "model_drift_together"]
STEADY_FROM = 40000
STEADY_SNR_FROM = 60000
W = 22
N_GAP = 2051
D_MIN, D_MAX, D_DEF = 4, 255, 95
SEARCH_RATIO = 14
WINDOW = 4096
FROZEN_SAMPLES = 300000
FROZEN_FROM = 200000

# acquisition: 4,096-symbol windows stepped by 128 symbols, within 1 dB of the same-span MMSE to the end of the run
ACQUISITION_SEEDS = {"model_acq_whole": [11, 12, 13], "model_acq_half": [21, 22, 23], "model_acq_quarter": [31, 32, 33]}
# cases held to half of release 1.0, the quarter-sample case is reported beside them
ACQUISITION_TARGET = ["model_acq_whole", "model_acq_half"]
# cases whose every entry must stay in the whole-sample bin
WHOLE_SAMPLE_CASES = ["model_acq_whole", "model_acq_whole25"]

# below the lowest input SNR of the 1 dB definition a stream is judged against its own steady state, the mean
# SNR of its last 100,000 samples
STEADY_SEEDS = {"model_acq_whole25": [14, 15, 16], "model_acq_half25": [24, 25, 26]}
STEADY_MARGIN_DB = 0.5
STEADY_SPAN = 100000

# each mechanism switched alone against the reset configuration, on every acquisition case
LOAD_ENABLE = 0x40
STAGE_ON = (6, 16)
CONTRIBUTION_CASE = "model_leak_los"
ACQUISITION_WINDOW = 8192
ACQUISITION_STEP = 256
ACQUISITION_MARGIN_DB = 1.0
ACQUISITION_HOLD = 32768

# leakage cases, each run with leak_enable set and cleared; antenna 3 of model_leak_noise carries noise only
LEAK_CASES = ["model_leak_los", "model_leak_noise"]
LEAK_ENABLE = 0x20
WEIGHT_SPLIT = 300000
NOISE_ANTENNA = 3
S_LEAK = 10
RELEASE_TRAIN_FRAMES = 8
SYMBOL_POWER = 170.0

# release 1.0 (fd8841e) acquisition times per seed, streams 0 to 3, in samples from the end of the pass, by the
# definition of each case, the 25 dB cases against their own steady state
ACQUISITION_RELEASE = {
    ("model_acq_whole", 11): [28141, 20973, 21997, 21741],
    ("model_acq_whole", 12): [24557, 21485, 19949, 22253],
    ("model_acq_whole", 13): [26861, 20973, 20205, 22253],
    ("model_acq_half", 21): [154861, 163309, 162029, 167149],
    ("model_acq_half", 22): [156909, 182509, 172013, 174317],
    ("model_acq_half", 23): [165869, 201197, 181741, 172269],
    ("model_acq_quarter", 31): [115693, 78061, 66541, 90349],
    ("model_acq_quarter", 32): [161261, 77037, 103661, 307181],
    ("model_acq_quarter", 33): [133357, 318701, 284909, 69357],
    ("model_acq_whole25", 14): [21485, 20205, 18669, 20717],
    ("model_acq_whole25", 15): [82925, 21485, 24045, 20205],
    ("model_acq_whole25", 16): [277997, 195565, 19949, 18413],
    ("model_acq_half25", 24): [139501, 214765, 249837, 189677],
    ("model_acq_half25", 25): [196589, 219373, 198381, 245741],
    ("model_acq_half25", 26): [174061, 245741, 205037, 254189],
}


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(" ".join(command) + " failed:\n" + result.stderr)
    return result.stdout


def simulate(eqmodel, scenario, config, base, weights=False, probe=True):
    run([eqmodel, "gen", "--scenario", scenario, "--cin", base + ".cin", "--sym", base + ".sym"])
    command = [eqmodel, "run", "--cin", base + ".cin", "--cout", base + ".cout", "--events", base + ".ev"]
    if probe:
        command += ["--probe", base + ".probe"]
    if config:
        command += ["--cfg", config]
    if weights:
        command += ["--probe-weights", base + ".w"]
    run(command)


def simulate_case(options, case):
    config = os.path.join(options.cases, case + ".cfg")
    simulate(options.eqmodel, os.path.join(options.cases, case + ".ini"),
             config if os.path.exists(config) else None, os.path.join(options.out, case), case in WEIGHT_CASES,
             case not in NO_PROBE_CASES)
    return case


def stream_snr(text):
    values = {}
    for line in text.splitlines():
        match = re.match(r"stream (\d) (?:mmse_)?snr_db (\S+) ?", line)
        if match:
            values[int(match.group(1))] = float(match.group(2))
    if len(values) != 4:
        raise RuntimeError("unparsed SNR output:\n" + text)
    return [values[i] for i in range(4)]


def events(path):
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            found.append((int(fields[0]), fields[1], fields[2:]))
    return found


def probe_delays(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 43:
                raise RuntimeError(path + ": unparsed probe line")
            rows[int(fields[0])] = [int(v) for v in fields[27:43]]
    return rows


def legal(rows):
    return bool(rows) and all(D_MIN <= d <= D_MAX for row in rows.values() for d in row)


def read_scenario(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line[0] in "#;":
                continue
            key, value = [part.strip() for part in line.split("=", 1)]
            keys.append((key, value))
    return keys


def path_delays(keys, n):
    values = dict(keys)

    def listed(key):
        words = values.get(key, "0").split()
        return [float(words[0 if len(words) == 1 else e]) for e in range(16)]

    delay, drift = listed("delay"), listed("drift_ppm")
    start = int(values.get("drift_start", "0"))
    whole = values.get("whole_sample_drift", "0") == "1"
    moved = [d * 1e-6 * max(0, n - start) for d in drift]
    return [delay[e] + (math.floor(moved[e]) if whole else moved[e]) for e in range(16)]


def window_snr(eqmodel, scenario, base, size, step=None):
    text = run([eqmodel, "snr", "--scenario", scenario, "--cout", base + ".cout", "--sym", base + ".sym",
                "--window", str(size)] + (["--step", str(step)] if step else []))
    windows = {}
    for line in text.splitlines():
        if line.startswith("window "):
            fields = line.split()
            windows[int(fields[1])] = [float(v) for v in fields[2:6]]
    if not windows:
        raise RuntimeError(base + ": no SNR windows")
    return windows


def seeded_scenario(options, case, seed):
    base = os.path.join(options.out, "%s_seed%d" % (case, seed))
    with open(base + ".ini", "w") as handle:
        for name, value in read_scenario(os.path.join(options.cases, case + ".ini")):
            handle.write("%s = %s\n" % (name, seed if name == "seed" else value))
    return base


def simulate_seeded(options, case, seed):
    base = seeded_scenario(options, case, seed)
    config = os.path.join(options.cases, case + ".cfg")
    if options.config:
        config = options.config
    simulate(options.eqmodel, base + ".ini", config if os.path.exists(config) else None, base, probe=False)
    return case, seed


# delays in force from each sample on, followed through the switch events from D_def
def delay_steps(found):
    delays = [D_DEF] * 16
    steps = [(0, list(delays))]
    for n, kind, args in found:
        if kind == "switch":
            delays[int(args[0])] = int(args[2].split("=")[1])
            steps.append((n + 1, list(delays)))
    return steps


def delays_at(steps, n):
    found = steps[0][1]
    for start, delays in steps:
        if start > n:
            break
        found = delays
    return found


def acquisition(options, scenario, base, steady=False):
    found = events(base + ".ev")
    ends = [n for n, kind, args in found if kind == "pass" and args == ["end"]]
    if not ends:
        raise RuntimeError(base + ": the start-up pass did not end")
    samples = counters(base + ".ev")["samples"]

    windows = {start: values for start, values in
               window_snr(options.measure, scenario, base, ACQUISITION_WINDOW, step=ACQUISITION_STEP).items()
               if start + ACQUISITION_WINDOW <= samples}
    if not windows:
        raise RuntimeError(base + ": no complete window")

    steps = delay_steps(found)
    mmse = {}
    own = None
    if steady:
        own = stream_snr(run([options.measure, "snr", "--scenario", scenario, "--cout", base + ".cout",
                              "--sym", base + ".sym", "--from", str(samples - STEADY_SPAN)]))
    margin = STEADY_MARGIN_DB if steady else ACQUISITION_MARGIN_DB
    for start in windows:
        if steady:
            windows[start] = (windows[start], own)
            continue
        delays = tuple(delays_at(steps, start + ACQUISITION_WINDOW - 1))
        if delays not in mmse:
            with open(base + ".delays", "w") as handle:
                handle.write(" ".join(str(d) for d in delays) + "\n")
            mmse[delays] = stream_snr(run([options.measure, "mmse", "--scenario", scenario,
                                           "--delays", base + ".delays"]))
        windows[start] = (windows[start], mmse[delays])

    # the first window from which every later window is within the margin, None when the run never acquires
    times = []
    for stream in range(4):
        first = None
        for start in sorted(windows, reverse=True):
            lms, reference = windows[start]
            if lms[stream] < reference[stream] - margin:
                break
            first = start
        if first is not None and samples - (first + ACQUISITION_WINDOW) < ACQUISITION_HOLD:
            first = None
        times.append(None if first is None else first + ACQUISITION_WINDOW - ends[0])
    final = windows[max(windows)]
    return ends[0], times, final


def acquisition_table(options, case, suffix=""):
    rows = {}
    steady = case in STEADY_SEEDS
    for seed in acquisition_seeds(case):
        base = os.path.join(options.out, "%s_seed%d%s" % (case, seed, suffix))
        rows[seed] = acquisition(options, os.path.join(options.out, "%s_seed%d.ini" % (case, seed)), base, steady)
    return rows


def acquisition_seeds(case):
    return ACQUISITION_SEEDS.get(case) or STEADY_SEEDS[case]


# ratio and bin of every entry of the start-up pass
def classified(path):
    rows = {}
    for n, kind, args in events(path):
        if kind == "classify" and int(args[0]) not in rows:
            fields = dict(arg.split("=") for arg in args[1:])
            rows[int(args[0])] = (int(fields["neighbour"]) / max(1, int(fields["peak"])), int(fields["bin"]))
    return rows


def acquire_reset():
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "core.h")) as handle:
        match = re.search(r"uint32_t acquire = (0x[0-9A-Fa-f]+);", handle.read())
    if not match:
        raise RuntimeError("no reset value of acquire in model/core.h")
    return int(match.group(1), 16)


def generate(options, case):
    base = os.path.join(options.out, case)
    run([options.eqmodel, "gen", "--scenario", os.path.join(options.cases, case + ".ini"), "--cin", base + ".cin",
         "--sym", base + ".sym"])
    return case


# largest weight magnitude of every tap in each half of the run, read from the weight probe through a pipe
def weight_run(options, case, leak):
    base = os.path.join(options.out, case)
    name = "%s_leak_%s" % (base, "on" if leak else "off")
    value = acquire_reset() | LEAK_ENABLE if leak else acquire_reset() & ~LEAK_ENABLE
    with open(name + ".cfg", "w") as handle:
        handle.write("0 acquire %d\n" % value)
    pipe = name + ".wpipe"
    if os.path.exists(pipe):
        os.remove(pipe)
    os.mkfifo(pipe)
    process = subprocess.Popen([options.eqmodel, "run", "--cin", base + ".cin", "--cfg", name + ".cfg",
                                "--cout", name + ".cout", "--events", name + ".ev", "--probe-weights", pipe],
                               stderr=subprocess.PIPE, text=True)
    halves = [[0] * 64, [0] * 64]
    samples = 0
    with open(pipe) as handle:
        for line in handle:
            values = list(map(int, line.split()))
            if len(values) != 129:
                raise RuntimeError(pipe + ": unparsed weight line")
            square = [a * a + b * b for a, b in zip(values[1::2], values[2::2])]
            half = halves[0 if values[0] < WEIGHT_SPLIT else 1]
            half[:] = map(max, half, square)
            samples += 1
    error = process.communicate()[1]
    os.remove(pipe)
    if process.returncode != 0:
        raise RuntimeError("eqmodel run of %s failed:\n%s" % (name, error))
    if samples <= WEIGHT_SPLIT:
        raise RuntimeError(name + ": the run is shorter than its first half")
    return [[math.sqrt(v) / 2 ** 14 for v in half] for half in halves]


def format_time(value):
    return "never" if value is None else "%d" % value


def check_acquisition(options, case):
    rows = acquisition_table(options, case)
    steady = case in STEADY_SEEDS
    if steady:
        target = "acquired within %.1f dB of the mean of the last %d samples, every stream" % (STEADY_MARGIN_DB,
                                                                                            STEADY_SPAN)
    elif case in ACQUISITION_TARGET:
        target = "at most half of release 1.0"
    else:
        target = "reported only"
    print("%s: seed, pass end, acquisition time of streams 0 to 3 (samples), release 1.0, ratio, last window LMS "
          "and %s (dB) (target %s)" % (case, "steady state" if steady else "MMSE", target))
    passed = True
    for seed, (end, times, (lms, reference)) in sorted(rows.items()):
        release = ACQUISITION_RELEASE[(case, seed)]
        ratios = [None if t is None or r is None else t / r for t, r in zip(times, release)]
        print("  %d %d %s  %s  %s  %s  %s" % (seed, end, " ".join(format_time(t) for t in times),
                                            " ".join(format_time(r) for r in release),
                                            " ".join("-" if r is None else "%.2f" % r for r in ratios),
                                            " ".join("%.2f" % v for v in lms), " ".join("%.2f" % v for v in reference)))
        if steady:
            passed = passed and all(t is not None for t in times)
        elif case in ACQUISITION_TARGET:
            passed = passed and all(r is not None and r <= 0.5 for r in ratios)

        # classification of the start-up pass
        entries = classified(os.path.join(options.out, "%s_seed%d.ev" % (case, seed)))
        if len(entries) != 16:
            raise RuntimeError("%s seed %d: %d of 16 entries classified" % (case, seed, len(entries)))
        print("    neighbour/peak (bin) of entries 0 to 15: " +
              " ".join("%.2f(%d)" % entries[e] for e in range(16)))
        if case in WHOLE_SAMPLE_CASES and any(entries[e][1] for e in range(16)):
            print("    missed: a whole-sample entry in the fractional bin")
            passed = False
    return passed


def contribution_variants():
    reset = acquire_reset()
    stage = (reset & ~0xFFF1F) | STAGE_ON[0] | STAGE_ON[1] << 8
    return [("train_frames %d" % RELEASE_TRAIN_FRAMES, "0 train_frames %d\n" % RELEASE_TRAIN_FRAMES),
            ("interpolating load off", "0 acquire %d\n" % (reset & ~LOAD_ENABLE)),
            ("first stage on (mu_acquire %d, %d blocks)" % STAGE_ON, "0 acquire %d\n" % stage),
            ("leakage off", "0 acquire %d\n" % (reset & ~LEAK_ENABLE))]


def variant_name(number):
    return "_variant%d" % number


def simulate_variant(options, case, seed, number, records):
    base = os.path.join(options.out, "%s_seed%d" % (case, seed))
    name = base + variant_name(number)
    with open(name + ".cfg", "w") as handle:
        handle.write(records)
    run([options.eqmodel, "run", "--cin", base + ".cin", "--cfg", name + ".cfg", "--cout", name + ".cout",
         "--events", name + ".ev"])
    if os.path.lexists(name + ".sym"):
        os.remove(name + ".sym")
    os.symlink(os.path.basename(base) + ".sym", name + ".sym")
    return case, seed, number


# every mechanism switched alone, as the range of the ratio to release 1.0 over every stream and seed
def check_contribution(options):
    print("contribution: acquisition time against release 1.0, lowest to highest over streams and seeds, each "
          "mechanism switched alone from the reset configuration")
    print("  %-44s %s" % ("configuration", "  ".join("%-14s" % case[10:] for case in ACQUISITION_SEEDS)))
    rows = [("reset", "")] + [(label, variant_name(number)) for number, (label, records) in
                              enumerate(contribution_variants())]
    for label, suffix in rows:
        cells = []
        for case in ACQUISITION_SEEDS:
            ratios = []
            for seed, (end, times, last) in acquisition_table(options, case, suffix).items():
                release = ACQUISITION_RELEASE[(case, seed)]
                ratios += [None if t is None else t / r for t, r in zip(times, release)]
            found = [r for r in ratios if r is not None]
            missing = len(ratios) - len(found)
            cell = "%.2f-%.2f" % (min(found), max(found)) if found else "never"
            cells.append(cell + (" (%d never)" % missing if missing and found else ""))
        print("  %-44s %s" % (label, "  ".join("%-14s" % c for c in cells)))

    # first stage on the ill-conditioned channel, by its own steady state
    base = os.path.join(options.out, CONTRIBUTION_CASE)
    scenario = os.path.join(options.cases, CONTRIBUTION_CASE + ".ini")
    print("contribution: %s, acquisition time (samples) within %.1f dB of the mean of the last %d samples, and that "
          "mean (dB), streams 0 to 3" % (CONTRIBUTION_CASE, STEADY_MARGIN_DB, STEADY_SPAN))
    for label, suffix in (("first stage off (reset)", "_stage_off"), ("first stage on", "_stage_on")):
        end, times, (lms, own) = acquisition(options, scenario, base + suffix, steady=True)
        print("  %-24s %s  %s" % (label, " ".join(format_time(t) for t in times), " ".join("%.2f" % v for v in own)))
    return True


def simulate_stage_run(options, on):
    base = os.path.join(options.out, CONTRIBUTION_CASE)
    name = base + ("_stage_on" if on else "_stage_off")
    reset = acquire_reset()
    value = (reset & ~0xFFF1F) | STAGE_ON[0] | STAGE_ON[1] << 8 if on else reset
    with open(name + ".cfg", "w") as handle:
        handle.write("0 acquire %d\n" % value)
    run([options.eqmodel, "run", "--cin", base + ".cin", "--cfg", name + ".cfg", "--cout", name + ".cout",
         "--events", name + ".ev"])
    for ending in (".sym",):
        if os.path.lexists(name + ending):
            os.remove(name + ending)
        os.symlink(os.path.basename(base) + ending, name + ending)
    return on


# weights along a poorly excited direction: regularized optimum plus five times the largest LMS spread
def check_leak(options, case, runs):
    base = os.path.join(options.out, case)
    scenario = os.path.join(options.cases, case + ".ini")
    delays = delays_at(delay_steps(events(base + "_leak_on.ev")), 1 << 62)
    with open(base + ".delays", "w") as handle:
        handle.write(" ".join(str(d) for d in delays) + "\n")
    text = run([options.eqmodel, "mmse", "--scenario", scenario, "--delays", base + ".delays", "--leak", str(S_LEAK)])
    optimum = [float(line.split()[-1]) for line in text.splitlines() if line.startswith("stream ")]
    free = [float(line.split()[-3]) for line in text.splitlines() if line.startswith("stream ")]
    if len(optimum) != 4:
        raise RuntimeError("unparsed mmse output:\n" + text)

    samples = counters(base + "_leak_on.ev")["samples"]
    snr = stream_snr(run([options.eqmodel, "snr", "--scenario", scenario, "--cout", base + "_leak_on.cout",
                          "--sym", base + ".sym", "--from", str(samples // 2)]))
    smallest_step = min(5, acquire_reset() & 0x1F)
    spread = [math.sqrt(SYMBOL_POWER / 10 ** (v / 10)) * 2 ** ((18 - smallest_step) / 2 - 14) for v in snr]
    taps = [4 * e + k for e in range(16) for k in range(4) if case != "model_leak_noise" or e & 3 == NOISE_ANTENNA]
    bound = max((0.0 if case == "model_leak_noise" else optimum[tap // 16]) + 5 * spread[tap // 16] for tap in taps)

    print("%s: taps %s, largest |w| over each half of the run (1.0 = 2^14), leakage on and off, bound with leakage on "
          "%.4f (regularized optimum %s, unregularized %s, LMS SNR %s dB)" %
          (case, "of antenna %d" % NOISE_ANTENNA if case == "model_leak_noise" else "all",
           bound, " ".join("%.4f" % v for v in optimum), " ".join("%.4f" % v for v in free),
           " ".join("%.2f" % v for v in snr)))
    peaks = {}
    for leak in (True, False):
        halves = runs[(case, leak)]
        peaks[leak] = [max(half[tap] for tap in taps) for half in halves]
        print("  leakage %s: %.4f %.4f, change %+.4f%s" % ("on " if leak else "off", peaks[leak][0], peaks[leak][1],
                                                         peaks[leak][1] - peaks[leak][0],
                                                         "" if not leak or max(peaks[leak]) <= bound else " missed"))
    return max(peaks[True]) <= bound


# eight frames of TRAIN as in release 1.0, so that its last frame follows a whole training
def check_train_leak(options):
    base = os.path.join(options.out, "model_snr30")
    names = []
    for leak in (True, False):
        name = "%s_train_leak_%s" % (base, "on" if leak else "off")
        with open(name + ".cfg", "w") as handle:
            handle.write("0 train_frames %d\n" % RELEASE_TRAIN_FRAMES)
            handle.write("0 acquire %d\n" % (acquire_reset() | LEAK_ENABLE if leak else acquire_reset() & ~LEAK_ENABLE))
        run([options.eqmodel, "run", "--cin", base + ".cin", "--cfg", name + ".cfg", "--cout", name + ".cout",
             "--events", name + ".ev"])
        names.append(name)
    scenario = os.path.join(options.cases, "model_snr30.ini")
    figures = []
    for name in names:
        track = [n for n, kind, args in events(name + ".ev") if kind == "mode" and args == ["TRACK"]]
        if not track:
            raise RuntimeError(name + ": TRACK never entered")
        figures.append(stream_snr(run([options.eqmodel, "snr", "--scenario", scenario, "--cout", name + ".cout",
                                       "--sym", base + ".sym", "--from", str(track[0] + 1 - 2048),
                                       "--to", str(track[0] + 1)])))
    print("train_leak: SNR of the last of %d TRAIN frames of model_snr30 (dB), leakage on %s, off %s" %
          (RELEASE_TRAIN_FRAMES, " ".join("%.2f" % v for v in figures[0]), " ".join("%.2f" % v for v in figures[1])))
    return True


def check_snr30(options):
    base = os.path.join(options.out, "model_snr30")
    scenario = os.path.join(options.cases, "model_snr30.ini")
    lms = stream_snr(run([options.eqmodel, "snr", "--scenario", scenario, "--cout", base + ".cout",
                          "--sym", base + ".sym", "--from", "60000"]))
    mmse = stream_snr(run([options.eqmodel, "mmse", "--scenario", scenario, "--delays", base + ".probe"]))
    found = events(base + ".ev")
    track = [n for n, kind, args in found if kind == "mode" and args == ["TRACK"]]
    train = [n for n, kind, args in found if kind == "mode" and args == ["TRAIN"]]
    if not track or not train:
        raise RuntimeError("TRAIN or TRACK never entered")
    if track[0] - train[0] >= 2048:
        train_end = stream_snr(run([options.eqmodel, "snr", "--scenario", scenario, "--cout", base + ".cout",
                                    "--sym", base + ".sym", "--from", str(track[0] + 1 - 2048),
                                    "--to", str(track[0] + 1)]))
        print("snr30: TRACK from sample %d, SNR of the last TRAIN frame (dB) %s" %
              (track[0] + 1, " ".join("%.2f" % v for v in train_end)))
    else:
        print("snr30: TRACK from sample %d after %d samples of TRAIN, shorter than a frame" %
              (track[0] + 1, track[0] - train[0]))
    print("snr30: stream, LMS dB from 60000, MMSE dB, gap dB (target gap <= 1.0)")
    rows = [(i, lms[i], mmse[i], mmse[i] - lms[i]) for i in range(4)]
    for row in rows:
        print("  %d %.2f %.2f %.2f" % row)
    return all(row[3] <= 1.0 for row in rows)


# steady state of a switch: LMS SNR of the same channel with every path frozen at its delay at the switch
def frozen_snr(options, keys, delays, base):
    with open(base + ".ini", "w") as handle:
        for name, value in keys:
            if name in ("samples", "delay", "drift_ppm", "drift_start", "whole_sample_drift", "mmse_sample"):
                continue
            handle.write("%s = %s\n" % (name, value))
        handle.write("samples = %d\n" % FROZEN_SAMPLES)
        handle.write("delay = %s\n" % " ".join("%.6f" % d for d in delays))
    simulate(options.eqmodel, base + ".ini", None, base)
    return stream_snr(run([options.eqmodel, "snr", "--scenario", base + ".ini", "--cout", base + ".cout",
                           "--sym", base + ".sym", "--from", str(FROZEN_FROM)]))


def check_drift(options, case):
    base = os.path.join(options.out, case)
    scenario = os.path.join(options.cases, case + ".ini")
    keys = read_scenario(scenario)
    windows = window_snr(options.eqmodel, scenario, base, WINDOW)

    def span(stream, start, end):
        return [values[stream] for first, values in windows.items() if start <= first and first + WINDOW <= end]

    found = events(base + ".ev")
    decisions = [(n, int(args[0]), int(args[1].split("=")[1])) for n, kind, args in found if kind == "recenter"]
    switched = {int(args[0]) for n, kind, args in found if kind == "switch" and "kind=recenter" in args}
    waits = [(n, int(args[0])) for n, kind, args in found if kind == "wait"]
    wanted = {n + W + 1 for n, entry, shift in decisions}
    probe_lines = {}
    with open(base + ".probe") as handle:
        for line in handle:
            n = int(line.split(" ", 1)[0])
            if n in wanted:
                probe_lines[n] = line

    print("%s: %d decisions, %d of 16 entries re-centered, %d left and %d right shifts" %
          (case, len(decisions), len(switched), sum(1 for d in decisions if d[2] < 0), sum(1 for d in decisions if d[2] > 0)))

    # one frozen run per distinct channel, and the channel of sample 0 without drift
    channels = {}
    for n, entry, shift in decisions:
        delays = path_delays(keys, n + W)
        channels.setdefault(tuple(round(d, 3) for d in delays), delays)
    start = path_delays(keys, 0)
    channels.setdefault(tuple(round(d, 3) for d in start), start)
    names = {key: os.path.join(options.out, "%s_frozen_%d" % (case, index)) for index, key in enumerate(channels)}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = {key: pool.submit(frozen_snr, options, keys, channels[key], names[key]) for key in channels}
        frozen = {key: job.result() for key, job in jobs.items()}
    no_drift = frozen[tuple(round(d, 3) for d in start)]

    print("%s: decision, entry, shift, steady dB, no-drift dB, before dB, lowest through dB, drop from steady dB, "
          "MMSE dB (target drop <= 0.5)" % case)
    passed = bool(decisions)
    for n, entry, shift in decisions:
        stream = entry >> 2
        steady = frozen[tuple(round(d, 3) for d in path_delays(keys, n + W))][stream]
        before = span(stream, n - 8192 - 16384, n - 8192)
        through = span(stream, n - WINDOW, n + W + 16384)
        if not before or not through or n + W + 1 not in probe_lines:
            print("  %d %d no complete window" % (n, entry))
            passed = False
            continue
        with open(base + ".delays", "w") as handle:
            handle.write(probe_lines[n + W + 1])
        mmse = stream_snr(run([options.eqmodel, "mmse", "--scenario", scenario, "--delays", base + ".delays"]))[stream]
        local = sum(before) / len(before)
        lowest = min(through)
        drop = steady - lowest
        print("  %d %d %+d %.2f %.2f %.2f %.2f %.2f %.2f%s" % (n, entry, shift, steady, no_drift[stream], local, lowest,
                                                           drop, mmse, "" if drop <= 0.5 else " missed"))
        passed = passed and drop <= 0.5

    # switches of one stream one at a time and N_GAP apart
    for stream in range(4):
        mine = sorted(n for n, entry, shift in decisions if entry >> 2 == stream)
        close = [b - a for a, b in zip(mine, mine[1:]) if b - a < W + N_GAP + 1]
        if close:
            print("%s: stream %d decisions closer than W + N_gap + 1: %s" % (case, stream, close))
            passed = False
    if case == "model_drift":
        if len(switched) != 16 or not any(d[2] < 0 for d in decisions) or not any(d[2] > 0 for d in decisions):
            print("%s: every entry must re-center, with shifts in both directions" % case)
            passed = False
    if case == "model_drift_together":
        first = min((n for n, entry, shift in decisions if entry >> 2 == 0), default=None)
        held = sorted({entry for n, entry in waits if entry >> 2 == 0 and first is not None and first <= n < first + 8})
        print("%s: first decision of stream 0 at %d, entries of stream 0 waiting from the same round: %s" %
              (case, first if first is not None else -1, held))
        if first is None or len(held) != 3:
            passed = False
    return passed


def check_drift_short(options):
    base = os.path.join(options.out, "model_drift_short")
    found = events(base + ".ev")
    switches = [(int(args[0]), args) for n, kind, args in found if kind == "switch" and "kind=recenter" in args]
    shifts = [int(args[1].split("=")[1]) for n, kind, args in found if kind == "recenter"]
    samples = len(probe_delays(base + ".probe"))
    print("drift_short: %d re-centering switches of %d entries, %d left and %d right, in %d samples "
          "(target at least 8 in at most 60000)" % (len(switches), len({e for e, args in switches}),
                                                   sum(1 for s in shifts if s < 0), sum(1 for s in shifts if s > 0), samples))
    return len(switches) >= 8 and samples <= 60000


def check_drift_all(options):
    base = os.path.join(options.out, "model_drift_all")
    found = events(base + ".ev")
    switches = [int(args[0]) for n, kind, args in found if kind == "switch" and "kind=recenter" in args]
    samples = len(probe_delays(base + ".probe"))
    print("drift_all: %d re-centering switches, %d of 16 entries re-centered in %d samples (target 16)" %
          (len(switches), len(set(switches)), samples))
    return len(set(switches)) == 16


def weight_rows(path, wanted):
    rows = {}
    with open(path) as handle:
        for line in handle:
            n = int(line.split(" ", 1)[0])
            if n in wanted:
                fields = [int(v) for v in line.split()]
                if len(fields) != 129:
                    raise RuntimeError(path + ": unparsed weight line")
                rows[n] = [[(fields[1 + 8 * e + 2 * k], fields[2 + 8 * e + 2 * k]) for k in range(4)]
                           for e in range(16)]
    return rows


# the same case without the commanded pass, window by window on the same input
def check_search_track(options):
    case = "model_search_track"
    base = os.path.join(options.out, case)
    scenario = os.path.join(options.cases, case + ".ini")
    found = events(base + ".ev")
    starts = [n for n, kind, args in found if kind == "pass" and args == ["start"]]
    ends = [n for n, kind, args in found if kind == "pass" and args == ["end"]]
    if len(starts) != 2 or len(ends) != 2:
        raise RuntimeError("expected the start-up pass and one commanded pass, found %d" % len(starts))
    start, end = starts[1], ends[1]
    modes = [(n, args[0]) for n, kind, args in found if kind == "mode" and n >= start]
    decided = [(n, args) for n, kind, args in found if kind == "search" and start <= n <= end]
    failed = [args[0] for n, args in decided if "result=pass" not in args]
    switches = [(n, args) for n, kind, args in found if kind == "switch" and "kind=search" in args and n > start]

    quiet = base + "_quiet"
    with open(quiet + ".cfg", "w") as handle:
        with open(os.path.join(options.cases, case + ".cfg")) as source:
            for line in source:
                if not line.split() or line.startswith("#") or line.split()[1] != "command":
                    handle.write(line)
    run([options.eqmodel, "run", "--cin", base + ".cin", "--cfg", quiet + ".cfg", "--cout", quiet + ".cout"])
    identical = open(base + ".cout").read() == open(quiet + ".cout").read()

    windows = window_snr(options.eqmodel, scenario, base, WINDOW)
    reference = {}
    text = run([options.eqmodel, "snr", "--scenario", scenario, "--cout", quiet + ".cout", "--sym", base + ".sym",
                "--window", str(WINDOW)])
    for line in text.splitlines():
        if line.startswith("window "):
            fields = line.split()
            reference[int(fields[1])] = [float(v) for v in fields[2:6]]

    print("search_track: pass commanded in TRACK from %d to %d, %d entries decided, %d failed, %d search switches, "
          "mode changes from the pass on: %s" % (start, end, len(decided), len(failed), len(switches),
                                                 " ".join("%d %s" % m for m in modes) or "none"))
    for n, args in switches:
        print("  switch at %d: %s" % (n, " ".join(args)))
    print("search_track: output identical to the run without the pass: %s" % ("yes" if identical else "no"))
    print("search_track: window, SNR streams 0 to 3 (dB), change against the run without the pass (dB)")
    worst = 0.0
    for first in sorted(windows):
        if first < start - WINDOW or first >= end + 4 * WINDOW or first not in reference:
            continue
        change = [windows[first][i] - reference[first][i] for i in range(4)]
        if first >= start - WINDOW:
            worst = min(worst, min(change))
        print("  %d %s  %s" % (first, " ".join("%.2f" % v for v in windows[first]), " ".join("%+.2f" % v for v in change)))
    print("search_track: largest loss through the pass and four windows after: %.2f dB (target 0.5)" % -worst)
    return len(decided) == 16 and not failed and not modes and -worst <= 0.5


def check_silent(options):
    base = os.path.join(options.out, "model_silent")
    found = events(base + ".ev")
    results = {int(args[0]): args for n, kind, args in found if kind == "search"}
    searched = {int(args[0]) for n, kind, args in found if kind == "switch" and "kind=search" in args}
    ends = [n for n, kind, args in found if kind == "pass" and args == ["end"]]
    if not ends:
        raise RuntimeError("the pass did not end")
    rows = probe_delays(base + ".probe")
    settled = ends[0] + W + 1
    quiet = [e for e in range(16) if e & 3 in (2, 3)]
    live = [e for e in range(16) if e & 3 in (0, 1)]
    failed = [e for e in quiet if "result=fail" in results.get(e, [])]
    kept = [e for e in quiet if e not in searched and all(rows[n][e] == D_DEF for n in rows if n <= settled)]
    silent_weights = weight_rows(base + ".w", {max(rows)})[max(rows)]
    zero = [e for e in quiet if e & 3 == 2 and all(w == (0, 0) for w in silent_weights[e])]
    passed = [e for e in live if "result=pass" in results.get(e, [])]
    print("silent: antenna 2 silent, antenna 3 noise only: %d of 8 entries failed, %d of 8 untouched by the search "
          "(delay %d to sample %d), %d of 4 silent entries with zero weights at the end, %d of 8 other entries passed" %
          (len(failed), len(kept), D_DEF, settled, len(zero), len(passed)))
    for e in sorted(results):
        print("  entry %d %s" % (e, " ".join(results[e])))
    return len(failed) == 8 and len(kept) == 8 and len(zero) == 4 and len(passed) == 8


# peak-to-mean ratio of the search on real paths and on a noise-only antenna, against the reset search_ratio
def check_search_margin(options):
    def ratio(cin, entry, marker):
        text = run([options.eqmodel, "prim", "search", "--cin", cin, "--stream", str(entry >> 2),
                    "--antenna", str(entry & 3), "--marker", str(marker)])
        power = [int(v) for v in text.splitlines()[:64]]
        return 64.0 * max(power) / sum(power) if sum(power) else 0.0

    markers = [2048 * k for k in range(1, 7)]
    half = os.path.join(options.out, "model_whole_half.cin")
    silent = os.path.join(options.out, "model_silent.cin")
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        whole = list(pool.map(lambda a: ratio(half, *a), [(e, m) for e in range(16) if (e >> 2) in (0, 2) for m in markers]))
        fraction = list(pool.map(lambda a: ratio(half, *a), [(e, m) for e in range(16) if (e >> 2) in (1, 3) for m in markers]))
        noise = list(pool.map(lambda a: ratio(silent, *a), [(e, m) for e in range(16) if e & 3 == 3 for m in markers]))
    limit = SEARCH_RATIO
    print("search margin: peak to mean over %d searches each, reset ratio %d" % (len(whole), limit))
    print("  whole-sample paths: lowest %.1f, median %.1f" % (min(whole), sorted(whole)[len(whole) // 2]))
    print("  half-sample paths: lowest %.1f, median %.1f" % (min(fraction), sorted(fraction)[len(fraction) // 2]))
    print("  noise-only antenna: highest %.1f" % max(noise))
    return min(whole) > limit and min(fraction) > limit and max(noise) < limit


def check_whole_half(options):
    base = os.path.join(options.out, "model_whole_half")
    found = events(base + ".ev")
    late = [(n, args) for n, kind, args in found if kind == "recenter" and n >= STEADY_FROM]
    early = [(n, args) for n, kind, args in found if kind == "recenter" and n < STEADY_FROM]
    print("whole_half: %d shifts before sample %d, %d after (target 0 after)" % (len(early), STEADY_FROM, len(late)))
    for n, args in early + late:
        print("  %d %s" % (n, " ".join(args)))
    return not late


def check_nopilot(options):
    base = os.path.join(options.out, "model_nopilot")
    found = [args for n, kind, args in events(base + ".ev") if kind == "search"]
    failed = sum(1 for args in found if "result=fail" in args)
    ok = legal(probe_delays(base + ".probe"))
    print("nopilot: %d of %d search entries failed, delays legal: %s (target 16 of 16, legal)" % (failed, len(found), ok))
    return failed == 16 and len(found) == 16 and ok


def counters(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("# samples="):
                return {key: int(value) for key, value in (word.split("=") for word in line[2:].split())}
    raise RuntimeError(path + ": no counter line")


# the refusal flag is cleared only when a pass starts, so an entry is listed at most once per pass
def refusals_once(found):
    seen, repeated = set(), []
    for n, kind, args in found:
        if kind == "pass" and args == ["start"]:
            seen = set()
        elif kind == "refuse":
            if int(args[0]) in seen:
                repeated.append(int(args[0]))
            seen.add(int(args[0]))
    return repeated


def check_range(options):
    base = os.path.join(options.out, "model_range")
    found = events(base + ".ev")
    refused = [(n, int(args[0]), args[1], args[2]) for n, kind, args in found if kind == "refuse"]
    repeated = refusals_once(found)
    counted = counters(base + ".ev")
    delays = [int(args[2].split("=")[1]) for n, kind, args in found if kind == "switch"]
    final = {}
    for n, kind, args in found:
        if kind == "switch":
            final[int(args[0])] = int(args[2].split("=")[1])
    at_min = sorted({e for n, e, s, d in refused if d == "delay=%d" % D_MIN and s.startswith("shift=-")})
    at_max = sorted({e for n, e, s, d in refused if d == "delay=%d" % D_MAX and not s.startswith("shift=-")})
    first_min = min((n for n, e, s, d in refused if e in at_min), default=-1)
    first_max = min((n for n, e, s, d in refused if e in at_max), default=-1)
    shifts = [(int(args[0]), args[1]) for n, kind, args in found if kind == "recenter"]
    ok = bool(delays) and all(D_MIN <= d <= D_MAX for d in delays)
    print("range: %d refusals, entries refused at D_min %s (first at %d), at D_max %s (first at %d), "
          "every switch inside [%d, %d]: %s" % (len(refused), at_min, first_min, at_max, first_max, D_MIN, D_MAX, ok))
    for entry in range(8):
        mine = [s for e, s in shifts if e == entry]
        print("  entry %d: %d shifts, %d left, %d right" %
              (entry, len(mine), sum(1 for s in mine if s.startswith("shift=-")),
               sum(1 for s in mine if not s.startswith("shift=-"))))
    print("range: final delays " + " ".join(str(final.get(e, "-")) for e in range(16)))
    print("range: refusal_count %d against %d refuse lines, entries listed twice in one pass: %s, %d samples" %
          (counted["refusal_count"], len(refused), sorted(set(repeated)) or "none", counted["samples"]))
    return bool(at_min) and bool(at_max) and ok and not repeated and counted["refusal_count"] == len(refused)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eqmodel", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--checks", nargs="+", help="run only these checks")
    parser.add_argument("--measure", help="eqmodel for the SNR and MMSE of the new checks, when another one simulates")
    parser.add_argument("--config", help="configuration records for the acquisition cases, to try other values")
    options = parser.parse_args()
    options.measure = options.measure or options.eqmodel
    os.makedirs(options.out, exist_ok=True)

    checks = [("snr30", check_snr30, ["model_snr30"])]
    checks += [(case[6:], lambda o, c=case: check_drift(o, c), [case]) for case in DRIFT_CASES]
    checks += [("drift_short", check_drift_short, ["model_drift_short"]),
               ("drift_all", check_drift_all, ["model_drift_all"]),
               ("whole_half", check_whole_half, ["model_whole_half"]),
               ("nopilot", check_nopilot, ["model_nopilot"]),
               ("silent", check_silent, ["model_silent"]),
               ("search_margin", check_search_margin, ["model_whole_half", "model_silent"]),
               ("range", check_range, ["model_range"]),
               ("search_track", check_search_track, ["model_search_track"])]
    checks += [(case[6:], lambda o, c=case: check_acquisition(o, c), []) for case in ACQUISITION_SEEDS]
    checks += [(case[6:], lambda o, c=case: check_acquisition(o, c), []) for case in STEADY_SEEDS]
    checks += [("contribution", check_contribution, [])]
    checks += [("train_leak", check_train_leak, ["model_snr30"])]
    weights = {}
    checks += [(case[6:], lambda o, c=case: check_leak(o, c, weights), []) for case in LEAK_CASES]
    if options.checks:
        unknown = set(options.checks) - {name for name, check, cases in checks}
        if unknown:
            parser.error("unknown checks: " + " ".join(sorted(unknown)))
        checks = [row for row in checks if row[0] in options.checks]
    needed = {case for name, check, cases in checks for case in cases}
    names = {row[0] for row in checks}
    contribution = "contribution" in names
    seeded = [(case, seed) for case in list(ACQUISITION_SEEDS) + list(STEADY_SEEDS) for seed in acquisition_seeds(case)
              if case[6:] in names or (contribution and case in ACQUISITION_SEEDS)]

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for case in pool.map(lambda c: simulate_case(options, c), [c for c in CASES if c in needed]):
            print("simulated " + case)
        for case, seed in pool.map(lambda a: simulate_seeded(options, *a), seeded):
            print("simulated %s seed %d" % (case, seed))
        if contribution:
            variants = [(case, seed, number, records) for case in ACQUISITION_SEEDS for seed in ACQUISITION_SEEDS[case]
                        for number, (label, records) in enumerate(contribution_variants())]
            for case, seed, number in pool.map(lambda a: simulate_variant(options, *a), variants):
                print("simulated %s seed %d variant %d" % (case, seed, number))
            generate(options, CONTRIBUTION_CASE)
            list(pool.map(lambda on: simulate_stage_run(options, on), (False, True)))
            print("simulated %s with the first stage off and on" % CONTRIBUTION_CASE)
        leaking = [case for case in LEAK_CASES if case[6:] in {row[0] for row in checks}]
        list(pool.map(lambda c: generate(options, c), leaking))
        jobs = {(case, leak): pool.submit(weight_run, options, case, leak) for case in leaking for leak in (True, False)}
        for key, job in jobs.items():
            try:
                weights[key] = job.result()
                print("simulated %s with leakage %s" % (key[0], "on" if key[1] else "off"))
            except (RuntimeError, OSError, ValueError) as error:
                print("%s with leakage %s: cannot run: %s" % (key[0], "on" if key[1] else "off", error))

    missed = []
    for name, check, cases in checks:
        try:
            passed = check(options)
        except (RuntimeError, OSError, ValueError, KeyError) as error:
            print("%s: cannot run: %s" % (name, error))
            passed = False
        if not passed:
            missed.append(name)
        sys.stdout.flush()
    print("missed: " + (" ".join(missed) if missed else "none"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

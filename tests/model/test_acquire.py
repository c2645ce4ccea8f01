import functools
import os

import pytest

import compare
import reference as ref
import stimulus
from conftest import case_paths


def mode_changes(run, name):
    return [event[1] for event in run.events if event[0] == "mode" and event[2] == name]


@pytest.fixture(params=["model", "reference"])
def source(request):
    return request.getfixturevalue(request.param + "_run")


@pytest.mark.parametrize("name", sorted(stimulus.CASES))
def test_no_stage_line_before_first_track(name, source):
    run = source(name)
    entered = mode_changes(run, "TRACK")
    lines = [event for event in run.events if event[0] == "stage"]
    assert not entered and not lines or entered and all(event[1] >= entered[0] for event in lines)


# leakage

def test_leakage_needs_a_reference(reference_run):
    leaky, plain = reference_run("leak_train"), reference_run("leak_off")
    assert "leak_without_reference" in leaky.corners
    assert "leak_acts" in leaky.corners
    assert not any(corner.startswith("leak_") for corner in plain.corners)
    assert leaky.weights != plain.weights


def test_leakage_acts_on_a_zero_error(reference_run):
    assert "leak_zero_error" in reference_run("leak_zero_error").corners


@functools.lru_cache(maxsize=None)
def dead_band_trace():
    """Extended weights of every tap at the end of every period from the first one whose
    regressors are all zero."""
    cin, cfg = case_paths("leak_dead_band")
    core = ref.Core(ref.read_cfg(cfg))
    first = stimulus.DEAD_BAND_SILENCE + ref.L + 1 + ref.D_MAX + 4
    trace = []
    for n, (marker, restart, samples) in enumerate(ref.read_cin(cin)):
        core.step(marker, restart, samples)
        if n >= first - 1:
            trace.append([part for row in core.weight for entry in row for tap in entry for part in tap])
    return trace


def test_dead_band():
    mu = stimulus.DEAD_BAND_MU
    band = 1 << (ref.S_LEAK + mu - 1)
    trace = dead_band_trace()
    settled = still = 0
    for index in range(len(trace[0])):
        values = [row[index] for row in trace]
        changes = [n for n in range(1, len(values)) if values[n] != values[n - 1]]
        for n in changes:
            before, after = values[n - 1], values[n]
            assert after - before == ref.rnd(-ref.asr(before, ref.S_LEAK), mu), (index, n, before, after)
            assert before > 0 and after >= 0 or before < 0 and after <= 0, (index, n, before, after)
            # the spec's band holds on both sides only within 2^S_leak of its edge
            assert not -(band - (1 << ref.S_LEAK)) <= before < band, (index, n, before)
        if not changes:
            still += 1
        elif changes[-1] < len(values) - 64 and abs(values[-1]) < band + (1 << ref.S_LEAK):
            settled += 1
    assert still and settled, (still, settled)


# first stage, derived from the probe of each run

MODE = compare.PROBE_FIELDS.index("mode")
HOLD = compare.PROBE_FIELDS.index("hold")


def register_values(name, register, length):
    writes = {}
    for sample, written, value in ref.read_cfg(case_paths(name)[1]):
        if written == register:
            writes[sample] = value & (1 << ref.REGISTERS[register][3]) - 1
    values = []
    value = ref.REGISTERS[register][2]
    for n in range(length):
        value = writes.get(n, value)
        values.append(value)
    return values


@functools.lru_cache(maxsize=None)
def frame_positions(name):
    with open(case_paths(name)[0]) as handle:
        markers = [int(line[0]) for line in handle if not line.startswith("#") and line.strip()]
    positions = []
    u = 4095
    for n in range(len(markers)):
        u = 0 if n >= ref.F and markers[n - ref.F] else min(u + 1, 4095)
        positions.append(u)
    return positions


def counting_periods(name, run):
    """Periods in which a running stage counts: TRACK, lms_enable set, u even and below 4095,
    and a reference at m = n - L, all read from the probe and the register writes."""
    length = len(run.probe)
    positions = frame_positions(name)
    control = register_values(name, "control", length)
    modes = [row[MODE] for row in run.probe]
    referenced = [row[HOLD] == 0 and positions[n] % 2 == 0 and positions[n] < 4095 and
                  (modes[n] == ref.TRACK or modes[n] == ref.TRAIN and positions[n] < 2 * ref.N_PILOT)
                  for n, row in enumerate(run.probe)]
    return [modes[n] == ref.TRACK and control[n] >> 1 & 1 and positions[n] % 2 == 0 and positions[n] < 4095
            and n >= ref.L and referenced[n - ref.L] for n in range(length)]


def derived_stages(name, run):
    """Stage lines and the final acquire_status of every stream under the rules of the
    Acquisition step section, from the modes of the run. The last period is left out,
    because the probe does not show the mode that follows it."""
    length = len(run.probe)
    acquire = register_values(name, "acquire", length)
    mu_track = register_values(name, "mu_track", length)
    counting = counting_periods(name, run)
    modes = [row[MODE] for row in run.probe]
    step, running, count = [0] * 4, [False] * 4, [0] * 4
    lines = []
    for n in range(length - 1):
        fields = ref.acquire_fields(acquire[n])
        for i in range(4):
            if not running[i]:
                continue
            if step[i] >= mu_track[n]:
                running[i] = False
                lines.append(("stage", n, i, "end", step[i]))
            elif counting[n]:
                count[i] += 1
                if count[i] >= 64 * fields["stage_length"]:
                    step[i] = mu_track[n]
                    running[i] = False
                    lines.append(("stage", n, i, "end", step[i]))
        if modes[n + 1] == ref.TRACK and modes[n] != ref.TRACK:
            for i in range(4):
                was_running = running[i]
                step[i] = min(fields["mu_acquire"], mu_track[n])
                count[i] = 0
                running[i] = step[i] < mu_track[n] and fields["stage_length"] != 0
                if running[i] or was_running:
                    lines.append(("stage", n, i, "start" if running[i] else "end", step[i]))
    return lines, [step[i] | running[i] << 7 for i in range(4)]


def stage_lines(run, stream=None):
    return [event for event in run.events if event[0] == "stage" and (stream is None or event[2] == stream)]


@pytest.mark.parametrize("name", sorted(stimulus.CASES))
def test_stage_lines_follow_the_rule(name, source):
    run = source(name)
    lines, _ = derived_stages(name, run)
    assert [line for line in stage_lines(run) if line[1] < len(run.probe) - 1] == lines


@pytest.mark.parametrize("name", sorted(name for name in stimulus.CASES if name.startswith("stage_")))
def test_acquire_status(name, reference_run):
    # the model writes no register file, so its view is the stage lines compared above
    run = reference_run(name)
    assert run.acquire_status == derived_stages(name, run)[1]


def stage_summary(run, stream=0):
    return [(line[1], line[3], line[4]) for line in stage_lines(run, stream)]


def nth_count(name, run, start, number):
    """Period of the number-th counting period after the end of period start."""
    periods = [n for n, counted in enumerate(counting_periods(name, run)) if counted and n > start]
    return periods[number - 1]


def test_stage_and_load_corners(reference_run):
    corners = set()
    for name in ("load_bins", "stage_off", "stage_length_shorter"):
        corners |= set(reference_run(name).corners)
    assert {"load_bin0_tap1", "load_bin0_tap2", "load_bin1_tap1", "load_bin1_tap2", "stage_stopped_by_start",
            "stage_length_passed"} <= corners


def test_start_after_train(source):
    run = source("stage_train")
    entered = mode_changes(run, "TRACK")
    assert mode_changes(run, "TRAIN") == [1] and len(entered) == 1
    for stream in range(4):
        assert stage_summary(run, stream) == [(entered[0], "start", 5),
                                              (nth_count("stage_train", run, entered[0], 3 * 64), "end", 7)]


def test_start_after_forced_track_and_not_in_track(source):
    run = source("stage_forced")
    starts = [n for n, kind, _ in stage_summary(run) if kind == "start"]
    assert starts == [1, 1500, 2300]
    assert 500 not in mode_changes(run, "TRACK") and 1700 not in mode_changes(run, "TRACK")
    ends = [n for n, kind, _ in stage_summary(run) if kind == "end"]
    # the stage of 1,500 still runs at 2,000, keeps its count through TRAIN, and the TRACK
    # of 2,300 starts it again
    assert ends == [nth_count("stage_forced", run, 1, 6 * 64), nth_count("stage_forced", run, 2300, 6 * 64)]
    counted = len([n for n in range(1501, 2001) if counting_periods("stage_forced", run)[n]])
    assert counted < 6 * 64 <= counted + 150
    for stream in range(4):
        assert stage_summary(run, stream) == stage_summary(run)


def test_stage_off(source):
    run = source("stage_off")
    entered = mode_changes(run, "TRACK")
    assert entered == [n + 1 for n, _ in stimulus.OFF_SEGMENTS]
    # stage_length 0, mu_acquire 7 and 9 leave no line, and a start that does not run stops
    # a running stage with a_i = min(mu_acquire, mu_track)
    assert stage_summary(run) == [(1201, "start", 5), (1601, "end", 5), (1701, "start", 5), (2001, "end", 7)]


def test_shorter_length_ends_the_stage(source):
    run = source("stage_length_shorter")
    first, second = stimulus.LENGTH_RESTARTS
    assert stage_summary(run) == [
        (1, "start", 5), (702, "end", 7),
        (first + 1, "start", 5), (nth_count("stage_length_shorter", run, first + 1, 5 * 64), "end", 7),
        (second + 1, "start", 5), (2602, "end", 7)]
    # the write of 2 came after more than 128 counts, the write of 5 before 320
    assert len([n for n in range(1, 701) if counting_periods("stage_length_shorter", run)[n]]) > 128
    assert stimulus.LENGTH_SHORTER[1][0] < stage_summary(run)[3][0]


def test_longer_length_lets_the_stage_run(source):
    run = source("stage_length_longer")
    assert stage_summary(run) == [(1, "start", 5), (nth_count("stage_length_longer", run, 1, 5 * 64), "end", 7)]
    assert nth_count("stage_length_longer", run, 1, 2 * 64) > stimulus.LENGTH_LONGER


@pytest.mark.parametrize("name, value", [("stage_mu_track_below", 4), ("stage_mu_track_at", 5),
                                         ("stage_mu_track_paused", 4)])
def test_mu_track_at_or_below_ends_at_once(source, name, value):
    run = source(name)
    written = stimulus.STAGE_WRITE
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (written, "end", 5)]
    # re-centering at tau 0 is held until then, and its first evaluation follows at once
    first = min(event[1] for event in run.events if event[0] == "recenter")
    assert written < first < written + 8


def test_mu_track_above_lets_the_stage_run(source):
    run = source("stage_mu_track_above")
    end = nth_count("stage_mu_track_above", run, 1, 12 * 64)
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (end, "end", 9)]
    first = min(event[1] for event in run.events if event[0] == "recenter")
    assert end < first < end + 8


def test_mu_track_written_outside_track(source):
    run = source("stage_mu_track_train")
    written = stimulus.STAGE_WRITE
    assert mode_changes(run, "TRAIN") == [stimulus.STAGE_TRAIN_FORCE]
    again = written + 100
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (written, "end", 5), (again, "start", 5),
                                              (nth_count("stage_mu_track_train", run, again, 6 * 64), "end", 7)]


def test_mu_acquire_acts_at_the_next_start(source):
    run = source("stage_mu_acquire")
    for stream in range(4):
        assert stage_summary(run, stream) == [
            (1, "start", 5), (nth_count("stage_mu_acquire", run, 1, 4 * 64), "end", 7),
            (1001, "start", 6), (nth_count("stage_mu_acquire", run, 1001, 4 * 64), "end", 7)]


def test_search_that_restarts_train_restarts_the_stage(source):
    run = source("stage_search")
    completed = [event[1] for event in run.events if event[0] == "pass" and event[2] == "end"]
    entered = mode_changes(run, "TRACK")
    assert mode_changes(run, "TRAIN") == completed and len(entered) == 2
    assert [event[5] for event in run.events if event[0] == "switch" and event[2] == 0] == ["fraction"]
    # counted from the restart, two blocks end after the write of stage_length 2
    end = nth_count("stage_search", run, entered[1], 2 * 64)
    assert end > stimulus.STAGE_SEARCH_SHORTEN
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (entered[1], "start", 5), (end, "end", 7)]


def test_search_that_keeps_track_keeps_the_stage(source):
    run = source("stage_search_keep")
    completed = [event[1] for event in run.events if event[0] == "pass" and event[2] == "end"]
    assert completed and mode_changes(run, "TRACK") == [1] and not mode_changes(run, "TRAIN")
    end = nth_count("stage_search_keep", run, 1, 90 * 64)
    assert end > completed[0]
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (end, "end", 7)]


def test_lms_enable_pauses_the_count(source):
    run = source("stage_lms_paused")
    first, last = stimulus.STAGE_PAUSE
    counting = counting_periods("stage_lms_paused", run)
    assert not any(counting[first:last]) and any(counting[first - 10:first])
    end = nth_count("stage_lms_paused", run, 1, 4 * 64)
    assert end > last
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (end, "end", 7)]


def test_restart_pauses_the_count(source):
    run = source("stage_hold")
    restart = stimulus.STAGE_HOLD_RESTART
    counting = counting_periods("stage_hold", run)
    # errors from before the restart still count for L periods
    assert not any(counting[restart + ref.L:restart + ref.R_HOLD + ref.L])
    end = nth_count("stage_hold", run, 1, 6 * 64)
    assert end > restart + ref.R_HOLD
    for stream in range(4):
        assert stage_summary(run, stream) == [(1, "start", 5), (end, "end", 7)]


def test_recentering_waits_for_the_stage(source):
    run = source("stage_recenter")
    for stream in range(4):
        end = [line[1] for line in stage_lines(run, stream) if line[3] == "end"][-1]
        assert stimulus.RECENTER_ENABLE < end
        held = [event for event in run.events if event[0] in ("recenter", "refuse", "wait")
                and event[2] >> 2 == stream and event[1] <= end]
        assert not held, held
    first = [event for event in run.events if event[0] == "recenter" and event[2] == 0][0]
    assert first[3] == 2 and first[1] - end < 16, first


# interpolating peak load

# the window table of the Delay search section, bin, then peak on tap 1 or 2, then tap k
LOAD_TABLE = [[[0, 8192, 0, 0], [0, 0, 8192, 0]], [[-706, 4324, 4324, -706], [-706, 4324, 4324, -706]]]


def test_load_table_matches_the_specification():
    assert ref.LOAD_WINDOWS == LOAD_TABLE


def test_generated_load_table_matches_the_specification():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "load_table.mem")
    with open(path) as handle:
        words = [int(line, 16) for line in (line.strip() for line in handle) if line and not line.startswith("//")]
    words = [word - 0x10000 if word & 0x8000 else word for word in words]
    assert words == [factor for table in LOAD_TABLE for row in table for factor in row]


def test_whole_sample_bin_is_the_single_tap_load():
    for weight in [(123456, -654321), (-8388608, 8388607), (1, -1), (0, 0)]:
        for half in (0, 1):
            expected = [(0, 0)] * 4
            expected[1 + half] = weight
            assert ref.load_window(weight, 0, half) == expected


def test_half_sample_window_rounds_and_saturates():
    # rnd(4324 w, 13) and rnd(-706 w, 13) for I and Q alike
    assert ref.load_window((8192, -8192), 1, 0) == [(-706, 706), (4324, -4324), (4324, -4324), (-706, 706)]
    assert ref.load_window((3, 0), 1, 1) == [(0, 0), (2, 0), (2, 0), (0, 0)]
    assert ref.load_window((-8388608, 8388607), 1, 0)[1] == (-4427776, 4427775)


def test_window_rounding_shows_in_load_bins():
    entry = stimulus.LOAD_ROUNDING
    samples = [record[2][entry & 3] for record in ref.read_cin(case_paths("load_bins")[0])]
    powers, lag, half, _, _, weight = ref.search_result(samples, stimulus.LOAD_MARKERS[entry], entry >> 2, 14)
    assert ref.load_bin(powers, lag, 1) == 1
    truncated = [tuple(ref.asr(factor * part, ref.LOAD_FRACTION) for part in weight)
                 for factor in LOAD_TABLE[1][half]]
    rounded = ref.load_window(weight, 1, half)
    assert [[ref.asr(part, 7) for part in tap] for tap in truncated] != \
        [[ref.asr(part, 7) for part in tap] for tap in rounded]


def powers_with(lag, before, peak, after):
    powers = [0] * 64
    powers[lag] = peak
    if lag > 0:
        powers[lag - 1] = before
    if lag < 63:
        powers[lag + 1] = after
    return powers


def test_classification_at_the_threshold():
    # 32 N = 23 P is the edge and belongs to bin 1; no input reaches it exactly, see stimulus.trim_edge
    assert ref.load_bin(powers_with(20, 0, 32 * 1000, 23 * 1000), 20, 1) == 1
    assert ref.load_bin(powers_with(20, 23 * 1000 - 1, 32 * 1000, 0), 20, 1) == 0
    assert ref.load_bin(powers_with(20, 23 * 1000, 32 * 1000, 0), 20, 1) == 1
    assert ref.load_bin(powers_with(20, 0, 32 * 1000, 23 * 1000 - 1), 20, 1) == 0


def test_classification_takes_the_larger_neighbour():
    assert ref.load_bin(powers_with(20, 600, 1000, 700), 20, 1) == 0
    assert ref.load_bin(powers_with(20, 720, 1000, 100), 20, 1) == 1
    assert ref.load_bin(powers_with(20, 100, 1000, 720), 20, 1) == 1


@pytest.mark.parametrize("lag", [0, 1, 62, 63])
def test_classification_at_the_lag_ends(lag):
    powers = powers_with(lag, 1000, 1000, 1000)
    assert ref.load_bin(powers, lag, 1) == (1 if 1 <= lag <= 62 else 0)
    assert ref.load_bin(powers, lag, 0) == 0


# entries of load_bins: (bin, peak on tap 2) under LOAD_PLACES, None for the failing entry
LOAD_EXPECTED = [(1, 1), (1, 0), (0, 1), (0, 0), (0, 1), (0, 0), (1, 0), (1, 1),
                 (1, 1), (0, 1), (1, 0), (0, 0), (0, 1), (0, 0), None, (1, 0)]


def classify_lines(run):
    return {event[2]: event for event in run.events if event[0] == "classify"}


def load_kinds(run):
    return {event[2]: event[5] for event in run.events if event[0] == "switch" and event[3] == "search"}


def test_bins_and_taps_of_each_entry(source):
    run = source("load_bins")
    lines, kinds = classify_lines(run), load_kinds(run)
    searches = {event[2]: event for event in run.events if event[0] == "search"}
    for entry, expected in enumerate(LOAD_EXPECTED):
        if expected is None:
            assert searches[entry][5] == "fail" and entry not in lines and entry not in kinds
            continue
        bin_, half = expected
        lag = stimulus.LOAD_PLACES[entry][0][0]
        assert searches[entry][4:] == (lag, "pass", ref.F - 1 - lag - half), entry
        assert lines[entry][1] == searches[entry][1] and lines[entry][5] == bin_, entry
        assert kinds[entry] == ("fraction" if bin_ else "peak"), entry


def test_threshold_edge(source):
    # the trimmed entries sit within 10^-4 of 32 N = 23 P, on either side
    lines = classify_lines(source("load_bins"))
    for entry, side in stimulus.LOAD_EDGES.items():
        _, _, _, neighbour, peak, bin_ = lines[entry]
        margin = 32 * neighbour - 23 * peak
        assert 0 < margin * side < peak // 10000, (entry, margin)
        assert bin_ == (1 if side > 0 else 0), entry


def test_lag_ends_keep_the_single_tap(source):
    lines = classify_lines(source("load_bins"))
    for entry in (4, 5):
        _, _, _, neighbour, peak, bin_ = lines[entry]
        assert 32 * neighbour >= 23 * peak and bin_ == 0


def test_load_off_gives_the_single_tap(source):
    run, loaded = source("load_off"), source("load_bins")
    assert not classify_lines(run)
    assert set(load_kinds(run).values()) == {"peak"}
    # the fractional entries differ from load_bins from their switch on, the others not
    switched = {event[2]: event[1] for event in loaded.events if event[0] == "switch"}
    for entry, expected in enumerate(LOAD_EXPECTED):
        n = switched.get(entry)
        if n is None:
            continue
        before = run.weights[n + 1][1 + 8 * entry:9 + 8 * entry]
        after = loaded.weights[n + 1][1 + 8 * entry:9 + 8 * entry]
        assert (before != after) == (expected[0] == 1), entry


def test_load_enable_is_read_at_the_decision(source):
    run = source("load_write")
    lines, kinds = classify_lines(run), load_kinds(run)
    # cleared after the decision of 0, set after that of 1, cleared only in the decision
    # period of 6 and only in the switch period of 7
    assert [kinds[entry] for entry in (0, 1, 6, 7)] == ["fraction", "peak", "peak", "fraction"]
    assert 0 in lines and 1 not in lines and 6 not in lines and 7 in lines
    for entry in (2, 3, 4, 5, 8, 15):
        assert kinds[entry] == load_kinds(source("load_bins"))[entry]


@pytest.mark.parametrize("name", sorted(name for name in stimulus.CASES if "search" in name or name.startswith("load")))
def test_classification_from_the_model_powers(prim, model_run, name):
    # every classify line of the model against the rule applied to the powers that the
    # model's own search primitive prints for the entry
    cin, _ = case_paths(name)
    run = model_run(name)
    searches = {(event[1], event[2]): event for event in run.events if event[0] == "search"}
    for _, n, entry, neighbour, peak, bin_ in classify_lines_all(run):
        marker, lag = searches[(n, entry)][3:5]
        lines = prim("search", "--cin", cin, "--stream", entry >> 2, "--antenna", entry & 3, "--marker", marker)
        powers = [int(line) for line in lines[:64]]
        assert powers[lag] == peak and ref.neighbour_power(powers, lag) == neighbour, (n, entry)
        assert ref.load_bin(powers, lag, 1) == bin_, (n, entry)


def classify_lines_all(run):
    return [event for event in run.events if event[0] == "classify"]

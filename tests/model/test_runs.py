import functools

import pytest

import compare
import reference as ref
import stimulus
from conftest import case_paths

CASES = sorted(stimulus.CASES)
MODE = compare.PROBE_FIELDS.index("mode")
HOLD = compare.PROBE_FIELDS.index("hold")
DELAY = compare.PROBE_FIELDS.index("D[0]")
ERROR = [compare.PROBE_FIELDS.index("e_%s[%d]" % (part, stream)) for stream in range(4) for part in "IQ"]


# bit-exact agreement with the reference

@pytest.mark.parametrize("name", CASES)
def test_output(name, model_run, reference_run):
    model, expected = model_run(name), reference_run(name)
    assert len(model.cout) == len(expected.cout)
    for index, (want, got) in enumerate(zip(expected.cout, model.cout)):
        assert got == want, "record %d: reference %r, model %r" % (index, want, got)


@pytest.mark.parametrize("name", CASES)
def test_probe(name, model_run, reference_run):
    message = compare.first_difference(reference_run(name).probe, model_run(name).probe,
                                       compare.PROBE_FIELDS, "probe")
    assert message is None, message


@pytest.mark.parametrize("name", CASES)
def test_weights(name, model_run, reference_run):
    message = compare.first_difference(reference_run(name).weights, model_run(name).weights,
                                       compare.WEIGHT_FIELDS, "weights")
    assert message is None, message


EVENT_KINDS = {"pass", "search", "classify", "recenter", "refuse", "switch", "mode", "stage"}


@pytest.mark.parametrize("name", CASES)
def test_events(name, model_run, reference_run):
    message = compare.event_difference(reference_run(name).events, model_run(name).events, EVENT_KINDS)
    assert message is None, message
    assert model_run(name).summary == reference_run(name).summary


WAIT_CASES = sorted(name for name in CASES if name.startswith("recenter") or
                    name in ("marker_gap", "config_extremes", "stage_recenter"))


@pytest.mark.parametrize("name", WAIT_CASES)
def test_wait_events(name, model_run, reference_run):
    message = compare.event_difference(reference_run(name).events, model_run(name).events, {"wait"})
    assert message is None, message


# rules checked on both the model and the reference

@pytest.fixture(params=["model", "reference"])
def source(request):
    return request.getfixturevalue(request.param + "_run")


@functools.lru_cache(maxsize=None)
def case_records(name):
    return ref.read_cin(case_paths(name)[0])


@functools.lru_cache(maxsize=None)
def antenna_samples(name, antenna):
    return [record[2][antenna] for record in case_records(name)]


@functools.lru_cache(maxsize=None)
def case_markers(name):
    with open(case_paths(name)[0]) as handle:
        return [int(line[0]) for line in handle if not line.startswith("#") and line.strip()]


@functools.lru_cache(maxsize=None)
def frame_positions(name):
    """u of every sample, from the input markers of the case file alone."""
    markers = case_markers(name)
    positions = []
    u = 4095
    for n in range(len(markers)):
        u = 0 if n >= ref.F and markers[n - ref.F] else min(u + 1, 4095)
        positions.append(u)
    return positions


def register_values(name, register, length):
    writes = {}
    for sample, written, value in ref.read_cfg(case_paths(name)[1]):
        if written == register:
            writes[sample] = value
    values = []
    value = ref.REGISTERS[register][2]
    for n in range(length):
        value = writes.get(n, value)
        values.append(value)
    return values


def delays(run, entry):
    return [row[DELAY + entry] for row in run.probe]


def modes(run):
    return [row[MODE] for row in run.probe]


def decision(entry, start=ref.R_HOLD):
    return stimulus.decision(entry, start)


def entry_weights(run, n, entry):
    row = run.weights[n]
    return [(row[1 + 8 * entry + 2 * k], row[2 + 8 * entry + 2 * k]) for k in range(4)]


def search_of(name, entry, marker, ratio=ref.REGISTERS["search_ratio"][2]):
    samples = antenna_samples(name, entry & 3)
    return ref.search_result(samples, marker, entry >> 2, ratio)


def placement(name, entry, marker, lag):
    """Delay for the planted lag, on tap 2 when the later neighbour of the peak is the larger."""
    _, found, half, passed, delay, _ = search_of(name, entry, marker)
    assert found == lag and passed
    return delay


def assert_delay_steps(values, steps, initial=ref.D_DEF):
    """steps: (first sample with the new delay, delay), in order"""
    expected = initial
    pending = list(steps)
    for n, value in enumerate(values):
        if pending and n == pending[0][0]:
            expected = pending.pop(0)[1]
        assert value == expected, "n=%d delay %d, expected %d" % (n, value, expected)
    assert not pending


def switches(run, kind=None):
    return [e for e in run.events if e[0] == "switch" and (kind is None or e[3] == kind)]


@pytest.mark.parametrize("name", CASES)
def test_output_marker_and_rounding(name, source):
    run = source(name)
    markers = case_markers(name)
    assert len(run.cout) == len(markers)
    for n, line in enumerate(run.cout):
        row = run.probe[n]
        fields = [str(markers[n - ref.F] if n >= ref.F else 0)]
        for stream in range(4):
            for part in range(2):
                fields.append(ref.format_hex(ref.sat(ref.rnd(row[3 + 6 * stream + part], 3), 10), 10))
        assert line == " ".join(fields), n


@pytest.mark.parametrize("name", CASES)
def test_delays_stay_in_range(name, source):
    for row in source(name).probe:
        assert all(ref.D_MIN <= value <= ref.D_MAX for value in row[DELAY:DELAY + 16]), row[0]


@pytest.mark.parametrize("name", CASES)
def test_errors_on_symbol_instants(name, source):
    # e is zero away from the symbol instants, during the hold and without a reference
    run = source(name)
    positions = frame_positions(name)
    for n, row in enumerate(run.probe):
        if any(row[index] for index in ERROR):
            assert positions[n] % 2 == 0 and positions[n] < 4095, n
            assert row[HOLD] == 0 and row[MODE] in (ref.TRAIN, ref.TRACK), n
            if row[MODE] == ref.TRAIN:
                assert positions[n] < 2 * ref.N_PILOT, n


@pytest.mark.parametrize("name", CASES)
def test_update_schedule(name, source):
    # a weight changes only in the periods of its entry and tap parity, or at a switch
    run = source(name)
    positions = frame_positions(name)
    switched = {(e[1], e[2]) for e in switches(run)}
    for n in range(len(run.weights) - 1):
        before, after = run.weights[n], run.weights[n + 1]
        if before == after:
            continue
        u = positions[n]
        for entry in range(16):
            for k in range(4):
                index = 1 + 8 * entry + 2 * k
                if before[index:index + 2] == after[index:index + 2] or (n, entry) in switched:
                    continue
                assert u < 4095 and (u >> 1) & 3 == entry & 3 and k >> 1 == u & 1, (n, u, entry, k)


@pytest.mark.parametrize("name", CASES)
def test_recenter_on_schedule(name, source):
    run = source(name)
    positions = frame_positions(name)
    control = register_values(name, "control", len(run.probe))
    for event in run.events:
        if event[0] in ("recenter", "refuse"):
            n, entry = event[1], event[2]
            u = positions[n]
            row = run.probe[n]
            assert u < 4095 and u % 2 == 1 and (u >> 1) & 3 == entry & 3, event
            assert control[n] & 4 and row[MODE] == ref.TRACK and row[HOLD] == 0, event
            assert row[DELAY + entry] == event[4], event


def warmups(run):
    """(decision, switch, entry) of every decided switch. In IDLE and SEARCH every search
    that passes loads a peak weight, also at an equal delay."""
    result = []
    for event in run.events:
        if event[0] == "recenter":
            result.append((event[1], event[5], event[2]))
        elif event[0] == "search" and event[5] == "pass":
            row = run.probe[event[1]]
            if event[6] != row[DELAY + event[2]] or row[MODE] in (ref.IDLE, ref.SEARCH):
                result.append((event[1], event[1] + ref.W, event[2]))
    return result


@pytest.mark.parametrize("name", CASES)
def test_switch_follows_its_decision(name, source):
    run = source(name)
    applied = {(e[1], e[2]): e for e in switches(run)}
    decided = 0
    for start, end, entry in warmups(run):
        if end >= len(run.probe):
            continue
        decided += 1
        event = applied[(end, entry)]
        change = event[4] - run.probe[end][DELAY + entry]
        assert run.probe[start][DELAY + entry] == run.probe[end][DELAY + entry], event
        if event[3] == "recenter" or run.probe[start][MODE] in (ref.TRAIN, ref.TRACK):
            assert change != 0 and (event[5] == "project") == (abs(change) <= 2), event
        else:
            assert event[5] in ("peak", "fraction"), event
        if end + 1 < len(run.probe):
            assert run.probe[end + 1][DELAY + entry] == event[4], event
    assert decided == len(applied)


@pytest.mark.parametrize("name", CASES)
def test_one_warmup_per_stream_and_spacing(name, source):
    # a re-centering is decided only with no warm-up in its stream and no switch of the
    # stream in the last N_gap periods
    run = source(name)
    spans = warmups(run)
    applied = switches(run)
    for event in run.events:
        if event[0] not in ("recenter", "refuse"):
            continue
        n, entry = event[1], event[2]
        stream = entry >> 2
        for start, end, other in spans:
            if other >> 2 == stream:
                assert not start < n <= end, (event, start, other)
        for switch in applied:
            if switch[2] >> 2 == stream and switch[1] < n:
                assert n - switch[1] > ref.N_GAP, (event, switch)


def projection_bounds(shift, before):
    """Range of the multiplier weights after a projection of extended weights whose
    multiplier weights are before."""
    low, high = [], []
    for k in range(4):
        bounds = []
        for part in range(2):
            least = most = 0
            for m in range(4):
                coefficient = ref.PROJECTION[shift][k][m]
                small, large = 128 * before[m][part], 128 * before[m][part] + 127
                least += coefficient * (small if coefficient >= 0 else large)
                most += coefficient * (large if coefficient >= 0 else small)
            bounds.append([ref.asr(ref.sat(ref.rnd(value, 13), 24), 7) for value in (least, most)])
        low.append((bounds[0][0], bounds[1][0]))
        high.append((bounds[0][1], bounds[1][1]))
    return low, high


@pytest.mark.parametrize("name", CASES)
def test_switch_loads_projection_or_peak(name, source):
    run = source(name)
    searches = {(e[1], e[2]): e for e in run.events if e[0] == "search"}
    acquire = register_values(name, "acquire", len(run.probe))
    checked = 0
    for event in switches(run):
        n, entry = event[1], event[2]
        if n + 1 >= len(run.weights):
            continue
        after = entry_weights(run, n + 1, entry)
        if event[5] in ("peak", "fraction"):
            found = searches[(n - ref.W, entry)]
            powers, lag, half, _, delay, weight = search_of(name, entry, found[3], 0)
            assert (lag, delay) == (found[4], event[4])
            # the bin is fixed by load_enable in the decision period
            bin_ = ref.load_bin(powers, lag, ref.acquire_fields(acquire[n - ref.W])["load_enable"])
            assert event[5] == ("fraction" if bin_ else "peak"), event
            expected = [(ref.asr(w[0], 7), ref.asr(w[1], 7)) for w in ref.load_window(weight, bin_, half)]
            assert after == expected, event
        else:
            # the six periods before the switch update nothing, so the weights used for
            # sample n are the ones that the projection reads
            shift = event[4] - run.probe[n][DELAY + entry]
            low, high = projection_bounds(shift, entry_weights(run, n, entry))
            for k in range(4):
                for part in range(2):
                    assert low[k][part] <= after[k][part] <= high[k][part], (event, k, part)
        checked += 1
    assert checked == len([e for e in switches(run) if e[1] + 1 < len(run.weights)])


@pytest.mark.parametrize("name", CASES)
def test_counters_follow_events(name, source):
    run = source(name)
    assert run.summary["recenter_count"] == len(switches(run, "recenter"))
    assert run.summary["refusal_count"] == len([e for e in run.events if e[0] == "refuse"])
    assert run.summary["search_failures"] == len(
        [e for e in run.events if e[0] == "search" and e[5] != "pass"])
    assert run.summary["samples"] == len(run.probe)


# search

def test_hold_after_reset(source):
    run = source("search_lag")
    assert [row[HOLD] for row in run.probe[:300]] == [max(ref.R_HOLD - n, 0) for n in range(300)]


def test_search_places_each_entry(source):
    run = source("search_lag")
    kinds = set()
    for entry in range(16):
        lag, half = stimulus.SEARCH_PLACES[entry >> 2][entry & 3]
        decided = decision(entry)
        start = decided - ref.T_SEARCH + 1
        marker = max(m for m in range(40, start, ref.N_FRAME) if start - m >= 4)
        target = ref.F - 1 - lag - half
        assert placement("search_lag", entry, marker, lag) == target
        assert ("search", decided, entry, marker, lag, "pass", target) in run.events
        # in SEARCH every entry that passes gets a peak load, whatever its change
        assert ("switch", decided + ref.W, entry, "search", target, "peak") in run.events
        assert_delay_steps(delays(run, entry), [(decided + ref.W + 1, target)] if target != ref.D_DEF else [])
        change = target - ref.D_DEF
        kinds.add(0 if not change else 1 if abs(change) <= 2 else 3)
    assert kinds == {0, 1, 3}
    # a pass that completes in SEARCH turns the mode to TRAIN
    end = decision(15)
    assert ("pass", end, "end") in run.events
    assert modes(run) == [ref.SEARCH] * (end + 1) + [ref.TRAIN] * (len(run.probe) - end - 1)


def test_search_half_sample(source):
    run = source("search_half")
    halves = [1, 0, 1, 0]
    for (antenna, lag, _, _, _), half in zip(stimulus.HALF_PATHS, halves):
        decided = decision(antenna, stimulus.HALF_COMMAND)
        start = decided - ref.T_SEARCH + 1
        marker = max(m for m in range(40, start, ref.N_FRAME) if start - m >= 4)
        assert ("search", decided, antenna, marker, lag, "pass", ref.F - 1 - lag - half) in run.events
        assert placement("search_half", antenna, marker, lag) == ref.F - 1 - lag - half
    # IDLE is never left by a pass
    assert set(modes(run)) == {ref.IDLE}


def test_search_without_pilot(source):
    run = source("search_no_pilot")
    for entry in range(16):
        assert_delay_steps(delays(run, entry), [])
    assert run.summary["search_failures"] == 16
    assert not any(any(row[1:]) for row in run.weights[:decision(15) + 2])
    # a force written for the sample that completes the pass acts after it
    end = decision(15)
    assert modes(run)[end - 1:end + 3] == [ref.SEARCH, ref.SEARCH, ref.TRACK, ref.TRACK]


def test_search_without_marker(source):
    run = source("search_no_marker")
    assert [e for e in run.events if e[0] == "search"] == [
        ("search", decision(0), 0, -1, None, "noframe", None), ("search", decision(1), 1, -1, None, "noframe", None)]
    assert_delay_steps(delays(run, 0), [])
    assert run.summary["search_failures"] == 2


def test_silent_antenna_fails(source):
    # every power of a silent antenna is zero, and the strict test fails it
    run = source("search_silent")
    found = {e[2]: e for e in run.events if e[0] == "search"}
    assert found[1] == ("search", decision(1), 1, 40, 0, "fail", None)
    assert search_of("search_silent", 1, 40)[0] == [0] * 64
    assert found[0][5] == "fail"
    assert found[2][5] == "pass" and found[3][5] == "pass"
    for entry in (0, 1):
        assert_delay_steps(delays(run, entry), [])
        assert all(entry_weights(run, n, entry) == [(0, 0)] * 4 for n in range(len(run.weights)))


@pytest.mark.parametrize("name, frame", [("search_age_3520", True), ("search_age_3521", False)])
def test_marker_age_limit(source, name, frame):
    start = stimulus.AGE_MARKER + int(name[-4:])
    run = source(name)
    if frame:
        steps = [(start + ref.T_SEARCH - 1 + ref.W + 1, placement(name, 0, stimulus.AGE_MARKER, 20))]
    else:
        steps = []
        assert ("search", start + ref.T_SEARCH - 1, 0, -1, None, "noframe", None) in run.events
    assert_delay_steps(delays(run, 0), steps)


@pytest.mark.parametrize("name, lag", [("search_marker_t3", 10), ("search_marker_t4", 50)])
def test_marker_taken_four_samples_back(source, name, lag):
    first, second = stimulus.LATEST_MARKERS
    start = second + int(name[-1])
    marker = first if lag == 10 else second
    assert_delay_steps(delays(source(name), 0), [(start + ref.T_SEARCH - 1 + ref.W + 1,
                                                  placement(name, 0, marker, lag))])


@pytest.mark.parametrize("name, passed", [("search_ratio_pass", True), ("search_ratio_fail", False)])
def test_search_ratio_limit(source, name, passed):
    limit = stimulus.search_ratio_limit()
    assert 0 < limit < 126
    decided = stimulus.RATIO_COMMAND + ref.T_SEARCH - 1
    found = [e for e in source(name).events if e[0] == "search"]
    assert [e[5] for e in found] == ["pass" if passed else "fail"]
    steps = [(decided + ref.W + 1, found[0][6])] if passed and found[0][6] != ref.D_DEF else []
    assert_delay_steps(delays(source(name), 0), steps)


def test_restart_during_search(source):
    run = source("restart_search")
    restart = stimulus.RESTART_AT
    assert [row[HOLD] for row in run.probe[restart:restart + 280]] == [
        max(ref.R_HOLD - k, 0) for k in range(280)]
    name = "restart_search"
    assert_delay_steps(delays(run, 0), [(decision(0) + ref.W + 1, placement(name, 0, 20, 10))])
    assert_delay_steps(delays(run, 1), [(decision(1) + ref.W + 1, placement(name, 1, 20, 20))])
    again = restart + ref.R_HOLD
    assert_delay_steps(delays(run, 2), [(again + ref.T_SEARCH - 1 + ref.W + 1, placement(name, 2, restart, 35))])
    assert_delay_steps(delays(run, 3), [(again + 2 * ref.T_SEARCH - 1 + ref.W + 1,
                                         placement(name, 3, restart, 45))])


def test_restart_edges(source):
    run = source("restart_edges")
    first, second, third = stimulus.RESTART_EDGES
    start = first + ref.R_HOLD
    assert ("pass", start, "start") in run.events
    decided = {event[2]: event[1] for event in run.events if event[0] == "search"}
    assert decided[0] == start + ref.T_SEARCH - 1
    assert start + 2 * ref.T_SEARCH - 1 == second
    assert decided[1] == second + ref.R_HOLD + ref.T_SEARCH - 1
    assert decided[1] + 1 == third
    assert decided[2] == third + ref.R_HOLD + ref.T_SEARCH - 1
    markers = [first, second, third]
    for entry in range(3):
        delay = placement("restart_edges", entry, markers[entry], 10 + 10 * entry)
        assert_delay_steps(delays(run, entry), [(decided[entry] + ref.W + 1, delay)])


def test_search_in_track(source):
    # a pass commanded in TRACK that loads no peak weight leaves the mode in TRACK
    run = source("search_in_track")
    start = stimulus.SEARCH_IN_TRACK_PASS
    assert modes(run)[2:] == [ref.TRACK] * (len(run.probe) - 2)
    assert ("pass", start, "start") in run.events and ("pass", decision(15, start), "end") in run.events
    for entry in (0, 5, 10, 15):
        assert ("search", decision(entry, start)) == tuple(
            e[:2] for e in run.events if e[0] == "search" and e[2] == entry)[0]
        assert [e[5:] for e in run.events if e[0] == "search" and e[2] == entry] == [("pass", ref.D_DEF)]
        assert_delay_steps(delays(run, entry), [])
    moved = [e for e in run.events if e[0] == "search" and e[2] == 1][0][6]
    assert 1 <= ref.D_DEF - moved <= 2
    assert ("switch", decision(1, start) + ref.W, 1, "search", moved, "project") in run.events
    assert [e for e in switches(run)] == [("switch", decision(1, start) + ref.W, 1, "search", moved, "project")]


def test_second_pass_waits(source):
    run = source("search_twice")
    first = stimulus.SEARCH_TWICE_FIRST
    second = first + 16 * ref.T_SEARCH
    assert [e[1:] for e in run.events if e[0] == "pass"] == [(first, "start"), (second - 1, "end"), (second, "start")]
    # a pass in TRACK that loads a peak weight ends in TRAIN
    assert modes(run)[:second + 1] == [ref.IDLE] * 11 + [ref.TRACK] * (second - 11) + [ref.TRAIN]
    moved = stimulus.SEARCH_TWICE_MOVE
    marker = max(m for m in range(40, second, ref.N_FRAME) if second - m >= 4)
    assert marker > moved
    assert_delay_steps(delays(run, 0), [(first + ref.T_SEARCH - 1 + ref.W + 1, placement("search_twice", 0, 40, 10)),
                                        (second + ref.T_SEARCH - 1 + ref.W + 1,
                                         placement("search_twice", 0, marker, 20))])


def test_search_change_moves_window(source):
    run = source("search_shift")
    changes = []
    for entry, offset in zip(stimulus.SHIFT_ENTRIES, stimulus.SHIFT_OFFSETS):
        decided = decision(entry, stimulus.SHIFT_PASS)
        start = decided - ref.T_SEARCH + 1
        marker = start - 4 - (start - 4) % stimulus.PILOT_FRAME
        target = placement("search_shift", entry, marker, 32 + offset)
        change = target - ref.D_DEF
        load = "project" if abs(change) <= 2 else "peak"
        assert ("search", decided, entry, marker, 32 + offset, "pass", target) in run.events
        assert ("switch", decided + ref.W, entry, "search", target, load) in run.events
        assert_delay_steps(delays(run, entry)[:stimulus.SHIFT_RECENTER], [(decided + ref.W + 1, target)])
        changes.append(change)
        assert any(w != (0, 0) for w in entry_weights(run, decided + ref.W, entry))
    # both directions, at one and two taps projected, and three taps each way loaded
    assert changes == [-1, 1, -2, 2, -3, 3]


def test_peak_load_held_until_track_is_entered(source):
    # with tau 0 every window off the center asks for a shift, but the peak-loaded entries
    # stay held while the mode stays TRACK, also through a force of TRACK
    run = source("search_shift")
    assert set(modes(run)[2:]) == {ref.TRACK}
    assert [e for e in run.events if e[0] == "mode"] == [("mode", 1, "TRACK")]
    loaded = [e[2] for e in switches(run) if e[5] == "peak"]
    assert loaded == [4, 5]
    for entry in loaded:
        assert any(w != (0, 0) for w in entry_weights(run, len(run.weights) - 1, entry))
        assert not [e for e in run.events if e[0] in ("recenter", "refuse", "wait") and e[2] == entry]
    assert [e for e in run.events if e[0] == "recenter" and e[1] >= stimulus.SHIFT_RECENTER]


# modes

def test_modes(source):
    run = source("modes")
    timeline = [(401, ref.TRAIN), (739, ref.TRACK), (901, ref.TRAIN), (1639, ref.TRACK),
                (1901, ref.TRAIN), (1939, ref.TRACK), (1951, ref.TRAIN), (2001, ref.TRACK)]
    expected = ref.IDLE
    for n, mode in enumerate(modes(run)):
        if timeline and n == timeline[0][0]:
            expected = timeline.pop(0)[1]
        assert mode == expected, n
    assert ("pass", 2100, "start") in run.events


def test_train_count(source):
    run = source("train_count")
    timeline = [(11, ref.TRAIN), (12, ref.TRACK), (151, ref.TRAIN), (201, ref.TRACK), (301, ref.TRAIN),
                (500 + ref.F + 1, ref.TRACK)]
    expected = ref.IDLE
    for n, mode in enumerate(modes(run)):
        if timeline and n == timeline[0][0]:
            expected = timeline.pop(0)[1]
        assert mode == expected, n


@pytest.mark.parametrize("name, mode", [("start_search", ref.SEARCH), ("start_idle", ref.IDLE)])
def test_start_mode_after_first_writes(source, name, mode):
    # the writes of sample 0 apply in file order and decide, the write of sample 1 comes too late
    run = source(name)
    assert modes(run) == [mode] * len(run.probe)
    starts = [e for e in run.events if e[0] == "pass"]
    assert starts == ([("pass", ref.R_HOLD, "start")] if mode == ref.SEARCH else [])


def test_lms_enable(source):
    run = source("config_change")
    frozen = [row[1:] for row in run.weights[1501:1651]]
    assert all(row == frozen[0] for row in frozen)
    assert run.weights[1450][1:] != frozen[0]
    assert run.weights[1700][1:] != frozen[0]


def test_extreme_registers(source):
    run = source("config_extremes")
    searches = {event[2]: event for event in run.events if event[0] == "search"}
    assert searches[0][5] == "fail"
    assert searches[1][5] == "pass"
    # tau 12 to 15 leaves no centroid that can shift, tau 0 shifts off any centroid but 1.5
    decided = [event[1] for event in run.events if event[0] in ("recenter", "refuse")]
    assert decided and all(1500 <= n < 1900 for n in decided)


def test_saturation_corners(reference_run):
    corners = set(reference_run("saturation").corners)
    assert {"y_saturated", "z_saturated", "rotated_error_saturated", "lms_error_saturated", "g_saturated",
            "weight_saturated", "product_full_scale", "energy_clamped", "output_saturated", "theta_wrapped"} <= corners


def test_frame_position_saturates(source):
    # no symbol instant while u stands at 4095, and the instants follow the odd markers after it
    run = source("marker_gap")
    positions = frame_positions("marker_gap")
    saturated = [n for n, u in enumerate(positions) if u == 4095 and n > ref.F]
    assert len(saturated) > 300 and modes(run)[saturated[0]] == ref.TRACK
    for n in saturated:
        assert run.weights[n + 1][1:] == run.weights[n][1:], n
    late = [n for n, row in enumerate(run.probe) if n > saturated[-1] and any(row[index] for index in ERROR)]
    assert late and all(n % 2 == 1 for n in late)


# restarts

def test_restart_keeps_weights(source):
    run = source("restart_track")
    restart = stimulus.RESTART_TRACK_AT
    # errors older than the restart drain for L + 1 periods, then the weights stand still
    still = [row[1:] for row in run.weights[restart + ref.L + 2:restart + ref.R_HOLD + ref.L + 1]]
    assert any(still[0]) and all(row == still[0] for row in still)
    assert [row[HOLD] for row in run.probe[restart:restart + 3]] == [ref.R_HOLD, ref.R_HOLD - 1, ref.R_HOLD - 2]
    errors = [row[index] for row in run.probe[restart:restart + ref.R_HOLD] for index in ERROR]
    assert not any(errors)
    assert any(row[ERROR[0]] or row[ERROR[1]] for row in run.probe[restart + ref.R_HOLD:restart + ref.R_HOLD + 50])


def test_restart_during_warmup(source):
    # a decided switch is applied W periods after its decision, also when a restart falls between
    run = source("restart_warmup")
    first, second = stimulus.WARMUP_RESTARTS
    positions = frame_positions("restart_warmup")
    turn = min(n for n in range(first + ref.R_HOLD, len(positions)) if positions[n] % 8 == 1)
    decided = [e for e in run.events if e[0] == "recenter" and e[2] == 0]
    assert decided and decided[0][1] == turn
    n = decided[0][1]
    assert n < second <= n + ref.W
    assert ("switch", n + ref.W, 0, "recenter", decided[0][4] + decided[0][3], "project") in run.events
    assert run.probe[n + ref.W][HOLD] > 0
    assert run.probe[n + ref.W + 1][DELAY] == decided[0][4] + decided[0][3]


# re-centering walks, checked against the weights: energy_beta is 0 throughout, so every
# energy is exactly 4096 en of its tap's multiplier weight

def blocked_periods(run, entry):
    """Periods in which the entry is held by its own search, from the search events."""
    blocked = set()
    into_track = [e[1] for e in run.events if e[0] == "mode" and e[2] == "TRACK"]
    for event in run.events:
        if event[0] == "search" and event[2] == entry:
            start = event[1] - ref.T_SEARCH + 1
            peak = any(s[1] == event[1] + ref.W and s[2] == entry and s[5] == "peak" for s in switches(run))
            release = min([m for m in into_track if m >= event[1]], default=len(run.probe)) if peak else event[1]
            blocked.update(range(start + 1, release + 1))
    return blocked


_EVALUATIONS = {}


def evaluations(run, name, entry):
    """(n, shift, delay) of every evaluation of an entry under the rules, with the shift
    taken from the weights."""
    key = (id(run), name, entry)
    if key in _EVALUATIONS:
        return _EVALUATIONS[key][1]
    assert set(register_values(name, "energy_beta", len(run.probe))) == {0}
    control = register_values(name, "control", len(run.probe))
    tau = register_values(name, "recenter_tau", len(run.probe))
    positions = frame_positions(name)
    held = blocked_periods(run, entry)
    for event in run.events:
        if event[0] == "search" and event[2] >> 2 == entry >> 2:
            held.update(range(event[1] - ref.T_SEARCH + 2, event[1] + 1))
    for start, end, other in warmups(run):
        if other >> 2 == entry >> 2:
            held.update(range(start + 1, end + 1))
    for switch in switches(run):
        if switch[2] >> 2 == entry >> 2:
            held.update(range(switch[1] + 1, switch[1] + ref.N_GAP + 1))
    result = []
    for n in range(len(run.probe) - 1):
        u = positions[n]
        if u >= 4095 or u % 2 == 0 or (u >> 1) & 3 != entry & 3 or n in held:
            continue
        row = run.probe[n]
        if not control[n] >> 2 & 1 or row[MODE] != ref.TRACK or row[HOLD]:
            continue
        energies = [4096 * ref.tap_energy(w) for w in entry_weights(run, n + 1, entry)]
        result.append((n, ref.recenter_shift(energies, tau[n]), row[DELAY + entry]))
    _EVALUATIONS[key] = (run, result)
    return result


def refused(run, name, entry):
    return [(n, shift, delay) for n, shift, delay in evaluations(run, name, entry)
            if shift and not ref.D_MIN <= delay + shift <= ref.D_MAX]


WALKS = ["recenter_right", "recenter_left", "recenter_together"]
WALK_TAU = dict(stimulus.WALK_REGISTERS)["recenter_tau"]


@pytest.mark.parametrize("name", WALKS)
def test_walk_decisions_follow_energies(source, name):
    run = source(name)
    for entry in range(4):
        decided = [(n, shift, delay) for n, shift, delay in evaluations(run, name, entry)
                   if shift and ref.D_MIN <= delay + shift <= ref.D_MAX]
        assert decided == [(e[1], e[3], e[4]) for e in run.events if e[0] == "recenter" and e[2] == entry]


@pytest.mark.parametrize("name", ["recenter_right", "recenter_left"])
def test_refusal_counted_once_per_pass(source, name):
    # every refusal sets the flag, the flags clear when a pass starts, and only a refusal
    # that finds the flag clear is counted and reported
    run = source(name)
    starts = [e[1] for e in run.events if e[0] == "pass" and e[2] == "start"]
    first = {}
    for n, shift, delay in refused(run, name, 0):
        first.setdefault(max(start for start in starts if start < n), (n, shift, delay))
    assert len(refused(run, name, 0)) > 40
    assert [(e[1], e[3], e[4]) for e in run.events if e[0] == "refuse" and e[2] == 0] == sorted(first.values())


def test_walk_to_largest_delay(source):
    run = source("recenter_right")
    assert max(delays(run, 0)) == ref.D_MAX
    assert {(shift, delay) for _, shift, delay in refused(run, "recenter_right", 0)} == {(2, ref.D_MAX)}
    assert all(e[4] + e[3] > ref.D_MAX for e in run.events if e[0] == "refuse" and e[2] == 0)


def test_walk_to_smallest_delay(source):
    run = source("recenter_left")
    assert min(delays(run, 0)) == ref.D_MIN
    assert {(shift, delay) for _, shift, delay in refused(run, "recenter_left", 0)} == {(-2, ref.D_MIN)}
    assert all(e[4] + e[3] < ref.D_MIN for e in run.events if e[0] == "refuse" and e[2] == 0)


@pytest.mark.parametrize("name, shift, end", [("recenter_right", 2, ref.D_MAX), ("recenter_left", -2, ref.D_MIN)])
def test_window_follows_drift(source, name, shift, end):
    # one double shift per double step of the path and none back
    run = source(name)
    placed = delays(run, 0)[decision(0) + ref.W + 1]
    shifts = [event[3] for event in run.events if event[0] == "recenter" and event[2] == 0]
    assert shifts == [shift] * (abs(end - placed) // 2)


def test_refusal_counted_again_after_pass(source):
    run = source("recenter_left")
    start = stimulus.LEFT_PASS
    decided = start + ref.T_SEARCH - 1
    stream_decided = start + 4 * ref.T_SEARCH - 1
    reported = [e[1] for e in run.events if e[0] == "refuse" and e[2] == 0]
    before = [n for n, _, _ in refused(run, "recenter_left", 0) if n < start]
    after = [n for n, _, _ in refused(run, "recenter_left", 0) if n > decided]
    assert len(before) > 20 and after
    assert reported == [before[0], after[0]] and stream_decided < after[0] <= stream_decided + 8
    assert run.summary["refusal_count"] == 2


def test_search_blocks_recentering_in_track(source):
    # entry 0 at D_min asks for a shift throughout, and is not evaluated from the start of
    # its search until its decision, although the mode stays TRACK
    run = source("recenter_left")
    start = stimulus.LEFT_PASS
    decided = start + ref.T_SEARCH - 1
    assert set(modes(run)[start:]) == {ref.TRACK}
    assert ("pass", start, "start") in run.events
    assert ("search", decided, 0) == tuple(
        e[:3] for e in run.events if e[0] == "search" and e[2] == 0 and e[1] > start)[0]
    energies = [[4096 * ref.tap_energy(w) for w in entry_weights(run, n + 1, 0)] for n in range(start + 1, decided, 8)]
    assert all(ref.recenter_shift(e, WALK_TAU) < 0 for e in energies)
    assert not [e for e in run.events if e[0] in ("recenter", "refuse") and e[2] == 0 and start < e[1] <= decided]


def test_recenter_switch_timing(source):
    run = source("recenter_right")
    decided = {(event[1] + ref.W, event[2]): event for event in run.events if event[0] == "recenter"}
    applied = switches(run, "recenter")
    assert len(applied) > 50
    for event in applied:
        n, entry = event[1], event[2]
        decision_event = decided[(n, entry)]
        assert event[4] == decision_event[4] + decision_event[3]
        if n + 1 < len(run.probe):
            assert run.probe[n][DELAY + entry] == decision_event[4]
            assert run.probe[n + 1][DELAY + entry] == event[4]


def test_four_entries_cross_together(source):
    # all four entries of stream 0 ask for a shift in the first round, the first one
    # evaluated switches, and the others follow more than N_gap apart
    run = source("recenter_together")
    positions = frame_positions("recenter_together")
    start = stimulus.TOGETHER_STEP + stimulus.WALK_SETTLE
    first = min(n for n in range(start, len(positions)) if positions[n] % 2 == 1)
    for n in range(first, first + 8, 2):
        entry = (positions[n] >> 1) & 3
        energies = [4096 * ref.tap_energy(w) for w in entry_weights(run, n + 1, entry)]
        assert ref.recenter_shift(energies, WALK_TAU), (n, entry, energies)
    decided = [e for e in run.events if e[0] == "recenter" and e[2] < 4]
    assert sorted(e[2] for e in decided) == [0, 1, 2, 3] and decided[0][1] == first
    applied = [e[1] for e in switches(run) if e[2] < 4]
    assert len(applied) == 4
    assert all(later - earlier > ref.N_GAP for earlier, later in zip(applied, applied[1:]))
    # the waiting entries kept asking at every turn
    for event in decided[1:]:
        energies = [4096 * ref.tap_energy(w) for w in entry_weights(run, event[1] + 1, event[2])]
        assert ref.recenter_shift(energies, WALK_TAU) == event[3]

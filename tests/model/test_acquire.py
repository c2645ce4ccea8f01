import functools

import pytest

import reference as ref
import stimulus
from conftest import case_paths

STAGE_ENDS = ("ratio", "max")


def stages(run, stream=None, kinds=None):
    return [entry for entry in run.stages
            if (stream is None or entry[1] == stream) and (kinds is None or entry[2] in kinds)]


def blocks(run, stream):
    """(n, block in stage, sum, previous sum, level) of every block end of a stream"""
    return [entry[:1] + entry[2:] for entry in run.block_sums if entry[1] == stream]


def mode_changes(run, name):
    return [event[1] for event in run.events if event[0] == "mode" and event[2] == name]


def stage_lengths(run, stream):
    """Blocks counted in each stage that ended, keyed by the period of its end"""
    lengths = {}
    for n, count, *_ in blocks(run, stream):
        lengths[n] = count
    return {entry[0]: lengths[entry[0]] for entry in stages(run, stream, STAGE_ENDS)}


@pytest.fixture(params=["model", "reference"])
def source(request):
    return request.getfixturevalue(request.param + "_run")


@pytest.mark.parametrize("name", sorted(stimulus.CASES))
def test_no_staircase_before_first_track(name, source):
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


# staircase start

def test_start_after_train(reference_run):
    run = reference_run("stair_ratio")
    entered = mode_changes(run, "TRACK")
    assert len(entered) == 1 and mode_changes(run, "TRAIN")[0] < entered[0]
    assert [entry for entry in run.stages if entry[2] in ("start", "off")] == \
        [(entered[0], i, "start", 4) for i in range(4)]


def test_start_after_forced_track_and_not_again(reference_run):
    run = reference_run("stair_max")
    starts = [entry for entry in run.stages if entry[2] in ("start", "off")]
    assert starts == [(1, i, "start", 3) for i in range(4)]
    assert any(entry[0] > stimulus.STAIR_FORCE_AGAIN for entry in stages(run, 0, STAGE_ENDS))


def test_start_after_search_restarts_train(reference_run):
    run = reference_run("stair_search")
    completed = [event[1] for event in run.events if event[0] == "pass" and event[2] == "end"]
    entered = mode_changes(run, "TRACK")
    assert len(completed) == 1 and mode_changes(run, "TRAIN") == completed
    assert any(event[0] == "switch" and event[5] == "peak" for event in run.events)
    for stream in range(4):
        before = [entry for entry in stages(run, stream) if entry[0] < completed[0]]
        assert before[-1][2:] == ("ratio", 9) or before[-1][2:] == ("max", 9), before
    assert [entry for entry in run.stages if entry[2] == "start"] == \
        [(1, i, "start", 4) for i in range(4)] + [(entered[-1], i, "start", 4) for i in range(4)]


@pytest.mark.parametrize("name", ["stair_off"])
def test_off_when_mu_acquire_reaches_mu_track(reference_run, name):
    run = reference_run(name)
    assert [entry[2:] for entry in run.stages] == [("off", 7)] * 8
    assert not run.block_sums


# stage ends

def test_stage_ends_on_ratio(reference_run):
    run = reference_run("stair_ratio")
    for stream in range(4):
        assert [entry[2:] for entry in stages(run, stream, STAGE_ENDS)] == [("ratio", 5), ("ratio", 6), ("ratio", 7)]
    assert run.acquire_status == [7] * 4


def test_stage_ends_on_count(reference_run):
    run = reference_run("stair_max")
    for stream in range(4):
        assert set(stage_lengths(run, stream).values()) == {2}
        assert [entry[2] for entry in stages(run, stream, STAGE_ENDS)] == ["max"] * 4


def test_minimum_and_maximum_at_zero_and_one(reference_run):
    run = reference_run("stair_limits")
    edges = [n for n, _ in stimulus.LIMIT_SEGMENTS[1:]] + [len(run.probe)]
    for stream in range(4):
        lengths = stage_lengths(run, stream)
        kinds = {entry[0]: entry[2] for entry in stages(run, stream, STAGE_ENDS)}
        for segment, end in enumerate(edges):
            start = edges[segment - 1] if segment else 0
            ends = [n for n in lengths if start <= n < end]
            assert ends, (stream, segment)
            if segment < 2:
                assert all(lengths[n] == 1 and kinds[n] == "max" for n in ends), (stream, segment)
            else:
                assert all(lengths[n] >= 2 for n in ends), (stream, segment)


def test_rising_block_levels_off(reference_run):
    run = reference_run("stair_rise")
    rises = [entry for entry in run.block_sums if entry[3] > entry[4] and entry[2] >= 2
             and stimulus.RISE_START < entry[0] <= stimulus.RISE_END + ref.L + 128]
    assert sorted(entry[1] for entry in rises) == [0, 1, 2, 3]
    for n, stream, *_ in rises:
        assert (n, stream, "ratio") == stages(run, stream, STAGE_ENDS)[0][:3]


# writes during a staircase

def test_mu_acquire_acts_at_the_next_stage(reference_run):
    run = reference_run("stair_mu_acquire")
    for stream in range(4):
        ends = stages(run, stream, STAGE_ENDS)
        assert ends[0][0] > stimulus.STAIR_WRITE and [entry[3] for entry in ends] == [6, 7, 8, 9]


@pytest.mark.parametrize("name, value", [("stair_mu_track_below", 4), ("stair_mu_track_at", 5),
                                         ("stair_mu_track_paused", 4)])
def test_mu_track_at_or_below_ends_at_once(reference_run, name, value):
    run = reference_run(name)
    written = stimulus.STAIR_WRITE + 540
    assert [entry for entry in run.stages if entry[2] == "lowered"] == [(written, i, "lowered", 5) for i in range(4)]
    assert not [entry for entry in run.stages if entry[0] > written]
    assert run.acquire_status == [5] * 4
    first = min(event[1] for event in run.events if event[0] == "recenter")
    assert written < first < written + 8


def test_mu_track_above_lets_the_staircase_go_on(reference_run):
    run = reference_run("stair_mu_track_above")
    for stream in range(4):
        assert [entry[3] for entry in stages(run, stream, STAGE_ENDS)] == [4, 5, 6, 7, 8, 9]
    assert run.acquire_status == [9] * 4
    end = max(entry[0] for entry in run.stages)
    first = min(event[1] for event in run.events if event[0] == "recenter")
    assert end < first < end + 8


def test_rule_latched_per_stage(reference_run):
    run = reference_run("stair_rule")
    for stream in range(4):
        ends = [entry[0] for entry in blocks(run, stream)]
        spacing = [later - earlier for earlier, later in zip(ends, ends[1:])]
        first_stage = stages(run, stream, STAGE_ENDS)[0][0]
        assert ends.index(first_stage) == 1 and ends[0] < stimulus.STAIR_WRITE < first_stage
        assert spacing[0] == 128 and set(spacing[1:]) == {256}, spacing


def test_hold_pauses_the_block(reference_run):
    run = reference_run("stair_hold")
    for stream in range(4):
        ends = [entry[0] for entry in blocks(run, stream)]
        spacing = [later - earlier for earlier, later in zip(ends, ends[1:])]
        across = [index for index, n in enumerate(ends) if n > stimulus.STAIR_HOLD_RESTART][0]
        assert spacing[across - 1] == 128 + ref.R_HOLD, spacing
        assert set(spacing) - {128 + ref.R_HOLD} == {128}


def test_recentering_waits_for_the_staircase(reference_run):
    run = reference_run("stair_recenter")
    for stream in range(4):
        end = [entry[0] for entry in run.stages if entry[1] == stream and entry[2] in STAGE_ENDS][-1]
        assert stimulus.RECENTER_ENABLE < end
        held = [event for event in run.events if event[0] in ("recenter", "refuse", "wait")
                and event[2] >> 2 == stream and event[1] <= end]
        assert not held, held
    first = [event for event in run.events if event[0] == "recenter" and event[2] == 0][0]
    assert first[3] == 2 and first[1] - end < 16, first

import math
import os

import pytest

import reference as ref
import stimulus


def numbers(lines):
    return [[int(field) for field in line.split()] for line in lines]


# cordic

def test_angle_table_is_arctangent():
    table = [round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(12)]
    assert table == [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20]
    assert ref.CORDIC_TABLE == table


CORDIC_VECTORS = [(1000, 0), (0, 1000), (-1234, 567), (32767, 32767), (-32768, -32768),
                  (32767, -32768), (-32768, 32767), (1, -1), (0, 0), (-1, 0)]
CORDIC_ANGLES = [0, 1, 2, 0x1FFF, 0x2000, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000,
                 0xBFFF, 0xC000, 0xE000, 0xFFFF]


@pytest.mark.parametrize("a, b", CORDIC_VECTORS)
def test_cordic_corners(prim, a, b):
    for angle in CORDIC_ANGLES:
        assert numbers(prim("cordic", a, b, angle)) == [list(ref.cordic(a, b, angle))], (a, b, angle)


def test_cordic_angle_sweep(prim):
    # every table entry steers some of these angles, so a wrong entry shows up
    for angle in range(0, 65536, 97):
        assert numbers(prim("cordic", 20000, -7000, angle)) == [list(ref.cordic(20000, -7000, angle))], angle


def test_cordic_rotates_counterclockwise_with_gain():
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(12))
    for angle in range(0, 65536, 1021):
        phi = 2 * math.pi * angle / 65536
        x, y = ref.cordic(20000, -7000, angle)
        want_x = gain * (20000 * math.cos(phi) + 7000 * math.sin(phi))
        want_y = gain * (20000 * math.sin(phi) - 7000 * math.cos(phi))
        assert abs(x - want_x) < 40 and abs(y - want_y) < 40, angle


def test_cordic_gain(prim):
    assert numbers(prim("cordic", 1000, 0, 0)) == [[1647, 0]]


def test_cordic_fits_20_bits():
    largest = 0
    for a, b in [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]:
        for angle in range(0, 65536, 3):
            quadrant, remainder = angle >> 14, angle & 0x3FFF
            x, y = [(a, b), (-b, a), (-a, -b), (b, -a)][quadrant]
            x, y, z = 4 * x, 4 * y, 4 * remainder
            for i, step in enumerate(ref.CORDIC_TABLE):
                if z >= 0:
                    x, y, z = x - (y >> i), y + (x >> i), z - step
                else:
                    x, y, z = x + (y >> i), y - (x >> i), z + step
                largest = max(largest, abs(x), abs(y))
    assert largest < 1 << 19


def test_cordic_output_is_not_saturated(prim):
    x, y = numbers(prim("cordic", 32767, 32767, 0x2000))[0]
    assert x == 0 or abs(x) < 40
    assert y > 32767


# slicer

SLICER = {-32768: -1920, -1793: -1920, -1792: -1664, -257: -384, -256: -128, -1: -128,
          0: 128, 255: 128, 256: 384, 1791: 1664, 1792: 1920, 32767: 1920}


@pytest.mark.parametrize("z", sorted(SLICER))
def test_slicer_levels(prim, z):
    assert numbers(prim("slice", z)) == [[SLICER[z]]]


def test_slicer_all_levels(prim):
    for level in range(-15, 16, 2):
        low = 128 * (level - 1)
        for z in (low, low + 255):
            assert numbers(prim("slice", z)) == [[128 * level]], z


# pilot and lfsr

FIRST_SYMBOLS = [(-1, 1), (-1, -1), (1, -1), (-1, 1)]


@pytest.mark.parametrize("stream", range(4))
def test_pilot(prim, stream):
    symbols = [tuple(row) for row in numbers(prim("pilot", stream))]
    assert len(symbols) == 256
    assert symbols[0] == FIRST_SYMBOLS[stream]
    assert all(part in (-1, 1) for symbol in symbols for part in symbol)
    assert symbols == ref.PILOTS[stream]


def test_pilot_correlation():
    def correlation(a, b, lag):
        total_i = total_q = 0
        for k in range(256):
            if 0 <= k + lag < 256:
                x, p = a[k + lag], b[k]
                total_i += x[0] * p[0] + x[1] * p[1]
                total_q += x[1] * p[0] - x[0] * p[1]
        return math.hypot(total_i, total_q)

    largest = 0
    for i in range(4):
        assert correlation(ref.PILOTS[i], ref.PILOTS[i], 0) == 512
        for j in range(4):
            for lag in range(-63, 64):
                if i != j or lag != 0:
                    largest = max(largest, correlation(ref.PILOTS[i], ref.PILOTS[j], lag))
    assert round(largest) == 85


@pytest.mark.parametrize("seed", ref.PILOT_SEEDS + [1, 0xFFFF])
def test_lfsr(prim, seed):
    bits = numbers(prim("lfsr", seed, 600))
    assert bits == [[bit] for bit in ref.lfsr_bits(seed, 600)]


def test_lfsr_first_bits():
    # seed 0xACE1: output 1, state 0x5670 ^ 0xB400 = 0xE270, output 0
    assert ref.lfsr_bits(0xACE1, 2) == [1, 0]


# tap energy

ENERGY = [((0, 0), 0), ((127, -127), 0), ((128, 0), 1), ((-128, -128), 2), ((-129, 255), 2),
          ((65535, 0), 261121), ((-65536, -65536), 522242), ((65407, 0), 260100),
          ((-65408, 0), 261121), ((1000, -3000), 578)]


@pytest.mark.parametrize("weight, energy", ENERGY)
def test_energy(prim, weight, energy):
    assert numbers(prim("energy", *weight)) == [[energy]]
    assert ref.tap_energy(weight) == energy


# re-centering rule

RECENTER = [
    # at and around 8C = 18S for tau 6
    ((0, 0, 6, 2), 6, 0), ((0, 0, 5, 3), 6, 1), ((0, 0, 0, 5), 6, 2), ((1, 0, 0, 5), 6, 1),
    ((2, 6, 0, 0), 6, 0), ((3, 5, 0, 0), 6, -1), ((5, 0, 0, 0), 6, -2), ((0, 0, 0, 0), 6, 0),
    ((0, 7, 0, 0), 6, 0), ((0, 0, 7, 0), 6, 0), ((1, 1, 1, 1), 6, 0),
    # tau 0 shifts off any centroid but 1.5
    ((0, 1, 1, 0), 0, 0), ((0, 1, 0, 0), 0, -1), ((0, 0, 1, 0), 0, 1), ((0, 100, 101, 0), 0, 1),
    ((0, 101, 100, 0), 0, -1),
    # tau 11
    ((0, 0, 1, 7), 11, 0), ((0, 0, 0, 1), 11, 2), ((7, 1, 0, 0), 11, 0), ((8, 1, 0, 0), 11, -1),
    ((17, 0, 0, 1), 11, 0),
    ((1, 0, 0, 0), 11, -2), ((31, 1, 0, 0), 11, -1),
    # full-size energies
    ((0, 0, 0xFFFFFF, 0xFFFFFF), 6, 1), ((0xFFFFFF, 0xFFFFFF, 0, 0), 6, -1),
    ((0, 0, 0, 0xFFFFFF), 11, 2), ((0xFFFFFF, 0, 0, 0), 11, -2),
    ((0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF), 11, 0),
]


@pytest.mark.parametrize("energies, tau, shift", RECENTER)
def test_recenter_rule(prim, energies, tau, shift):
    assert ref.recenter_shift(energies, tau) == shift
    assert numbers(prim("recenter", *energies, tau)) == [[shift]]


def test_recenter_sweep(prim):
    generator = stimulus.Random(5)
    for _ in range(300):
        energies = [generator.below(1 << generator.below(25)) for _ in range(4)]
        tau = generator.below(12)
        assert numbers(prim("recenter", *energies, tau)) == [[ref.recenter_shift(energies, tau)]], (energies, tau)


# search correlator and peak weight

SEARCHES = [("search_ratio_pass", 0, 0, 40), ("search_lag", 2, 3, 40), ("search_lag", 1, 0, 2088),
            ("search_lag", 1, 3, 2088), ("search_half", 0, 0, 40), ("search_half", 0, 1, 40),
            ("search_half", 0, 2, 40), ("search_half", 0, 3, 40), ("search_no_pilot", 0, 0, 40),
            ("search_silent", 0, 1, 40), ("search_silent", 3, 0, 40), ("saturation", 1, 2, 0)]


@pytest.mark.parametrize("name, stream, antenna, marker", SEARCHES)
def test_search_primitive(prim, name, stream, antenna, marker):
    from conftest import case_paths
    cin, _ = case_paths(name)
    samples = [record[2][antenna] for record in ref.read_cin(cin)]
    powers, lag, half, passed, delay, weight = ref.search_result(samples, marker, stream, ref.REGISTERS["search_ratio"][2])
    lines = prim("search", "--cin", cin, "--stream", stream, "--antenna", antenna, "--marker", marker)
    neighbour = max(powers[lag - 1] if lag > 0 else 0, powers[lag + 1] if lag < 63 else 0)
    load_bin = int(0 < lag < 63 and 32 * neighbour >= 23 * powers[lag])
    assert lines == [str(power) for power in powers] + [
        "lag %d" % lag, "result %s" % ("pass" if passed else "fail"), "half %d" % half, "delay %d" % delay,
        "weight %d %d" % weight, "bin %d" % load_bin]


def test_search_reads_every_second_sample():
    # a pilot on the odd samples only is invisible at even lags
    samples = [(0, 0)] * 700
    for k, symbol in enumerate(ref.PILOTS[2]):
        samples[10 + 2 * k + 1] = (100 * symbol[0], 100 * symbol[1])
    powers = ref.search_powers(samples, 10, 2)
    assert powers[1] == max(powers) and powers[0] == 0 and powers[2] == 0
    assert ref.search_decision(powers, 16) == (1, 0, True)


def test_search_test_is_strict():
    assert ref.search_decision([0] * 64, 0) == (0, 0, False)
    powers = [0] * 64
    powers[5] = 1
    assert ref.search_decision(powers, 64) == (5, 0, False)
    assert ref.search_decision(powers, 63) == (5, 0, True)


PEAK_SCALES = [(1, (1 << 24) - 1), (11 << 42, 1), ((11 << 42) + 1, 0), (1 << 22, (11 << 42) >> 22), (1 << 21, (1 << 24) - 1),
               (3 ** 20, (11 << 42) // 3 ** 20)]


@pytest.mark.parametrize("power, scale", PEAK_SCALES)
def test_peak_scale(power, scale):
    assert ref.peak_scale(power) == scale


def test_peak_weight_puts_a_unit_path_on_the_grid():
    # a noise-free path of gain g per level gives a = 9 g 512 on each of the four antennas,
    # and the four weights together map the pilot level 9 g to 1152 at z, with y = 4 w x
    # for a weight w in units of 1.0 and the CORDIC gain of 1.647
    for gain in (10, 30, 60):
        amplitude = 9 * gain * 512
        weight = ref.peak_weight((amplitude, 0), (amplitude >> 3) ** 2)
        assert weight[1] == 0
        output = 4 * 4 * 9 * gain * weight[0] / 2 ** 21 * 1.647
        assert 1140 < output < 1170, (gain, weight, output)


# projection

# the table of the algorithm chapter, s = -2, -1, +1, +2, rows k
PROJECTION_TABLE = {
    -2: [[0, 0, -5375, -8085], [0, 0, 14224, 19097], [8192, 0, -19915, -22355], [0, 8192, 16834, 12661]],
    -1: [[0, 0, 0, -5375], [8192, 0, 0, 14224], [0, 8192, 0, -19915], [0, 0, 8192, 16834]],
    1: [[16834, 8192, 0, 0], [-19915, 0, 8192, 0], [14224, 0, 0, 8192], [-5375, 0, 0, 0]],
    2: [[12661, 16834, 8192, 0], [-22355, -19915, 0, 8192], [19097, 14224, 0, 0], [-8085, -5375, 0, 0]],
}


def test_projection_table_matches_the_specification():
    assert ref.PROJECTION == PROJECTION_TABLE
    assert max(abs(value) for table in ref.PROJECTION.values() for row in table for value in row) == 22355


@pytest.mark.parametrize("shift", ref.SHIFTS)
def test_projection_keeps_the_taps_that_stay(shift):
    # new tap k sits at old position k + s, so an old tap that stays moves with an entry of 1.0
    table = ref.PROJECTION[shift]
    for m in range(4):
        if 0 <= m - shift < 4:
            assert [table[k][m] for k in range(4)] == [8192 if k == m - shift else 0 for k in range(4)]


PROJECT_WEIGHTS = [
    [(0, 0), (1 << 21, 0), (0, 0), (0, 0)],
    [(123456, -654321), (-1, 1), (2097151, -2097152), (-8388608, 8388607)],
    [(8388607, 8388607), (8388607, 8388607), (8388607, 8388607), (8388607, 8388607)],
    [(-8388608, 8388607), (8388607, -8388608), (-8388608, 8388607), (8388607, -8388608)],
    [(4096, 4095), (-4097, 1), (0, -4096), (3, -3)],
]


@pytest.mark.parametrize("shift", ref.SHIFTS)
@pytest.mark.parametrize("index", range(len(PROJECT_WEIGHTS)))
def test_project_primitive(prim, shift, index):
    weights = PROJECT_WEIGHTS[index]
    arguments = [part for weight in weights for part in weight]
    assert numbers(prim("project", shift, *arguments)) == [list(w) for w in ref.project(shift, weights)]


def test_projection_rounds_and_saturates():
    # rnd(x, 13) rounds halves up, and the sum saturates at 24 bits
    assert ref.project(-1, [(0, 0), (0, 0), (0, 0), (1, -1)])[1] == (2, -2)
    assert ref.project(2, [(8388607, 0)] * 4)[0] == (8388607, 0)
    assert ref.project(2, [(8388607, 0)] * 4)[1] == (-8388608, 0)

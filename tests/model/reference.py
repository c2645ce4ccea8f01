import os
import sys

F = 128
D_MIN = 4
D_MAX = 255
D_DEF = 95
L = 16
L_P = 6
W = L + 6
N_GAP = 2051
N_PILOT = 256
N_LAG = 64
T_SEARCH = 608
A_MAX = 3520
SEARCH_READ = 2 * N_PILOT + N_LAG - 2
C_INIT = 11 << 42
R_HOLD = D_MAX + L + 5
N_FRAME = 2048
HISTORY = 4096
SKIPPED = 6
S_LEAK = 10

IDLE, SEARCH, TRAIN, TRACK = 0, 1, 2, 3
MODE_NAMES = ["IDLE", "SEARCH", "TRAIN", "TRACK"]

CORDIC_TABLE = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20]
PILOT_SEEDS = [0xACE1, 0x3B5F, 0x7E22, 0xC0D9]
SHIFTS = (-2, -1, 1, 2)
PROJECTION_FRACTION = 13

REGISTERS = {
    "control": (0x000, "rw", 0xF, 4),
    "command": (0x004, "w", 0, 3),
    "status": (0x008, "r", 0, 0),
    "mu_train": (0x00C, "rw", 5, 5),
    "mu_track": (0x010, "rw", 7, 5),
    "energy_beta": (0x014, "rw", 8, 4),
    "recenter_tau": (0x018, "rw", 10, 4),
    "search_ratio": (0x01C, "rw", 14, 7),
    "train_frames": (0x020, "rw", 1, 8),
    "phase_kp": (0x024, "rw", 2, 4),
    "phase_ki": (0x028, "rw", 11, 5),
    "acquire": (0x02C, "rw", 0x000066, 24),
    "search_failures": (0x030, "r", 0, 0),
    "recenter_count": (0x034, "r", 0, 0),
    "refusal_count": (0x038, "r", 0, 0),
    "sample_count": (0x03C, "r", 0, 0),
    "acquire_status": (0x080, "r", 0, 0),
}


def acquire_fields(value):
    return {"mu_acquire": value & 0x1F, "leak_enable": value >> 5 & 1, "load_enable": value >> 6 & 1,
            "stage_length": value >> 8 & 0xFFF}


# fixed-point operators

def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sgn(value):
    return 1 if value >= 0 else -1


def conj(a):
    return (a[0], -a[1])


# primitives

def cordic(a, b, angle):
    """Rotate (a, b) counterclockwise by angle (2 pi = 2^16), before saturation."""
    quadrant = (angle >> 14) & 3
    remainder = angle & 0x3FFF
    a1, b1 = [(a, b), (-b, a), (-a, -b), (b, -a)][quadrant]
    x, y, z = 4 * a1, 4 * b1, 4 * remainder
    for i, step in enumerate(CORDIC_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return rnd(x, 2), rnd(y, 2)


def slice_level(value):
    return min(max(2 * asr(value, 8) + 1, -15), 15)


def slicer(value):
    return 128 * slice_level(value)


def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = state & 1
        state >>= 1
        if bit:
            state ^= 0xB400
        bits.append(bit)
    return bits


def pilot(stream):
    bits = lfsr_bits(PILOT_SEEDS[stream], 2 * N_PILOT)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(N_PILOT)]


PILOTS = [pilot(i) for i in range(4)]


def tap_energy(weight):
    m_i = min(abs(weight[0]) >> 7, 511)
    m_q = min(abs(weight[1]) >> 7, 511)
    return m_i * m_i + m_q * m_q


def recenter_shift(energies, tau):
    e0, e1, e2, e3 = energies
    total = e0 + e1 + e2 + e3
    moment = e1 + 2 * e2 + 3 * e3
    if 8 * moment > (12 + tau) * total:
        return 2 if moment >= 3 * total else 1
    if 8 * moment < (12 - tau) * total:
        return -2 if moment == 0 else -1
    return 0


def read_projection(path=None):
    """P_s[k][m] from the generated table, keyed by s."""
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "projection.mem")
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                words.append(value - 0x10000 if value & 0x8000 else value)
    if len(words) != 64:
        raise ValueError("%s: %d words, expected 64" % (path, len(words)))
    return {s: [words[16 * index + 4 * k:16 * index + 4 * k + 4] for k in range(4)]
            for index, s in enumerate(SHIFTS)}


PROJECTION = read_projection()

# load windows G[b][h][k] as the Delay search section tabulates them, 1.0 = 2^13
LOAD_FRACTION = 13
LOAD_WINDOWS = [[[0, 8192, 0, 0], [0, 0, 8192, 0]],
                [[-706, 4324, 4324, -706], [-706, 4324, 4324, -706]]]
BIN_NEIGHBOUR, BIN_PEAK = 32, 23
STAGE_BLOCK = 64


def project(shift, weights):
    """Extended weights after a switch by shift, I and Q alike."""
    table = PROJECTION[shift]
    result = []
    for k in range(4):
        parts = []
        for part in range(2):
            total = sum(table[k][m] * weights[m][part] for m in range(4))
            parts.append(sat(rnd(total, PROJECTION_FRACTION), 24))
        result.append(tuple(parts))
    return result


def search_correlations(samples, marker, stream):
    """a[l] for l = 0 .. 63 against the pilot on every second sample; samples is a list of (I, Q)."""
    reference = PILOTS[stream]
    result = []
    for lag in range(N_LAG):
        acc_i = acc_q = 0
        base = marker + lag
        for k in range(N_PILOT):
            x_i, x_q = samples[base + 2 * k]
            p_i, p_q = reference[k]
            acc_i += x_i * p_i + x_q * p_q
            acc_q += x_q * p_i - x_i * p_q
        result.append((acc_i, acc_q))
    return result


def search_powers(samples, marker, stream):
    return [asr(a[0], 3) ** 2 + asr(a[1], 3) ** 2 for a in search_correlations(samples, marker, stream)]


def neighbour_power(powers, lag):
    before = powers[lag - 1] if lag > 0 else 0
    after = powers[lag + 1] if lag < N_LAG - 1 else 0
    return max(before, after)


def load_bin(powers, lag, load_enable):
    """1 for a fractional peak, 0 for a whole-sample one, at the lag ends and with the load off."""
    if not load_enable or not 1 <= lag <= N_LAG - 2:
        return 0
    return int(BIN_NEIGHBOUR * neighbour_power(powers, lag) >= BIN_PEAK * powers[lag])


def load_window(weight, bin_, half):
    """Extended weights of a peak load, I and Q alike."""
    factors = LOAD_WINDOWS[bin_][half]
    return [tuple(sat(rnd(factor * part, LOAD_FRACTION), 24) for part in weight) for factor in factors]


def search_decision(powers, ratio):
    """Peak lag, whether the later neighbour is the larger one, and the strict pass test."""
    peak = max(powers)
    lag = powers.index(peak)
    before = powers[lag - 1] if lag > 0 else 0
    after = powers[lag + 1] if lag < N_LAG - 1 else 0
    return lag, int(after > before), 64 * peak > ratio * sum(powers)


def peak_scale(power):
    return min(C_INIT // power, (1 << 24) - 1)


def peak_weight(correlation, power):
    scale = peak_scale(power)
    return (sat(rnd(correlation[0] * scale, 16), 24), sat(rnd(-correlation[1] * scale, 16), 24))


def search_result(samples, marker, stream, ratio):
    """lag, half, passed, delay and the peak weight (0, 0 after a failure)."""
    correlations = search_correlations(samples, marker, stream)
    powers = [asr(a[0], 3) ** 2 + asr(a[1], 3) ** 2 for a in correlations]
    lag, half, passed = search_decision(powers, ratio)
    delay = min(max(F - 1 - lag - half, D_MIN), D_MAX)
    weight = peak_weight(correlations[lag], powers[lag]) if passed else (0, 0)
    return powers, lag, half, passed, delay, weight


# file formats

class FormatError(Exception):
    pass


def parse_hex(text, bits):
    if len(text) != 3:
        raise FormatError("field %r is not three hex digits" % text)
    try:
        value = int(text, 16)
    except ValueError:
        raise FormatError("field %r is not hexadecimal" % text)
    if value >= 1 << bits:
        raise FormatError("field %r exceeds %d bits" % (text, bits))
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def format_hex(value, bits):
    return "%03x" % (value & ((1 << bits) - 1))


def read_cin(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10 or fields[0] not in "01" or fields[1] not in "01":
                raise FormatError("%s:%d: bad record" % (path, number))
            values = [parse_hex(field, 12) for field in fields[2:]]
            records.append((int(fields[0]), int(fields[1]),
                            [(values[2 * j], values[2 * j + 1]) for j in range(4)]))
    return records


def read_cfg(path):
    records = []
    if path is None:
        return records
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in REGISTERS:
                raise FormatError("%s:%d: bad record" % (path, number))
            records.append((int(fields[0]), fields[1], int(fields[2])))
    return records


# equalizer core

class Switch:
    def __init__(self, due, kind, delay, weights=None, bin_=0):
        self.due = due
        self.kind = kind
        self.delay = delay
        self.weights = weights
        self.bin = bin_


class FirstStage:
    def __init__(self):
        self.step = 0
        self.running = False
        self.count = 0

    def start(self, config):
        fields = acquire_fields(config["acquire"])
        self.step = min(fields["mu_acquire"], config["mu_track"])
        self.count = 0
        self.running = self.step < config["mu_track"] and fields["stage_length"] != 0

    def status(self):
        return self.step | self.running << 7


class Core:
    def __init__(self, config_records=()):
        self.config = {name: spec[2] for name, spec in REGISTERS.items() if spec[1] != "r"}
        self.pending_config = sorted(
            [(record[0], index, record[1], record[2]) for index, record in enumerate(config_records)])
        self.commands = 0

        self.n = 0
        self.x = [[] for _ in range(4)]
        self.marker_flags = []
        self.markers = []
        self.frame_position = 4095

        self.delay = [[D_DEF] * 4 for _ in range(4)]
        self.weight = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(4)]
        self.multiplier = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(4)]
        self.energy = [[[0] * 4 for _ in range(4)] for _ in range(4)]
        self.load_energy = [[[False] * 4 for _ in range(4)] for _ in range(4)]
        self.theta = [0] * 4
        self.nu = [0] * 4
        self.error_history = [[] for _ in range(4)]
        self.reference_history = [[] for _ in range(4)]
        self.phase_error_history = [[] for _ in range(4)]
        self.first_stages = [FirstStage() for _ in range(4)]
        self.stages = []

        self.hold = R_HOLD
        self.train_count = 0
        self.mode = IDLE
        self.search_pending = False
        self.search_running = False
        self.search_entry = 0
        self.search_start = 0
        self.search_waiting = False
        self.search_marker = None
        self.entry_started = False
        self.pass_peak = False
        self.search_failures = 0
        self.failed = [False] * 16
        self.refused = [False] * 16
        self.peak_lag = [0] * 16

        self.switches = {}
        self.blocked = [[False] * 4 for _ in range(4)]
        self.peak_held = [[False] * 4 for _ in range(4)]
        self.last_switch = [None] * 4
        self.waiting = [False] * 16
        self.recenter_count = 0
        self.refusal_count = 0

        self.events = []
        self.corners = set()

    def apply_config(self, n):
        self.commands = 0
        while self.pending_config and self.pending_config[0][0] <= n:
            _, _, name, value = self.pending_config.pop(0)
            access = REGISTERS[name][1]
            if access == "r":
                continue
            value &= (1 << REGISTERS[name][3]) - 1
            if name == "command":
                self.commands |= value
            else:
                self.config[name] = value

    def history(self, antenna, index):
        if index < 0:
            return (0, 0)
        return self.x[antenna][index]

    def warming(self, i, j):
        return (i, j) in self.switches

    def set_weight(self, i, j, k, value):
        self.weight[i][j][k] = value
        self.multiplier[i][j][k] = (asr(value[0], 7), asr(value[1], 7))

    def step(self, marker, restart, samples):
        n = self.n
        self.apply_config(n)
        if n == 0 and self.config["control"] & 1:
            self.mode = SEARCH
            self.search_pending = True
        control = self.config["control"]
        lms_enable = control >> 1 & 1
        recenter_enable = control >> 2 & 1
        phase_enable = control >> 3 & 1
        if self.commands & 1:
            self.search_pending = True

        # restart
        if restart:
            self.hold = R_HOLD
            if self.search_running:
                self.search_waiting = True
        hold = self.hold
        mode = self.mode
        delays_in_force = [self.delay[e >> 2][e & 3] for e in range(16)]
        weights = [n] + [part for row in self.multiplier for entry in row for w in entry for part in w]

        # history and markers
        for j in range(4):
            self.x[j].append(samples[j])
        self.marker_flags.append(marker)
        if marker:
            self.markers.append(n)

        # output marker and frame position
        out_marker = self.marker_flags[n - F] if n >= F else 0
        if out_marker:
            self.frame_position = 0
        else:
            self.frame_position = min(self.frame_position + 1, 4095)
        u = self.frame_position
        instant = u % 2 == 0
        scheduled = u < 4095
        in_pilot = instant and u < 2 * N_PILOT
        reference = hold == 0 and instant and (mode == TRAIN and in_pilot or mode == TRACK)

        # streams
        probe = [n]
        outputs = []
        for i in range(4):
            acc_i = acc_q = 0
            for j in range(4):
                line = self.x[j]
                base = n - self.delay[i][j]
                for k, (w_i, w_q) in enumerate(self.multiplier[i][j]):
                    if (w_i or w_q) and base - k >= 0:
                        x_i, x_q = line[base - k]
                        acc_i += w_i * x_i - w_q * x_q
                        acc_q += w_i * x_q + w_q * x_i
            y = (sat(rnd(acc_i, 12), 16), sat(rnd(acc_q, 12), 16))
            if y != (rnd(acc_i, 12), rnd(acc_q, 12)):
                self.corners.add("y_saturated")
            theta = self.theta[i] >> 4
            raw = cordic(y[0], y[1], (65536 - theta) % 65536)
            z = (sat(raw[0], 16), sat(raw[1], 16))
            if raw != z:
                self.corners.add("z_saturated")
            if in_pilot:
                d = (1152 * PILOTS[i][u >> 1][0], 1152 * PILOTS[i][u >> 1][1])
            else:
                d = (slicer(z[0]), slicer(z[1]))
            if reference:
                e_rot = (sat(d[0] - z[0], 16), sat(d[1] - z[1], 16))
                if e_rot != (d[0] - z[0], d[1] - z[1]):
                    self.corners.add("rotated_error_saturated")
            else:
                e_rot = (0, 0)
            g_raw = sgn(d[1]) * e_rot[0] - sgn(d[0]) * e_rot[1]
            g = sat(g_raw, 14)
            if g != g_raw:
                self.corners.add("g_saturated")
            raw = cordic(e_rot[0], e_rot[1], theta)
            e = (sat(raw[0], 12), sat(raw[1], 12))
            if raw != e:
                self.corners.add("lms_error_saturated")
            self.error_history[i].append(e)
            self.reference_history[i].append(reference)
            self.phase_error_history[i].append(g)
            output = (sat(rnd(z[0], 3), 10), sat(rnd(z[1], 3), 10))
            if output != (rnd(z[0], 3), rnd(z[1], 3)):
                self.corners.add("output_saturated")
            outputs.append(output)
            probe += [y[0], y[1], z[0], z[1], e[0], e[1]]

        # lms updates and energy steps
        j = (u >> 1) & 3
        mu_track = self.config["mu_track"]
        steps = [None] * 4
        for i in range(4):
            stage = self.first_stages[i]
            if mode == TRAIN:
                steps[i] = self.config["mu_train"]
            elif mode == TRACK:
                steps[i] = stage.step if stage.running and stage.step < mu_track else mu_track
        leak_enable = acquire_fields(self.config["acquire"])["leak_enable"]
        beta = self.config["energy_beta"]
        if scheduled:
            m = n - L if instant else n - L - 1
            taps = (0, 1) if instant else (2, 3)
            for i in range(4):
                mu = steps[i]
                switch = self.switches.get((i, j))
                if switch and switch.due - (SKIPPED - 1) <= n <= switch.due:
                    continue
                error = self.error_history[i][m] if m >= 0 else (0, 0)
                referenced = m >= 0 and self.reference_history[i][m]
                for k in taps:
                    if mu is not None and lms_enable:
                        r = self.history(j, m - self.delay[i][j] - k)
                        c = (error[0] * r[0] + error[1] * r[1], error[1] * r[0] - error[0] * r[1])
                        if not all(-(1 << 23) <= part < 1 << 23 for part in c):
                            self.corners.add("product_full_scale")
                        old = self.weight[i][j][k]
                        leak = (asr(old[0], S_LEAK), asr(old[1], S_LEAK))
                        if leak_enable and referenced:
                            self.leak_corners(error, c, leak, mu)
                        else:
                            if leak_enable and any(rnd(c[p] - leak[p], mu) != rnd(c[p], mu) for p in range(2)):
                                self.corners.add("leak_without_reference")
                            leak = (0, 0)
                        new = (old[0] + rnd(c[0] - leak[0], mu), old[1] + rnd(c[1] - leak[1], mu))
                        if new != (sat(new[0], 24), sat(new[1], 24)):
                            self.corners.add("weight_saturated")
                        self.set_weight(i, j, k, (sat(new[0], 24), sat(new[1], 24)))
                    w = self.multiplier[i][j][k]
                    if max(abs(w[0]), abs(w[1])) >> 7 > 511:
                        self.corners.add("energy_clamped")
                    if self.load_energy[i][j][k]:
                        self.energy[i][j][k] = 4096 * tap_energy(w)
                        self.load_energy[i][j][k] = False
                    else:
                        energy = self.energy[i][j][k]
                        self.energy[i][j][k] = energy + asr(4096 * tap_energy(w) - energy, beta)

        self.step_first_stages(n, scheduled and instant, mode == TRACK and lms_enable)

        # phase loops
        if scheduled and not instant:
            for i in range(4):
                back = n - 1 - L_P
                g = self.phase_error_history[i][back] if back >= 0 and phase_enable else 0
                nu = self.nu[i] + asr(g * 256, self.config["phase_ki"])
                if nu != sat(nu, 28):
                    self.corners.add("nu_saturated")
                self.nu[i] = sat(nu, 28)
                theta = self.theta[i] + asr(self.nu[i], 8) + asr(g, self.config["phase_kp"])
                if not 0 <= theta < 1 << 20:
                    self.corners.add("theta_wrapped")
                self.theta[i] = theta % (1 << 20)

        # re-centering
        if scheduled and not instant and recenter_enable and mode == TRACK and hold == 0:
            for i in range(4):
                if self.first_stages[i].running or self.warming(i, j) or self.blocked[i][j]:
                    continue
                entry = 4 * i + j
                shift = recenter_shift(self.energy[i][j], self.config["recenter_tau"])
                searched = self.search_running and self.entry_started and not self.search_waiting \
                    and self.search_entry >> 2 == i
                if searched or any(self.warming(i, other) for other in range(4) if other != j) or \
                        self.last_switch[i] is not None and n - self.last_switch[i] <= N_GAP:
                    if shift and not self.waiting[entry]:
                        self.waiting[entry] = True
                        self.events.append(("wait", n, entry, shift))
                    continue
                self.waiting[entry] = False
                if shift == 0:
                    continue
                target = self.delay[i][j] + shift
                if D_MIN <= target <= D_MAX:
                    self.switches[(i, j)] = Switch(n + W, "recenter", target)
                    self.events.append(("recenter", n, entry, shift, self.delay[i][j], n + W))
                else:
                    if not self.refused[entry]:
                        self.refusal_count = min(self.refusal_count + 1, 0xFFFF)
                        self.events.append(("refuse", n, entry, shift, self.delay[i][j]))
                    self.refused[entry] = True

        # search
        pass_completed = False
        if not self.search_running and self.search_pending and hold == 0:
            self.search_pending = False
            self.search_running = True
            self.search_entry = 0
            self.search_waiting = False
            self.pass_peak = False
            self.failed = [False] * 16
            self.refused = [False] * 16
            self.events.append(("pass", n, "start"))
            self.start_entry(n)
        elif self.search_running and hold == 0 and (
                self.search_waiting or not self.entry_started and n == self.search_start):
            self.search_waiting = False
            self.start_entry(n)
        if self.search_running and self.entry_started and not self.search_waiting \
                and n == self.search_start + T_SEARCH - 1:
            entry = self.search_entry
            self.decide(n, entry >> 2, entry & 3)
            if entry == 15:
                self.search_running = False
                pass_completed = True
                self.events.append(("pass", n, "end"))
            else:
                self.search_entry = entry + 1
                self.search_start = n + 1
                self.entry_started = False

        # switches
        for (i, j), switch in sorted(self.switches.items()):
            if switch.due != n:
                continue
            shift = switch.delay - self.delay[i][j]
            if switch.weights is None:
                assert 1 <= abs(shift) <= 2
                for k, value in enumerate(project(shift, self.weight[i][j])):
                    self.set_weight(i, j, k, value)
                load = "project"
            else:
                for k, value in enumerate(switch.weights):
                    self.set_weight(i, j, k, value)
                load = "fraction" if switch.bin else "peak"
            self.delay[i][j] = switch.delay
            self.load_energy[i][j] = [True] * 4
            self.last_switch[i] = n
            if switch.kind == "recenter":
                self.recenter_count = min(self.recenter_count + 1, 0xFFFF)
            del self.switches[(i, j)]
            self.events.append(("switch", n, 4 * i + j, switch.kind, switch.delay, load))

        # mode and hold
        new_mode = mode
        if mode == TRAIN:
            self.train_count += out_marker
            if self.train_count >= self.config["train_frames"]:
                new_mode = TRACK
        if pass_completed and mode != IDLE and (mode == SEARCH or self.pass_peak):
            new_mode = TRAIN
            self.train_count = 0
        if self.commands & 2:
            new_mode = TRAIN
            self.train_count = 0
        if self.commands & 4:
            new_mode = TRACK
        if new_mode == TRACK and mode != TRACK:
            for i in range(4):
                for jj in range(4):
                    if self.peak_held[i][jj]:
                        self.peak_held[i][jj] = False
                        self.blocked[i][jj] = False
        if new_mode == TRACK and mode != TRACK:
            for i, stage in enumerate(self.first_stages):
                was_running = stage.running
                stage.start(self.config)
                self.stages.append((n, i, "start" if stage.running else "off", stage.step))
                if stage.running:
                    self.events.append(("stage", n, i, "start", stage.step))
                elif was_running:
                    self.corners.add("stage_stopped_by_start")
                    self.events.append(("stage", n, i, "end", stage.step))
        if new_mode != mode:
            self.events.append(("mode", n, MODE_NAMES[new_mode]))
        self.mode = new_mode
        if self.hold:
            self.hold -= 1
        self.n += 1

        probe += [mode, hold] + delays_in_force
        return out_marker, outputs, probe, weights

    def leak_corners(self, error, c, leak, mu):
        for part in range(2):
            step = rnd(-leak[part], mu)
            if leak[part] and not step and not c[part]:
                self.corners.add("leak_dead_band")
            if step and rnd(c[part] - leak[part], mu) != rnd(c[part], mu):
                self.corners.add("leak_acts")
                if error == (0, 0):
                    self.corners.add("leak_zero_error")

    def step_first_stages(self, n, instant, stepping):
        m = n - L
        mu_track = self.config["mu_track"]
        length = acquire_fields(self.config["acquire"])["stage_length"]
        for i, stage in enumerate(self.first_stages):
            if not stage.running:
                continue
            if stage.step >= mu_track:
                stage.running = False
                self.stages.append((n, i, "lowered", stage.step))
                self.events.append(("stage", n, i, "end", stage.step))
                continue
            if not (stepping and instant and m >= 0 and self.reference_history[i][m]):
                continue
            stage.count += 1
            if stage.count >= STAGE_BLOCK * length:
                if stage.count > STAGE_BLOCK * length:
                    self.corners.add("stage_length_passed")
                stage.step = mu_track
                stage.running = False
                self.stages.append((n, i, "count", stage.step))
                self.events.append(("stage", n, i, "end", stage.step))

    def start_entry(self, n):
        entry = self.search_entry
        self.search_start = n
        self.entry_started = True
        self.blocked[entry >> 2][entry & 3] = True
        candidates = [m for m in self.markers if n - m >= 4]
        self.search_marker = candidates[-1] if candidates else None
        if self.search_marker is not None and n - self.search_marker > A_MAX:
            self.search_marker = None

    def decide(self, n, i, j):
        entry = 4 * i + j
        marker = self.search_marker
        peak = False
        if marker is not None:
            powers, lag, half, passed, target, weight = search_result(self.x[j], marker, i, self.config["search_ratio"])
            self.peak_lag[entry] = lag
        else:
            passed = False
        if passed:
            self.events.append(("search", n, entry, marker, lag, "pass", target))
            load_enable = acquire_fields(self.config["acquire"])["load_enable"]
            bin_ = load_bin(powers, lag, load_enable)
            if load_enable:
                self.events.append(("classify", n, entry, neighbour_power(powers, lag), powers[lag], bin_))
            change = target - self.delay[i][j]
            if change or self.mode in (IDLE, SEARCH):
                assert not self.warming(i, j)
                if 0 < abs(change) <= 2 and self.mode in (TRAIN, TRACK):
                    self.switches[(i, j)] = Switch(n + W, "search", target)
                else:
                    weights = load_window(weight, bin_, half)
                    self.switches[(i, j)] = Switch(n + W, "search", target, weights, bin_)
                    self.corners.add("load_bin%d_tap%d" % (bin_, 1 + half))
                    peak = True
                    self.pass_peak = True
        else:
            self.search_failures = min(self.search_failures + 1, 0xFFFF)
            self.failed[entry] = True
            if marker is None:
                self.events.append(("search", n, entry, -1, None, "noframe", None))
            else:
                self.events.append(("search", n, entry, marker, lag, "fail", None))
        self.blocked[i][j] = peak
        self.peak_held[i][j] = peak


def run(cin_records, cfg_records=()):
    core = Core(cfg_records)
    outputs, probes, weights = [], [], []
    for marker, restart, samples in cin_records:
        out_marker, out, probe, weight = core.step(marker, restart, samples)
        outputs.append((out_marker, out))
        probes.append(probe)
        weights.append(weight)
    return core, outputs, probes, weights


def format_cout(outputs):
    lines = []
    for marker, samples in outputs:
        fields = [str(marker)]
        for value in samples:
            fields += [format_hex(value[0], 10), format_hex(value[1], 10)]
        lines.append(" ".join(fields))
    return "\n".join(lines) + "\n"


def format_rows(rows):
    return "\n".join(" ".join(str(v) for v in row) for row in rows) + "\n"


def main(argv):
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--cin", required=True)
    parser.add_argument("--cfg")
    parser.add_argument("--cout", required=True)
    parser.add_argument("--probe")
    parser.add_argument("--probe-weights")
    args = parser.parse_args(argv)
    core, outputs, probes, weights = run(read_cin(args.cin), read_cfg(args.cfg))
    with open(args.cout, "w") as handle:
        handle.write(format_cout(outputs))
    if args.probe:
        with open(args.probe, "w") as handle:
            handle.write(format_rows(probes))
    if args.probe_weights:
        with open(args.probe_weights, "w") as handle:
            handle.write(format_rows(weights))
    for event in core.events:
        print(*event)


if __name__ == "__main__":
    main(sys.argv[1:])

import os
import struct
import subprocess
import sys
import tempfile
import unittest

HOST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "host")
sys.path.insert(0, HOST)

import trace_replay  # noqa: E402

CONVERTER = os.path.join(HOST, "trace_replay.py")
RESET_CONFIG = {0x00: 15, 0x03: 5, 0x04: 9, 0x05: 8, 0x06: 6, 0x07: 8, 0x08: 8, 0x09: 2, 0x0A: 11, 0x0B: 0x821325}
TRIGGERED_STOPPED = (1 << 8) | (1 << 9)


def sample_value(index):
    # eight distinct 12-bit components, some negative
    return [((index * 8 + c) * 0x135 + (0x800 if c % 3 == 0 else 0)) & 0xFFF for c in range(8)]


def pack_sample(components):
    value = 0
    for c, component in enumerate(components):
        value |= component << (12 * c)
    return struct.pack(">3I", value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value >> 64)


class Builder:
    """a restart-triggered trace with P samples of pre-trigger history"""

    def __init__(self, samples=24, pretrigger=4, first=1000):
        self.first = first
        self.trigger = (first + pretrigger) % (1 << 32)
        self.header = [0] * 256
        self.header[0] = trace_replay.MAGIC
        self.header[1] = 1
        self.header[2] = TRIGGERED_STOPPED | 0x83
        self.header[3] = pretrigger
        self.header[4] = self.trigger
        self.header[5] = first
        self.header[6] = (first + samples - 1) % (1 << 32)
        for offset, value in RESET_CONFIG.items():
            self.header[32 + offset] = value
        self.samples = [sample_value(k) for k in range(samples)]
        self.records = []
        self.event(0, 0x83)
        self.event(0, 0x81)
        self.event(0, 0x80)

    def event(self, sample, kind, target=0, value=0, n=None):
        """an event at replay sample N (negative before the restart)"""
        t = (self.trigger + sample) % (1 << 32)
        if n is None:
            n = sample if sample >= 0 else 5000 + sample
        self.records.append([t, n % (1 << 32), (target << 24) | value, kind])

    def data(self, record_count=None):
        header = list(self.header)
        header[7] = len(self.records) if record_count is None else record_count
        records = sorted(self.records, key=lambda record: (record[0] - self.first) % (1 << 32))
        out = struct.pack(">256I", *header)
        for record in records:
            out += struct.pack(">4I", *record)
        for components in self.samples:
            out += pack_sample(components)
        return out

    def convert(self):
        return trace_replay.convert(trace_replay.parse(self.data()))


def cin_line(marker, restart, index):
    return " ".join(["%d %d" % (marker, restart)] + ["%03x" % c for c in sample_value(index)])


class Conversion(unittest.TestCase):

    def test_samples_and_flags(self):
        trace = Builder(samples=24, pretrigger=4)
        trace.event(-3, 0x80)
        trace.event(12, 0x80)
        trace.event(17, 0x82)
        trace.event(19, 0x81)
        cin, cfg, summary = trace.convert()
        self.assertEqual(len(cin), 20)
        self.assertEqual(cin[0], cin_line(1, 1, 4))
        self.assertEqual(cin[1], cin_line(0, 0, 5))
        self.assertEqual(cin[12], cin_line(1, 0, 16))
        self.assertEqual(cin[19], cin_line(0, 1, 23))
        self.assertEqual(summary["markers"], 2)
        self.assertEqual(summary["restarts"], 2)

    def test_component_order(self):
        trace = Builder(samples=2, pretrigger=0)
        trace.samples[0] = [0x001, 0x802, 0x003, 0xFFF, 0x7FF, 0x800, 0x123, 0xABC]
        cin, _, _ = trace.convert()
        self.assertEqual(cin[0], "1 1 001 802 003 fff 7ff 800 123 abc")

    def test_reset_configuration(self):
        cin, cfg, _ = Builder().convert()
        self.assertEqual(cfg, ["0 control 15", "0 mu_train 5", "0 mu_track 9", "0 energy_beta 8",
                               "0 recenter_tau 6", "0 search_ratio 8", "0 train_frames 8", "0 phase_kp 2",
                               "0 phase_ki 11", "0 acquire 8524581"])

    def test_acquire_all_fields(self):
        trace = Builder(samples=30, pretrigger=6)
        trace.event(-3, 0x01, 0x0B, 0x632204)
        trace.event(9, 0x01, 0x0B, 0xFFFFFF)
        _, cfg, _ = trace.convert()
        self.assertIn("0 acquire %d" % 0x632204, cfg)
        self.assertEqual(cfg[-1], "9 acquire %d" % 0xFFFFFF)

    def test_events_fold_and_follow(self):
        trace = Builder(samples=30, pretrigger=6)
        trace.event(-5, 0x01, 0x04, 12)
        trace.event(-2, 0x01, 0x04, 10)
        trace.event(-1, 0x02, 0x01, 1)
        trace.event(0, 0x01, 0x06, 5)
        trace.event(0, 0x02, 0x01, 4)
        trace.event(7, 0x01, 0x04, 8)
        trace.event(7, 0x01, 0x03, 6)
        trace.event(9, 0x03, 0x05, 0x117)
        trace.event(11, 0x02, 0x01, 2)
        _, cfg, summary = trace.convert()
        self.assertIn("0 mu_track 10", cfg)
        self.assertIn("0 recenter_tau 6", cfg)
        self.assertEqual(cfg[10:], ["0 recenter_tau 5", "0 command 4", "7 mu_track 8", "7 mu_train 6",
                                   "11 command 2"])
        self.assertEqual(summary["recenters"], 1)
        self.assertEqual(summary["changes"], 5)

    def test_index_wrap(self):
        trace = Builder(samples=16, pretrigger=2, first=(1 << 32) - 5)
        trace.event(3, 0x80)
        trace.event(8, 0x01, 0x04, 7)
        cin, cfg, _ = trace.convert()
        self.assertEqual(len(cin), 14)
        self.assertEqual(cin[3], cin_line(1, 0, 5))
        self.assertEqual(cfg[-1], "8 mu_track 7")

    def test_command_word_of_the_shadow_is_skipped(self):
        trace = Builder()
        trace.header[33] = 4
        _, cfg, _ = trace.convert()
        self.assertFalse(any("command" in line for line in cfg))


class Refusal(unittest.TestCase):

    def refused(self, data, pattern):
        with self.assertRaisesRegex(trace_replay.TraceError, pattern):
            trace_replay.convert(trace_replay.parse(data))

    def test_bad_magic(self):
        data = bytearray(Builder().data())
        data[3] ^= 0x01
        self.refused(bytes(data), "bad magic")

    def test_truncated(self):
        self.refused(Builder().data()[:-1], "need")

    def test_short_header(self):
        self.refused(Builder().data()[:1000], "shorter than")

    def test_record_count_disagrees(self):
        trace = Builder()
        self.refused(trace.data(record_count=len(trace.records) + 1), "need")

    def test_sample_count_disagrees(self):
        trace = Builder()
        trace.header[6] += 1
        self.refused(trace.data(), "need")

    def test_too_many_samples(self):
        trace = Builder()
        trace.header[6] = trace.header[5] + trace_replay.TRACE_SAMPLES
        self.refused(trace.data(), "more than")

    def test_unknown_register(self):
        trace = Builder()
        trace.event(3, 0x01, 0x0C, 1)
        self.refused(trace.data(), "no configuration register")

    def test_read_only_register(self):
        trace = Builder()
        trace.event(3, 0x01, 0x0F, 1)
        self.refused(trace.data(), "no configuration register")

    def test_wide_value(self):
        trace = Builder()
        trace.event(3, 0x01, 0x04, 32)
        self.refused(trace.data(), "wider")

    def test_command_target(self):
        trace = Builder()
        trace.event(3, 0x02, 0x00, 1)
        self.refused(trace.data(), "command target")

    def test_unknown_type(self):
        trace = Builder()
        trace.event(3, 0x08)
        self.refused(trace.data(), "unknown event type")

    def test_type_word_high_bits(self):
        trace = Builder()
        trace.event(3, 0x180)
        self.refused(trace.data(), "above its type")

    def test_out_of_order(self):
        trace = Builder()
        trace.event(5, 0x80)
        trace.event(3, 0x01, 0x04, 8)
        data = bytearray(trace.data())
        # swap the last two records by hand, since the builder sorts them
        last = trace_replay.HEADER_BYTES + 16 * (len(trace.records) - 1)
        data[last - 16:last + 16] = data[last:last + 16] + data[last - 16:last]
        self.refused(bytes(data), "out of order")

    def test_event_after_last_sample(self):
        trace = Builder(samples=24, pretrigger=4)
        trace.event(20, 0x80)
        self.refused(trace.data(), "outside the stored samples")

    def test_event_before_first_sample(self):
        trace = Builder(samples=24, pretrigger=4)
        trace.event(-5, 0x01, 0x04, 8)
        self.refused(trace.data(), "outside the stored samples")

    def test_core_sample_disagrees(self):
        trace = Builder()
        trace.event(6, 0x80, n=7)
        self.refused(trace.data(), "core sample 7")

    def test_second_core_restart(self):
        trace = Builder()
        trace.event(10, 0x83, n=0)
        self.refused(trace.data(), "second core restart")

    def test_missing_core_restart(self):
        trace = Builder()
        trace.records = [record for record in trace.records if record[3] != 0x83]
        self.refused(trace.data(), "no core restart record")

    def test_fields_of_a_marker(self):
        trace = Builder()
        trace.event(4, 0x80, value=1)
        self.refused(trace.data(), "must be zero")

    def test_overrun_record(self):
        trace = Builder()
        trace.event(4, 0x85, value=100)
        self.refused(trace.data(), "overrun")

    def test_not_triggered(self):
        trace = Builder()
        trace.header[2] &= ~(1 << 8)
        self.refused(trace.data(), "never triggered")

    def test_not_stopped(self):
        trace = Builder()
        trace.header[2] &= ~(1 << 9)
        self.refused(trace.data(), "had not stopped")

    def test_overrun_flag(self):
        trace = Builder()
        trace.header[2] |= 1 << 10
        self.refused(trace.data(), "overran")

    def test_records_lost_flag(self):
        trace = Builder()
        trace.header[2] |= 1 << 12
        self.refused(trace.data(), "lost or stored out of order")

    def test_unknown_flag(self):
        trace = Builder()
        trace.header[2] |= 1 << 13
        self.refused(trace.data(), "unknown header flags")

    def test_other_trigger(self):
        trace = Builder()
        trace.header[2] = TRIGGERED_STOPPED | 0x80
        self.refused(trace.data(), "not the core restart")

    def test_trigger_outside(self):
        trace = Builder(samples=24)
        trace.header[4] = trace.header[6] + 1
        self.refused(trace.data(), "outside the stored samples")

    def test_header_word_outside_configuration(self):
        trace = Builder()
        trace.header[32 + 0x0C] = 1
        self.refused(trace.data(), "no configuration register")

    def test_header_value_wide(self):
        trace = Builder()
        trace.header[32 + 0x09] = 16
        self.refused(trace.data(), "wider")


class Readout(unittest.TestCase):

    def memory(self, trace, oldest, last_address):
        trace.header[8] = last_address
        trace.header[9] = oldest
        image = trace.data()
        words = struct.unpack(">%dI" % (len(image) // 4), image)
        memory = {}
        for w in range(256):
            memory[w] = words[w]
        at = 256
        for k in range(len(trace.records)):
            slot = (oldest + k) % trace_replay.RECORD_SLOTS
            for w in range(4):
                memory[(trace_replay.RECORD_REGION + 16 * slot) // 4 + w] = words[at]
                at += 1
        count = len(trace.samples)
        for k in range(count):
            address = (last_address - count + 1 + k) % trace_replay.TRACE_SAMPLES
            for w in range(3):
                memory[(trace_replay.SAMPLE_REGION + 12 * address) // 4 + w] = words[at]
                at += 1
        bursts = []

        def read(offset, count):
            self.assertEqual(offset % 4, 0)
            self.assertTrue(1 <= count <= trace_replay.BURST_WORDS)
            self.assertLessEqual(offset + 4 * count, 1 << 26)
            bursts.append((offset, count))
            return [memory.get(offset // 4 + w, 0) for w in range(count)]

        return image, read, bursts

    def test_rings_unrolled(self):
        trace = Builder(samples=300, pretrigger=10)
        for k in range(0, 290, 2):
            trace.event(k, 0x80)
        image, read, bursts = self.memory(trace, trace_replay.RECORD_SLOTS - 7, 120)
        self.assertEqual(trace_replay.read_memory(read), image)
        self.assertEqual(bursts[1], (trace_replay.RECORD_REGION + 16 * (trace_replay.RECORD_SLOTS - 7), 4 * 7))
        self.assertEqual(bursts[2][0], trace_replay.RECORD_REGION)

    def test_rings_in_place(self):
        trace = Builder(samples=90, pretrigger=0)
        image, read, _ = self.memory(trace, 0, 89)
        self.assertEqual(trace_replay.read_memory(read), image)

    def test_sample_ring_end(self):
        trace = Builder(samples=200, pretrigger=0)
        image, read, bursts = self.memory(trace, 5, trace_replay.TRACE_SAMPLES - 1)
        self.assertEqual(trace_replay.read_memory(read), image)

    def test_bad_memory_header(self):
        trace = Builder()
        _, read, _ = self.memory(trace, trace_replay.RECORD_SLOTS, 10)
        with self.assertRaisesRegex(trace_replay.TraceError, "region holds"):
            trace_replay.read_memory(read)


class CommandLine(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = folder.name

    def run_converter(self, data):
        folder = self.folder
        path = os.path.join(folder, "case.trace")
        with open(path, "wb") as output:
            output.write(data)
        cin = os.path.join(folder, "case.cin")
        cfg = os.path.join(folder, "case.cfg")
        result = subprocess.run([sys.executable, CONVERTER, path, "--cin", cin, "--cfg", cfg],
                                stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        return result, cin, cfg

    def test_good_trace(self):
        trace = Builder(samples=40, pretrigger=3)
        trace.event(20, 0x01, 0x04, 8)
        result, cin, cfg = self.run_converter(trace.data())
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(cin) as source:
            self.assertEqual(len([line for line in source if not line.startswith("#")]), 37)
        with open(cfg) as source:
            self.assertIn("20 mu_track 8\n", source.read())

    def test_corrupted_trace(self):
        data = bytearray(Builder().data())
        data[trace_replay.HEADER_BYTES + 15] = 0x99
        result, cin, _ = self.run_converter(bytes(data))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unknown event type", result.stderr)
        self.assertFalse(os.path.exists(cin))

    def test_model_reads_the_files(self):
        eqmodel = os.environ.get("EQMODEL", "")
        self.assertTrue(eqmodel and os.access(eqmodel, os.X_OK), "EQMODEL must name the model program")
        trace = Builder(samples=600, pretrigger=2)
        trace.samples = [[(k * 37 + c * 101) & 0x3FF for c in range(8)] for k in range(600)]
        trace.event(300, 0x01, 0x04, 7)
        trace.event(400, 0x02, 0x01, 2)
        result, cin, cfg = self.run_converter(trace.data())
        self.assertEqual(result.returncode, 0, result.stderr)
        cout = cin.replace(".cin", ".cout")
        run = subprocess.run([eqmodel, "run", "--cin", cin, "--cfg", cfg, "--cout", cout],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.assertEqual(run.returncode, 0, run.stdout)
        with open(cout) as source:
            self.assertEqual(len([line for line in source if not line.startswith("#")]), 598)


if __name__ == "__main__":
    unittest.main()

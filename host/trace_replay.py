#!/usr/bin/env python3

import argparse
import struct
import sys

MAGIC = 0x54524331
HEADER_BYTES = 1024
RECORD_BYTES = 16
SAMPLE_BYTES = 12
RECORD_SLOTS = 65472
TRACE_SAMPLES = 5505024
CONFIG_WORD = 32
WRAP = 1 << 32
RECORD_REGION = 0x0000400
SAMPLE_REGION = 0x0100000
BURST_WORDS = 256

FLAG_TRIGGERED = 1 << 8
FLAG_STOPPED = 1 << 9
FLAG_OVERRUN = 1 << 10
FLAG_REGION_FULL = 1 << 11
FLAG_RECORDS_LOST = 1 << 12
FLAGS_KNOWN = 0xFF | FLAG_TRIGGERED | FLAG_STOPPED | FLAG_OVERRUN | FLAG_REGION_FULL | FLAG_RECORDS_LOST

EVENT_CONFIG = 0x01
EVENT_COMMAND = 0x02
EVENT_RECENTER = 0x03
EVENT_MARKER = 0x80
EVENT_RESTART = 0x81
EVENT_CORE_RESTART = 0x83
EVENT_OVERRUN = 0x85
EVENT_TYPES = {0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x80, 0x81, 0x82, 0x83, 0x84, 0x85}
EVENTS_WITHOUT_FIELDS = {0x80, 0x81, 0x82, 0x83, 0x84}

# core configuration registers by word offset, with their field widths
CONFIG_REGISTERS = {
    0x00: ("control", 4),
    0x03: ("mu_train", 5),
    0x04: ("mu_track", 5),
    0x05: ("energy_beta", 4),
    0x06: ("recenter_tau", 4),
    0x07: ("search_ratio", 7),
    0x08: ("train_frames", 8),
    0x09: ("phase_kp", 4),
    0x0A: ("phase_ki", 5),
    0x0B: ("acquire", 24),
}
COMMAND_OFFSET = 0x01
COMMAND_WIDTH = 3


class TraceError(Exception):
    pass


class Record:
    def __init__(self, number, t, n, kind, target, value):
        self.number = number
        self.t = t
        self.n = n
        self.kind = kind
        self.target = target
        self.value = value

    def where(self):
        return "event record %d (type 0x%02x, t=%d)" % (self.number, self.kind, self.t)


class Trace:
    def __init__(self, header, records, samples):
        self.header = header
        self.records = records
        self.samples = samples

    @property
    def trigger_source(self):
        return self.header[2] & 0xFF

    @property
    def flags(self):
        return self.header[2]

    @property
    def pretrigger(self):
        return self.header[3]

    @property
    def trigger(self):
        return self.header[4]

    @property
    def first(self):
        return self.header[5]

    @property
    def last(self):
        return self.header[6]

    def offset(self, t):
        return (t - self.first) % WRAP


def parse(data):
    if len(data) < HEADER_BYTES:
        raise TraceError("file of %d bytes is shorter than the %d-byte header" % (len(data), HEADER_BYTES))
    header = struct.unpack(">256I", data[:HEADER_BYTES])
    if header[0] != MAGIC:
        raise TraceError("bad magic 0x%08x, expected 0x%08x" % (header[0], MAGIC))

    record_count = header[7]
    if record_count > RECORD_SLOTS:
        raise TraceError("header counts %d event records, the region holds %d" % (record_count, RECORD_SLOTS))
    sample_count = (header[6] - header[5]) % WRAP + 1
    if sample_count > TRACE_SAMPLES:
        raise TraceError("stored samples %d to %d are %d, more than the %d of the sample region"
                         % (header[5], header[6], sample_count, TRACE_SAMPLES))
    expected = HEADER_BYTES + RECORD_BYTES * record_count + SAMPLE_BYTES * sample_count
    if len(data) != expected:
        raise TraceError("file holds %d bytes, the header's %d records and %d samples need %d"
                         % (len(data), record_count, sample_count, expected))

    records = []
    at = HEADER_BYTES
    for number in range(record_count):
        t, n, code, kind = struct.unpack(">4I", data[at:at + RECORD_BYTES])
        at += RECORD_BYTES
        if kind >> 8:
            raise TraceError("event record %d has bits set above its type in word 3 (0x%08x)" % (number, kind))
        records.append(Record(number, t, n, kind, code >> 24, code & 0xFFFFFF))
    samples = data[at:]
    return Trace(header, records, samples)


def read(path):
    try:
        with open(path, "rb") as source:
            data = source.read()
    except OSError as error:
        raise TraceError("cannot read: %s" % error.strerror)
    return parse(data)


def read_memory(read):
    """the trace file image, read through read(offset, count), which returns count words from a byte offset"""
    header = list(read(0, BURST_WORDS))
    if header[0] != MAGIC:
        raise TraceError("bad magic 0x%08x in the trace memory, expected 0x%08x" % (header[0], MAGIC))
    count = header[7]
    samples = (header[6] - header[5]) % WRAP + 1
    last_address = header[8]
    oldest = header[9]
    if count > RECORD_SLOTS or oldest >= RECORD_SLOTS:
        raise TraceError("header counts %d event records from slot %d, the region holds %d" % (count, oldest, RECORD_SLOTS))
    if samples > TRACE_SAMPLES or last_address >= TRACE_SAMPLES:
        raise TraceError("header counts %d samples ending at ring address %d, the region holds %d"
                         % (samples, last_address, TRACE_SAMPLES))

    words = header
    words += ring(read, RECORD_REGION, RECORD_SLOTS, 4, oldest, count)
    words += ring(read, SAMPLE_REGION, TRACE_SAMPLES, 3, (last_address - samples + 1) % TRACE_SAMPLES, samples)
    return struct.pack(">%dI" % len(words), *words)


def ring(read, base, slots, size, start, count):
    """count entries of size words from slot start of a ring, in bursts that stop at the end of the ring"""
    words = []
    slot = start
    while count:
        entries = min(count, slots - slot, BURST_WORDS // size)
        part = list(read(base + 4 * size * slot, size * entries))
        if len(part) != size * entries:
            raise TraceError("read of %d words at 0x%07x returned %d" % (size * entries, base + 4 * size * slot, len(part)))
        words += part
        count -= entries
        slot = (slot + entries) % slots
    return words


def check_header(trace):
    flags = trace.flags
    if flags & ~FLAGS_KNOWN:
        raise TraceError("unknown header flags 0x%08x" % (flags & ~FLAGS_KNOWN))
    if not flags & FLAG_TRIGGERED:
        raise TraceError("the trace never triggered")
    if not flags & FLAG_STOPPED:
        raise TraceError("capture had not stopped when the trace was read")
    if flags & FLAG_OVERRUN:
        raise TraceError("capture overran, samples are missing")
    if flags & FLAG_RECORDS_LOST:
        raise TraceError("event records were lost or stored out of order")
    if trace.trigger_source != EVENT_CORE_RESTART:
        raise TraceError("trigger source 0x%02x is not the core restart (0x%02x), so the model cannot start from reset state"
                         % (trace.trigger_source, EVENT_CORE_RESTART))
    count = len(trace.samples) // SAMPLE_BYTES
    if trace.offset(trace.trigger) >= count:
        raise TraceError("trigger sample %d lies outside the stored samples %d to %d"
                         % (trace.trigger, trace.first, trace.last))
    if trace.pretrigger >= TRACE_SAMPLES:
        raise TraceError("pre-trigger depth %d is beyond the sample region" % trace.pretrigger)

    # commands do not persist, so the shadow word of command is skipped
    for k in range(32):
        value = trace.header[CONFIG_WORD + k]
        if k in CONFIG_REGISTERS:
            name, width = CONFIG_REGISTERS[k]
            if value >> width:
                raise TraceError("header configuration %s = 0x%x is wider than its %d bits" % (name, value, width))
        elif k == COMMAND_OFFSET:
            if value >> COMMAND_WIDTH:
                raise TraceError("header command word 0x%x is wider than its %d bits" % (value, COMMAND_WIDTH))
        elif value:
            raise TraceError("header word %d holds 0x%x at core offset 0x%03x, which is no configuration register"
                             % (CONFIG_WORD + k, value, 4 * k))


def check_record(trace, record, start, count):
    if record.kind not in EVENT_TYPES:
        raise TraceError("%s: unknown event type" % record.where())
    offset = trace.offset(record.t)
    if offset >= count:
        raise TraceError("%s lies outside the stored samples %d to %d" % (record.where(), trace.first, trace.last))
    if record.kind == EVENT_CORE_RESTART and offset > start:
        raise TraceError("%s: a second core restart inside the trace cannot be replayed" % record.where())
    if offset >= start and record.n != (offset - start) % WRAP:
        raise TraceError("%s carries core sample %d, but lies %d samples after the core restart"
                         % (record.where(), record.n, offset - start))
    if record.kind in EVENTS_WITHOUT_FIELDS and (record.target or record.value):
        raise TraceError("%s has target 0x%02x and value 0x%06x, both must be zero"
                         % (record.where(), record.target, record.value))
    if record.kind == EVENT_CONFIG:
        if record.target not in CONFIG_REGISTERS:
            raise TraceError("%s writes core offset 0x%03x, which is no configuration register"
                             % (record.where(), 4 * record.target))
        name, width = CONFIG_REGISTERS[record.target]
        if record.value >> width:
            raise TraceError("%s: %s = 0x%x is wider than its %d bits" % (record.where(), name, record.value, width))
    if record.kind == EVENT_COMMAND:
        if record.target != COMMAND_OFFSET:
            raise TraceError("%s: command target 0x%02x, expected 0x%02x" % (record.where(), record.target, COMMAND_OFFSET))
        if record.value >> COMMAND_WIDTH:
            raise TraceError("%s: command bits 0x%x are wider than %d bits" % (record.where(), record.value, COMMAND_WIDTH))
    if record.kind == EVENT_OVERRUN:
        raise TraceError("%s: capture overrun, %d samples are missing" % (record.where(), record.value))


def convert(trace):
    check_header(trace)
    count = len(trace.samples) // SAMPLE_BYTES
    start = trace.offset(trace.trigger)
    markers = set()
    restarts = set()
    restart_found = False
    recenters = 0

    configuration = {}
    for k, (name, width) in CONFIG_REGISTERS.items():
        configuration[name] = trace.header[CONFIG_WORD + k]
    changes = []

    previous = 0
    for record in trace.records:
        check_record(trace, record, start, count)
        offset = trace.offset(record.t)
        if offset < previous:
            raise TraceError("%s comes after an event at t=%d, out of order"
                             % (record.where(), (trace.first + previous) % WRAP))
        previous = offset
        if offset < start:
            # configuration writes before the restart fold into N = 0, commands acted before the reset
            if record.kind == EVENT_CONFIG:
                configuration[CONFIG_REGISTERS[record.target][0]] = record.value
            continue
        sample = offset - start
        if record.kind == EVENT_MARKER:
            markers.add(sample)
        elif record.kind == EVENT_RESTART:
            restarts.add(sample)
        elif record.kind == EVENT_CORE_RESTART:
            restart_found = True
        elif record.kind == EVENT_RECENTER:
            recenters += 1
        elif record.kind == EVENT_CONFIG:
            changes.append((sample, CONFIG_REGISTERS[record.target][0], record.value))
        elif record.kind == EVENT_COMMAND:
            changes.append((sample, "command", record.value))
    if not restart_found:
        raise TraceError("no core restart record (0x%02x) at the trigger sample %d" % (EVENT_CORE_RESTART, trace.trigger))

    cin = []
    for k in range(start, count):
        word0, word1, word2 = struct.unpack(">3I", trace.samples[SAMPLE_BYTES * k:SAMPLE_BYTES * (k + 1)])
        value = word0 | word1 << 32 | word2 << 64
        sample = k - start
        fields = ["%d %d" % (sample in markers, sample in restarts)]
        fields += ["%03x" % ((value >> (12 * c)) & 0xFFF) for c in range(8)]
        cin.append(" ".join(fields))

    cfg = ["0 %s %d" % (name, configuration[name]) for _, (name, _) in sorted(CONFIG_REGISTERS.items())]
    cfg += ["%d %s %d" % change for change in changes]
    summary = {
        "samples": count - start,
        "first": trace.trigger,
        "records": len(trace.records),
        "changes": len(changes),
        "markers": len(markers),
        "restarts": len(restarts),
        "recenters": recenters,
    }
    return cin, cfg, summary


def main():
    parser = argparse.ArgumentParser(description="convert a trace file into a core input and a core configuration file")
    parser.add_argument("trace")
    parser.add_argument("--cin", required=True)
    parser.add_argument("--cfg", required=True)
    options = parser.parse_args()

    try:
        trace = read(options.trace)
        cin, cfg, summary = convert(trace)
    except TraceError as error:
        print("%s: %s" % (options.trace, error), file=sys.stderr)
        return 1

    with open(options.cin, "w") as output:
        output.write("# replay of %s from trace sample %d\n" % (options.trace, summary["first"]))
        output.write("\n".join(cin) + "\n")
    with open(options.cfg, "w") as output:
        output.write("# replay of %s\n" % options.trace)
        output.write("\n".join(cfg) + "\n")
    print("%s: %d samples from t=%d, %d event records, %d markers, %d restarts, %d configuration changes, "
          "%d re-centering switches" % (options.trace, summary["samples"], summary["first"], summary["records"],
                                       summary["markers"], summary["restarts"], summary["changes"],
                                       summary["recenters"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

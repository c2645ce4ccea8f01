#!/usr/bin/env python3

import argparse
import os
import re
import sys

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
N_TRACE = 5505024
REFRESH_US = 7.8125
USABLE_GBPS = 2.8
STREAM_MINIMUM = 900000


class Run:
    def __init__(self, folder, name):
        self.name = name
        self.problems = []
        self.lines = []
        self.status = None
        self.wall = None
        log = os.path.join(folder, "sim.log")
        if not os.path.exists(log):
            self.problems.append("no log %s" % log)
            return
        with open(log, errors="replace") as text:
            self.lines = text.read().splitlines()
        for item in ("status", "wall"):
            path = os.path.join(folder, item)
            if os.path.exists(path):
                with open(path) as text:
                    setattr(self, item, int(text.read().strip() or -1))
        if self.status is None:
            self.problems.append("no exit status")
        elif self.status != 0:
            self.problems.append("exit status %d" % self.status)

    # the first line that matches, its numbers as floats; a missing line is a problem
    def find(self, pattern, what):
        for line in self.lines:
            match = re.search(pattern, line)
            if match:
                return [float(group) if re.fullmatch(NUMBER, group) else group for group in match.groups()]
        self.problems.append("%s not found in the log" % what)
        return None

    def need(self, ok, what):
        if not ok:
            self.problems.append(what)

    def summary(self):
        found = self.find(r"^(\d+) passed, (\d+) failed$", "closing summary")
        if found:
            self.need(found[1] == 0 and found[0] > 0, "%d checks failed" % found[1])

    # simulated time of the last stamped line, in ps
    def simulated_ms(self):
        stamps = [int(line.split()[0]) for line in self.lines if re.match(r"^\d+ ", line)]
        return max(stamps) * 1.0e-9 if stamps else None


def stream(run, targets, rows):
    run.summary()
    clocks = run.find(r"rate: clocks front end " + NUMBER + r" ppm, reference " + NUMBER +
                      r" ppm, PHY " + NUMBER + " ppm", "clock offsets")
    launched = run.find(r"rate: front end launched (\d+) samples over " + NUMBER + r" us, " + NUMBER + " Msps",
                        "front end rate")
    inputs = run.find(r"rate: core input (\d+) samples in (\d+) runs over " + NUMBER + r" us, " + NUMBER +
                      r" Msps, (\d+) gaps over 60 ns", "core input rate")
    content = run.find(r"rate: core input content, (\d+) of (\d+) samples differ from the launched words, by lane "
                       r"(\d+ \d+ \d+ \d+ \d+ \d+ \d+ \d+)$", "core input content")
    output = run.find(r"rate: transmit (\d+) samples over " + NUMBER + r" us, " + NUMBER + r" Msps, (\d+) compared "
                      r"with the model, (\d+) breaks", "transmit rate")
    continuity = run.find(r"(pass|FAIL): core input run from input 0 \((\d+) samples\) equals the launched samples",
                          "core input continuity")
    trace = run.find(r"rate: trace kept (\d+) samples over " + NUMBER + r" us of capture, " + NUMBER + r" Msps, " +
                     NUMBER + " Gb/s", "trace rate")
    if not (clocks and launched and inputs and content and output and continuity and trace):
        rows.append((run, "samples in and out, 4 antennas and 4 streams", "25 Msps", "not found", ""))
        return
    expected = targets["stream_msps"] * (1.0 + clocks[0] * 1.0e-6)
    tolerance = targets["stream_msps"] * targets["stream_ppm"] * 1.0e-6
    run.need(abs(inputs[3] - expected) <= tolerance,
             "core input %.6f Msps against %.6f Msps" % (inputs[3], expected))
    run.need(abs(output[2] - expected) <= tolerance, "transmit %.6f Msps against %.6f Msps" % (output[2], expected))
    run.need(inputs[0] >= STREAM_MINIMUM, "only %d core inputs, at least %d wanted" % (inputs[0], STREAM_MINIMUM))
    run.need(inputs[1] == 1, "%d runs of core input, one wanted" % inputs[1])
    run.need(inputs[4] == 0, "%d gaps between core inputs" % inputs[4])
    run.need(content[0] == 0, "%d of %d core inputs differ from the launched words (by lane %s)" % tuple(content))
    run.need(continuity[0] == "pass" and continuity[1] >= inputs[0],
             "core input against the launched words: %s on %d of %d inputs" % (continuity[0], continuity[1], inputs[0]))
    run.need(output[3] == output[0], "%d of %d transmit samples compared" % (output[3], output[0]))
    run.need(output[4] == 0, "%d breaks in the transmit sequence" % output[4])
    run.need(trace[3] >= 2.4 * (1.0 + clocks[0] * 1.0e-6) * (1.0 - targets["stream_ppm"] * 1.0e-6),
             "trace kept %.5f Gb/s" % trace[3])
    figure = ("in %.6f, out %.6f Msps (front end %+.0f ppm, reference %+.0f ppm, PHY %+.0f ppm), %d samples in %d "
              "run, %d gaps, %d differ from the launched words, %d out compared bit for bit, %d breaks; trace of the "
              "run %.5f Gb/s, %d samples" % (inputs[3], output[2], clocks[0], clocks[1], clocks[2], inputs[0], inputs[1],
                                            inputs[4], content[0], output[3], output[4], trace[3], trace[0]))
    rows.append((run, "samples in and out, 4 antennas and 4 streams",
                 "%.6f Msps at the front end's offset, within %g ppm" % (expected, targets["stream_ppm"]), figure,
                 "%.1f ms of core input" % (inputs[2] / 1000.0)))


def trace_fill(run, targets, rows):
    run.summary()
    run.need(any(line == "PASS fill" for line in run.lines), "no PASS fill line")
    header = run.find(r"fill: flags ([0-9a-f]{8}), depth (\d+), trigger (\d+), samples (\d+) to (\d+), (\d+) records",
                      "trace header")
    clocks = run.find(r"rate: clocks core_clk " + NUMBER + r" ppm, sys_clk " + NUMBER + " ppm", "clock offsets")
    capture = run.find(r"rate: capture of (\d+) samples \((\d+) offered\) in " + NUMBER + r" s, " + NUMBER +
                       r" Msps, " + NUMBER + " Gb/s", "capture rate")
    sdram = run.find(r"rate: sdram (\d+) words written, (\d+) read, " + NUMBER + r" Gb/s used of " + NUMBER +
                     " Gb/s available with refresh", "sdram bandwidth")
    busy = run.find(r"rate: sdram busy in (\d+) of (\d+) cycles \(" + NUMBER + r" %\), (\d+) activates", "sdram busy")
    refresh = run.find(r"rate: (\d+) auto refreshes, one per " + NUMBER + r" us, longest gap " + NUMBER + " us",
                       "refresh count")
    buffer = run.find(r"rate: sample buffer peak (\d+) of 2048 words, (\d+) samples lost", "sample buffer")
    if not (header and clocks and capture and sdram and busy and refresh and buffer):
        rows.append((run, "trace capture into the SDRAM", "2.4 Gb/s", "not found", ""))
        return
    # an all-digit hex field comes back from find() as a number
    flags = int(header[0] if isinstance(header[0], str) else "%d" % header[0], 16)
    kept = header[4] - header[3] + 1
    offered = targets["capture_gbps"] * (1.0 + clocks[0] * 1.0e-6)
    # The window runs from the arm command to the stopped flag, so it holds a few hundred samples
    # that were offered before the arm took effect or after the stop. With none lost, the samples
    # in between were taken at the rate they were offered.
    taken = capture[1] * 96.0 / capture[2] * 1.0e-9
    run.need(capture[1] - capture[0] <= 1000,
             "%d samples captured of %d offered in the window" % (capture[0], capture[1]))
    run.need(taken >= offered * (1.0 - targets["stream_ppm"] * 1.0e-6),
             "capture %.5f Gb/s against %.5f Gb/s" % (taken, offered))
    run.need(flags & 0x200 and not flags & 0x1c00, "header flags %08x" % flags)
    run.need(kept == N_TRACE, "%d samples kept, %d wanted" % (kept, N_TRACE))
    run.need(buffer[1] == 0, "%d samples lost" % buffer[1])
    run.need(sdram[2] <= sdram[3], "sdram used %.4f of %.4f Gb/s" % (sdram[2], sdram[3]))
    run.need(sdram[3] >= USABLE_GBPS, "sdram available %.4f Gb/s below %.1f Gb/s" % (sdram[3], USABLE_GBPS))
    run.need(refresh[2] <= REFRESH_US, "refresh gap %.3f us" % refresh[2])
    run.need(refresh[0] >= capture[2] * 1.0e6 / REFRESH_US,
             "%d refreshes in %.6f s" % (refresh[0], capture[2]))
    figure = ("%.5f Gb/s taken (core_clk %+.0f ppm, sys_clk %+.0f ppm), %d samples captured of %d offered in the "
              "window, %d kept, the whole region, flags %08x, none lost, every one read back equal; sdram %.4f of %.4f "
              "Gb/s available with refresh, busy %.1f %%, %d refreshes, longest gap %.3f us, sample buffer peak %d of "
              "2048 words" % (taken, clocks[0], clocks[1], capture[0], capture[1], kept, flags, sdram[2], sdram[3],
                              busy[2], refresh[0], refresh[2], buffer[0]))
    rows.append((run, "trace capture into the SDRAM", "%.5f Gb/s, the input at %+.0f ppm, no sample lost" %
                 (offered, clocks[0]), figure, "%.1f ms of capture" % (capture[2] * 1000.0)))


def ethernet(run, targets, rows):
    run.summary()
    stretches = [("single writes", "writes", "register writes, one at a time", "singles"),
                 ("single reads", "reads", "register reads, one at a time", "singles"),
                 ("burst reads", "reads", "register reads in bursts of 256", "bursts"),
                 ("trace readout", "bytes", "trace readout", "readout")]
    for what, unit, label, key in stretches:
        found = run.find(r"rate: " + what + " " + NUMBER + " " + unit + r"/s, " + NUMBER + " " + unit + " in " +
                         NUMBER + r" us, (\d+) requests and (\d+) answers at the pins, (\d+) retries", what)
        turn = run.find(r"rate: " + what + r" turn-around, request end to answer start " + NUMBER +
                        r" us, answer end to next request " + NUMBER + " us", what + " turn-around")
        if not (found and turn):
            rows.append((run, label, "none stated", "not found", ""))
            continue
        run.need(found[5] == 0, "%s: %d retries" % (what, found[5]))
        run.need(found[3] == found[4] and found[3] > 0, "%s: %d requests, %d answers" % (what, found[3], found[4]))
        minimum = targets.get(key)
        if minimum is not None:
            run.need(found[0] >= minimum, "%s: %.1f %s/s below the target %.1f" % (what, found[0], unit, minimum))
        rate = found[0] / 1.0e6 if unit == "bytes" else found[0] / 1000.0
        scale = "MB/s" if unit == "bytes" else "k%s/s" % unit
        figure = ("%.3f %s, %d %s, %d exchanges, prototype %.3f us and host %.3f us from frame end to frame start"
                  % (rate, scale, found[1], unit, found[3], turn[0], turn[1]))
        rows.append((run, label, "none stated" if minimum is None else ">= %g %s/s" % (minimum, unit), figure,
                     "%.2f ms" % (found[2] / 1000.0)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder that holds top-runs/ and trace-fill/")
    parser.add_argument("--table", help="markdown table to write")
    parser.add_argument("--target", action="append", default=[], metavar="NAME=VALUE",
                        help="stream_msps, stream_ppm, capture_gbps, or a minimum per second for singles, bursts, readout")
    options = parser.parse_args()

    targets = {"stream_msps": 25.0, "stream_ppm": 1.0, "capture_gbps": 2.4}
    for item in options.target:
        name, _, value = item.partition("=")
        if name not in ("stream_msps", "stream_ppm", "capture_gbps", "singles", "bursts", "readout"):
            sys.exit("unknown target %s" % name)
        targets[name] = float(value)

    rows = []
    runs = []
    for name in ("rate-stream-fast", "rate-stream-slow", "rate-stream-grid"):
        run = Run(os.path.join(options.runs, "top-runs", name), name)
        stream(run, targets, rows)
        runs.append(run)
    run = Run(os.path.join(options.runs, "trace-fill"), "trace-fill")
    trace_fill(run, targets, rows)
    runs.append(run)
    run = Run(os.path.join(options.runs, "top-runs", "rate-ethernet"), "rate-ethernet")
    ethernet(run, targets, rows)
    runs.append(run)

    table = ["| Rate | Target | Result | Figure | Length simulated | Wall time | Run |", "|---|---|---|---|---|---|---|"]
    for run, label, target, figure, length in rows:
        wall = "%d s" % run.wall if run.wall is not None else "unknown"
        result = "missed" if run.problems else "no target" if target == "none stated" else "met"
        table.append("| %s | %s | %s | %s | %s | %s | %s |" % (label, target, result, figure, length, wall, run.name))
    print("\n".join(table))
    if options.table:
        with open(options.table, "w") as out:
            out.write("\n".join(table) + "\n")

    failed = 0
    for run in runs:
        simulated = run.simulated_ms()
        state = "MISS" if run.problems else "ok"
        print("%-18s %s  %s simulated" % (run.name, state, "%.1f ms" % simulated if simulated else "no time"))
        for problem in run.problems:
            print("    " + problem)
        failed += bool(run.problems)
    print("check_rates: %d of %d runs meet their targets" % (len(runs) - failed, len(runs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

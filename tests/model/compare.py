import functools
import gzip
import hashlib
import multiprocessing
import os
import pickle
import re
import types

import reference as ref

PROBE_FIELDS = ["n"]
for _stream in range(4):
    PROBE_FIELDS += ["%s[%d]" % (name, _stream) for name in ("y_I", "y_Q", "z_I", "z_Q", "e_I", "e_Q")]
PROBE_FIELDS += ["mode", "hold"] + ["D[%d]" % entry for entry in range(16)]

WEIGHT_FIELDS = ["n"]
for _entry in range(16):
    for _tap in range(4):
        WEIGHT_FIELDS += ["w%s[%d][%d]" % (part, _entry, _tap) for part in ("I", "Q")]


class ParseError(Exception):
    pass


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != width:
            raise ParseError("%s:%d: %d fields, expected %d" % (path, number, len(fields), width))
        try:
            rows.append(list(map(int, fields)))
        except ValueError:
            raise ParseError("%s:%d: not decimal: %r" % (path, number, line))
    return rows


def read_probe(path):
    return read_rows(path, len(PROBE_FIELDS))


def read_weights(path):
    return read_rows(path, len(WEIGHT_FIELDS))


COUT_LINE = re.compile(r"^[01]( [0-9a-f]{3}){8}$")


def read_cout(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if not COUT_LINE.match(line):
                raise ParseError("%s:%d: bad record %r" % (path, number, line))
            lines.append(line)
    return lines


EVENT_PATTERNS = [
    (re.compile(r"^(\d+) pass (start|end)$"),
     lambda m: ("pass", int(m[1]), m[2])),
    (re.compile(r"^(\d+) search (\d+) marker=(\d+) lag=(\d+) result=pass delay=(\d+)$"),
     lambda m: ("search", int(m[1]), int(m[2]), int(m[3]), int(m[4]), "pass", int(m[5]))),
    (re.compile(r"^(\d+) search (\d+) marker=(\d+) lag=(\d+) result=fail$"),
     lambda m: ("search", int(m[1]), int(m[2]), int(m[3]), int(m[4]), "fail", None)),
    (re.compile(r"^(\d+) search (\d+) marker=-1 result=noframe$"),
     lambda m: ("search", int(m[1]), int(m[2]), -1, None, "noframe", None)),
    (re.compile(r"^(\d+) switch (\d+) kind=(search|recenter) delay=(\d+) load=(project|peak|fraction)$"),
     lambda m: ("switch", int(m[1]), int(m[2]), m[3], int(m[4]), m[5])),
    (re.compile(r"^(\d+) recenter (\d+) shift=(-?\d+) delay=(\d+) switch=(\d+)$"),
     lambda m: ("recenter", int(m[1]), int(m[2]), int(m[3]), int(m[4]), int(m[5]))),
    (re.compile(r"^(\d+) refuse (\d+) shift=(-?\d+) delay=(\d+)$"),
     lambda m: ("refuse", int(m[1]), int(m[2]), int(m[3]), int(m[4]))),
    (re.compile(r"^(\d+) mode (IDLE|SEARCH|TRAIN|TRACK)$"),
     lambda m: ("mode", int(m[1]), m[2])),
    (re.compile(r"^(\d+) wait (\d+) shift=(-?\d+)$"),
     lambda m: ("wait", int(m[1]), int(m[2]), int(m[3]))),
    (re.compile(r"^(\d+) stage ([0-3]) (start|end) step=(\d+)$"),
     lambda m: ("stage", int(m[1]), int(m[2]), m[3], int(m[4]))),
    (re.compile(r"^(\d+) classify (\d+) neighbour=(\d+) peak=(\d+) bin=([01])$"),
     lambda m: ("classify", int(m[1]), int(m[2]), int(m[3]), int(m[4]), int(m[5]))),
]

SUMMARY = re.compile(r"^# samples=(\d+) search_failures=(\d+) recenter_count=(\d+) refusal_count=(\d+)$")


def read_events(path):
    """Events as tuples in the reference's form, and the closing counters."""
    events = []
    summary = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = SUMMARY.match(line)
            if match:
                summary = {"samples": int(match[1]), "search_failures": int(match[2]),
                           "recenter_count": int(match[3]), "refusal_count": int(match[4])}
                continue
            for pattern, convert in EVENT_PATTERNS:
                match = pattern.match(line)
                if match:
                    events.append(convert(match))
                    break
            else:
                raise ParseError("%s:%d: unknown event %r" % (path, number, line))
    if summary is None:
        raise ParseError("%s: no closing counter line" % path)
    return events, summary


def event_key(event):
    return (event[1], repr(event))


def first_difference(expected, actual, names, label):
    """None when equal, else a message naming the first differing record and fields."""
    if len(expected) != len(actual):
        return "%s: %d records from the reference, %d from the model" % (label, len(expected), len(actual))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            fields = [k for k in range(len(want)) if want[k] != got[k]]
            count = sum(1 for a, b in zip(expected, actual) if a != b)
            shown = ", ".join("%s reference %d model %d" % (names[k], want[k], got[k]) for k in fields[:8])
            return "%s: %d records differ, first at record %d (n=%d): %s" % (
                label, count, index, want[0], shown)
    return None


def event_difference(expected, actual, kinds=None):
    want = sorted((e for e in expected if kinds is None or e[0] in kinds), key=event_key)
    got = sorted((e for e in actual if kinds is None or e[0] in kinds), key=event_key)
    if want == got:
        return None
    missing = [event for event in want if event not in got]
    extra = [event for event in got if event not in want]
    return "events: %d only in the reference (first %s), %d only in the model (first %s)" % (
        len(missing), missing[:3], len(extra), extra[:3])


def cache_path(cin, cfg, cache):
    digest = hashlib.sha256()
    for path in (ref.__file__, cin, cfg):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return os.path.join(cache, digest.hexdigest() + ".pickle.gz")


def reference_result(cin, cfg, cache=None):
    """Reference run of one case, kept in cache under the hash of the reference and the inputs."""
    cached = None
    if cache:
        os.makedirs(cache, exist_ok=True)
        cached = cache_path(cin, cfg, cache)
        if os.path.exists(cached):
            with gzip.open(cached, "rb") as handle:
                return pickle.load(handle)
    core, outputs, probes, weights = ref.run(ref.read_cin(cin), ref.read_cfg(cfg))
    outcome = types.SimpleNamespace(
        cout=ref.format_cout(outputs).splitlines(), probe=probes, weights=weights, events=core.events,
        summary={"samples": len(probes), "search_failures": core.search_failures,
                 "recenter_count": core.recenter_count, "refusal_count": core.refusal_count},
        corners=sorted(core.corners), stages=core.stages,
        acquire_status=[stage.status() for stage in core.first_stages])
    if cached:
        with gzip.open(cached + ".%d" % os.getpid(), "wb", compresslevel=1) as handle:
            pickle.dump(outcome, handle)
        os.replace(cached + ".%d" % os.getpid(), cached)
    return outcome


CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")


def case_paths(name):
    base = os.path.join(CASES, "modeltest_" + name)
    return base + ".cin", base + ".cfg"


def warm_one(cache, name):
    if not os.path.exists(cache_path(*case_paths(name), cache)):
        reference_result(*case_paths(name), cache)


def warm(cache, names, jobs=3):
    """Fill the cache in parallel, longest runs first."""
    os.makedirs(cache, exist_ok=True)
    order = sorted(names, key=lambda name: -os.path.getsize(case_paths(name)[0]))
    with multiprocessing.Pool(jobs) as pool:
        pool.map(functools.partial(warm_one, cache), order)

#!/usr/bin/env python3
"""Release 1.0 outputs of the model's CI cases, and their check with the new LMS terms off."""
import argparse
import concurrent.futures
import glob
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
HASHES = os.path.join(CASES, "model_release.sha256")
RELEASE = "fd8841e"
TIMEOUT = 600

# mu_acquire 31, leak_enable 0, the stage rule at its reset value
OFF_VALUES = 0x82131F

OUTPUTS = (".cin", ".cout", ".probe", ".w", ".ev")

# the smoke cases of test-eqmodel
SMOKE = [("model_smoke", "model_smoke.ini", None),
         ("model_drift_short", "model_drift_short.ini", "model_drift_short.cfg"),
         ("model_smoke_search", "model_smoke_search.ini", "model_smoke_search.cfg")]


def core_cases():
    cases = []
    with open(os.path.join(CASES, "core_ci.list")) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                cases.append(("core_" + fields[0], fields[1], None if fields[2] == "-" else fields[2]))
    return cases


def unit_cases():
    cases = []
    for cin in sorted(glob.glob(os.path.join(CASES, "modeltest_*.cin"))):
        name = os.path.basename(cin)[:-4]
        cfg = name + ".cfg"
        cases.append((name, name + ".cin", cfg if os.path.exists(os.path.join(CASES, cfg)) else None))
    return cases


def ci_cases():
    """Every case that CI runs through the model from committed inputs, each input pair once."""
    cases, seen = [], set()
    for name, source, cfg in SMOKE + core_cases() + unit_cases():
        if (source, cfg) not in seen:
            seen.add((source, cfg))
            cases.append((name, source, cfg))
    return cases


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
    if status != 0:
        raise RuntimeError("%s exited %d, see %s" % (" ".join(command), status, log))


def run_case(eqmodel, folder, acquire, case):
    name, source, cfg = case
    base = os.path.join(folder, name)
    for suffix in OUTPUTS:
        if os.path.exists(base + suffix):
            os.remove(base + suffix)

    if source.endswith(".ini"):
        run([eqmodel, "gen", "--scenario", os.path.join(CASES, source), "--cin", base + ".cin",
             "--sym", base + ".sym"], base + ".gen.log")
    else:
        with open(os.path.join(CASES, source)) as original, open(base + ".cin", "w") as copy:
            copy.write(original.read())

    # the off values go first, at N = 0, ahead of the case's own records
    config = None
    if acquire is not None or cfg:
        config = base + ".run.cfg"
        with open(config, "w") as out:
            if acquire is not None:
                out.write("0 acquire %d\n" % acquire)
            if cfg:
                with open(os.path.join(CASES, cfg)) as records:
                    out.write(records.read())
    command = [eqmodel, "run", "--cin", base + ".cin", "--cout", base + ".cout", "--probe", base + ".probe",
               "--probe-weights", base + ".w", "--events", base + ".ev"]
    if config:
        command += ["--cfg", config]
    run(command, base + ".run.log")

    digests = []
    for suffix in OUTPUTS:
        with open(base + suffix, "rb") as handle:
            digests.append((hashlib.sha256(handle.read()).hexdigest(), name + suffix))
    return digests


def read_hashes(path):
    hashes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            digest, file = line.split()
            hashes[file] = digest
    if not hashes:
        raise SystemExit("model_release: %s holds no hashes" % path)
    return hashes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eqmodel", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hashes", default=HASHES)
    parser.add_argument("--write", action="store_true",
                        help="write the hashes, with a model built at the release commit")
    parser.add_argument("--acquire", type=lambda text: int(text, 0), default=OFF_VALUES,
                        help="acquire value written at N = 0 in a check")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    if not os.access(args.eqmodel, os.X_OK):
        raise SystemExit("model_release: model program %s is missing" % args.eqmodel)
    os.makedirs(args.folder, exist_ok=True)

    # a release model knows no acquire register
    acquire = None if args.write else args.acquire
    cases = ci_cases()
    if not args.write:
        expected = read_hashes(args.hashes)
        listed = sorted({file.rsplit(".", 1)[0] for file in expected})
        known = {case[0]: case for case in cases}
        missing = [name for name in listed if name not in known]
        if missing:
            raise SystemExit("model_release: cases without their inputs: %s" % ", ".join(missing))
        cases = [known[name] for name in listed]

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(args.eqmodel, args.folder, acquire, case), cases))
    digests = [line for result in results for line in result]

    if args.write:
        with open(args.hashes, "w") as out:
            out.write("# release 1.0 outputs, generated by: scripts/model_release.py --write "
                      "--eqmodel EQMODEL --folder FOLDER, with EQMODEL built at %s\n" % RELEASE)
            for digest, file in digests:
                out.write("%s  %s\n" % (digest, file))
        print("model_release: %d files of %d cases written to %s" % (len(digests), len(cases), args.hashes))
        return 0

    differ = [file for digest, file in digests if expected.get(file) != digest]
    print("model_release: %d cases with acquire = 0x%06X, %d of %d files as in release 1.0" % (
        len(cases), args.acquire, len(digests) - len(differ), len(expected)))
    if len(digests) != len(expected):
        print("model_release: FAIL, %d files checked against %d hashes" % (len(digests), len(expected)))
        return 1
    if differ:
        print("model_release: FAIL, differ from release 1.0: %s" % ", ".join(differ))
        return 1
    print("model_release: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

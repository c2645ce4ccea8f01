#!/usr/bin/env python3

import argparse
import random
import sys

FRAME_DELAY = 128


def generate(args):
    rng = random.Random(args.seed)
    with open(args.cin, "w") as out:
        for n in range(args.frames * args.frame + args.tail):
            marker = 1 if n % args.frame == 0 else 0
            restart = 1 if n == 0 else 0
            fields = " ".join("%03x" % rng.randrange(4096) for _ in range(8))
            out.write("%d %d %s\n" % (marker, restart, fields))
    return 0


def run(args):
    markers = []
    with open(args.cin) as source, open(args.cout, "w") as out:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 10:
                sys.exit("%s:%d: expected 10 fields" % (args.cin, number))
            markers.append(int(fields[0]))
            n = len(markers) - 1
            delayed = markers[n - FRAME_DELAY] if n >= FRAME_DELAY else 0
            components = ["%03x" % (int(value, 16) >> 2) for value in fields[2:]]
            out.write("%d %s\n" % (delayed, " ".join(components)))
    if args.events:
        open(args.events, "w").close()
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gen = commands.add_parser("gen")
    gen.add_argument("--cin", required=True)
    gen.add_argument("--frames", type=int, default=4)
    gen.add_argument("--frame", type=int, default=2048)
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--tail", type=int, default=0)
    gen.set_defaults(action=generate)
    ref = commands.add_parser("run")
    ref.add_argument("--cin", required=True)
    ref.add_argument("--cout", required=True)
    ref.add_argument("--cfg")
    ref.add_argument("--events")
    ref.set_defaults(action=run)
    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())

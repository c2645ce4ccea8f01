#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# each plant breaks one timing fact of the link path in a copy and names the assertion
# message that must stop the bench: name, bench arguments, edits (file, text, replacement),
# expected message
PLANTS = [
    ("extract-twice", "+test=offsets +seed=2",
     [("rtl/proto/link_rx.v",
       "wire       extract = (phase == 2'd3);",
       "wire       extract = phase[1];")],
     "extractions in consecutive cycles while a hunting lane"),
    ("delay-at-extraction", "+test=skew +seed=4",
     [("rtl/proto/link_rx.v",
       "end else if (window_open) begin",
       "end else if (window_open && extract) begin")],
     "changed between its extraction and the checks that use it"),
    ("late-loss", "+test=shift +seed=7",
     [("rtl/proto/link_rx.v",
       "    reg        marker_wrong;\n",
       "    reg        marker_wrong;\n    reg [1:0]  failed_late = 2'b00;\n"
       "    always @(posedge clk) failed_late <= {failed_late[0], slot_failed || marker_wrong};\n"),
      ("rtl/proto/link_rx.v",
       "if (slot_failed || marker_wrong)\n                loss <= 1'b1;",
       "if (failed_late[1])\n                loss <= 1'b1;")],
     "a slot is checked while aligned after the checks of the slot before it failed"),
    ("early-count", "+test=relink +relinks=1 +pipe=0 +seed=5",
     [("rtl/common/gray_fifo.v",
       "wr_convert (.gray(wr_gray_stable)",
       "wr_convert (.gray(wr_gray_meta)")],
     "the head is used although its entry was written at"),
    ("read-twice", "+test=relink +relinks=1 +pipe=0 +seed=5",
     [("rtl/proto/link_tx.v",
       "if (head_ready && !fifo_read) begin",
       "if (head_ready) begin")],
     "the transmit bridge is read in consecutive cycles"),
    ("step-spacing", "+test=relink +relinks=1 +pipe=0 +seed=5",
     [("rtl/proto/link_tx.v",
       "if (settle == 5'd31) begin",
       "if (settle == 5'd15) begin")],
     "a link PLL phase step"),
    ("launch-compare", "+test=relink +relinks=1 +pipe=0 +seed=5",
     [("rtl/proto/link_tx.v",
       "launch_match <= slot == launch_before;",
       "launch_match <= slot == launch_slots;")],
     "the registered launch compare disagrees"),
    # lane 3 delayed by 44 taps (1.1 ns), its edges 0.15 ns before the sampling edges
    ("sampling-margin", "+test=relink +relinks=1 +fe_ppm=150 +seed=11",
     [("rtl/proto/link_rx.v",
       "delay_target[clear] <= 7'd0;",
       "delay_target[clear] <= (clear == 3) ? 7'd44 : 7'd0;")],
     "sampling margin"),
]


def plant(name, arguments, edits, expected, sources, flags, build, timeout):
    tree = os.path.join(build, name)
    shutil.rmtree(tree, ignore_errors=True)
    for source in sources:
        os.makedirs(os.path.join(tree, os.path.dirname(source)), exist_ok=True)
        shutil.copy(source, os.path.join(tree, source))

    # an edit whose text is not found exactly once is an error, never a pass
    for path, text, replacement in edits:
        target = os.path.join(tree, path)
        with open(target) as handle:
            content = handle.read()
        count = content.count(text)
        if count != 1:
            return f"{name}: FAIL, the text to replace occurs {count} times in {path}"
        with open(target, "w") as handle:
            handle.write(content.replace(text, replacement))

    compiled = [source for source in sources if source.endswith((".v", ".sv"))]
    command = ["verilator"] + shlex.split(flags) + ["-Mdir", "obj", "-o", "tb_link"] + compiled
    built = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if built.returncode != 0:
        with open(os.path.join(tree, "build.log"), "w") as handle:
            handle.write(built.stdout)
        return f"{name}: FAIL, the copy does not build (build.log)"

    try:
        ran = subprocess.run([os.path.join("obj", "tb_link")] + arguments.split(), cwd=tree, timeout=timeout,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = ran.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += "\ntimed out\n"
    with open(os.path.join(tree, "run.log"), "w") as handle:
        handle.write(output)

    fatal = [line for line in output.splitlines() if "%Fatal" in line]
    if fatal and expected in fatal[0]:
        return f"{name}: caught, {fatal[0].strip()}"
    if fatal:
        return f"{name}: FAIL, stopped by another assertion: {fatal[0].strip()}"
    return f"{name}: FAIL, not caught (run.log)"


def main():
    parser = argparse.ArgumentParser(description="break each timing fact of the link path in a copy, expect its assertion")
    parser.add_argument("--build", required=True)
    parser.add_argument("--flags", required=True, help="verilator flags of the link bench")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # one build thread per copy keeps the copies within the core budget
    flags = re.sub(r"-j\s*\d+", "-j 1", args.flags)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: plant(*row, args.sources, flags, build, args.timeout), PLANTS))

    failed = [result for result in results if "FAIL" in result]
    for result in results:
        print(result)
    print(f"{len(results) - len(failed)} of {len(results)} planted breaks caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

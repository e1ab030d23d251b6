# ==========================================================================
# tile_bench.py : own tile-level bench of the RTL in Verilator
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--source", action="append", default=[])
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

script_dir = os.path.dirname(os.path.abspath(__file__))
started = time.time()


def fail(level, reason):
    print("FAIL %s %s: %s" % (arguments.check, level, reason))
    sys.exit(1)


def run(level, command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(level, "%s ran past %d s, see %s" % (os.path.basename(command[0]), timeout, log))
        except OSError as error:
            fail(level, "%s could not start (%s)" % (os.path.basename(command[0]), error))
    if result.returncode:
        fail(level, "%s stopped (exit %d), see %s" % (os.path.basename(command[0]), result.returncode, log))


# Sources
try:
    with open(os.path.join(arguments.root, arguments.design)) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail(arguments.design, "design file unreadable (%s)" % error)
level = design["top"]
sources = [os.path.join(arguments.root, name) for name in design["files"]]
sources += [os.path.join(arguments.root, name) for name in arguments.source]
for path in sources + [arguments.bench] + arguments.liberty:
    if not os.path.isfile(path):
        fail(level, "missing input %s" % path)

os.makedirs(arguments.work, exist_ok=True)
clock_gates = os.path.join(arguments.work, "clock_gates.v")
run(level, [sys.executable, os.path.join(script_dir, "liberty_icg.py"), clock_gates] + arguments.liberty,
    os.path.join(arguments.work, "clock_gates.log"), 600)

# Build
bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
build = os.path.join(arguments.work, "verilator")
run(level, ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", bench_top, "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
            "-I" + os.path.dirname(os.path.abspath(arguments.bench)), "--Mdir", build, "-o", bench_top]
    + sources + [clock_gates, arguments.bench],
    os.path.join(arguments.work, "verilator.log"), arguments.timeout)
built = time.time()

# Run
log = os.path.join(arguments.work, bench_top + ".log")
run(level, [os.path.join(build, bench_top)], log, arguments.timeout)
finished = time.time()

# Verdict
# The bench prints a MISS line for each failed expectation, FIGURE lines,
# and one DONE line once every case has run.
misses = []
figures = []
done = None
with open(log) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("MISS "):
            misses.append(line[5:])
        elif line.startswith("FIGURE "):
            figures.append(line[7:])
            print(line)
        elif line.startswith("DONE "):
            done = line[5:]
timing = "build %.0f s, run %.0f s" % (built - started, finished - built)
if misses:
    for miss in misses[:20]:
        print("    %s" % miss)
    fail(level, "%d misses, first: %s (%s), see %s" % (len(misses), misses[0], timing, log))
if done is None:
    fail(level, "the bench stopped before its end, see %s" % log)
print("PASS %s %s: %s (%s)" % (arguments.check, level, done, timing))

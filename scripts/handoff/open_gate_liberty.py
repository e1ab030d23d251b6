# ==========================================================================
# open_gate_liberty.py : run-time copies of the kit's Liberty in which a
#                        clock gate held open still passes its clock
# ==========================================================================

# In the kit's clock-gate cells (ICG*), the falling arc from the clock to
# the gated clock carries the condition "(ENA) + (!ENA * SE)". When a mode
# holds the test enable SE at 1, as the shift mode does, OpenSTA then
# disables the cell's default arc and passes no rising edge, so that every
# register behind the gate goes untimed. The sign-off run times those
# registers from Liberty without that condition; the read-back does the
# same, so that both time the same paths. Copies go to the output folder;
# files without the condition are named as they are.

import argparse
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copies")
parser.add_argument("--list", required=True, help="file that receives the Liberty paths to read")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


os.makedirs(arguments.out, exist_ok=True)
paths = []
mended = 0
for path in arguments.liberty:
    if not os.path.isfile(path):
        print("FAIL handoff-liberty: no Liberty file %s" % path)
        sys.exit(1)
    if not re.search(r"\bcell\s*\(\s*\"?ICG", read_text(path)):
        paths.append(path)
        continue
    text, count = CONDITION.subn(r"\1", read_text(path))
    if not count:
        print("FAIL handoff-liberty: %s has clock-gate cells without the arc condition" % path)
        sys.exit(1)
    copy = os.path.join(arguments.out, os.path.basename(path).replace(".gz", ""))
    with open(copy, "w") as handle:
        handle.write(text)
    paths.append(copy)
    mended += count
    print("handoff-liberty: %s, %d clock-gate arcs without the condition" % (os.path.basename(copy), count))

if not mended:
    print("FAIL handoff-liberty: no clock-gate cell among %d Liberty files" % len(arguments.liberty))
    sys.exit(1)
with open(arguments.list, "w") as handle:
    handle.write(" ".join(paths) + "\n")

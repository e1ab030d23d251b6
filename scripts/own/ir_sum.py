# ==========================================================================
# ir_sum.py : static drop of tile and top added together
# ==========================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--scale", type=float, required=True)
arguments = parser.parse_args()


def fail(reason):
    print("FAIL own-ir-sum: %s" % reason)
    sys.exit(1)


def drop(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("no figures in %s (%s)" % (path, error))
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail("no ir_drop_pct in %s" % path)
    return float(value)


# The worst rail of each level is taken, so the sum can only overstate the
# drop of any one rail.
tile = drop(arguments.tile)
top = drop(arguments.top)
total = tile + top
line = "tile %.2f%% + top %.2f%% = %.2f%% at the power of the sign-off runs, %.2f%% at %.2f times it" % (
    tile, top, total, total * arguments.scale, arguments.scale)
if total > arguments.limit:
    fail("%s, over %.2f%%" % (line, arguments.limit))
print("PASS own-ir-sum: %s, limit %.2f%%" % (line, arguments.limit))

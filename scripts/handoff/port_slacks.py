# ==========================================================================
# port_slacks.py : port slacks of the read-back against the sign-off run
# ==========================================================================

# Both tables list every endpoint's worst path in each path group: side,
# check, whether the endpoint is a port, slack in ns, endpoint and
# startpoint. The port paths
# are those that end at an output port or start at an input port. Each
# port path of the sign-off run must be timed in the read-back with a slack
# within the tolerance, and the read-back may time no port path that the
# sign-off run did not.

import argparse
import glob
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder of the mode and corner")
parser.add_argument("--readback", required=True, help="the read-back's table")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--label", required=True)
arguments = parser.parse_args()


def fail(reason):
    print("FAIL handoff-ports %s: %s" % (arguments.label, reason))
    sys.exit(1)


def read(paths, what, with_ports):
    """Slack rows, and with_ports the read-back's own rows of port directions."""
    rows = {}
    ports = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and with_ports:
                    if len(fields) != 3:
                        fail("unparsed line in %s: %s" % (path, line.strip()))
                    ports[fields[1]] = fields[2]
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                _, side, role, is_port, slack, pin, start = fields
                try:
                    value = float(slack) * 1000.0
                except ValueError:
                    fail("unparsed slack in %s: %s" % (path, line.strip()))
                # An endpoint that paths of several groups reach is listed
                # once for each: its slack is the least of them.
                key = (side, pin)
                if key not in rows or value < rows[key][1]:
                    rows[key] = (role, value, is_port == "1", start)
    if not rows:
        fail("no endpoint slack in %s" % what)
    return rows, ports


tables = sorted(glob.glob(os.path.join(arguments.signoff, "*.tsv")))
if not tables:
    fail("no facts table in %s (make signoff)" % arguments.signoff)
if not os.path.isfile(arguments.readback):
    fail("no read-back table %s" % arguments.readback)

signoff_rows, _ = read(tables, "the sign-off run", False)
readback_rows, ports = read([arguments.readback], "the read-back", True)
if not ports:
    fail("the read-back lists no port")
inputs = {name for name, direction in ports.items() if direction in ("input", "bidirect")}


def port_paths(rows):
    return {key: row for key, row in rows.items() if row[2] or row[3] in inputs}


expected = port_paths(signoff_rows)
found = port_paths(readback_rows)
if not expected:
    fail("the sign-off run lists no port path")

missing = sorted(key for key in expected if key not in readback_rows)
extra = sorted(key for key in found if key not in signoff_rows)
apart = []
for key, row in expected.items():
    if key in readback_rows:
        difference = readback_rows[key][1] - row[1]
        apart.append((abs(difference), difference, key, row[1], readback_rows[key][1]))
apart.sort(reverse=True)
over = [entry for entry in apart if entry[0] > arguments.tolerance_ps]

counts = {side: sum(1 for key in expected if key[0] == side) for side in ("max", "min")}
worst = apart[0] if apart else (0.0, 0.0, ("", ""), 0.0, 0.0)
summary = "%d port paths (%d setup, %d hold), largest difference %.3f ps at %s %s" % (
    len(expected), counts["max"], counts["min"], worst[1], worst[2][0], worst[2][1])
for entry in over[:5]:
    print("apart: %s %s sign-off %.3f ps, read-back %.3f ps" % (entry[2][0], entry[2][1], entry[3], entry[4]))
for key in missing[:5]:
    print("not timed in the read-back: %s %s (sign-off %.3f ps)" % (key[0], key[1], expected[key][1]))
for key in extra[:5]:
    print("timed only in the read-back: %s %s (%.3f ps)" % (key[0], key[1], found[key][1]))
if missing or extra or over:
    fail("%s; %d not timed, %d timed only here, %d over %.1f ps" %
         (summary, len(missing), len(extra), len(over), arguments.tolerance_ps))
print("PASS handoff-ports %s: %s, within %.1f ps" % (arguments.label, summary, arguments.tolerance_ps))

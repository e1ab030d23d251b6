# ==========================================================================
# gather.py : hand-off folder and its manifest
# ==========================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="hand-off folder, replaced whole")
parser.add_argument("--root", required=True, help="project checkout")
parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "MAKER"),
                    help="file in the folder, its source and what writes the source")
parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                    help="a level's sign-off report")
parser.add_argument("--judged", nargs=2, action="append", default=[], metavar=("NAME", "LEVEL"),
                    help="the file must be one of the inputs of that level's sign-off run")
parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("NAME", "PATH"),
                    help="the file must equal that output of a sign-off run")
arguments = parser.parse_args()


def fail(reason):
    print("FAIL handoff: %s" % reason)
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    root = os.path.abspath(arguments.root) + os.sep
    return path[len(root):] if path.startswith(root) else path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

files = {}
missing = []
for name, source, maker in arguments.file:
    if name in files:
        fail("%s is listed twice" % name)
    files[name] = source
    if not os.path.isfile(source):
        missing.append("%s (%s)" % (shown(source), maker))
    elif os.path.getsize(source) == 0:
        missing.append("%s is empty (%s)" % (shown(source), maker))

reports = {}
for level, path in arguments.report:
    if not os.path.isfile(path):
        missing.append("%s (make signoff)" % shown(path))
        continue
    try:
        with open(path) as handle:
            reports[level] = json.load(handle)
    except (OSError, ValueError) as error:
        missing.append("%s does not read as JSON (%s)" % (shown(path), error))
        continue
    if not isinstance(reports[level].get("inputs"), dict) or "verdict" not in reports[level]:
        missing.append("%s has no verdict or inputs" % shown(path))

for name, path in arguments.same:
    if not os.path.isfile(path):
        missing.append("%s (make signoff)" % shown(path))

if missing:
    for entry in missing:
        print("missing input: %s" % entry)
    fail("%d input%s missing or empty, nothing gathered: %s" %
         (len(missing), "s" if len(missing) > 1 else "", "; ".join(missing[:3] + ["..."] * (len(missing) > 3))))

# --------------------------------------------------------------------------
# Views against the sign-off runs
# --------------------------------------------------------------------------

hashes = {name: digest(source) for name, source in files.items()}
judged = {}
stale = []

for name, level in arguments.judged:
    if name not in files or level not in reports:
        fail("--judged %s %s names no listed file or report" % (name, level))
    inputs = reports[level]["inputs"]
    matches = [path for path, value in inputs.items() if value == hashes[name]]
    if not matches:
        stale.append("%s is not among the inputs of the %s sign-off run" % (name, level))
    else:
        judged[name] = "%s sign-off input %s" % (level, matches[0])

for name, path in arguments.same:
    if name not in files:
        fail("--same %s names no listed file" % name)
    if digest(path) != hashes[name]:
        stale.append("%s differs from %s" % (name, shown(path)))
    else:
        judged[name] = "equal to %s" % shown(path)

if stale:
    for entry in stale:
        print("stale view: %s" % entry)
    fail("%d view%s not matching the sign-off runs, nothing gathered: %s" %
         (len(stale), "s" if len(stale) > 1 else "", "; ".join(stale[:3] + ["..."] * (len(stale) > 3))))

# --------------------------------------------------------------------------
# Commits
# --------------------------------------------------------------------------


def git(*command):
    result = subprocess.run(["git", "-C", arguments.root] + list(command), capture_output=True, text=True)
    if result.returncode:
        fail("git %s: %s" % (" ".join(command), result.stderr.strip()))
    return result.stdout.strip()


head = git("rev-parse", "--short", "HEAD")


def commit_of(source):
    path = shown(source)
    if os.path.isabs(path):
        return "outside the checkout"
    if path.startswith("build" + os.sep):
        return "built"
    tracked = subprocess.run(["git", "-C", arguments.root, "ls-files", "--error-unmatch", path],
                             capture_output=True).returncode == 0
    if not tracked:
        return "not committed"
    last = git("log", "-1", "--format=%h", "--", path)
    changed = subprocess.run(["git", "-C", arguments.root, "diff", "--quiet", "HEAD", "--", path]).returncode
    return last + (" with local changes" if changed else "")


# --------------------------------------------------------------------------
# Folder
# --------------------------------------------------------------------------

partial = arguments.out.rstrip(os.sep) + ".partial"
shutil.rmtree(partial, ignore_errors=True)
rows = []
for name in sorted(files):
    source = files[name]
    destination = os.path.join(partial, name)
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    shutil.copyfile(source, destination)
    if digest(destination) != hashes[name]:
        shutil.rmtree(partial, ignore_errors=True)
        fail("%s changed while it was copied" % shown(source))
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    rows.append((name, str(os.path.getsize(destination)), hashes[name], stamp.strftime("%Y-%m-%d %H:%M"),
                 shown(source), commit_of(source), judged.get(name, "")))

now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
changed = git("status", "--porcelain", "--untracked-files=no")
lines = ["hand-off of seq_tile and seq_top",
         "gathered  %s" % now,
         "checkout  %s%s" % (head, ", tracked files with local changes" if changed else ""),
         ""]
for level in sorted(reports):
    lines.append("sign-off  %-9s %-8s %s" % (level, reports[level]["verdict"], shown(dict(arguments.report)[level])))
lines.append("")

header = ("file", "bytes", "sha256", "source date UTC", "source", "commit", "matches")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
for row in [header] + rows:
    cells = ["%-*s" % (width, cell) for width, cell in zip(widths, row)]
    lines.append(("  ".join(cells) + "  " + row[-1]).rstrip())

with open(os.path.join(partial, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

shutil.rmtree(arguments.out, ignore_errors=True)
os.rename(partial, arguments.out)
total = sum(int(row[1]) for row in rows)
print("PASS handoff: %d files, %.1f MB, in %s (checkout %s)" % (len(rows), total / 1e6, shown(arguments.out), head))

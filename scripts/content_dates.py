#!/usr/bin/env python3
"""Dates of the repository's files that follow their content, for make.

The flow's stages (ORFS's Makefile and this repository's) are redone when an input is
newer than a stage's result. A checkout, a switch of branch and back, or a build folder
brought back from an earlier session give the tracked files new dates with the same
content, and every stage would be redone. This script keeps, in a manifest under the
build folder, each tracked file's SHA-256 and the date that it had; a file whose content
is the one recorded gets that date back, so that a stage is redone when its inputs'
content changes and not their dates. A file with other content keeps its new date, and
is recorded with it.

    content_dates.py sync MANIFEST     restore the recorded dates, then record
    content_dates.py selftest          a round trip in a scratch folder, and the case of
                                       a changed file, which must keep its new date
"""

import hashlib
import json
import os
import subprocess
import sys
import tempfile

# Folders walked when the tree is not a git checkout
TRACKED_DIRS = ["rtl", "constraints", "flow", "scripts", "signoff", "designs", "tests", "model", "tb"]
TRACKED_FILES = ["Makefile", "design.json"]


def tracked_files(root):
    """The repository's tracked files, relative to root."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout.decode()
        names = [name for name in out.split("\0") if name]
        if names:
            return names
    except (OSError, subprocess.CalledProcessError):
        pass
    names = [name for name in TRACKED_FILES if os.path.isfile(os.path.join(root, name))]
    for folder in TRACKED_DIRS:
        for base, _, files in os.walk(os.path.join(root, folder)):
            for name in files:
                names.append(os.path.relpath(os.path.join(base, name), root))
    return sorted(names)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def sync(root, manifest_path):
    """Restore the recorded date of each file whose content is as recorded, then record
    every file's content and date. Returns (restored, changed, new)."""
    recorded = {}
    if os.path.isfile(manifest_path):
        with open(manifest_path) as handle:
            recorded = json.load(handle)
    restored = changed = new = 0
    current = {}
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        entry = recorded.get(name)
        if entry is not None and entry[0] == sha:
            if os.stat(path).st_mtime_ns != entry[1]:
                os.utime(path, ns=(entry[1], entry[1]))
                restored += 1
        elif entry is not None:
            changed += 1
        else:
            new += 1
        current[name] = [sha, os.stat(path).st_mtime_ns]
    os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
    temporary = manifest_path + ".tmp"
    with open(temporary, "w") as handle:
        json.dump(current, handle, sort_keys=True)
    os.replace(temporary, manifest_path)
    return restored, changed, new


def selftest():
    """Fails unless an unchanged file gets its old date back and a changed one keeps its
    new date."""
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        os.makedirs(os.path.join(root, "rtl"))
        same = os.path.join(root, "rtl", "same.sv")
        edited = os.path.join(root, "rtl", "edited.sv")
        for path in (same, edited):
            with open(path, "w") as handle:
                handle.write("module m; endmodule\n")
            os.utime(path, ns=(1_000_000_000_000_000_000, 1_000_000_000_000_000_000))
        manifest = os.path.join(root, "build", "content_dates.json")
        sync(root, manifest)
        # a checkout rewrites both with new dates; one gets new content
        for path, text in ((same, "module m; endmodule\n"), (edited, "module n; endmodule\n")):
            with open(path, "w") as handle:
                handle.write(text)
            os.utime(path, ns=(2_000_000_000_000_000_000, 2_000_000_000_000_000_000))
        restored, changed, _ = sync(root, manifest)
        if os.stat(same).st_mtime_ns != 1_000_000_000_000_000_000 or restored != 1:
            print("content_dates selftest: an unchanged file did not get its recorded date back")
            failures += 1
        if os.stat(edited).st_mtime_ns != 2_000_000_000_000_000_000 or changed != 1:
            print("content_dates selftest: a changed file did not keep its new date")
            failures += 1
        # the changed file is recorded with its new date, and keeps it from now on
        os.utime(edited, ns=(3_000_000_000_000_000_000, 3_000_000_000_000_000_000))
        sync(root, manifest)
        if os.stat(edited).st_mtime_ns != 2_000_000_000_000_000_000:
            print("content_dates selftest: a changed file was not recorded with its new date")
            failures += 1
    print("content_dates selftest: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv):
    if len(argv) == 3 and argv[1] == "sync":
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        restored, changed, new = sync(root, argv[2])
        print("content dates: %d restored, %d changed, %d new" % (restored, changed, new))
        return 0
    if len(argv) == 2 and argv[1] == "selftest":
        return selftest()
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))

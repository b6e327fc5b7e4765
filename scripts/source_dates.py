#!/usr/bin/env python3
"""Gives make the dates of source contents, not of checkouts.

make rebuilds a stage when one of its inputs is newer than its output. A checkout laid anew gives
every file a new date, so a kept build folder would be built again from the start. This script
keeps, in the build folder, the content hash and date of every file that git tracks. A file whose
content equals the kept hash gets the kept date back; a file whose content differs gets the
present time, and its new hash and date are kept; a file not yet kept keeps its own date. A stage is then built again when the content of one of its inputs
changed, and only then.

    scripts/source_dates.py [--list FILE] [--check]

--check prints the files whose dates were set back and those whose content changed, and sets
nothing.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile
import time


def content_hash(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=False)
    if result.returncode != 0:
        return None
    return [name for name in result.stdout.decode().split("\0") if name]


def read_list(path):
    kept = {}
    if not os.path.exists(path):
        return kept
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                raise SystemExit(f"source_dates: {path}:{number}: not 'path, date in ns, hash'")
            kept[fields[0]] = (int(fields[1]), fields[2])
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="build/source_dates.tsv")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    files = tracked_files()
    if files is None:
        # Outside a git checkout every file keeps its own date.
        print("source_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0
    kept = read_list(options.list)
    restored, changed = [], []
    entries = []
    for name in files:
        if os.path.islink(name) or not os.path.isfile(name):
            continue
        digest = content_hash(name)
        date = os.stat(name).st_mtime_ns
        if name in kept and kept[name][1] == digest:
            if kept[name][0] != date:
                restored.append(name)
                if not options.check:
                    os.utime(name, ns=(kept[name][0], kept[name][0]))
            date = kept[name][0]
        elif name in kept:
            # A changed content counts as new, whatever date the file carries.
            changed.append(name)
            if not options.check:
                date = time.time_ns()
                os.utime(name, ns=(date, date))
        entries.append(f"{name}\t{date}\t{digest}\n")

    if options.check:
        for name in restored:
            print(f"same content, date set back: {name}")
        for name in changed:
            print(f"content changed: {name}")
        return 0
    folder = os.path.dirname(options.list) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".source_dates.")
    with os.fdopen(handle, "w", encoding="utf-8") as stream:
        stream.writelines(entries)
    os.chmod(temporary, 0o644)
    os.replace(temporary, options.list)
    return 0


if __name__ == "__main__":
    sys.exit(main())

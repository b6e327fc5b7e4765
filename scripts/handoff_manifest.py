#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder; paths are listed relative to it")
    parser.add_argument("--run", default="", help="run name, the commit when empty")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    revision = commit()
    run = args.run or revision
    rows = []
    missing = []
    for name in args.files:
        path = Path(name).resolve()
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((str(path.relative_to(root)), path.stat().st_size, digest(path)))
    if missing:
        for name in missing:
            print(f"FAIL manifest: {name} is missing or empty")
        Path(args.out).unlink(missing_ok=True)
        return 1

    lines = ["file\tbytes\tsha256\tcommit\trun"]
    lines += [f"{name}\t{size}\t{sha}\t{revision}\t{run}" for name, size, sha in sorted(rows)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {args.out}, {len(rows)} files, commit {revision}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

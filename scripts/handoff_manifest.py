#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py
# Manifest of one revision's hand-off views
# ----------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

HEADER = ["file", "bytes", "sha256", "revision", "commit", "tree"]


def source_state():
    """The commit of the checkout and whether its tree matches it."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return commit, "clean" if not changes.strip() else "modified"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def arguments():
    parser = argparse.ArgumentParser(description="List every hand-off file of a revision with its size and digest.")
    parser.add_argument("--revision", required=True, help="revision name, such as base or eco")
    parser.add_argument("--out", required=True, help="manifest to write, tab separated")
    parser.add_argument("files", nargs="+", help="the revision's hand-off files")
    return parser.parse_args()


def main():
    options = arguments()
    out = Path(options.out)
    commit, tree = source_state()

    rows = []
    for name in sorted(set(options.files)):
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {name} is missing or empty")
            return 1
        if path.resolve().parent != out.parent.resolve():
            print(f"manifest: {name} lies outside {out.parent}")
            return 1
        rows.append([path.name, str(path.stat().st_size), digest(path), options.revision, commit, tree])

    temporary = out.with_suffix(".partial")
    with open(temporary, "w") as stream:
        stream.write("\t".join(HEADER) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    temporary.replace(out)
    print(f"Manifest {out}: {len(rows)} files, revision {options.revision}, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

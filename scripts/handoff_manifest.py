#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : sizes and hashes of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that the listed paths are relative to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL: where its views come from")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]

    # Every listed view must be there and hold something
    rows = []
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is missing")
        size = os.path.getsize(path)
        if size == 0:
            sys.exit(f"handoff_manifest: {path} is empty")
        rows.append((name, size, sha256(path)))

    with open(args.out + ".new", "w") as sink:
        sink.write(f"Phlogopite-ULC hand-off views, release {args.release}\n\n")
        sink.write(f"{'commit':<12}{commit}\n")
        for source in args.source:
            sink.write(f"{'level':<12}{source}\n")
        state = "clean" if not changed else f"{len(changed)} tracked files differ from the commit"
        sink.write(f"{'work tree':<12}{state}\n")
        sink.write(f"{'files':<12}{len(rows)}\n\n")
        width = max(len(name) for name, _, _ in rows)
        sink.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            sink.write(f"{name:<{width}}  {size:>12}  {digest}\n")
    os.replace(args.out + ".new", args.out)
    print(f"handoff_manifest: {args.out}, {len(rows)} files, commit {commit[:12]}, work tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

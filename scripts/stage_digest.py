#!/usr/bin/env python3
"""Stage stamps by content digest."""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    """Return the SHA-256 of a file, or of every file under a folder in name order."""
    sha = hashlib.sha256()
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs[:] = sorted(d for d in dirs if d != "__pycache__")
            for name in sorted(files):
                full = os.path.join(root, name)
                sha.update(os.path.relpath(full, path).encode())
                sha.update(digest(full).encode())
        return sha.hexdigest()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digests(paths):
    """Key each digest by its path from the checkout, so that a stamp outlives a change of folder."""
    return {os.path.relpath(path): digest(path) for path in paths}


def main():
    parser = argparse.ArgumentParser(description="Write or check the stamp of a flow stage.")
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    args = parser.parse_args()
    stage = os.path.basename(args.stamp)

    # Every input must exist in both actions
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"stage {stage}: input {missing[0]} is missing")
        return 2

    if args.action == "write":
        missing = [path for path in args.outputs if not os.path.exists(path)]
        if missing:
            print(f"stage {stage}: output {missing[0]} is missing, so no stamp is written")
            return 2
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            json.dump({"inputs": digests(args.inputs), "outputs": digests(args.outputs)}, handle, indent=1)
        print(f"stage {stage}: stamp written")
        return 0

    # Compare the stamp with the inputs and outputs as they are now
    if not os.path.exists(args.stamp):
        print(f"stage {stage}: no stamp, so the stage runs")
        return 1
    with open(args.stamp) as handle:
        stamp = json.load(handle)
    if stamp.get("inputs") != digests(args.inputs):
        print(f"stage {stage}: inputs changed since its stamp, so the stage runs")
        return 1
    for path in args.outputs:
        if not os.path.exists(path) or stamp.get("outputs", {}).get(os.path.relpath(path)) != digest(path):
            print(f"stage {stage}: output {path} differs from its stamp, so the stage runs")
            return 1
    print(f"stage {stage}: inputs and outputs match its stamp, so the stage is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())

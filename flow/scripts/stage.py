#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp holds a hash of every input file, the command and the named
environment variables. A stage whose stamp matches and whose outputs exist is
skipped, whatever the files' dates.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, command, variables):
    hasher = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: missing input {name}")
        hasher.update(name.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    hasher.update("\0".join(command).encode())
    for variable in sorted(variables):
        hasher.update(f"{variable}={os.environ.get(variable, '')}".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", default="", help="comma-separated environment variables")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = Path(args.stamps) / f"{args.name}.sha256"
    wanted = digest(args.inputs, command, [v for v in args.env.split(",") if v])
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(Path(o).exists() for o in args.outputs):
        print(f"{args.name}: up to date")
        return

    stamp.parent.mkdir(parents=True, exist_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        tail = Path(args.log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), file=sys.stderr)
        sys.exit(f"{args.name}: failed after {minutes:.1f} min (exit {result.returncode})")
    missing = [o for o in args.outputs if not Path(o).exists()]
    if missing:
        sys.exit(f"{args.name}: finished without {' '.join(missing)}")
    stamp.write_text(wanted + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()

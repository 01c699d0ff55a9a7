#!/usr/bin/env python3
# ============================================================================
# stage.py: run a flow stage when its inputs' content changed
# ============================================================================
"""Run one stage of a level when the content of its inputs has changed."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path


TOOLS = ("openroad", "yosys")


def tool_identity(program):
    path = shutil.which(program)
    if path is None:
        sys.exit(f"stage: {program} is not installed")
    real = Path(path).resolve()
    status = real.stat()
    return f"{real}:{status.st_size}:{int(status.st_mtime)}"


# File dates are never used, because the checkout is laid anew in every
# session while build/ survives.
def stage_key(args, build):
    digest = hashlib.sha256()
    # The thread count changes no result, so it is left out of the key.
    command = [word for index, word in enumerate(args.command)
               if word != "-threads" and args.command[index - 1 if index else 0] != "-threads"]
    digest.update("\0".join(command).encode())
    for program in TOOLS:
        digest.update(tool_identity(program).encode())
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage {args.stage}: input {name} is missing")
        digest.update(name.encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for name in args.env:
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    if args.after:
        previous = build / f"{args.after}.key"
        if not previous.is_file():
            sys.exit(f"stage {args.stage}: stage {args.after} has not run")
        digest.update(previous.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description=__doc__.splitlines()[0],
        usage="%(prog)s [LEVEL STAGE] [options] -- [LEVEL STAGE] COMMAND ...")
    parser.add_argument("level", nargs="?")
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--after", help="stage whose key this one follows")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that the stage reads")
    if "--" not in sys.argv:
        parser.error("no command given after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    args.command = sys.argv[split + 1:]
    if args.level is None:
        args.level, args.stage, args.command = args.command[0], args.command[1], args.command[2:]
    if not args.command:
        parser.error("no command given after --")

    build = Path("build") / args.level
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    key_file = build / f"{args.stage}.key"
    key = stage_key(args, build)
    outputs = [Path(name) for name in args.outputs]

    if key_file.is_file() and key_file.read_text() == key and all(path.exists() for path in outputs):
        print(f"{args.level} {args.stage}: up to date ({key[:12]})")
        return 0

    key_file.unlink(missing_ok=True)
    log = logs / f"{args.stage}.log"
    print(f"{args.level} {args.stage}: running, log in {log}")
    start = time.monotonic()
    with open(log, "w") as sink:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sink.write(line)
            sink.flush()
        status = process.wait()

    missing = [str(path) for path in outputs if not path.exists()]
    if status != 0 or missing:
        tail = log.read_text().splitlines()[-25:]
        print("\n".join(tail))
        reason = f"exit status {status}" if status else f"missing {', '.join(missing)}"
        print(f"{args.level} {args.stage}: FAILED ({reason}), see {log}")
        return 1

    key_file.write_text(key)
    print(f"{args.level} {args.stage}: done in {time.monotonic() - start:.0f} s ({key[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

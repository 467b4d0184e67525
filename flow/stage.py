#!/usr/bin/env python3
"""Flow stage runner."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

# OpenSTA's warnings for an object that is not found or a list left empty
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                add_file(digest, os.path.join(root, name))
        return
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def stage_hash(args):
    digest = hashlib.sha256()
    digest.update(f"{args.level}/{args.stage}\0".encode())
    digest.update("\0".join(args.command).encode() + b"\0")
    for name in sorted(args.env):
        digest.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for path in args.inputs:
        if not os.path.exists(path):
            sys.exit(f"stage {args.stage}: input {path} is missing")
        add_file(digest, path)
    # An upstream stage must have finished; what it wrote counts by content, through --inputs, so
    # that a change to its scripts that leaves its database as it was does not run this stage again
    for upstream in args.upstream:
        upstream_file = os.path.join(args.build, args.level, upstream + ".hash")
        if not os.path.exists(upstream_file):
            sys.exit(f"stage {args.stage}: upstream stage {upstream} has not run")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--inputs", nargs="*", default=[], help="scripts, settings and databases read")
    parser.add_argument("--upstream", nargs="*", default=[],
                        help="stages that must have finished; the files read from them go in --inputs")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("--env", nargs="*", default=[], help="environment variables the stage reads")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: give the command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    if not args.command:
        sys.exit("stage: no command given")

    folder = os.path.join(args.build, args.level)
    os.makedirs(folder, exist_ok=True)
    hash_file = os.path.join(folder, args.stage + ".hash")
    log_file = os.path.join(folder, args.stage + ".log")
    outputs = args.outputs or [os.path.join(folder, args.stage + ".odb")]

    # Skip the stage only when every input, by content, is as at its last good run
    current = stage_hash(args)
    if os.path.exists(hash_file) and all(os.path.exists(path) for path in outputs):
        with open(hash_file) as handle:
            if handle.read().strip() == current:
                print(f"stage {args.level}/{args.stage}: up to date ({current[:12]})")
                return

    # Run it, keeping the log, and record the hash only on success
    if os.path.exists(hash_file):
        os.remove(hash_file)
    print(f"stage {args.level}/{args.stage}: running, log in {log_file}", flush=True)
    start = time.time()
    with open(log_file, "w") as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
            sys.stdout.write(line)
        status = process.wait()
    minutes = (time.time() - start) / 60
    if status != 0:
        sys.exit(f"stage {args.level}/{args.stage}: failed with status {status} after {minutes:.1f} min")
    # Fail on a constraint that matched nothing, which the timer only warns about
    with open(log_file) as log:
        unmatched = [line.strip() for line in log if UNMATCHED.search(line)]
    if unmatched:
        print("\n".join(unmatched[:10]))
        sys.exit(f"stage {args.level}/{args.stage}: {len(unmatched)} constraints match nothing")
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.level}/{args.stage}: did not write {' '.join(missing)}")
    with open(hash_file, "w") as handle:
        handle.write(current + "\n")
    print(f"stage {args.level}/{args.stage}: done in {minutes:.1f} min ({current[:12]})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Run a flow stage again only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import resource
import subprocess
import sys
import time
from pathlib import Path


def digest(command, inputs, after, build):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage input {name} is missing")
        hasher.update(name.encode())
        hasher.update(path.read_bytes())
    for stage in after:
        stamp = build / f"{stage}.stamp"
        if not stamp.is_file():
            sys.exit(f"stage {stage} has not been run")
        hasher.update(stamp.read_bytes())
    return hasher.hexdigest()


def record_time(build, name, seconds, peak_kib):
    times = build / "times.txt"
    lines = times.read_text().splitlines() if times.is_file() else []
    lines = [line for line in lines if line.split()[0] != name]
    lines.append(f"{name} {seconds / 60:.1f} min {peak_kib / 2**20:.1f} GiB")
    times.write_text("\n".join(sorted(lines)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("usage: stage.py BUILD NAME [--inputs FILE ...] [--after STAGE ...] -- COMMAND ...")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    args.build.mkdir(parents=True, exist_ok=True)
    stamp = args.build / f"{args.name}.stamp"
    output = args.build / f"{args.name}.odb"
    expected = digest(command, args.inputs, args.after, args.build)
    if output.is_file() and stamp.is_file() and stamp.read_text() == expected:
        print(f"{args.name} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_BUILD=str(args.build))
    start = time.time()
    with open(args.build / f"{args.name}.log", "w", buffering=1) as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        process.wait()
    elapsed = time.time() - start

    if process.returncode != 0 or not output.is_file():
        # Keep what the stage wrote for a look, under a name that no later stage reads.
        if output.is_file():
            output.replace(args.build / f"{args.name}-failed.odb")
        print(f"{args.name} failed after {elapsed / 60:.1f} min, see {args.build}/{args.name}.log")
        return process.returncode or 1
    (args.build / f"{args.name}-failed.odb").unlink(missing_ok=True)
    stamp.write_text(expected)
    # The largest resident set of any process that the stage ran
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    record_time(args.build, args.name, elapsed, peak)
    print(f"{args.name} done in {elapsed / 60:.1f} min, peak memory {peak / 2**20:.1f} GiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())

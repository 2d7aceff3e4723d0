#!/usr/bin/env python3
"""Peak memory of a command and its children."""

import argparse
import os
import subprocess
import sys
import time


def tree_rss(root):
    """Resident memory of a process and every process below it, in bytes."""
    children = {}
    resident = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                resident[int(entry)] = int(handle.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))

    total = 0
    count = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        count += 1
        stack.extend(children.get(pid, []))
    return total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="file that receives the peak and the samples")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    # Sample the whole process tree, since the largest single process hides the tools running beside it
    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    peak_time = 0.0
    with open(arguments.log, "w") as log:
        log.write(f"command: {' '.join(command)}\n")
        while process.poll() is None:
            total, count = tree_rss(process.pid)
            elapsed = time.time() - start
            if total > peak:
                peak = total
                peak_time = elapsed
            log.write(f"sample: {elapsed:8.0f} s {total / 2**30:6.2f} GiB in {count} processes\n")
            log.flush()
            time.sleep(arguments.interval)
        elapsed = time.time() - start
        summary = (f"peak memory: {peak / 2**30:.2f} GiB resident at {peak_time:.0f} s, "
                   f"run of {elapsed / 60:.1f} min, exit {process.returncode}")
        log.write(summary + "\n")
    print(summary, flush=True)
    if peak == 0:
        print("peak memory: FAIL, no sample was taken", file=sys.stderr)
        return 1
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())

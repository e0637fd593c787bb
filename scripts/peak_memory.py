"""Runs a command and samples the resident memory of its whole process tree, for the sign-off schedule by memory.
The sum of every process's resident set counts shared pages once a process, so it bounds the use from above."""

import argparse
import os
import subprocess
import sys
import time


def children():
    """Parent of every process on the machine."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            parents[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    return parents


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree(root, parents):
    found = {root}
    grown = True
    while grown:
        grown = False
        for pid, parent in parents.items():
            if parent in found and pid not in found:
                found.add(pid)
                grown = True
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="CSV of the samples: seconds, resident GB, processes")
    parser.add_argument("--every", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak = (0.0, 0.0)
    with open(arguments.out, "w") as out:
        out.write("seconds,resident_gb,processes\n")
        while process.poll() is None:
            members = tree(process.pid, children())
            total = sum(resident_kb(pid) for pid in members) / 1024 / 1024
            now = time.time() - start
            out.write(f"{now:.0f},{total:.2f},{len(members)}\n")
            out.flush()
            if total > peak[1]:
                peak = (now, total)
            time.sleep(arguments.every)
    print(f"peak_memory: {peak[1]:.1f} GB resident at {peak[0] / 60:.1f} min, exit {process.returncode} after "
          f"{(time.time() - start) / 60:.1f} min: {' '.join(command)}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())

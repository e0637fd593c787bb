"""Runs a command and samples the memory of its whole process tree, for the sign-off schedule by memory: the sum of
the processes' resident sets, which counts a shared page once for each process that maps it and so bounds the use
from above, and the sum of their proportional sets, which shares such a page out among them."""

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


def memory_kb(pid):
    """Resident and proportional set of a process, kB."""
    resident = proportional = 0
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Rss:"):
                    resident = int(line.split()[1])
                elif line.startswith("Pss:"):
                    proportional = int(line.split()[1])
    except OSError:
        pass
    return resident, proportional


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
    parser.add_argument("--out", required=True, help="CSV of the samples: seconds, resident and proportional GB, processes")
    parser.add_argument("--every", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peaks = {"resident": (0.0, 0.0), "proportional": (0.0, 0.0)}
    with open(arguments.out, "w") as out:
        out.write("seconds,resident_gb,proportional_gb,processes\n")
        while process.poll() is None:
            members = tree(process.pid, children())
            sets = [memory_kb(pid) for pid in members]
            resident = sum(pair[0] for pair in sets) / 1024 / 1024
            proportional = sum(pair[1] for pair in sets) / 1024 / 1024
            now = time.time() - start
            out.write(f"{now:.0f},{resident:.2f},{proportional:.2f},{len(members)}\n")
            out.flush()
            for kind, value in (("resident", resident), ("proportional", proportional)):
                if value > peaks[kind][1]:
                    peaks[kind] = (now, value)
            time.sleep(arguments.every)
    print(f"peak_memory: {peaks['resident'][1]:.1f} GB resident at {peaks['resident'][0] / 60:.1f} min, "
          f"{peaks['proportional'][1]:.1f} GB proportional at {peaks['proportional'][0] / 60:.1f} min, "
          f"exit {process.returncode} after {(time.time() - start) / 60:.1f} min: {' '.join(command)}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Wall time and peak memory of each build step"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LOGS = os.path.join(ROOT, "build/flow/logs/asap7/bianca_vlsu")
STEPS = os.path.join(ROOT, "build/steps")

# Last line of every flow log, and the line that /usr/bin/time writes for the other steps
FLOW_LINE = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. .* Peak memory: (\d+)KB\.$", re.M)
STEP_LINE = re.compile(r"^([\d.]+) s, (\d+) kB$")

# The project's own reports after placement, which run in seconds and write no time line
UNTIMED = {"3_image", "3_report", "3_congestion"}


def flow_steps(logs, variant):
    """(name, seconds, peak MB) of each flow log of a variant, in the order of their names"""
    steps = []
    for path in sorted(glob.glob(os.path.join(logs, variant, "*.log"))):
        name = os.path.basename(path)[:-4]
        if not re.match(r"^\d", name) or name.endswith(".tmp") or name in UNTIMED:
            continue
        with open(path) as handle:
            found = FLOW_LINE.findall(handle.read())
        if not found:
            raise ValueError("no time line in %s" % path)
        hours, minutes, seconds, peak = found[-1]
        steps.append((name, int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds), int(peak) / 1024))
    return steps


def timed_steps(folder):
    """(name, seconds, peak MB) of each step timed by /usr/bin/time into the folder"""
    steps = []
    for path in sorted(glob.glob(os.path.join(folder, "*.txt"))):
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        match = STEP_LINE.match(lines[-1]) if lines else None
        if not match:
            raise ValueError("no time line in %s" % path)
        steps.append((os.path.basename(path)[:-4], float(match.group(1)), int(match.group(2)) / 1024))
    return steps


def clock(seconds):
    return "%d:%02d:%02d" % (seconds // 3600, seconds % 3600 // 60, seconds % 60)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variants", nargs="*", default=["base", "a0", "b0"], help="flow variants to read")
    parser.add_argument("--logs", default=LOGS, help="folder of the flow variants' logs")
    parser.add_argument("--steps", default=STEPS, help="folder of the other steps' time files")
    args = parser.parse_args()
    total = 0.0
    rows = []
    try:
        for variant in args.variants:
            for name, seconds, peak in flow_steps(args.logs, variant):
                rows.append(("%s/%s" % (variant, name), seconds, peak))
        rows.extend(timed_steps(args.steps))
    except (OSError, ValueError) as error:
        print("step_times: FAIL %s" % error)
        return 1
    if not rows:
        print("step_times: FAIL no step logs found")
        return 1
    print("%-40s %10s %10s" % ("step", "time", "peak GB"))
    for name, seconds, peak in rows:
        total += seconds
        print("%-40s %10s %10.1f" % (name, clock(seconds), peak / 1024))
    print("%-40s %10s %10.1f" % ("sum", clock(total), max(row[2] for row in rows) / 1024))
    return 0


if __name__ == "__main__":
    sys.exit(main())

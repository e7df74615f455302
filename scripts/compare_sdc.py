#!/usr/bin/env python3
"""python3 scripts/compare_sdc.py WRITTEN READBACK: a mode's constraints as written and as read back."""
import collections
import re
import sys

FORBIDDEN = ("source ", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built")
COUNTED = ("create_clock", "create_generated_clock", "set_input_delay", "set_output_delay", "set_false_path",
           "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis", "set_clock_uncertainty",
           "set_timing_derate", "set_driving_cell", "set_load")
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def commands(path):
    text = open(path).read()
    text = re.sub(r"\\\n\s*", " ", text)
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = [("%.3f" % float(word)) if NUMBER.match(word) else word for word in line.split()]
        found.append(" ".join(words))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    written_path, readback_path = sys.argv[1:]
    written = commands(written_path)
    readback = commands(readback_path)
    failures = 0

    for line in written:
        if any(word in line for word in FORBIDDEN):
            print("FAIL: %s leans on the project's helper: %s" % (written_path, line[:120]))
            failures += 1
            break

    counts = collections.Counter(line.split()[0] for line in written)
    readback_counts = collections.Counter(line.split()[0] for line in readback)
    if not counts["create_clock"]:
        print("FAIL: %s creates no clock" % written_path)
        failures += 1
    for command in COUNTED:
        if counts[command] or readback_counts[command]:
            print("%-24s %6d %6d%s" % (command, counts[command], readback_counts[command],
                                       "" if counts[command] == readback_counts[command] else "  differs"))

    missing = collections.Counter(written) - collections.Counter(readback)
    added = collections.Counter(readback) - collections.Counter(written)
    for line in list(missing)[:10]:
        print("FAIL: lost on reading back: %s" % line[:160])
    for line in list(added)[:10]:
        print("FAIL: new on reading back: %s" % line[:160])
    failures += sum(missing.values()) + sum(added.values())

    if failures:
        print("compare_sdc: %d differences" % failures)
        sys.exit(1)
    print("compare_sdc: %d constraints of %s read back unchanged" % (len(written), written_path))


if __name__ == "__main__":
    main()

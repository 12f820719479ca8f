#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty models of the block."""

import re
import sys


def arcs(path):
    """{(pin, related pin, timing type, table): [values]} of a model that write_timing_model wrote."""
    found = {}
    pin = related = kind = table = None
    for line in open(path):
        line = line.strip()
        if match := re.match(r'pin\("(.+)"\)', line):
            pin = match[1]
        elif line.startswith("timing()"):
            related = kind = None
        elif match := re.match(r'related_pin\s*:\s*"(.+)";', line):
            related = match[1]
        elif match := re.match(r"timing_type\s*:\s*(\S+);", line):
            kind = match[1]
        elif match := re.match(r"(\w+)\((?:scalar|template_\d+)\)", line):
            table = match[1]
        elif match := re.match(r'values\((.*)\);', line):
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match[1])]
            found.setdefault((pin, related, kind or "combinational", table), []).extend(numbers)
    return found


def main():
    first, second = sys.argv[1:3]
    one, other = arcs(first), arcs(second)
    only_one = sorted(set(one) - set(other))
    only_other = sorted(set(other) - set(one))
    changed = []
    for key in sorted(set(one) & set(other)):
        if len(one[key]) != len(other[key]):
            changed.append((float("inf"), key))
            continue
        difference = max(abs(a - b) for a, b in zip(one[key], other[key]))
        if difference > 0.5:
            changed.append((difference, key))
    print(f"{first}: {len(one)} arcs, {second}: {len(other)} arcs")
    print(f"only in the first: {len(only_one)}, only in the second: {len(only_other)}, "
          f"in both with values more than 0.5 ps apart: {len(changed)}")
    for key in only_one[:10]:
        print("  only in the first:", " ".join(str(part) for part in key))
    for key in only_other[:10]:
        print("  only in the second:", " ".join(str(part) for part in key))
    for difference, key in sorted(changed, reverse=True)[:10]:
        print(f"  {difference:.1f} ps apart:", " ".join(str(part) for part in key))
    return 1 if only_one or only_other or changed else 0


if __name__ == "__main__":
    sys.exit(main())

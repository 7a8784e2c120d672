#!/usr/bin/env python3
"""Reads the 'ECO after' lines of an ECO round's finish log and prints 'yes'
when the extracted block still misses setup, hold, slew or capacitance at
either corner, else 'no'. A log without all four lines is an error."""

import re
import sys

TIMING = re.compile(r"^ECO after, (slow|fast): setup WNS (\S+) ps, TNS \S+ ps; hold WNS (\S+) ps")
ELECTRICAL = re.compile(r"^ECO after, (slow|fast): (\d+) slew violators, (\d+) capacitance violators")


def main() -> int:
    timing = {}
    electrical = {}
    for line in open(sys.argv[1]):
        if match := TIMING.match(line):
            timing[match[1]] = (float(match[2]), float(match[3]))
        elif match := ELECTRICAL.match(line):
            electrical[match[1]] = (int(match[2]), int(match[3]))
    if set(timing) != {"slow", "fast"} or set(electrical) != {"slow", "fast"}:
        print(f"eco_misses: no complete 'ECO after' report in {sys.argv[1]}", file=sys.stderr)
        return 1
    misses = [f"{corner} setup {setup} ps" for corner, (setup, _) in timing.items() if setup < 0]
    misses += [f"{corner} hold {hold} ps" for corner, (_, hold) in timing.items() if hold < 0]
    misses += [f"{corner} {slew} slew and {cap} capacitance violators"
               for corner, (slew, cap) in electrical.items() if slew or cap]
    print("yes" if misses else "no")
    print(f"eco_misses: {'; '.join(misses) if misses else 'none'}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

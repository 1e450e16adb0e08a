#!/usr/bin/env python3
"""Refill staging budget for ten decoder contexts at a read latency of 100.

Generates the budget table in the specification's section Read-latency
coverage from the segment order, the slot hand-over and the target formula
that the section gives. Run: python3 scripts/refill_budget.py (prints the
table in reStructuredText).
"""
import math
import sys

LATENCY = 100
CONTEXTS = 10
SEGMENT_CYCLES = 256
SLOT_CYCLES = 32
STAGE_WORDS = 128
EXTRA_WORDS = 3


def target(words):
    return math.ceil(7 * words / 16) + 2


def budget(size):
    """Peaks over a steady run of equal lines with the decoders ahead of egress.

    Jobs start in segment order, one each time egress drains a slot (every 32
    clk_mem cycles), and last 256 cycles, so eight decode at once and the two
    other contexts fetch for the next two jobs.
    """
    decoding = SEGMENT_CYCLES // SLOT_CYCLES
    jobs = size * 3
    busiest = 0
    peak = 0
    for first in range(16, 32):
        window = jobs[first:first + decoding]
        busiest = max(busiest, sum(window))
        held = jobs[first:first + CONTEXTS]
        peak = max(peak, sum(target(w) for w in held))
    flight = round(LATENCY * busiest / SEGMENT_CYCLES)
    occupied = peak + EXTRA_WORDS * CONTEXTS
    # latency at which the busiest window's words in flight alone fill the stage
    fill_latency = math.floor(STAGE_WORDS * SEGMENT_CYCLES / busiest)
    return busiest, flight, peak, occupied, fill_latency


LINES = [
    ("sustained workload (25 each)", [25] * 16),
    ("S1, segments 0 to 3 at 38, 12 at 21", [38] * 4 + [21] * 12),
    ("large segments 12 to 15", [21] * 12 + [38] * 4),
    ("large segments 1, 5, 9, 13", [21, 38, 21, 21] * 4),
    ("80%, segments 0, 1, 8, 9 at 39, the others 21 or 22", [39, 39] + [21] * 6 + [39, 39] + [22, 22] + [21] * 4),
]


def main():
    rule = "=" * 52 + " ===== ======== ========= ======== =========== ========"
    print(rule)
    print(f"{'line (words a segment)':52s} {'raw':5s} {'busiest':8s} {'in flight':9s} {'targets':8s} "
          f"{'occupied':11s} {'stage':8s}")
    print(f"{'':52s} {'':5s} {'8 jobs':8s} {'at 100':9s} {'10 jobs':8s} {'at peak':11s} {'full at':8s}")
    print(rule)
    for name, size in LINES:
        if len(size) != 16 or max(size) > 40 or min(size) < 1:
            sys.exit(f"refill_budget: bad line {name}")
        busiest, flight, peak, occupied, fill_latency = budget(size)
        raw = round(100 * sum(size) / 512)
        print(f"{name:52s} {str(raw) + '%':5s} {busiest:<8d} {flight:<9d} {peak:<8d} "
              f"{str(occupied) + ' of 128':11s} {fill_latency:<8d}")
    print(rule)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Refill staging budget for ten decoder contexts at a read latency of 100.

Generates the budget table in the specification's section Read-latency
coverage from the pair order and the target formula that the section gives.
Run: python3 scripts/refill_budget.py (prints the table in reStructuredText).
"""
import math
import sys

LATENCY = 100
CONTEXTS = 10
SEGMENT_CYCLES = 256
EXTRA_WORDS = 3


def pair_swaps(size):
    """Pair order: bit k set decodes segment k + 8 before segment k."""
    balance = 0
    swaps = []
    for k in range(8):
        difference = size[k] - size[k + 8]
        swap = (k not in (2, 3) and size[k + 8] != 0 and balance != 0 and difference != 0
                and (balance < 0) == (difference < 0))
        swaps.append(swap)
        balance = balance - difference if swap else balance + difference
    return swaps


def positions(size):
    """Segment decoded at each position of the pair order."""
    swaps = pair_swaps(size)
    return [p % 8 + (8 if (p >= 8) != swaps[p % 8] else 0) for p in range(16)]


def target(words):
    return math.ceil(7 * words / 16) + 2


def budget(size):
    words = [size[s] for s in positions(size)]
    targets = [target(w) for w in words]
    first = CONTEXTS
    second = 16 - CONTEXTS
    round1 = sum(words[:first])
    round2 = sum(words[first:])
    flight = round(LATENCY * round1 / SEGMENT_CYCLES)
    # contexts of positions 0 to 5 change to positions 10 to 15; those of
    # positions 6 to 9 fetch for the next line's positions 0 to 3
    peak = sum(max(targets[p], targets[p + first]) for p in range(second))
    peak += sum(max(targets[p], targets[p - second]) for p in range(second, first))
    return round1, round2, flight, sum(targets[:first]), peak, peak + EXTRA_WORDS * CONTEXTS


LINES = [
    ("sustained workload (25 each)", [25] * 16),
    ("S1, segments 0 to 3 at 38, 12 at 21", [38] * 4 + [21] * 12),
    ("large segments 12 to 15", [21] * 12 + [38] * 4),
    ("large segments 1, 5, 9, 13", [21, 38, 21, 21] * 4),
    ("80%, segments 0, 1, 8, 9 at 62, the others 13 or 14", [62, 62] + [13] * 6 + [62, 62] + [14] * 6),
]


def main():
    rule = "=" * 52 + " ===== ======= ======= ========= ======== ======== ==========="
    print(rule)
    print(f"{'line (words a segment)':52s} {'raw':5s} {'round 1':7s} {'round 2':7s} {'in flight':9s} "
          f"{'targets':8s} {'targets':8s} {'occupied':11s}")
    print(f"{'':52s} {'':5s} {'words':7s} {'words':7s} {'round 1':9s} {'round 1':8s} {'at peak':8s} {'at peak':11s}")
    print(rule)
    for name, size in LINES:
        if len(size) != 16 or max(size) > 62:
            sys.exit(f"bad line {name}")
        r1, r2, flight, t1, peak, occupied = budget(size)
        raw = round(100 * sum(size) / 512)
        print(f"{name:52s} {str(raw) + '%':5s} {r1:<7d} {r2:<7d} {flight:<9d} {t1:<8d} {peak:<8d} "
              f"{str(occupied) + ' of 128':11s}")
    print(rule)


if __name__ == "__main__":
    main()

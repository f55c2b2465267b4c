#!/usr/bin/env python3
import sys

from pending import pending_keys

# A miss that the project carries stands in signoff/pending as overflow.BLOCK; the check then
# prints its figure and passes, and a row whose block has no overflow fails. A block named
# NAME_final is the fresh global route of NAME's final placement.
FIGURES = ("overflow", "overflow_edges", "full_capacity_overflow", "full_capacity_overflow_edges")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in FIGURES:
                figures[words[0]] = int(words[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)}")
    return figures


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        print("usage: check_overflow.py BLOCK REPORT [BLOCK REPORT ...]")
        return 2
    pending = pending_keys("overflow.")
    failed = 0
    for block, path in zip(arguments[0::2], arguments[1::2]):
        key = f"overflow.{block}"
        listed = key in pending
        pending.discard(key)
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {block}  {error}")
            failed += 1
            continue
        full = figures["full_capacity_overflow"]
        detail = (f"{full} at full capacity on {figures['full_capacity_overflow_edges']} gcell edges, "
                  f"{figures['overflow']} adjusted on {figures['overflow_edges']}")
        if listed:
            state = "pend" if full else "FAIL"
            detail += f" (pending: {key})" if full else f" (listed as pending under {key}, but passes)"
        else:
            state = "FAIL" if full else "pass"
        if state == "FAIL":
            failed += 1
        where = ("fresh global route of the final placement" if block.endswith("_final")
                 else "global-route overflow before detailed routing")
        print(f"{state}  {block}  {where}: {detail}")
    for key in sorted(pending):
        print(f"FAIL  pending row {key} names no block of this check")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

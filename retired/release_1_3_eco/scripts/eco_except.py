#!/usr/bin/env python3
"""Frozen exceptions of the ECO configuration from the ECO's removed cells"""

import argparse
import sys

BEGIN = "# Removed cells, written by scripts/eco_except.py from the ECO stage's list"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="removed_cells.txt of the ECO stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    args = parser.parse_args()

    try:
        removed = sorted(line.strip() for line in open(args.removed) if line.strip())
        text = open(args.config).read()
    except OSError as error:
        print(f"eco except: FAIL input {error.filename}: {error.strerror}")
        sys.exit(1)
    if not removed:
        print(f"eco except: FAIL no removed cells in {args.removed}")
        sys.exit(1)
    if BEGIN not in text or END not in text:
        print(f"eco except: FAIL no block of removed cells in {args.config}")
        sys.exit(1)

    start = text.index(BEGIN) + len(BEGIN) + 1
    end = text.rindex("\n", 0, text.index(END)) + 1
    updated = text[:start] + "".join(f'  "{name}",\n' for name in removed) + text[end:]
    if args.check:
        if updated != text:
            print(f"eco except: FAIL {args.config} does not list the {len(removed)} removed cells of {args.removed}")
            sys.exit(1)
        print(f"eco except: {args.config} lists the {len(removed)} removed cells")
        return
    open(args.config, "w").write(updated)
    print(f"eco except: {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()

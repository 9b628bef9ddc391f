#!/usr/bin/env python3
"""Compare the figures of a two-corner session with those of the one-corner sessions of the same files."""
import argparse
import sys

FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]
PROCESS = {"slow": "SS", "fast": "FF"}


def read_figures(path, scene_column):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "figure":
                continue
            key = (fields[1], fields[2]) if scene_column else fields[1]
            value = fields[3] if scene_column else fields[2]
            try:
                figures[key] = float(value)
            except ValueError:
                raise SystemExit(f"FAIL {path}:{number}: no slack in '{line.strip()}'")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--two", required=True, help="table of the two-corner session")
    parser.add_argument("--one", required=True, action="append", help="CORNER=TABLE of a one-corner session, once for each")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--limit", type=float, default=0.1, help="largest difference in ps")
    arguments = parser.parse_args()

    two = read_figures(arguments.two, True)
    failed = 0
    corners = [item.split("=", 1)[0] for item in arguments.one]
    if sorted(corners) != sorted(PROCESS):
        print(f"FAIL {arguments.mode}: one-corner tables for {', '.join(corners)}, expected {', '.join(PROCESS)}")
        return 1
    for item in arguments.one:
        corner, path = item.split("=", 1)
        one = read_figures(path, False)
        for figure in FIGURES:
            name = f"{arguments.mode} {PROCESS[corner]} {figure}"
            if figure not in one or (corner, figure) not in two:
                print(f"FAIL {name}: missing from {'the one-corner table' if figure not in one else 'the two-corner table'}")
                failed += 1
                continue
            difference = two[(corner, figure)] - one[figure]
            passed = abs(difference) <= arguments.limit
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: two corners {two[(corner, figure)]:.2f} ps, "
                  f"one corner {one[figure]:.2f} ps, {difference:+.2f} ps (limit {arguments.limit:.2f})")
    print(f"{arguments.mode}: {failed} of {len(FIGURES) * len(arguments.one)} figures differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

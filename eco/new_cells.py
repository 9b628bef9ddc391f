import argparse
import re
import sys


def report_cells(path):
    added = None
    cells = []
    repair = []
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"added (\d+) cells$", line):
                added = int(match.group(1))
            elif match := re.match(r"placed (\S+) \(", line):
                cells.append(match.group(1))
            elif match := re.match(r"repair added (\S+) \(", line):
                repair.append(match.group(1))
    return added, cells, repair


def def_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and (match := re.match(r"\s*- (\S+) ", line)):
                names.add(match.group(1).replace("\\", ""))
    sys.exit(f"FAIL new cells: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="List the cells that the ECO added, from its report.")
    parser.add_argument("--report", required=True, help="the ECO's change report")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added, cells, repair = report_cells(args.report)
    if added is None:
        sys.exit(f"FAIL new cells: {args.report} gives no count of added cells")
    placed = len(cells)
    cells += repair
    if placed != added:
        sys.exit(f"FAIL new cells: {args.report} adds {added} cells but places {placed}")
    if not cells:
        sys.exit(f"FAIL new cells: {args.report} lists no new cell")

    # the report names new registers with their brackets escaped, and the names compare without escapes
    components = def_components(args.def_file)
    missing = [name for name in cells if name.replace("\\", "") not in components]
    for name in missing:
        print(f"missing {name}")
    if missing:
        sys.exit(f"FAIL new cells: {len(missing)} of {len(cells)} are not in {args.def_file}")

    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in cells))
    print(f"PASS new cells: {placed} of the ECO and {len(cells) - placed} of its repair, all in {args.def_file}")


if __name__ == "__main__":
    main()

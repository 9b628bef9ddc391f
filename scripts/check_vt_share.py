#!/usr/bin/env python3

import argparse
import re
import sys

SLVT_SHARE_LIMIT = 0.28

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST",
                    "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif master and words == ["END", master]:
                    master = None
    if not classes:
        raise CheckError("no MACRO with a CLASS in %s" % " ".join(paths))
    return classes


def read_components(path):
    declared = None
    masters = []
    statement = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CheckError("%s:%d: unreadable COMPONENTS line" % (path, number))
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CheckError("%s:%d: component statement without its ';'" % (path, number))
                inside = False
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    raise CheckError("%s:%d: unreadable component statement" % (path, number))
                masters.append(statement[2])
                statement = []
    if declared is None:
        raise CheckError("%s has no COMPONENTS section" % path)
    if inside:
        raise CheckError("%s ends inside its COMPONENTS section" % path)
    if len(masters) != declared:
        raise CheckError("%s declares %d components and lists %d" % (path, declared, len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="threshold flavour shares of the standard cells of a layout")
    parser.add_argument("--def", dest="layout", required=True, help="layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=SLVT_SHARE_LIMIT, help="largest SLVT share")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lef)
        masters = read_components(arguments.layout)
    except (OSError, CheckError) as error:
        print("FAIL slvt share: %s" % error)
        return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    blocks = 0
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind.startswith("BLOCK"):
            blocks += 1
        elif kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            physical += 1
        else:
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                unknown.add(master)
    if unknown:
        print("FAIL slvt share: %d masters of no known flavour or class, %s" % (len(unknown), " ".join(sorted(unknown)[:8])))
        return 1

    cells = sum(counts.values())
    if cells == 0:
        print("FAIL slvt share: %s holds no standard cells" % arguments.layout)
        return 1
    print("cells %d standard, %d physical only left out, %d macros left out, in %s"
          % (cells, physical, blocks, arguments.layout))
    for flavour in ("L", "R"):
        print("%s share: %d cells, %.1f%%" % (FLAVOUR_NAMES[flavour], counts[flavour], 100.0 * counts[flavour] / cells))
    share = counts["SL"] / cells
    passed = share <= arguments.limit
    print("%s slvt share: %d cells, %.1f%% (limit %.1f%%)"
          % ("PASS" if passed else "FAIL", counts["SL"], 100.0 * share, 100.0 * arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Block the notch of an abstract on every routing layer.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", required=True, help="notch and routing layers, as flow/abstract.tcl writes them")
    parser.add_argument("--drop-footprint", action="store_true", help="leave out the OVERLAP shapes too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    notch, layers = None, []
    with open(args.outline) as lines:
        for line in lines:
            kind, layer, *values = line.split()
            if kind == "notch":
                notch = " ".join(values)
            elif kind == "pitch":
                layers.append(layer)
    if notch is None or not layers:
        sys.exit(f"{args.outline}: no notch or no routing layers")

    blocked = "".join(f"    LAYER {layer} ;\n     RECT  {notch} ;\n" for layer in layers)
    text, count = re.subn(r"^  OBS\n", lambda match: match.group(0) + blocked, open(args.lef).read(), flags=re.M)
    if count != 1:
        sys.exit(f"{args.lef}: expected one OBS section, found {count}")
    if args.drop_footprint:
        text, count = re.subn(r"^    LAYER OVERLAP ;\n(     RECT .*\n)+", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"{args.lef}: expected one OVERLAP layer, found {count}")
    open(args.out, "w").write(text)
    print(f"{args.out}: notch {notch} blocked on {' '.join(layers)}" + (", no footprint" if args.drop_footprint else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write place_pin commands that put every signal pin where an abstract has it."""
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "USE":
                pins[name]["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(values) != 4:
                    raise SystemExit(f"{path}:{number}: unread RECT '{line.strip()}'")
                pins[name]["shapes"].append((layer, values))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef)
    lines = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}}} "
                     f"-pin_size {{{x1 - x0:.4f} {y1 - y0:.4f}}} -placed_status")
    if not lines:
        raise SystemExit(f"no signal pin in {arguments.lef}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} signal pins from {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

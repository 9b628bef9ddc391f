import argparse
import re
import sys


def read_outline(path):
    die, notches, straps, pitches = None, [], [], {}
    with open(path) as lines:
        for line in lines:
            kind, layer, *values = line.split()
            if kind == "pitch":
                pitches[layer] = float(values[0])
                continue
            box = tuple(float(value) for value in values)
            if kind == "die":
                die = box
            elif kind == "notch":
                notches.append(box)
            elif kind == "strap":
                straps.append((layer, box))
    return die, notches, straps, pitches


def read_pins(text):
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((name, use, layer, tuple(float(value) for value in words[1:5])))
    return pins


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region(keep, cut):
    # the union of keep less the union of cut, as few rectangles on a grid of their edges
    xs = sorted({box[index] for box in keep + cut for index in (0, 2)})
    ys = sorted({box[index] for box in keep + cut for index in (1, 3)})
    open_rects, done = {}, []
    for y0, y1 in zip(ys, ys[1:]):
        runs, start = [], None
        ym = (y0 + y1) / 2
        for x0, x1 in zip(xs, xs[1:]):
            xm = (x0 + x1) / 2
            filled = any(inside(box, xm, ym) for box in keep) and not any(inside(box, xm, ym) for box in cut)
            if filled and start is None:
                start = x0
            if not filled and start is not None:
                runs.append((start, x0))
                start = None
        if start is not None:
            runs.append((start, xs[-1]))
        grown = {}
        for run in runs:
            grown[run] = open_rects.pop(run, y0)
        done.extend((x0, bottom, x1, y0) for (x0, x1), bottom in open_rects.items())
        open_rects = grown
    done.extend((x0, bottom, x1, ys[-1]) for (x0, x1), bottom in open_rects.items())
    return sorted(done, key=lambda box: (box[1], box[0]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Give a block's abstract its outline and obstructions.")
    parser.add_argument("--lef", required=True, help="abstract with pins, as the router writes it")
    parser.add_argument("--outline", required=True, help="die, notch, straps and pitches from the database")
    parser.add_argument("--layers", nargs="+", required=True, help="signal layers, blocked over the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    die, notches, straps, pitches = read_outline(args.outline)
    if die is None or len(notches) != 1:
        sys.exit(f"{args.outline}: expected the die and one notch, found {len(notches)} notches")
    notch = notches[0]
    footprint = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
    pins = read_pins(text)

    # a pin on a blocked layer keeps one pitch of clearance, or the top's router finds no access to it
    obstructions = []
    for layer in args.layers:
        pitch = pitches[layer]
        cut = [(box[0] - pitch, box[1] - pitch, box[2] + pitch, box[3] + pitch)
               for _, use, pin_layer, box in pins if pin_layer == layer]
        obstructions += [(layer, box) for box in region(footprint, cut)]
    obstructions += straps

    # the L as overlap shapes, so that a top can place into the notch. They come last, because a reader
    # without an OVERLAP layer stops at them and would lose the obstructions that followed.
    obstructions += [("OVERLAP", box) for box in footprint]

    # no pin in the notch, no pin under an obstruction of its layer, and the notch free on every layer
    faults = [f"pin {name} in the notch" for name, _, _, pin in pins if overlaps(pin, notch)]
    faults += [f"pin {name} under an obstruction on {layer}" for name, _, layer, pin in pins
               for obs_layer, box in obstructions if obs_layer == layer and overlaps(pin, box)]
    faults += [f"obstruction on {layer} over the notch: {box}" for layer, box in obstructions if overlaps(box, notch)]
    if faults:
        sys.exit("\n".join(faults))

    body = ["  OBS"]
    for layer in dict.fromkeys(layer for layer, _ in obstructions):
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;"
                 for obs_layer, box in obstructions if obs_layer == layer]
    body.append("  END")
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(body) + "\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"{args.lef}: expected one OBS section, found {count}")
    open(args.out, "w").write(text)

    counts = {}
    for layer, _ in obstructions:
        counts[layer] = counts.get(layer, 0) + 1
    print(f"{args.out}: {len(pins)} pin shapes, notch {notch[0]:.3f} {notch[1]:.3f} {notch[2]:.3f} {notch[3]:.3f} free on every layer, "
          + ", ".join(f"{layer} {count}" for layer, count in counts.items()) + " obstruction rectangles")


if __name__ == "__main__":
    main()

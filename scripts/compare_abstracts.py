#!/usr/bin/env python3

import argparse
import collections
import sys
from decimal import Decimal, InvalidOperation

OUTLINE_LAYER = "OVERLAP"
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}


class LefError(Exception):
    pass


def number_text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    layer, kind, mask, values = shape
    words = [layer, kind] + (["MASK", mask] if mask else []) + [number_text(value) for value in values]
    return " ".join(words)


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def box_text(box):
    return " ".join(number_text(value) for value in box)


# tokens

def read_tokens(path):
    tokens = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            position = 0
            while position < len(line):
                character = line[position]
                if character.isspace():
                    position += 1
                elif character == "#":
                    break
                elif character == '"':
                    end = line.find('"', position + 1)
                    if end < 0:
                        raise LefError(f"line {number}: unterminated string")
                    tokens.append((line[position:end + 1], number))
                    position = end + 1
                else:
                    end = position
                    while end < len(line) and not line[end].isspace() and line[end] != ";":
                        end += 1
                    if end == position:
                        end += 1
                    tokens.append((line[position:end], number))
                    position = end
    return tokens


class Reader:
    def __init__(self, path):
        self.tokens = read_tokens(path)
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def word(self):
        if self.index >= len(self.tokens):
            raise LefError("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def statement(self):
        line = self.line()
        words = []
        while True:
            word = self.word()
            if word == ";":
                if not words:
                    raise LefError(f"line {line}: empty statement")
                return words
            words.append(word)

    def end(self, name):
        line = self.line()
        words = [self.word(), self.word()]
        if words != ["END", name]:
            raise LefError(f"line {line}: expected END {name}, found {' '.join(words)}")


# abstract

class Lef:
    def __init__(self, path):
        self.path = path
        self.database_units = None
        self.macros = {}
        reader = Reader(path)
        while reader.peek() is not None:
            line = reader.line()
            keyword = reader.word()
            if keyword in HEADER_STATEMENTS:
                reader.statement()
            elif keyword == "UNITS":
                self.read_units(reader)
            elif keyword == "MACRO":
                name = reader.word()
                if name in self.macros:
                    raise LefError(f"line {line}: MACRO {name} a second time")
                self.macros[name] = Macro(name, reader, self)
            elif keyword == "END" and reader.peek() == "LIBRARY":
                reader.word()
                if reader.peek() is not None:
                    raise LefError(f"line {reader.line()}: text after END LIBRARY")
            else:
                raise LefError(f"line {line}: unknown statement {keyword}")
        if self.database_units is None:
            raise LefError("no DATABASE MICRONS in UNITS")

    def read_units(self, reader):
        while reader.peek() != "END":
            line = reader.line()
            words = reader.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                self.database_units = self.decimal(words[2], line, on_grid=False)
                if self.database_units <= 0 or self.database_units != self.database_units.to_integral_value():
                    raise LefError(f"line {line}: DATABASE MICRONS {words[2]}")
        reader.end("UNITS")

    def decimal(self, word, line, on_grid=True):
        try:
            value = Decimal(word)
        except InvalidOperation:
            raise LefError(f"line {line}: {word} is not a number")
        if on_grid:
            if self.database_units is None:
                raise LefError(f"line {line}: coordinate before UNITS")
            scaled = value * self.database_units
            if scaled != scaled.to_integral_value():
                raise LefError(f"line {line}: {word} is off the grid of {self.database_units} units a micron")
        return value


class Macro:
    def __init__(self, name, reader, lef):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = collections.defaultdict(list)
        self.lef = lef
        while True:
            line = reader.line()
            keyword = reader.word()
            if keyword == "END":
                ending = reader.word()
                if ending != name:
                    raise LefError(f"line {line}: expected END {name}, found END {ending}")
                break
            if keyword in MACRO_STATEMENTS:
                if keyword in self.statements:
                    raise LefError(f"line {line}: {keyword} a second time in MACRO {name}")
                self.statements[keyword] = self.values(reader.statement())
            elif keyword == "PIN":
                pin = reader.word()
                if pin in self.pins:
                    raise LefError(f"line {line}: PIN {pin} a second time")
                self.pins[pin] = Pin(pin, reader, lef)
            elif keyword == "OBS":
                self.read_obstructions(reader)
            else:
                raise LefError(f"line {line}: unknown statement {keyword} in MACRO {name}")

        size = self.statements.get("SIZE")
        if size is None or len(size) != 3 or size[1] != "BY":
            raise LefError(f"MACRO {name}: no SIZE w BY h")
        origin = self.statements.get("ORIGIN", (Decimal(0), Decimal(0)))
        if len(origin) != 2:
            raise LefError(f"MACRO {name}: ORIGIN needs two numbers")
        self.box = (-origin[0], -origin[1], size[0] - origin[0], size[2] - origin[1])

    def values(self, words):
        values = []
        for word in words:
            try:
                values.append(Decimal(word))
            except InvalidOperation:
                values.append(word)
        return tuple(values)

    def read_obstructions(self, reader):
        layer = None
        while True:
            line = reader.line()
            if reader.peek() == "END":
                reader.word()
                return
            words = reader.statement()
            if words[0] == "LAYER":
                if len(words) != 2:
                    raise LefError(f"line {line}: LAYER with options in OBS: {' '.join(words)}")
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"line {line}: {words[0]} before LAYER in OBS")
                self.obstructions[layer].append(read_shape(layer, words, line, self.lef))
            else:
                raise LefError(f"line {line}: unknown statement {words[0]} in OBS")


class Pin:
    def __init__(self, name, reader, lef):
        self.name = name
        self.attributes = {}
        self.ports = []
        while True:
            line = reader.line()
            keyword = reader.peek()
            if keyword == "END":
                reader.end(name)
                return
            if keyword == "PORT":
                reader.word()
                self.ports.append(read_port(reader, name, lef))
                continue
            words = reader.statement()
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                if words[0] in self.attributes:
                    raise LefError(f"line {line}: {words[0]} a second time in PIN {name}")
                self.attributes[words[0]] = " ".join(words[1:])
            else:
                raise LefError(f"line {line}: unknown statement {words[0]} in PIN {name}")


def read_port(reader, pin, lef):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        if reader.peek() == "END":
            reader.word()
            return tuple(sorted(shapes))
        words = reader.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {words[0]} before LAYER in PIN {pin}")
            shapes.append(read_shape(layer, words, line, lef))
        else:
            raise LefError(f"line {line}: unknown statement {words[0]} in a PORT of PIN {pin}")


def read_shape(layer, words, line, lef):
    kind, values = words[0], words[1:]
    mask = None
    if values[:1] == ["MASK"]:
        mask, values = values[1], values[2:]
    if values[:1] == ["ITERATE"]:
        raise LefError(f"line {line}: {kind} ITERATE is not read")
    numbers = tuple(lef.decimal(value, line) for value in values)
    if kind == "RECT":
        if len(numbers) != 4:
            raise LefError(f"line {line}: RECT needs four numbers")
        x0, y0, x1, y1 = numbers
        numbers = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif len(numbers) < 6 or len(numbers) % 2:
        raise LefError(f"line {line}: POLYGON needs three points or more")
    return (layer, kind, mask, numbers)


# regions, as maximal horizontal strips of x intervals

def spans_at(shape, y):
    _, kind, _, values = shape
    if kind == "RECT":
        return [(values[0], values[2])] if values[1] < y < values[3] else []
    points = list(zip(values[0::2], values[1::2]))
    crossings = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax != bx and ay != by:
            raise LefError(f"POLYGON on {shape[0]} is not rectilinear")
        if ax == bx and min(ay, by) < y < max(ay, by):
            crossings.append(ax)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def covered(spans, x):
    return any(low < x < high for low, high in spans)


def combine(first, second, keep):
    edges = set()
    for shape in first + second:
        values = shape[3]
        edges.update(values[1::2])
    edges = sorted(edges)
    strips = []
    for y0, y1 in zip(edges, edges[1:]):
        middle = (y0 + y1) / 2
        first_spans = [span for shape in first for span in spans_at(shape, middle)]
        second_spans = [span for shape in second for span in spans_at(shape, middle)]
        xs = sorted({x for span in first_spans + second_spans for x in span})
        intervals = []
        for x0, x1 in zip(xs, xs[1:]):
            center = (x0 + x1) / 2
            if keep(covered(first_spans, center), covered(second_spans, center)):
                if intervals and intervals[-1][1] == x0:
                    intervals[-1] = (intervals[-1][0], x1)
                else:
                    intervals.append((x0, x1))
        intervals = tuple(intervals)
        if not intervals:
            continue
        if strips and strips[-1][1] == y0 and strips[-1][2] == intervals:
            strips[-1] = (strips[-1][0], y1, intervals)
        else:
            strips.append((y0, y1, intervals))
    return strips


def region(shapes):
    return combine(shapes, [], lambda inside, _: inside)


def rectangles(strips):
    return [(x0, y0, x1, y1) for y0, y1, intervals in strips for x0, x1 in intervals]


def area(strips):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rectangles(strips))


def strips_text(strips, limit=2):
    boxes = rectangles(strips)
    text = ", ".join(box_text(box) for box in boxes[:limit])
    if len(boxes) > limit:
        text += f" and {len(boxes) - limit} more"
    return text


def box_shape(box):
    return ("", "RECT", None, box)


# comparison

class Comparison:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, item, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {item}: {', '.join(faults)}")
        else:
            self.passed += 1
            print(f"PASS {item}: {detail}")

    def fail(self, item, fault):
        self.result(item, [fault], "")


def statement_text(values):
    if values is None:
        return "not stated"
    return " ".join(number_text(value) if isinstance(value, Decimal) else value for value in values)


def compare_statements(comparison, reference, new):
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        ref_value = reference.statements.get(keyword)
        new_value = new.statements.get(keyword)
        if keyword == "ORIGIN":
            ref_value = ref_value or (Decimal(0), Decimal(0))
            new_value = new_value or (Decimal(0), Decimal(0))
        faults = []
        if ref_value != new_value:
            faults.append(f"{statement_text(ref_value)} in ref, {statement_text(new_value)} in new")
        comparison.result(keyword.lower(), faults, f"{statement_text(ref_value)} in both")


def compare_outline(comparison, reference, new):
    outlines = {}
    faults = []
    for side, macro in (("ref", reference), ("new", new)):
        shapes = macro.obstructions.get(OUTLINE_LAYER, [])
        outlines[side] = region(shapes)
        if not shapes:
            faults.append(f"no {OUTLINE_LAYER} shapes in {side}")
            continue
        beyond = combine(shapes, [box_shape(macro.box)], lambda inside, in_box: inside and not in_box)
        if beyond:
            faults.append(f"{OUTLINE_LAYER} beyond SIZE in {side} at {strips_text(beyond)}")
    only_ref = combine(reference.obstructions.get(OUTLINE_LAYER, []), new.obstructions.get(OUTLINE_LAYER, []),
                       lambda in_ref, in_new: in_ref and not in_new)
    only_new = combine(reference.obstructions.get(OUTLINE_LAYER, []), new.obstructions.get(OUTLINE_LAYER, []),
                       lambda in_ref, in_new: in_new and not in_ref)
    if only_ref or only_new:
        faults.append(region_difference(only_ref, only_new))
    notch = combine([box_shape(reference.box)], reference.obstructions.get(OUTLINE_LAYER, []),
                    lambda in_box, inside: in_box and not inside)
    shape = f"{len(rectangles(outlines['ref']))} {OUTLINE_LAYER} rectangles"
    notch_text = f"notch {strips_text(notch, 4)}" if notch else "no notch"
    comparison.result("outline", faults, f"{shape}, {notch_text}, in both")
    return not faults


def region_difference(only_ref, only_new):
    parts = []
    if only_ref:
        parts.append(f"{number_text(area(only_ref))} um2 only in ref at {strips_text(only_ref)}")
    if only_new:
        parts.append(f"{number_text(area(only_new))} um2 only in new at {strips_text(only_new)}")
    return ", ".join(parts)


def compare_obstructions(comparison, reference, new, outline_layers):
    layers = list(dict.fromkeys(list(reference.obstructions) + list(new.obstructions)))
    for layer in outline_layers:
        if layer not in layers:
            layers.append(layer)
    for layer in layers:
        if layer == OUTLINE_LAYER:
            continue
        ref_shapes = reference.obstructions.get(layer, [])
        new_shapes = new.obstructions.get(layer, [])
        faults = []
        if layer in outline_layers:
            if not ref_shapes:
                faults.append("none in ref")
            only_ref = combine(ref_shapes, new_shapes, lambda in_ref, in_new: in_ref and not in_new)
            only_new = combine(ref_shapes, new_shapes, lambda in_ref, in_new: in_new and not in_ref)
            if only_ref or only_new:
                faults.append(region_difference(only_ref, only_new))
            detail = f"same region, {counted(len(rectangles(region(ref_shapes))), 'rectangle')}, in both"
        else:
            detail = f"layout-internal, {len(ref_shapes)} rectangles in ref and {len(new_shapes)} in new, inside the outline"
        for side, macro, shapes in (("ref", reference, ref_shapes), ("new", new, new_shapes)):
            outside = combine(shapes, macro.obstructions.get(OUTLINE_LAYER, []), lambda inside, in_l: inside and not in_l)
            if outside:
                faults.append(f"{number_text(area(outside))} um2 outside the outline in {side} at {strips_text(outside)}")
        comparison.result(f"obstruction {layer}", faults, detail)


def shapes_text(shapes, limit=3):
    texts = [shape_text(shape) for shape in sorted(shapes.elements())]
    text = ", ".join(texts[:limit])
    if len(texts) > limit:
        text += f" and {len(texts) - limit} more"
    return text


def compare_pins(comparison, reference, new):
    ref_names = set(reference.pins)
    new_names = set(new.pins)
    faults = []
    if ref_names - new_names:
        faults.append(f"{len(ref_names - new_names)} only in ref ({' '.join(sorted(ref_names - new_names)[:5])})")
    if new_names - ref_names:
        faults.append(f"{len(new_names - ref_names)} only in new ({' '.join(sorted(new_names - ref_names)[:5])})")
    comparison.result("pin names", faults, f"{len(ref_names)} pins in both")

    for name in sorted(ref_names & new_names):
        ref_pin, new_pin = reference.pins[name], new.pins[name]
        faults = []
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            ref_value = ref_pin.attributes.get(keyword, "not stated")
            new_value = new_pin.attributes.get(keyword, "not stated")
            if ref_value != new_value:
                faults.append(f"{keyword} {ref_value} in ref, {new_value} in new")
        ref_shapes = collections.Counter(shape for port in ref_pin.ports for shape in port)
        new_shapes = collections.Counter(shape for port in new_pin.ports for shape in port)
        if not ref_shapes:
            faults.append("no shapes in ref")
        if ref_shapes != new_shapes:
            parts = []
            if ref_shapes - new_shapes:
                parts.append(f"{shapes_text(ref_shapes - new_shapes)} only in ref")
            if new_shapes - ref_shapes:
                parts.append(f"{shapes_text(new_shapes - ref_shapes)} only in new")
            faults.append(", ".join(parts))
        elif sorted(ref_pin.ports) != sorted(new_pin.ports):
            faults.append(f"same shapes in other ports, {len(ref_pin.ports)} ports in ref and {len(new_pin.ports)} in new")
        attributes = " ".join(ref_pin.attributes.get(keyword, "-") for keyword in ("DIRECTION", "USE"))
        comparison.result(f"pin {name}", faults,
                          f"{attributes}, {counted(sum(ref_shapes.values()), 'shape')} in {counted(len(ref_pin.ports), 'port')}")


def main():
    parser = argparse.ArgumentParser(description="Compare the footprint and pins of two abstracts of a block.")
    parser.add_argument("--ref", required=True, help="abstract of the released block")
    parser.add_argument("--new", required=True, help="abstract that must take its place")
    parser.add_argument("--macro", help="macro to compare, by default the only one in --ref")
    parser.add_argument("--outline-layers", nargs="+", required=True,
                        help="layers whose obstructions state the outline to the top and are compared as regions")
    arguments = parser.parse_args()

    comparison = Comparison()
    abstracts = {}
    for side, path in (("ref", arguments.ref), ("new", arguments.new)):
        try:
            abstracts[side] = Lef(path)
        except (OSError, ValueError, LefError, IndexError) as error:
            comparison.fail(f"read {side}", f"{path}: {error}")
    if comparison.failed:
        return 1
    print(f"abstracts: ref {arguments.ref}, new {arguments.new}")

    reference, new = abstracts["ref"], abstracts["new"]
    faults = []
    if reference.database_units != new.database_units:
        faults.append(f"DATABASE MICRONS {reference.database_units} in ref, {new.database_units} in new")
    comparison.result("units", faults, f"DATABASE MICRONS {reference.database_units} in both")

    name = arguments.macro
    if name is None:
        if len(reference.macros) != 1:
            comparison.fail("macro", f"ref holds {len(reference.macros)} macros, name one with --macro")
            return 1
        name = next(iter(reference.macros))
    missing = [side for side in ("ref", "new") if name not in abstracts[side].macros]
    if missing:
        comparison.fail("macro", f"no MACRO {name} in {' and '.join(missing)}")
        return 1
    comparison.result("macro", [], f"{name} in both")
    reference, new = reference.macros[name], new.macros[name]

    try:
        compare_statements(comparison, reference, new)
        compare_outline(comparison, reference, new)
        compare_obstructions(comparison, reference, new, arguments.outline_layers)
        compare_pins(comparison, reference, new)
    except LefError as error:
        comparison.fail("shapes", str(error))

    print(f"{comparison.passed} passed, {comparison.failed} failed")
    return 1 if comparison.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# ten points above the sizing for scan flops, taps, the scan enable tree and repair
PLACED_UTILIZATION_LIMIT = 0.62
ASPECT = 1.4
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
SHARE_TOLERANCE = 0.01
WINDOW_SHARE_LIMIT = 0.15
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|fakeram)")


class Lef:
    def __init__(self, paths):
        self.layers = []
        self.macros = {}
        self.row_height = None
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            site = re.search(r"^SITE \S+\s*\n.*?SIZE [\d.]+ BY ([\d.]+)", text, re.M | re.S)
            if site:
                self.row_height = float(site.group(1))
            for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
                if re.search(r"TYPE ROUTING", body):
                    self.layers.append(name)
            for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                pins = {}
                for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                    direction = re.search(r"DIRECTION (\w+)", pin_body)
                    use = re.search(r"USE (\w+)", pin_body)
                    rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                    pins[pin] = {
                        "direction": direction.group(1) if direction else "INPUT",
                        "use": use.group(1) if use else "SIGNAL",
                        "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                    }
                self.macros[name] = {
                    "size": (float(size.group(1)), float(size.group(2))),
                    "block": bool(re.search(r"CLASS BLOCK", body)),
                    "pins": pins,
                }

    def area(self, master):
        width, height = self.macros[master]["size"]
        return width * height

    def is_output(self, master, pin):
        return self.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def inputs(self, master):
        return [pin for pin, info in self.macros[master]["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components[words[0]] = {
                "master": words[1],
                "location": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.pins[words[0]] = {
                "direction": direction.group(1) if direction else None,
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
            }
        self.placement_blockages = []
        self.layer_blockages = {}
        for statement in self.section(text, "BLOCKAGES"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rect:
                continue
            box = tuple(int(v) / self.dbu for v in rect.groups())
            layer = re.match(r"LAYER (\S+)", statement)
            if layer:
                self.layer_blockages.setdefault(layer.group(1), []).append(box)
            elif statement.startswith("PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
                self.placement_blockages.append(box)
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            kind = re.search(r"\+ TYPE (\w+)", statement)
            self.regions[statement.split()[0]] = {
                "boxes": [tuple(int(v) / self.dbu for v in box) for box in boxes],
                "type": kind.group(1) if kind else None,
                "members": [],
            }
        for statement in self.section(text, "GROUPS"):
            region = re.search(r"\+ REGION (\S+)", statement)
            members = statement.split("+")[0].split()[1:]
            if region and region.group(1) in self.regions:
                self.regions[region.group(1)]["members"].extend(members)
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[0]
            body = statement.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        statements = []
        for chunk in match.group(1).split(";"):
            chunk = " ".join(chunk.split())
            if chunk.startswith("- "):
                statements.append(chunk[2:])
        return statements


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def read_settings(folder):
    settings = {}
    for path in glob.glob(os.path.join(folder, "*.tcl")):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, lef, layout, netlist, settings):
        self.lef = lef
        self.layout = layout
        self.netlist = netlist
        self.settings = settings
        self.results = []

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))

    def run(self, name, check):
        try:
            check()
        except Exception as error:  # a check that cannot run fails
            self.record(name, False, "could not be checked (%s: %s)" % (type(error).__name__, error))

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.lef.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    # outline
    def outline(self):
        rows = self.layout.rows
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + self.lef.row_height)
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        corner = [b for b in self.layout.placement_blockages
                  if b[2] >= self.core[2] - 1e-3 and b[3] >= self.core[3] - 1e-3]
        if not corner:
            raise ValueError("no placement blockage at the northeast corner")
        blockage = corner[0]
        self.notch = (max(blockage[0], self.core[0]), max(blockage[1], self.core[1]), self.core[2], self.core[3])
        notch_width = self.notch[2] - self.notch[0]
        notch_height = self.notch[3] - self.notch[1]
        self.core_area = width * height - notch_width * notch_height
        aspect = width / height
        shares = (notch_width / width, notch_height / height)
        passed = (abs(aspect - ASPECT) <= ASPECT * SHARE_TOLERANCE
                  and abs(shares[0] - NOTCH_WIDTH_SHARE) <= SHARE_TOLERANCE
                  and abs(shares[1] - NOTCH_HEIGHT_SHARE) <= SHARE_TOLERANCE)
        self.record("outline", passed,
                    "core %.3f x %.3f um (aspect %.3f, target %.2f), notch %.3f x %.3f um (%.3f W x %.3f H, target %.2f x %.2f)"
                    % (width, height, aspect, ASPECT, notch_width, notch_height, shares[0], shares[1],
                       NOTCH_WIDTH_SHARE, NOTCH_HEIGHT_SHARE))

    # utilization over the L-shaped core
    def utilization(self):
        synthesized = 0.0
        for master, count in self.netlist.items():
            synthesized += self.lef.area(master) * count
        placed = 0.0
        for component in self.layout.components.values():
            if not PHYSICAL_ONLY.match(component["master"]):
                placed += self.lef.area(component["master"])
        sizing = synthesized / self.core_area
        final = placed / self.core_area
        passed = abs(sizing - UTILIZATION) <= UTILIZATION_TOLERANCE and final <= PLACED_UTILIZATION_LIMIT
        self.record("utilization", passed,
                    "synthesized netlist %.2f%% of the %.1f um2 L-shaped core (target %.0f%% +- %.0f), placed %.2f%% (limit %.0f%%)"
                    % (100 * sizing, self.core_area, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE,
                       100 * final, 100 * PLACED_UTILIZATION_LIMIT))

    # notch keep-out
    def notch_keepout(self):
        die = self.layout.die
        keepout = (self.notch[0], self.notch[1], die[2], die[3])
        faults = []
        if not any(covers(b, keepout) for b in self.layout.placement_blockages):
            faults.append("no placement blockage over the whole notch")
        # the routing blockages may start one site above the notch's lower edge, over the last rail
        for layer in self.lef.layers:
            if not any(covers(b, keepout, slack=0.06) for b in self.layout.layer_blockages.get(layer, [])):
                faults.append("no %s blockage over the notch" % layer)
        rows = [r for r in self.layout.rows if overlaps((r[0], r[1], r[0] + r[2], r[1] + self.lef.row_height), keepout)]
        if rows:
            faults.append("%d rows reach into the notch" % len(rows))
        cells = [n for n, c in self.layout.components.items() if c["location"] and overlaps(self.box(n), keepout)]
        if cells:
            faults.append("%d cells in the notch, such as %s" % (len(cells), cells[0]))
        self.record("notch", not faults, "; ".join(faults) or
                    "placement and %d routing layers blocked over %.3f %.3f %.3f %.3f um, no row or cell inside"
                    % (len(self.lef.layers), *keepout))

    # macros: pin edges face their channel
    def pin_edge(self, name):
        component = self.layout.components[name]
        width = self.lef.macros[component["master"]]["size"][0]
        rect = self.lef.macros[component["master"]]["pins"]["clk"]["rect"]
        west = (rect[0] + rect[2]) / 2 < width / 2
        orient = component["orient"]
        if orient in ("N", "FS"):
            return "west" if west else "east"
        if orient in ("S", "FN"):
            return "east" if west else "west"
        return "north or south"

    def macros(self):
        faults = []
        details = []
        pairs = {}
        for name, component in self.layout.components.items():
            master = component["master"]
            if master == "fakeram_256x128":
                match = re.search(r"(even|odd)\d", name)
                key = "channel E" if match and match.group(1) == "even" else "channel O"
            elif master == "fakeram_256x64":
                key = "channel P"
            else:
                continue
            pairs.setdefault(key, []).append(name)
            if abs(self.box(name)[1] - self.core[1]) > 0.1:
                faults.append("%s is not on the south edge" % name)
        for key in ("channel E", "channel O", "channel P"):
            names = sorted(pairs.get(key, []), key=lambda n: self.box(n)[0])
            if len(names) != 2:
                faults.append("%s has %d banks" % (key, len(names)))
                continue
            west, east = names
            gap = self.box(east)[0] - self.box(west)[2]
            for name, wanted in ((west, "east"), (east, "west")):
                edge = self.pin_edge(name)
                if edge != wanted:
                    faults.append("%s (%s) has its pins %s, away from %s" % (name, self.layout.components[name]["orient"], edge, key))
            if gap <= 0:
                faults.append("%s is closed" % key)
            details.append("%s %.2f um wide between %s and %s" % (key, gap, west, east))
            if key == "channel P":
                self.channel_p = (self.box(west)[2], self.box(east)[0])
        self.acoustic_top = max((self.box(n)[3] for k in ("channel E", "channel O") for n in pairs.get(k, [])), default=None)
        self.record("macros", not faults, "; ".join(faults) or ", ".join(details))

    # pin sides
    def side(self, location):
        x, y = location
        die = self.layout.die
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def pins(self):
        faults = []
        counts = {}
        groups = [
            ("acoustic", re.compile(r"^ac_"), "west", lambda x, y: y > self.acoustic_top),
            ("clock and reset", re.compile(r"^(clk|rst_n)$"), "west", lambda x, y: y > self.acoustic_top),
            ("persistence", re.compile(r"^(pi_|po_)"), "south", lambda x, y: self.channel_p[0] <= x <= self.channel_p[1]),
            ("AHB", re.compile(r"^(h|irq$)"), "north", lambda x, y: x < self.notch[0]),
            ("scan and test", re.compile(r"^(scan_|test_mode$)"), "north", lambda x, y: x < self.notch[0]),
        ]
        top = layer_index(TOP_SIGNAL_LAYER)
        for name, pin in self.layout.pins.items():
            if name in ("VDD", "VSS"):
                if pin["layer"] != SUPPLY_PIN_LAYER:
                    faults.append("%s is on %s" % (name, pin["layer"]))
                continue
            if pin["location"] is None:
                faults.append("%s is not placed" % name)
                continue
            if (layer_index(pin["layer"]) or 99) > top:
                faults.append("%s is on %s" % (name, pin["layer"]))
            for group, pattern, side, where in groups:
                if pattern.match(name):
                    counts[group] = counts.get(group, 0) + 1
                    if self.side(pin["location"]) != side or not where(*pin["location"]):
                        faults.append("%s at %.2f %.2f is not where the %s pins go" % (name, *pin["location"], group))
                    break
            else:
                faults.append("%s belongs to no pin group" % name)
        for group, *_ in groups:
            if group not in counts:
                faults.append("no %s pins" % group)
        self.record("pins", not faults, "; ".join(faults[:5]) or
                    ", ".join("%s %d" % item for item in counts.items()) + ", all on their edges")

    # scan chains
    def connectivity(self):
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in self.layout.nets.items():
            for component, pin in terminals:
                if component == "PIN":
                    if self.layout.pins[pin]["direction"] == "OUTPUT":
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.layout.components[component]["master"]
                self.pin_net[(component, pin)] = net
                if self.lef.is_output(master, pin):
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def clock_of(self, component, pin):
        net = self.pin_net.get((component, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.layout.components[source]["master"]
            if master.startswith("ICG"):
                net = self.pin_net.get((source, "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None

    def first_stage(self, flop, domains):
        own = domains[flop]
        nets = [self.pin_net.get((flop, "D"))]
        seen = set()
        for _ in range(4):
            following = []
            for net in nets:
                if net is None or net in seen or net not in self.driver:
                    continue
                seen.add(net)
                source, _pin = self.driver[net]
                if source == "PIN":
                    continue
                if source in domains:
                    if domains[source] != own:
                        return True
                    continue
                master = self.layout.components[source]["master"]
                following.extend(self.pin_net.get((source, p)) for p in self.lef.inputs(master))
            nets = following
        return False

    # the flop whose SI a net reaches through buffers and inverters, or the chain's scan_out
    def next_in_chain(self, net, index, flops):
        reached = []
        nets = [net]
        for _ in range(8):
            following = []
            for net in nets:
                for component, pin in self.loads.get(net, []):
                    if (component, pin) == ("PIN", "scan_out[%d]" % index):
                        return None, True
                    if pin == "SI" and component in flops:
                        reached.append(component)
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", self.layout.components[component]["master"]):
                        following.append(self.pin_net.get((component, "Y")))
            nets = following
        return (reached[0] if len(reached) == 1 else None), False

    def chains(self):
        self.connectivity()
        flops = {n for n, c in self.layout.components.items() if c["master"].startswith("SDFH")}
        domains = {}
        for name, component in self.layout.components.items():
            if SEQUENTIAL.match(component["master"]):
                domains[name] = self.clock_of(name, "clk" if component["master"].startswith("fakeram") else "CLK")
        faults = []
        details = []
        chained = set()
        clocks = []
        for index in range(len(CHAIN_CLOCKS)):
            port = "scan_in[%d]" % index
            if port not in self.layout.pins:
                faults.append("no port %s" % port)
                continue
            net = self.layout.pins[port]["net"]
            chain = []
            ended = False
            for _ in range(len(flops) + 1):
                step, ended = self.next_in_chain(net, index, flops)
                if ended or step is None:
                    break
                chain.append(step)
                net = self.pin_net.get((step, "QN"))
            if not ended or not chain:
                faults.append("chain %d does not reach scan_out[%d]" % (index, index))
                continue
            chained.update(chain)
            chain_clocks = {domains.get(flop) for flop in chain}
            if len(chain_clocks) != 1:
                faults.append("chain %d mixes clocks %s" % (index, sorted(str(c) for c in chain_clocks)))
                continue
            clocks.append(chain_clocks.pop())
            if self.first_stage(chain[-1], domains):
                faults.append("chain %d ends on %s, the first stage of a crossing" % (index, chain[-1]))
            details.append("%d:%s:%d" % (index, clocks[-1], len(chain)))
        if sorted(clocks) != sorted(CHAIN_CLOCKS) and not faults:
            faults.append("chain clocks %s, wanted %s" % (clocks, CHAIN_CLOCKS))
        if flops - chained:
            faults.append("%d scan flops in no chain, such as %s" % (len(flops - chained), sorted(flops - chained)[0]))
        enables = 0
        for flop in flops:
            net = self.pin_net.get((flop, "SE"))
            for _ in range(16):
                if net is None or net not in self.driver:
                    break
                source, pin = self.driver[net]
                if source == "PIN":
                    break
                net = self.pin_net.get((source, "A"))
            if net is None or self.driver.get(net) != ("PIN", "scan_en"):
                enables += 1
        if enables:
            faults.append("%d scan flops without scan_en" % enables)
        self.record("chains", not faults, "; ".join(faults[:5]) or
                    "%d chains (chain:clock:flops %s), every scan flop chained and on scan_en" % (len(clocks), " ".join(details)))

    # routing layers of the flow
    def layers(self):
        faults = []
        top = layer_index(TOP_SIGNAL_LAYER)
        for key in ("signal_layers", "clock_layers", "pin_layer_horizontal", "pin_layer_vertical"):
            value = self.settings.get(key)
            if value is None:
                faults.append("the flow sets no %s" % key)
                continue
            indexes = [layer_index(layer) for layer in value.split("-")]
            if None in indexes or min(indexes) < 1 or max(indexes) > top:
                faults.append("%s is %s" % (key, value))
        self.record("layers", not faults, "; ".join(faults) or
                    "signals %s, clocks %s, pins %s and %s, all within M1-%s"
                    % (self.settings["signal_layers"], self.settings["clock_layers"],
                       self.settings["pin_layer_horizontal"], self.settings["pin_layer_vertical"], TOP_SIGNAL_LAYER))

    # floorplan and scan settings of the flow
    def flow_settings(self):
        faults = []
        wanted = {"utilization": UTILIZATION, "aspect": ASPECT, "notch_width_share": NOTCH_WIDTH_SHARE,
                  "notch_height_share": NOTCH_HEIGHT_SHARE, "window_share_limit": WINDOW_SHARE_LIMIT}
        for key, value in wanted.items():
            if key not in self.settings or abs(float(self.settings[key]) - value) > 1e-9:
                faults.append("%s is %s, not %s" % (key, self.settings.get(key), value))
        if self.settings.get("chain_clocks", "").split() != CHAIN_CLOCKS:
            faults.append("chain_clocks is %s" % self.settings.get("chain_clocks"))
        self.record("settings", not faults, "; ".join(faults) or
                    "utilization, aspect, notch, window share and chain clocks as specified")

    # register-file fence
    def region(self):
        regions = self.layout.regions
        if len(regions) != 1:
            raise ValueError("%d regions" % len(regions))
        name, region = next(iter(regions.items()))
        if len(region["boxes"]) != 1:
            raise ValueError("region %s has %d boxes" % (name, len(region["boxes"])))
        fence = region["boxes"][0]
        share = (fence[2] - fence[0]) * (fence[3] - fence[1]) / self.core_area
        window = {n for n in self.layout.components if re.match(r"^u_win_rf[./]", n)}
        members = set(region["members"])
        faults = []
        if not window or window - members:
            faults.append("%d register-file cells outside the group" % len(window - members))
        outside = [n for n in members if self.layout.components[n]["location"] and not covers(fence, self.box(n), 1e-3)]
        if outside:
            faults.append("%d members outside the fence, such as %s" % (len(outside), outside[0]))
        if share > WINDOW_SHARE_LIMIT:
            faults.append("fence takes %.1f%% of the core" % (100 * share))
        self.record("region", not faults, "; ".join(faults) or
                    "%s %.3f %.3f %.3f %.3f um, %.1f%% of the core, %d cells" % (name, *fence, 100 * share, len(members)))


def read_netlist(path, lef):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+\\?\S+\s*\(", line)
            if match and match.group(1) in lef.macros:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise ValueError("no kit cells in %s" % path)
    return counts


def main():
    parser = argparse.ArgumentParser(description="placed layout and flow settings against the floorplan and scan targets")
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the outline")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--flow", required=True, help="folder of the flow's scripts")
    arguments = parser.parse_args()

    lef_folder = os.path.join(arguments.platform, "lef")
    lef = Lef([os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
              + sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
              + [os.path.join(lef_folder, "fakeram_256x128.lef"), os.path.join(lef_folder, "fakeram_256x64.lef")])
    checker = Checker(lef, Def(arguments.layout), read_netlist(arguments.netlist, lef), read_settings(arguments.flow))
    for name in ("outline", "utilization", "notch_keepout", "macros", "pins", "chains", "layers", "flow_settings", "region"):
        checker.run(name, getattr(checker, name))

    failed = sum(1 for _name, passed, _detail in checker.results if not passed)
    print("%d passed, %d failed" % (len(checker.results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import csv
import os
import sys

CORNER_NAMES = {"slow": "SS, 0.63 V, 100 C", "fast": "FF, 0.77 V, 0 C"}
FIGURES = {
    "setup": ("setup", max),
    "hold": ("hold", max),
    "output_max": ("clock to output, latest", max),
    "output_min": ("clock to output, earliest", min),
    "min_period": ("minimum period", max),
    "latency_min": ("clock tree, earliest", min),
    "latency_max": ("clock tree, latest", max),
}
UNTIMED = ("no load", "tied to ")
OWN_ONLY = {"min_period_sram"}


def read_table(path):
    rows = {}
    with open(path) as lines:
        for interface, port, clock, figure, value, sram, path_text in csv.reader(lines, delimiter="\t"):
            rows[(interface, port, figure)] = {
                "clock": clock,
                "value": None if value == "-" else float(value),
                "sram": sram == "1",
                "path": path_text,
            }
    return rows


def compare(mode, corner, own, model, limit, lines, sram_arcs, sram_paths):
    faults = []
    for key in [key for key in own if key[2] in OWN_ONLY]:
        row = own.pop(key)
        sram_paths.append(f"{mode} {corner} {key[1]}: {row['value']:.1f} ps, {row['path']}")
    interfaces = list(dict.fromkeys(key[0] for key in own))
    listed = set()
    lines.append(f"{mode} mode, {corner} corner ({CORNER_NAMES[corner]}), {corner} parasitics")
    lines.append("")
    lines.append(f"{'interface':<18}{'figure':<28}{'model ps':>10}{'own ps':>10}{'diff ps':>9}"
                 f"{'ports':>7}  {'worst port':<16}{'largest port diff':>18}  at port")
    for interface in interfaces:
        keys = [key for key in own if key[0] == interface]
        if any(key[2] == "paths" for key in keys):
            counts = [(key[1], int(own[key]["value"] or 0), int(model.get(key, {}).get("value") or 0)) for key in keys]
            timed = [port for port, own_paths, model_paths in counts if own_paths or model_paths]
            lines.append(f"{interface:<18}{'held by case analysis':<28}{'-':>10}{'-':>10}{'-':>9}{len(counts):>7}"
                         f"  {', '.join(port for port, _, _ in counts)}")
            if timed:
                faults.append(f"{mode} {corner} {interface}: paths from {', '.join(timed)}, which case analysis should hold")
            continue
        for figure in dict.fromkeys(key[2] for key in keys):
            name, pick = FIGURES[figure]
            pairs, untimed = [], []
            for key in keys:
                if key[2] != figure:
                    continue
                port = key[1]
                own_row, model_row = own[key], model.get(key)
                if model_row is None:
                    faults.append(f"{mode} {corner} {interface} {port} {figure}: not in the model's table")
                    continue
                if own_row["value"] is None and model_row["value"] is None and own_row["path"].startswith(UNTIMED):
                    untimed.append(f"{port} ({own_row['path']})")
                    continue
                if own_row["value"] is None or model_row["value"] is None:
                    faults.append(f"{mode} {corner} {interface} {port} {figure}: own {own_row['value']}, "
                                  f"model {model_row['value']}, {own_row['path']}")
                    continue
                pairs.append((port, model_row["value"], own_row["value"], own_row))
                if own_row["sram"] or model_row["sram"]:
                    sram_arcs.append(f"{mode} {corner} {port} {figure}: {own_row['path']}")
            if not pairs:
                faults.append(f"{mode} {corner} {interface} {figure}: no port has the figure")
                lines.append(f"{interface:<18}{name:<28}{'-':>10}{'-':>10}{'-':>9}{0:>7}")
                continue
            model_worst = pick(pairs, key=lambda pair: pair[1])
            own_worst = pick(pairs, key=lambda pair: pair[2])
            off = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
            difference = model_worst[1] - own_worst[2]
            lines.append(f"{interface:<18}{name:<28}{model_worst[1]:>10.1f}{own_worst[2]:>10.1f}{difference:>+9.1f}"
                         f"{len(pairs):>7}  {own_worst[0]:<16}{off[1] - off[2]:>+18.1f}  {off[0]}")
            for port, model_value, own_value, _ in pairs:
                if abs(model_value - own_value) > limit:
                    faults.append(f"{mode} {corner} {interface} {port} {figure}: model {model_value:.1f} ps, "
                                  f"own {own_value:.1f} ps, {model_value - own_value:+.1f} ps")
            if untimed and interface not in listed:
                lines.append(f"{'':<18}  no path on either side: {', '.join(untimed)}")
                listed.add(interface)
    lines.append("")
    return faults


def port_clocks(path, lines):
    text = open(path).read() if os.path.exists(path) else ""
    wanted = [line for line in text.splitlines()
              if line.startswith(("insertion delay", "port registers", "PASS", "FAIL"))]
    lines.append("Clock insertion and port register skew (own clock check on the final layout, signed-off drivers)")
    lines.append("")
    lines += [f"  {line}" for line in wanted]
    lines.append("")
    faults = [line for line in wanted if line.startswith("FAIL")]
    for clock in ("clk", "hclk"):
        for label in ("insertion delay", "port registers"):
            if not any(line.startswith(f"{label} {clock} ") for line in wanted):
                faults.append(f"port clocks: no '{label}' line for {clock} in {path}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the ports' timing in the block's models with its own timing.")
    parser.add_argument("--tables", required=True, help="folder of own_MODE_CORNER.tsv and model_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--port-clocks", required=True, help="output of the port clock check")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        "Port timing of the models against the block's own timing",
        "",
        "Model: each Liberty view as the only cell of a one-instance top in OpenROAD, clocks propagated,",
        "with the top's 5% cell derates, which the model's delay arcs leave to the top. Own: the routed",
        "netlist with the same corner's SPEF and the constraints of the models, in OpenROAD. Both sides:",
        "each input at the slew that the signed-off BUFx4 driver gives it (without the driver's delay),",
        "6 fF on each output, external delays of 0 and no clock uncertainty. Setup and hold are the time",
        "before and after the clock edge at the clock port, and clock to output is from that edge. Worst",
        "figures are over the interface's ports, and a port fails if its own difference exceeds the limit.",
        "The minimum period is that of the paths inside the block with its derates and its 25 ps setup",
        "uncertainty, as the model states it. The clock tree delays run from the clock port to the earliest",
        "and latest register without derates, as the model gives them to the top's tree.",
        f"Limit {args.limit:g} ps.",
        "",
    ]
    faults, sram_arcs, sram_paths = [], [], []
    for mode in args.modes:
        for corner in args.corners:
            tables = [os.path.join(args.tables, f"{side}_{mode}_{corner}.tsv") for side in ("own", "model")]
            missing = [path for path in tables if not os.path.exists(path) or os.path.getsize(path) == 0]
            if missing:
                faults.append(f"{mode} {corner}: no table {', '.join(missing)}")
                continue
            faults += compare(mode, corner, *(read_table(path) for path in tables), args.limit, lines, sram_arcs, sram_paths)
    faults += port_clocks(args.port_clocks, lines)

    lines.append("SRAMs (typical-only views): figures above set by a path through an SRAM, which are estimates")
    lines.append("")
    lines += [f"  {arc}" for arc in sram_arcs] or ["  none"]
    lines.append("")
    lines.append("Minimum period of the paths into and out of the SRAMs alone, own timing")
    lines.append("")
    lines += [f"  {path}" for path in sram_paths] or ["  none"]
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or [f"PASS every figure within {args.limit:g} ps"]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

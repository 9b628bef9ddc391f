import argparse
import re
import sys
from pathlib import Path

FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]
PROCESS = {"slow": "SS", "fast": "FF"}
ALLOWED_WARNINGS = {"STA-1010"}


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


# figures and reference pins of one session, or None where it left no complete table
def read_session(base, verdict, label):
    log = base.with_suffix(".log")
    table = base.with_suffix(".tsv")
    if not log.exists():
        verdict(False, f"{label}: no log {log}")
        return None
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            problems.append(line)
        warning = re.match(r"^\[WARNING (\S+)\]", line)
        if warning and warning.group(1) not in ALLOWED_WARNINGS:
            problems.append(line)
    verdict(not problems, f"{label} log: " + (problems[0] if problems else "no error and no warning but " + ", ".join(sorted(ALLOWED_WARNINGS))))
    if not table.exists():
        verdict(False, f"{label}: no table {table}")
        return None
    figures, references, unparsed = {}, {}, []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "figure" and len(fields) == 5 and fields[1] in FIGURES and fields[3] in ("port", "internal"):
                figures[fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "reference" and len(fields) == 5:
                references.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
            else:
                unparsed.append(line)
        except ValueError:
            unparsed.append(line)
    missing = [name for name in FIGURES if name not in figures]
    verdict(not unparsed and not missing, f"{label} table: " + (f"unparsed line '{unparsed[0]}'" if unparsed else f"missing {', '.join(missing)}" if missing else f"{len(figures)} figures, reference pins of {', '.join(sorted(references))}"))
    if unparsed or missing:
        return None
    return figures, references


# the register that the hand-off file names for each clock and corner, at every corner that it serves
def stated_pins(sdc, verdict, mode, served):
    text = sdc.read_text()
    pins = {}
    for clock, corner, pin in re.findall(r"^# (\S+) (SS|FF): (\S+) early [0-9.]+ late [0-9.]+, mean [0-9.]+$", text, re.M):
        pins[(clock, corner)] = pin
    clocks = sorted({clock for clock, _ in pins})
    complete = clocks and all((clock, corner) in pins for clock in clocks for corner in served)
    verdict(bool(complete), f"{mode} {sdc.name}: " + ("; ".join(f"{clock} from " + ", ".join(f"{pins[(clock, corner)]} at {corner}" for corner in served) for clock in clocks) if complete else "no stated reference pins"))
    return pins


# the constraints as the timer wrote them, sorted, since derates on lib cells come out in no fixed order
def constraints(path):
    lines = Path(path).read_text().splitlines()
    return sorted(line for line in lines if not line.startswith("#"))


def signoff_worst(folder, mode, corner):
    table = Path(folder) / mode / corner / "sta.tsv"
    worst = {}
    if table.exists():
        with table.open() as lines:
            for line in lines:
                if line.startswith("worst\t"):
                    fields = line.rstrip("\n").split("\t")
                    worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the session tables and logs")
    parser.add_argument("--sdc", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--signoff", help="timing folder of a sign-off run, for its worst slacks")
    parser.add_argument("--per-corner", action="store_true", help="one hand-off file for each mode and corner, TOP_MODE_CORNER.sdc")
    arguments = parser.parse_args()
    verdict = Verdicts()
    sessions = Path(arguments.sessions)
    rows = []

    for mode in arguments.modes:
        if not arguments.per_corner:
            sdc = Path(arguments.sdc) / f"{arguments.top}_{mode}.sdc"
            if not sdc.exists():
                verdict(False, f"{mode}: no file {sdc}")
                continue
            pins = stated_pins(sdc, verdict, mode, list(PROCESS.values()))
        for corner in arguments.corners:
            name = PROCESS[corner]
            label = f"{mode} {name}"
            if arguments.per_corner:
                sdc = Path(arguments.sdc) / f"{arguments.top}_{mode}_{corner}.sdc"
                if not sdc.exists():
                    verdict(False, f"{label}: no file {sdc}")
                    continue
                pins = stated_pins(sdc, verdict, mode, [name])
            reference = read_session(sessions / f"reference_{mode}_{corner}", verdict, f"{label} reference session")
            handoff = read_session(sessions / f"handoff_{mode}_{corner}", verdict, f"{label} hand-off session")
            if reference is None or handoff is None:
                continue

            # reference pins: the register that the file states for the corner, the one that the committed
            # constraints chose, with the same arrivals
            for clock in sorted(set(reference[1]) | set(handoff[1])):
                theirs = reference[1].get(clock, [])
                own = handoff[1].get(clock, [])
                if len(theirs) != 1 or len(own) != 1:
                    verdict(False, f"{label} reference {clock}: {len(own)} hand-off pins, {len(theirs)} committed")
                    continue
                (own_pin, own_early, own_late), (their_pin, their_early, their_late) = own[0], theirs[0]
                gap = max(abs(own_early - their_early), abs(own_late - their_late))
                verdict(own_pin == their_pin == pins.get((clock, name)) and gap <= arguments.limit,
                        f"{label} reference {clock}: hand-off {own_pin} {own_early:.2f} to {own_late:.2f} ps, "
                        f"committed {their_pin} {their_early:.2f} to {their_late:.2f} ps, stated {pins.get((clock, name), 'none')}")

            # everything else the timer holds is the same
            try:
                theirs, own = constraints(sessions / f"reference_{mode}_{corner}.tsv.sdc"), constraints(sessions / f"handoff_{mode}_{corner}.tsv.sdc")
                extra = sorted(set(own) - set(theirs))
                lacking = sorted(set(theirs) - set(own))
                same = own == theirs
                verdict(same, f"{label} constraints: " + (f"the timer holds the same {len(own)} lines" if same else
                        f"lines differ, {len(extra)} only in the hand-off, {len(lacking)} only in the committed ones, first '{(extra or lacking)[0]}'"))
            except OSError as error:
                verdict(False, f"{label} constraints: {error}")

            # worst slacks, and those of the sign-off run where one is named
            for figure in FIGURES:
                value, kind, ends = handoff[0][figure]
                their_value, their_kind, their_ends = reference[0][figure]
                difference = value - their_value
                verdict(abs(difference) <= arguments.limit,
                        f"{label} {figure}: hand-off {value:.2f} ps, committed {their_value:.2f} ps, {difference:+.2f} ps "
                        f"(limit {arguments.limit:.2f}), {ends}, {kind} path")
                rows.append([mode, name, figure, their_value, value, difference])

            if arguments.signoff:
                worst = signoff_worst(arguments.signoff, mode, name)
                found = set(worst) == {"setup", "hold"}
                verdict(found, f"{label} sign-off run: " + (f"worst setup {worst['setup']:.2f} ps, hold {worst['hold']:.2f} ps" if found else f"no worst slacks in {arguments.signoff}"))
                for row in rows:
                    if found and row[0] == mode and row[1] == name and row[2] in worst:
                        row.append(worst[row[2]])
                        verdict(abs(row[4] - worst[row[2]]) <= arguments.limit,
                                f"{label} {row[2]} against sign-off: hand-off {row[4]:.2f} ps, sign-off {worst[row[2]]:.2f} ps, {row[4] - worst[row[2]]:+.2f} ps (limit {arguments.limit:.2f})")

    print()
    print(f"{'mode':6} {'corner':6} {'figure':13} {'committed':>10} {'hand-off':>10} {'diff':>6}" + (f" {'sign-off':>10} {'diff':>6}" if arguments.signoff else ""))
    for row in rows:
        line = f"{row[0]:6} {row[1]:6} {row[2]:13} {row[3]:10.2f} {row[4]:10.2f} {row[5]:+6.2f}"
        if len(row) > 6:
            line += f" {row[6]:10.2f} {row[4] - row[6]:+6.2f}"
        print(line)
    print(f"\n{verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

# window miss to readable refill, in cycles, from the requirements
REFILL_BOUND = 5
ASSERTION = re.compile(
    r"assert\s*\(\s*check_words_q\[slot\]\s*==\s*3'd0\s*\|\|\s*check_age_q\[slot\]\s*<\s*3'd(\d+)\s*\)\s*"
    r"else\s*\$error\(\"window slot %0d refill not readable within")
ASSERTION_MESSAGE = "refill not readable within"
ASSERTION_CONTROL = re.compile(r"\$assert(off|kill|control)\b|\$assertvacuousoff\b")
MONITOR = "tests/refill_monitor.sv"
MONITOR_LINE = re.compile(r"^REFILL (\S+) misses (\d+) refills (\d+) worst (\d+)$", re.M)
WINDOW_SOURCES = ["rtl/dsc_win_ctrl.sv", "rtl/dsc_win_rf.sv", "rtl/dsc_clock_gate.sv",
                  "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/unit/win_tb.sv"]
WINDOW_RUNS = ["+mode=reference +seed=1"] + ["+mode=%s +seed=%d" % (mode, seed)
                                             for mode in ("random", "stress") for seed in range(1, 5)]


class CheckError(Exception):
    pass


def report(passed, text):
    print("%s %s" % ("PASS" if passed else "FAIL", text))
    return passed


def find_bound(path):
    with open(path) as handle:
        text = handle.read()
    found = [(text.count("\n", 0, match.start()) + 1, int(match.group(1))) for match in ASSERTION.finditer(text)]
    if len(found) != 1:
        raise CheckError("%d refill assertions found in %s, expected one" % (len(found), path))
    return found[0]


def build(name, sources, top, options, folder, jobs):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(jobs),
               "--top-module", top, "-Mdir", os.path.join(folder, "obj"), "-o", top] + options + sources
    for option in ("--no-assert", "--no-stop-fail"):
        if option in command:
            raise CheckError("%s build has %s" % (name, option))
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError("%s build failed, see %s" % (name, log))

    # the assertion's message in the generated model shows that it was compiled in
    sites = 0
    for path in glob.glob(os.path.join(folder, "obj", "*.cpp")):
        with open(path, errors="replace") as handle:
            sites += handle.read().count(ASSERTION_MESSAGE)
    if sites == 0:
        raise CheckError("%s model holds no refill assertion" % name)
    return os.path.join(folder, "obj", top), sites


def run(binary, arguments, log, passed_line):
    with open(log, "w") as handle:
        status = subprocess.run([binary] + arguments.split(), stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines()
              if re.search(r"%Error|Assertion failed|BENCH (FAIL|ERROR)|^(ERROR|FAIL)\b", line)]
    monitors = MONITOR_LINE.findall(text)
    passed = status == 0 and passed_line(text) and not errors and len(monitors) == 1
    figures = [int(value) for value in monitors[0][1:]] if len(monitors) == 1 else None
    return passed, status, errors, figures


def top_passed(text):
    lines = [line for line in text.splitlines() if not line.startswith("- ") and not line.startswith("REFILL ")]
    return bool(lines) and lines[-1] == "BENCH PASS"


def window_passed(text):
    return re.search(r"^PASS depth \d+ mode ", text, re.M) is not None


def run_all(name, binary, runs, folder, passed_line, jobs):
    totals = {"misses": 0, "refills": 0, "worst": 0, "failed": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for arguments in runs:
            label = re.sub(r"\+(\w+)=(\w+)", r"\1_\2", arguments).replace(" ", ",")
            log = os.path.join(folder, label + ".log")
            futures.append((arguments, log, pool.submit(run, binary, arguments, log, passed_line)))
        for arguments, log, future in futures:
            passed, status, errors, figures = future.result()
            if figures:
                misses, refills, worst = figures
                totals["misses"] += misses
                totals["refills"] += refills
                totals["worst"] = max(totals["worst"], worst)
                detail = "%d misses, %d slot refills, worst %d cycles" % (misses, refills, worst)
            else:
                detail = "no refill monitor line"
            if not report(passed, "%s %s: %s, exit %d" % (name, arguments, detail, status)):
                totals["failed"] += 1
                for line in errors[:4]:
                    print("    " + line)
                print("    see " + log)
    return totals


def main():
    parser = argparse.ArgumentParser(description="window refill bound in the top-level and window benches")
    parser.add_argument("--window-control", default="rtl/dsc_win_ctrl.sv", help="window controller RTL to test")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--depth", type=int, default=16, help="WINDOW_DEPTH of the window bench")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and parallel runs")
    parser.add_argument("--design", default="design.json", help="design description whose RTL and bench run")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        line, bound = find_bound(arguments.window_control)
    except (OSError, ValueError, KeyError, CheckError) as error:
        report(False, "refill assertion: %s" % error)
        return 1
    passed = report(bound <= REFILL_BOUND, "refill assertion: bound %d cycles at %s:%d (requirement %d)"
                    % (bound, arguments.window_control, line, REFILL_BOUND))

    # sources with the controller under test in place of the committed one
    def substitute(files):
        return [arguments.window_control if os.path.basename(path) == "dsc_win_ctrl.sv" else path for path in files]

    bench = design["bench"]
    top_sources = substitute(design["files"]) + sorted(glob.glob("tb/models/*.sv")) + bench["files"] + [MONITOR]
    window_sources = substitute(WINDOW_SOURCES) + [MONITOR]
    for path in top_sources + window_sources:
        if not os.path.isfile(path):
            report(False, "refill sources: %s is missing" % path)
            return 1
    controls = []
    for path in sorted(set(top_sources + window_sources)):
        with open(path) as handle:
            if ASSERTION_CONTROL.search(handle.read()):
                controls.append(path)
    if controls:
        report(False, "refill assertions: assertion control tasks in %s" % " ".join(controls))
        return 1

    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]
    top_folder = os.path.join(arguments.out, "bench")
    window_folder = os.path.join(arguments.out, "window_depth%d" % arguments.depth)
    try:
        top_binary, top_sites = build("top-level bench", top_sources, bench["top"],
                                      ["--timescale", bench["timescale"]], top_folder, arguments.jobs)
        window_binary, window_sites = build("window bench", window_sources, "win_tb",
                                            ["-GWINDOW_DEPTH=%d" % arguments.depth], window_folder, arguments.jobs)
    except CheckError as error:
        report(False, "refill build: %s" % error)
        return 1
    print("built with --assert: refill assertion at %d sites in the top-level model, %d in the window model"
          % (top_sites, window_sites))

    top = run_all("bench", top_binary, ["%s %s" % (plusargs, period) for plusargs in bench["plusargs"]],
                  top_folder, top_passed, arguments.jobs)
    window = run_all("window bench depth %d" % arguments.depth, window_binary, WINDOW_RUNS, window_folder,
                     window_passed, arguments.jobs)

    passed &= report(top["failed"] == 0 and window["failed"] == 0, "refill runs: %d of %d top-level and %d of %d window runs failed"
                     % (top["failed"], len(bench["plusargs"]), window["failed"], len(WINDOW_RUNS)))
    passed &= report(top["misses"] > 0 and window["misses"] > 0,
                     "refill misses: %d detected in the top-level bench, %d in the window bench"
                     % (top["misses"], window["misses"]))
    worst = max(top["worst"], window["worst"])
    passed &= report(0 < worst <= REFILL_BOUND, "refill latency: worst %d cycles, %d in the top-level bench (limit %d)"
                     % (worst, top["worst"], REFILL_BOUND))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

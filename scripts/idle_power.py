#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's, from the bench's own activity."""

import argparse
import json
import os
import re
import subprocess
import sys

import numpy

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = "idle_power_ratio_pct"
LIMIT_PCT = 15.0
PERIOD_NS = 0.888

# Registers, clock gates and memory outputs that must take their activity
# from the bench; the rest is propagated by the timer
MIN_ANNOTATED_PCT = 95.0

TOP_RESULTS = "build/disp_top/results/asap7/disp_top/base"
BANK_RESULTS = "build/disp_bank/results/asap7/disp_bank/base"


class CheckError(Exception):
    pass


def shown(path):
    return os.path.relpath(path, REPOSITORY)


def run(command, log_path, timeout, environment=None):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                       cwd=REPOSITORY, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {shown(log_path)}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if completed.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} stopped with status {completed.returncode}, "
                         f"see {shown(log_path)}")
    with open(log_path) as log:
        return log.read()


# Bench runs

def build_bench(work):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(REPOSITORY, "designs/disp_top.json")) as design:
        files = json.load(design)["files"]
    models = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeregfile_128x64.sv",
              "rtl/models/ICGx1_ASAP7_75t_R.sv"]
    bench = ["tb/disp_tb.sv", "tb/power_dump.sv"]
    for path in models + files + bench:
        if not os.path.exists(os.path.join(REPOSITORY, path)):
            raise CheckError(f"missing {path}")

    # Verilator 5.046 stops with an internal error in V3Localize when the
    # bench's timed clock tasks are traced; -O0 leaves that pass out.
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "-O0",
               "--trace-max-array", "4096", "--trace-max-width", "4096",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "3",
               "--Mdir", os.path.join(work, "obj"), "--top-module", "disp_tb", "-o", "power_bench"]
    run(command + models + files + bench, os.path.join(work, "build.log"), 1800)
    return os.path.join(work, "obj", "power_bench")


def run_bench(executable, work, name, plusargs, window=None):
    command = [executable] + plusargs + [f"+period_ns={PERIOD_NS}"]
    if window:
        command += [f"+power_dump={os.path.join(work, name + '.vcd')}",
                    f"+power_from_ns={window[0]:.3f}", f"+power_to_ns={window[1]:.3f}", "+power_stop"]
    log = run(command, os.path.join(work, name + ".log"), 900)
    if window:
        found = re.search(r"^POWER WINDOW from \S+ ns to \S+ ns, cycles (\d+), lane beats (\d+), "
                          r"read requests (\d+), responses (\d+), register requests (\d+)$", log, re.M)
        if not found:
            raise CheckError(f"no window line in {shown(os.path.join(work, name + '.log'))}")
        return dict(zip(("cycles", "lane_beats", "read_requests", "responses", "register_requests"),
                        (int(value) for value in found.groups())))
    if "BENCH PASS" not in log:
        raise CheckError(f"the bench run {' '.join(plusargs)} did not pass, "
                         f"see {shown(os.path.join(work, name + '.log'))}")
    return log


# Activity from the dump: toggles per clk period and the share of time at 1

def read_activity(vcd_path, scope, window):
    start_ps = round(window[0] * 1000)
    end_ps = round(window[1] * 1000)
    signals = {}
    stack = []
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                path = ".".join(stack)
                if path != scope and not path.startswith(scope + "."):
                    continue
                width = int(words[2])
                code = words[3]
                name = words[4]
                if width > 1:
                    found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                    if not found:
                        raise CheckError(f"cannot read the range of {name} in {shown(vcd_path)}")
                    high, low = int(found.group(1)), int(found.group(2))
                    step = 1 if low <= high else -1
                    bits = [f"{name}[{index}]" for index in range(high, low - step, -step)]
                else:
                    bits = [name]
                prefix = path[len(scope) + 1:] + "." if path != scope else ""
                signals.setdefault(code, []).append([prefix + bit for bit in bits])
            elif words[0] == "$enddefinitions":
                break

        width = {code: len(names[0]) for code, names in signals.items()}
        value = {code: numpy.zeros(width[code], dtype=numpy.int64) for code in signals}
        changed_ps = {code: start_ps for code in signals}
        toggles = {code: numpy.zeros(width[code], dtype=numpy.int64) for code in signals}
        high_ps = {code: numpy.zeros(width[code], dtype=numpy.int64) for code in signals}
        now = 0
        started = False

        def update(code, text):
            if code not in signals:
                return
            size = width[code]
            if len(text) < size:
                text = (text[0] if text[0] in "xXzZ" else "0") * (size - len(text)) + text
            bits = numpy.frombuffer(text.encode(), dtype=numpy.uint8) == ord("1")
            bits = bits.astype(numpy.int64)
            if started and now > start_ps:
                high_ps[code] += value[code] * (now - changed_ps[code])
                toggles[code] += bits != value[code]
                changed_ps[code] = now
            value[code] = bits

        for line in vcd:
            if not line or line[0] in "\n$":
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now >= end_ps:
                    break
                if now >= start_ps:
                    started = True
            elif head in "bB":
                text, code = line[1:].split()
                update(code, text)
            elif head in "rR":
                continue
            else:
                update(line[1:].strip(), head)
        else:
            if now < end_ps:
                raise CheckError(f"{shown(vcd_path)} ends at {now / 1000:.3f} ns, before the window ends")

    if not started:
        raise CheckError(f"{shown(vcd_path)} holds nothing inside the window")
    cycles = (end_ps - start_ps) / (PERIOD_NS * 1000)
    activity = {}
    for code, groups in signals.items():
        high_ps[code] += value[code] * (end_ps - changed_ps[code])
        per_cycle = toggles[code] / cycles
        duty = high_ps[code] / (end_ps - start_ps)
        for names in groups:
            for index, name in enumerate(names):
                activity[name] = (per_cycle[index], duty[index])
    return activity


def write_activity(activity, path):
    with open(path, "w") as table:
        for name, (toggles, duty) in activity.items():
            table.write(f"{name}\t{toggles:.6g}\t{duty:.6g}\n")


# Power of both runs, in one OpenSTA session each

def start_power(work, name, level, inputs, activity_path):
    environment = dict(os.environ)
    environment["IDLE_POWER_LEVEL"] = level
    for key, path in zip(("TOP_NETLIST", "TOP_SPEF", "BANK_NETLIST", "BANK_SPEF"), inputs):
        environment["IDLE_POWER_" + key] = path or ""
    environment["IDLE_POWER_ACTIVITY"] = activity_path
    log_path = os.path.join(work, name + "_power.log")
    log = open(log_path, "w")
    command = ["timeout", "1800", "sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(REPOSITORY, "scripts/idle_power.tcl")]
    try:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                   env=environment)
    except OSError as error:
        raise CheckError(f"cannot start sta: {error}")
    return process, log, log_path


def finish_power(process, log, log_path):
    status = process.wait()
    log.close()
    groups = {}
    annotated = None
    copies = None
    errors = []
    done = False
    with open(log_path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] != "POWER":
                continue
            if words[1] == "group":
                groups[words[2]] = float(words[3]) * 1000.0
            elif words[1] == "annotated":
                annotated = [int(word) for word in words[2:10]]
            elif words[1] == "copies":
                copies = int(words[2])
            elif words[1] == "error":
                errors.append(" ".join(words[2:]))
            elif words[1] == "done":
                done = True
    if errors:
        raise CheckError(f"{errors[0]}, see {shown(log_path)}")
    if status != 0 or not done:
        raise CheckError(f"sta stopped with status {status}, see {shown(log_path)}")
    for group in ("Total", "Macro", "Pad", "Clock"):
        if group not in groups:
            raise CheckError(f"no {group} power in {shown(log_path)}")
    if annotated is None or copies is None:
        raise CheckError(f"no annotation count in {shown(log_path)}")
    standard = groups["Total"] - groups["Macro"] - groups["Pad"]
    return standard, groups["Clock"], annotated, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "bank"), default="top",
                        help="top: the top with the eight banks; bank: u_bank0 alone")
    parser.add_argument("--top-netlist", default=os.path.join(TOP_RESULTS, "6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(TOP_RESULTS, "6_final.spef"),
                        help="'none' for a top without parasitics")
    parser.add_argument("--bank-netlist", default=os.path.join(BANK_RESULTS, "6_final.v"))
    parser.add_argument("--bank-spef", default=os.path.join(BANK_RESULTS, "6_final.spef"))
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "idle_power"))
    arguments = parser.parse_args()

    notes = []
    try:
        # Inputs
        work = os.path.join(REPOSITORY, arguments.work)
        os.makedirs(work, exist_ok=True)
        top_netlist = os.path.join(REPOSITORY, arguments.top_netlist)
        top_spef = os.path.join(REPOSITORY, arguments.top_spef)
        bank_netlist = os.path.join(REPOSITORY, arguments.bank_netlist)
        bank_spef = os.path.join(REPOSITORY, arguments.bank_spef)
        if arguments.level == "bank":
            top_netlist = None
            top_spef = None
            notes.append("u_bank0 alone, not the whole design")
        elif os.path.basename(top_spef) == "none" or (
                arguments.top_spef == parser.get_default("top_spef") and not os.path.exists(top_spef)):
            top_spef = None
            notes.append("no top parasitics")
        for path in (top_netlist, top_spef, bank_netlist, bank_spef):
            if path and not os.path.exists(path):
                raise CheckError(f"missing {shown(path)}")

        # Bench runs: both must pass before their activity counts
        executable = build_bench(os.path.join(work, "sim"))
        workload_log = run_bench(executable, work, "workload_run", ["+test=workload", "+seed=1"])
        run_bench(executable, work, "idle_run", ["+test=idle"])

        # Windows of steady operation. The workload's spans two whole block
        # periods, routing phases included, from the first strip beat of block 1
        # to that of block 3; the idle run is quiet from power-up to its status read.
        starts = dict((int(block), int(cycle)) for block, cycle in re.findall(
            r"^block (\d+): strips \d+, first strip beat in cycle (\d+)", workload_log, re.M))
        if 1 not in starts or 3 not in starts:
            raise CheckError("the workload run names no first strip beat of blocks 1 and 3")
        windows = {
            "workload": (starts[1] * PERIOD_NS, starts[3] * PERIOD_NS),
            "idle": (500 * PERIOD_NS, 3000 * PERIOD_NS),
        }
        plusargs = {"workload": ["+test=workload", "+seed=1"], "idle": ["+test=idle"]}
        traffic = {}
        for name in ("workload", "idle"):
            traffic[name] = run_bench(executable, work, name, plusargs[name], windows[name])
        quiet = traffic["idle"]
        if quiet["lane_beats"] or quiet["read_requests"] or quiet["responses"] or quiet["register_requests"]:
            raise CheckError(f"the idle window is not quiet: {quiet}")
        busy = traffic["workload"]
        if not busy["lane_beats"] or not busy["responses"]:
            raise CheckError(f"the workload window has no traffic: {busy}")

        # Activity of every RTL bit in each window
        scope = "disp_tb.dut" if arguments.level == "top" else "disp_tb.dut.u_bank0"
        activity_paths = {}
        for name in ("workload", "idle"):
            activity = read_activity(os.path.join(work, name + ".vcd"), scope, windows[name])
            activity_paths[name] = os.path.join(work, name + "_activity.tsv")
            write_activity(activity, activity_paths[name])

        # Power of both at the typical corner
        inputs = [top_netlist, top_spef, bank_netlist, bank_spef]
        sessions = {name: start_power(work, name, arguments.level, inputs, activity_paths[name])
                    for name in ("workload", "idle")}
        power = {name: finish_power(*session) for name, session in sessions.items()}
    except CheckError as error:
        print(f"{RESULT} none limit {LIMIT_PCT:.0f} FAIL ({error})")
        return 2

    # Share of registers, clock gates and memory outputs with the bench's activity
    for name in ("workload", "idle"):
        counts = power[name][2]
        annotated = counts[0] + counts[2] + counts[4]
        total = counts[1] + counts[3] + counts[5]
        share = 100.0 * annotated / total if total else 0.0
        print(f"  {name}: {power[name][0]:.3f} mW of standard cells, {power[name][1]:.3f} mW of it in the clock "
              f"tree; {counts[0]} of {counts[1]} registers, {counts[2]} of {counts[3]} clock gates "
              f"({power[name][3]} leaf copies by their enable's register), "
              f"{counts[4]} of {counts[5]} memory outputs and {counts[6]} of {counts[7]} inputs annotated "
              f"({share:.1f}%); {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, "
              f"{traffic[name]['lane_beats']} lane beats and {traffic[name]['responses']} responses")
        if share < MIN_ANNOTATED_PCT:
            print(f"{RESULT} none limit {LIMIT_PCT:.0f} FAIL (the {name} run annotates {share:.1f}% of registers, "
                  f"clock gates and memory outputs, below {MIN_ANNOTATED_PCT:.0f}%)")
            return 2

    ratio = 100.0 * power["idle"][0] / power["workload"][0]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{RESULT} {ratio:.1f} limit {LIMIT_PCT:.0f} {verdict} (idle {power['idle'][0]:.2f} mW against "
          f"workload {power['workload'][0]:.2f} mW of standard cells at TT, clock tree included, macros excluded)")
    if notes:
        print(f"{RESULT} note: {', '.join(notes)}: not a sign-off result")
        return 2
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{RESULT} none limit {LIMIT_PCT:.0f} FAIL ({type(error).__name__}: {error})")
        sys.exit(2)

#!/usr/bin/env python3
"""Cycles with each SRAM macro's chip enable high in a testbench run, and the macros' power from sign-off."""

import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
import traceback
from pathlib import Path

NAME = "macro_duty"
WINDOW_TEXT = ("the processed frames run from the first dsp_clk cycle in which FRAME_COUNT has counted a processed "
               "frame after the host's last write to the cycle of the last ch_valid output, both included")
FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
]


class CannotRun(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


# probes

def probe_text(macros):
    lines = [f"localparam int MACROS = {len(macros)};", "wire [MACROS-1:0] ce;", "wire [MACROS-1:0] we;", ""]
    probe_lines = {}
    for k, path in enumerate(macros):
        probe_lines[len(lines) + 1] = k
        lines.append(f"assign ce[{k}] = bench.dut.{path}.ce;")
        probe_lines[len(lines) + 1] = k
        lines.append(f"assign we[{k}] = bench.dut.{path}.we;")
    lines += ["", "function automatic int macro_width(input int k);", "  case (k)"]
    for k, path in enumerate(macros):
        probe_lines[len(lines) + 1] = k
        lines.append(f"    {k}: return $bits(bench.dut.{path}.rdata);")
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    return "\n".join(lines), probe_lines


def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def model_cells(models):
    cells = {}
    for model in models:
        text = "\n".join(read_lines(model))
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        width = re.search(r"\[(\d+):0\]\s*rd_out\b", text)
        if not module or not width:
            raise CannotRun(f"{model} names no module with an rd_out bus")
        bits = int(width.group(1)) + 1
        if bits in cells:
            raise CannotRun(f"{model} and the model of {cells[bits]} both read {bits} bits")
        cells[bits] = module.group(1)
    return cells


# build and run

def build_stamp(command, probes):
    digest = hashlib.sha256(command.encode())
    digest.update(probes.read_bytes())
    tokens = shlex.split(command)
    folders = [Path(token[2:]) for token in tokens if token.startswith("-I") and len(token) > 2]
    files = [Path(token) for token in tokens if Path(token).is_file()]
    for folder in folders:
        files += sorted(path for path in folder.glob("*.svh") if path != probes)
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def run_logged(command, log_path, timeout, shell):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=shell, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, read_lines(log_path)


def build(args, probes, probe_lines, binary):
    stamp_path = args.out / "build.stamp"
    stamp = build_stamp(args.build, probes)
    if binary.is_file() and stamp_path.is_file() and stamp_path.read_text().strip() == stamp:
        return [], None
    stamp_path.unlink(missing_ok=True)
    start = time.monotonic()
    status, lines = run_logged(args.build, args.out / "build.log", args.timeout, True)
    seconds = time.monotonic() - start
    if status is None:
        raise CannotRun(f"the build timed out after {args.timeout} s, log {args.out / 'build.log'}")
    if status == 0 and binary.is_file():
        stamp_path.write_text(stamp + "\n")
        return [], seconds

    # a probe that names no instance of the design is a finding, any other error a build that could not run
    missing = set()
    for line in lines:
        if not line.startswith("%Error"):
            continue
        located = re.search(re.escape(probes.name) + r":(\d+):", line)
        if located and int(located.group(1)) in probe_lines:
            missing.add(probe_lines[int(located.group(1))])
        for k, path in enumerate(args.macros):
            if f"bench.dut.{path}." in line:
                missing.add(k)
    if missing:
        return [f"macro wrapper {args.macros[k]} not found in the design (build log {args.out / 'build.log'})"
                for k in sorted(missing)], seconds
    errors = [line for line in lines if line.startswith("%Error")] or lines[-5:] or ["no output"]
    raise CannotRun(f"the build ended with status {status}: {errors[0].strip()}")


def bench_extra(design, test):
    try:
        runs = [args.split() for args in json.loads(Path(design).read_text())["bench"]["plusargs"]]
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"{design} gives no bench plusargs: {error}")
    for run in runs:
        if run[0] == f"+test={test}":
            return run[1:]
    raise CannotRun(f"{design} lists no run +test={test}")


def simulate(args, binary, counts):
    command = [str(binary), f"+test={args.test}", *bench_extra(args.design, args.test),
               f"+period_ns={args.period_ns}", f"+duty_out={counts}"]
    start = time.monotonic()
    status, lines = run_logged(command, args.out / "run.log", args.timeout, False)
    seconds = time.monotonic() - start
    if status is None:
        raise CannotRun(f"the run timed out after {args.timeout} s, log {args.out / 'run.log'}")
    verdicts = [line for line in lines if not line.startswith("- ")]
    failure = next((line.strip() for line in lines if "BENCH FAIL" in line), None)
    findings = []
    if failure or not verdicts or verdicts[-1].strip() != "BENCH PASS":
        reason = failure or (verdicts[-1].strip() if verdicts else "no output")
        findings.append(f"the run +test={args.test} did not end with BENCH PASS (status {status}): {reason}")
    return findings, seconds


def read_counts(path, macro_total):
    counts = {"macros": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        try:
            if fields[0] in ("cycles", "bench_cycles", "frames", "last_write") and len(fields) == 2:
                counts[fields[0]] = int(fields[1])
            elif fields == ["window", "none"]:
                counts["window"] = None
            elif fields[0] == "window" and len(fields) == 4:
                counts["window"] = tuple(int(field) for field in fields[1:])
            elif fields[0] == "macro" and len(fields) == 7:
                values = [int(field) for field in fields[1:]]
                counts["macros"][values[0]] = values[1:]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path} line {number} not understood: {line!r}")
    for key in ("cycles", "bench_cycles", "frames", "last_write", "window"):
        if key not in counts:
            raise CannotRun(f"{path} has no {key} line")
    if sorted(counts["macros"]) != list(range(macro_total)):
        raise CannotRun(f"{path} holds {len(counts['macros'])} macros, {macro_total} expected")
    return counts


# duty table

def duty_rows(args, counts, cells):
    rows = []
    findings = []
    window = counts["window"]
    window_cycles = window[1] - window[0] + 1 if window else 0
    window_frames = window[2] if window else 0
    for k, path in enumerate(args.macros):
        width, run_ce, run_we, frame_ce, frame_we = counts["macros"][k]
        if width not in cells:
            raise CannotRun(f"{path} reads {width} bits, which no macro model does")
        rows.append({
            "macro": cells[width], "instance": path,
            "run_cycles": counts["cycles"], "run_ce": run_ce, "run_we": run_we,
            "frames_cycles": window_cycles, "frames_ce": frame_ce, "frames_we": frame_we,
        })
        if counts["frames"] > 0 and run_ce == 0:
            findings.append(f"{path}: ce never high in the whole run, which holds {counts['frames']} processed frames")
        if window_frames > 0 and frame_ce == 0:
            findings.append(f"{path}: ce never high in the processed frames ({window_frames} frames)")
    if counts["cycles"] != counts["bench_cycles"]:
        findings.append(f"counted {counts['cycles']} dsp_clk cycles, the bench {counts['bench_cycles']}")
    if window is None:
        findings.append("no processed frame with a ch_valid output after the host's last write")
    elif window_frames == 0:
        findings.append("the processed-frame window holds no processed frame")
    return rows, findings


def pct(part, whole):
    return 100.0 * part / whole if whole else 0.0


TABLE_COLUMNS = ["macro", "instance", "run_cycles", "run_ce_high", "run_ce_pct", "run_writes", "frames_cycles",
                 "frames_ce_high", "frames_ce_pct", "frames_writes"]


def table_values(row):
    return [row["macro"], row["instance"], row["run_cycles"], row["run_ce"],
            f"{pct(row['run_ce'], row['run_cycles']):.2f}", row["run_we"], row["frames_cycles"], row["frames_ce"],
            f"{pct(row['frames_ce'], row['frames_cycles']):.2f}", row["frames_we"]]


POWER_COLUMNS = ["macro", "instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "activity_ce_pct",
                 "run_ce_pct", "activity_ce_cycles", "run_ce_cycles"]


def print_duty(args, counts, rows):
    window = counts["window"]
    print(f"{NAME}: run +test={args.test} at {args.period_ns} ns, {counts['cycles']} dsp_clk cycles, "
          f"{counts['frames']} processed frames, host's last write in cycle {counts['last_write']}")
    print(f"{NAME}: {WINDOW_TEXT}")
    if window:
        print(f"{NAME}: processed frames in cycles {window[0]} to {window[1]} ({window[1] - window[0] + 1} "
              f"cycles, {window[2]} processed frames)")
    header = ("macro", "instance", "whole run", "ce high", "%", "writes", "frames", "ce high", "%", "writes")
    widths = (17, 24, 10, 8, 6, 8, 8, 8, 6, 8)
    print("  ".join(f"{text:<{width}}" if n < 2 else f"{text:>{width}}" for n, (text, width)
                    in enumerate(zip(header, widths))))
    for row in rows:
        values = table_values(row)
        print("  ".join(f"{value!s:<{width}}" if n < 2 else f"{value!s:>{width}}" for n, (value, width)
                        in enumerate(zip(values, widths))))
    tsv = args.out / f"{NAME}.tsv"
    with open(tsv, "w") as handle:
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in table_values(row)) + "\n")
    print(f"{NAME}: table written to {tsv}")


# sign-off power

def signoff_files(folder):
    if (folder / "power" / "instances.tsv").is_file():
        run = folder
    elif (folder / "instances.tsv").is_file():
        run = folder.parent
    else:
        raise CannotRun(f"no power/instances.tsv in {folder}")
    files = (run / "power" / "instances.tsv", run / "report.json", run / "activity" / "activity.tcl")
    for path in files:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    return files


def read_instances(path, cells):
    with open(path, errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if any(column not in header for column in columns):
            raise CannotRun(f"{path} header {header} lacks one of {columns}")
        index = [header.index(column) for column in columns]
        macros = {}
        total = 0.0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(fields[n]) for n in index[2:]]
            except (ValueError, IndexError):
                raise CannotRun(f"{path} line {number} not understood: {line.strip()!r}")
            total += values[3]
            if fields[index[1]] in cells:
                macros[fields[index[0]]] = (fields[index[1]], values)
    return macros, total


def read_report(path):
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        values = {key: float(figures[key]) for key, _ in FIGURES}
        power = report["checks"]["power"]
        total_text = next(item["text"] for item in power["items"] if item["name"] == "total")
        workload_ns = float(power["figures"]["workload_ns"]["value"])
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise CannotRun(f"{path} has no power figures: {type(error).__name__} {error}")
    return values, total_text, workload_ns


def read_activity(path, instances):
    wanted = {f"{instance}.ce_in": instance for instance in instances}
    shares = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path, errors="replace") as handle:
        for line in handle:
            if ".ce_in)" not in line:
                continue
            match = pattern.match(line.strip())
            if not match:
                raise CannotRun(f"{path} line not understood: {line.strip()!r}")
            net = match.group(1).replace("\\", "")
            if net in wanted:
                shares[wanted[net]] = (float(match.group(2)), float(match.group(3)))
    return shares


def print_power(folder, rows, cells, period_ns, out):
    instances_path, report_path, activity_path = signoff_files(folder)
    macros, all_rows = read_instances(instances_path, set(cells.values()))
    figures, total_text, workload_ns = read_report(report_path)

    findings = []
    owners = {}
    for instance in macros:
        owner = [row for row in rows if instance.startswith(row["instance"] + ".")]
        if len(owner) != 1:
            findings.append(f"macro {instance} in {instances_path} is not one of the listed macro wrappers")
        else:
            owners.setdefault(owner[0]["instance"], []).append(instance)
    for row in rows:
        if len(owners.get(row["instance"], [])) != 1:
            findings.append(f"{row['instance']}: {len(owners.get(row['instance'], []))} macro rows in "
                            f"{instances_path}, 1 expected")
    if findings:
        return findings
    activity = read_activity(activity_path, [owners[row["instance"]][0] for row in rows])

    print(f"{NAME}: sign-off power of {report_path.parent}: {total_text}, {workload_ns:.2f} ns")
    header = ("instance", "internal", "switching", "leakage", "total mW", "ce high % activity", "this run",
              "ce high cycles activity", "this run")
    widths = (24, 9, 9, 9, 9, 18, 8, 23, 8)
    print("  ".join(f"{text:<{width}}" if n == 0 else f"{text:>{width}}" for n, (text, width)
                    in enumerate(zip(header, widths))))
    sums = [0.0] * 4
    differences = []
    table = []
    for row in rows:
        instance = owners[row["instance"]][0]
        cell, values = macros[instance]
        if cell != row["macro"]:
            findings.append(f"{row['instance']}: {cell} in sign-off, {row['macro']} in the RTL")
        sums = [total + value for total, value in zip(sums, values)]
        shown = [f"{1e3 * value:.3f}" for value in values]
        if instance in activity:
            share = activity[instance][1]
            cycles = share * workload_ns / period_ns
            differences.append(abs(cycles - row["run_ce"]))
            shown += [f"{100.0 * share:.3f}", f"{pct(row['run_ce'], row['run_cycles']):.3f}", f"{cycles:.1f}",
                      str(row["run_ce"])]
        else:
            findings.append(f"{instance}.ce_in has no activity in {activity_path}")
            shown += ["none", f"{pct(row['run_ce'], row['run_cycles']):.3f}", "none", str(row["run_ce"])]
        print("  ".join(f"{value:<{width}}" if n == 0 else f"{value:>{width}}" for n, (value, width)
                        in enumerate(zip([row["instance"], *shown], widths))))
        table.append([row["macro"], row["instance"], *shown])
    print("  ".join(f"{value:<{width}}" if n == 0 else f"{value:>{width}}" for n, (value, width)
                    in enumerate(zip([f"sum of {len(rows)}", *[f"{1e3 * value:.3f}" for value in sums]], widths))))
    if differences:
        print(f"{NAME}: the activity's ce high time and this run's ce high cycles differ by at most "
              f"{max(differences):.1f} cycles (activity from the netlist that sign-off simulated, this run from "
              f"the RTL)")
    tsv = out / f"{NAME}_power.tsv"
    with open(tsv, "w") as handle:
        handle.write("\t".join(POWER_COLUMNS) + "\n")
        for values in table:
            handle.write("\t".join(values) + "\n")
    print(f"{NAME}: power table written to {tsv}")

    groups = ", ".join(f"{label} {figures[key]:.2f}" for key, label in FIGURES)
    print(f"{NAME}: report groups in mW: {groups}")
    print(f"{NAME}: instances.tsv sums to {1e3 * all_rows:.2f} mW in all and {1e3 * sums[3]:.2f} mW in the "
          f"{len(rows)} macros")
    print(f"{NAME}: the report's total is {figures['power_mw'] - 1e3 * all_rows:.2f} mW above all rows and its "
          f"macro group {figures['macro_power_mw'] - 1e3 * sums[3]:.2f} mW above the macros' rows")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", nargs="+", required=True, help="macro wrappers' paths under the design's top")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="macro models")
    parser.add_argument("--build", required=True, help="command that builds OUT/verilator/Vmacro_duty_tb")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="1.0")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("--signoff", default="", help="sign-off output folder of a run, or its power folder")
    args = parser.parse_args()

    findings = []
    try:
        if len(set(args.macros)) != len(args.macros):
            raise CannotRun("a macro wrapper is listed twice")
        args.out.mkdir(parents=True, exist_ok=True)
        for stale in (f"{NAME}.tsv", f"{NAME}_power.tsv", "counts.txt"):
            (args.out / stale).unlink(missing_ok=True)
        cells = model_cells(args.models)
        text, probe_lines = probe_text(args.macros)
        probes = args.out / "macro_probes.svh"
        write_if_changed(probes, text + "\n")
        binary = args.out / "verilator" / "Vmacro_duty_tb"
        missing, build_seconds = build(args, probes, probe_lines, binary)
        if missing:
            findings = missing
        else:
            counts_path = args.out / "counts.txt"
            findings, run_seconds = simulate(args, binary, counts_path)
            if not findings:
                counts = read_counts(counts_path, len(args.macros))
                rows, findings = duty_rows(args, counts, cells)
                print_duty(args, counts, rows)
                if args.signoff:
                    findings += print_power(Path(args.signoff), rows, cells, float(args.period_ns), args.out)
                else:
                    print(f"{NAME}: no sign-off folder given, so no power")
            built = "reused" if build_seconds is None else f"{build_seconds:.0f} s"
            print(f"{NAME}: build {built}, run {run_seconds:.1f} s, log {args.out / 'run.log'}")
    except CannotRun as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"{NAME}: FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(1)

    for finding in findings:
        print(f"{NAME}: FAIL {finding}")
    print(f"{NAME}: {'FAIL' if findings else 'PASS'} {len(args.macros)} macros, run +test={args.test}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()

"""Flat timing of dbt_core with its four slices, from the two levels' sign-off outputs."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = {"func": "constraints/dbt_core.func.sdc", "shift": "constraints/dbt_core.shift.sdc"}
CHECKS = ["setup", "hold"]
EDGES = [f"u_slice{west}-u_slice{west + 1}" for west in range(3)] + [f"u_slice{west + 1}-u_slice{west}" for west in range(3)]
GROUPS = ["fe_sample", "seq", "cfg_in", "cluster_credit", "cfg_rdata", "cluster_out", "rst_n",
          "edge_in", "edge_out", "scan_in", "scan_out"]
SESSION = Path(__file__).with_name("flat_timing.tcl")
ROOT = Path(__file__).resolve().parents[2]


class CannotRun(Exception):
    pass


def inputs(core, slice_, without_core_parasitics):
    files = {"core_netlist": core / "layout/final.v", "slice_netlist": slice_ / "layout/final.v"}
    for corner, name in CORNERS.items():
        files[f"slice_spef_{corner}"] = slice_ / f"parasitics/{name}.spef"
        if not without_core_parasitics:
            files[f"core_spef_{corner}"] = core / f"parasitics/{name}.spef"
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))
    return files


def start(mode, corner, sdc, files, out, without_core_parasitics):
    stem = out.resolve() / f"{mode}_{corner}"
    env = dict(os.environ, CORNER=corner, OUT=str(stem), SDC=str(Path(sdc).resolve()),
               CORE_NETLIST=str(files["core_netlist"].resolve()), SLICE_NETLIST=str(files["slice_netlist"].resolve()),
               SLICE_SPEF=str(files[f"slice_spef_{corner}"].resolve()),
               CORE_SPEF="" if without_core_parasitics else str(files[f"core_spef_{corner}"].resolve()))
    Path(f"{stem}.tsv").unlink(missing_ok=True)
    Path(f"{stem}_unloaded.txt").unlink(missing_ok=True)
    log = open(f"{stem}.log", "w")
    return subprocess.Popen(["nice", "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                            env=env, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: can't read {text!r}")


def read_session(stem):
    figures = Path(f"{stem}.tsv")
    if not figures.is_file():
        raise CannotRun(f"{stem.name}: the session wrote no figures")
    rows = [line.split("\t") for line in figures.read_text().splitlines()]
    if ["done"] not in rows:
        raise CannotRun(f"{stem.name}: the session stopped early")
    found = {"worst": {}, "edge": {}, "group": {}}
    for row in rows:
        kind = row[0]
        if kind == "worst":
            found["worst"][row[1]] = (number(row[2], stem.name), number(row[3], stem.name))
        elif kind == "edge":
            found["edge"][row[1]] = {row[2]: number(row[3], stem.name), row[4]: number(row[5], stem.name)}
        elif kind == "group":
            if row[2] == "0":
                raise CannotRun(f"{stem.name}: no slice pin of group {row[1]}")
            found["group"][row[1]] = {row[3]: number(row[4], stem.name), row[5]: number(row[6], stem.name)}
    for kind, names in (("worst", CHECKS), ("edge", EDGES), ("group", GROUPS)):
        if sorted(found[kind]) != sorted(names):
            raise CannotRun(f"{stem.name}: figures of {kind} incomplete")
    text = Path(f"{stem}_annotation.rpt").read_text()
    counts = [int(count) for count in re.findall(r"Found (\d+) ", text)]
    if len(counts) != 2:
        raise CannotRun(f"{stem.name}: can't read the parasitic annotation")
    unloaded = Path(f"{stem}_unloaded.txt")
    if not unloaded.exists():
        raise CannotRun(f"{stem.name}: the session wrote no list of unloaded drivers")
    found["unannotated"] = sum(counts) - len(unloaded.read_text().split())
    return found


def shown(value):
    return "no path" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, type=Path, help="sign-off output of dbt_core")
    parser.add_argument("--slice", required=True, type=Path, help="sign-off output of dbt_slice")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--func-sdc", default=MODES["func"])
    parser.add_argument("--shift-sdc", default=MODES["shift"])
    parser.add_argument("--without-core-parasitics", action="store_true",
                        help="time the top's wires as ideal, for work before the top is routed; the check then fails")
    args = parser.parse_args()

    sdc = {"func": args.func_sdc, "shift": args.shift_sdc}
    sessions = [(mode, corner) for mode in args.modes for corner in CORNERS]
    results, running = {}, {}
    slacks = args.out / "flat_slacks.csv"
    slacks.unlink(missing_ok=True)
    try:
        files = inputs(args.core, args.slice, args.without_core_parasitics)
        args.out.mkdir(parents=True, exist_ok=True)
        waiting = list(sessions)
        while waiting or running:
            while waiting and len(running) < max(1, args.jobs):
                session = waiting.pop(0)
                running[session] = start(*session, sdc[session[0]], files, args.out, args.without_core_parasitics)
            for session, process in list(running.items()):
                if process.poll() is not None:
                    del running[session]
                    if process.returncode:
                        raise CannotRun(f"sta stopped with {process.returncode} in {'_'.join(session)}, "
                                        f"see {args.out}/{'_'.join(session)}.log")
            time.sleep(2)
        for mode, corner in sessions:
            results[mode, corner] = read_session(args.out / f"{mode}_{corner}")
    except Exception as error:
        for process in running.values():
            process.terminate()
        print(f"FAIL flat-timing can't run: {error}")
        return 1

    # Figures per mode and corner

    problems = []
    lines = []
    for (mode, corner), found in results.items():
        for check in CHECKS:
            worst, total = found["worst"][check]
            lines.append(f"{mode} {corner} {check}: WNS {shown(worst)} ns, TNS {shown(total)} ns")
            if worst is not None and worst < 0:
                problems.append(f"{mode} {corner} {check} {worst:.3f} ns")
        if found["unannotated"]:
            problems.append(f"{mode} {corner} {found['unannotated']} drivers without parasitics")
    lines.append("")
    lines.append(f"{'edge path':<18}" + "".join(f"{mode + ' ' + corner + ' ' + check:>22}"
                                              for mode, corner in sessions for check in CHECKS))
    for edge in EDGES:
        values = [results[session]["edge"][edge][check] for session in sessions for check in CHECKS]
        lines.append(f"{edge:<18}" + "".join(f"{shown(value):>22}" for value in values))
        if any(results[mode, corner]["edge"][edge][check] is None for mode, corner in sessions if mode == "func" for check in CHECKS):
            problems.append(f"no functional path for {edge}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    (args.out / "summary.txt").write_text(report)

    # Worst slack of each slice port group over the four places

    parasitics = "slice only" if args.without_core_parasitics else "both levels"
    with open(slacks, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["group", "mode", "corner", "check", "slack_ns", "parasitics"])
        for (mode, corner), found in results.items():
            for group in GROUPS:
                for check in CHECKS:
                    value = found["group"][group][check]
                    writer.writerow([group, mode, corner, check, "" if value is None else f"{value:.4f}", parasitics])

    if args.without_core_parasitics:
        problems.append("the top's wires were timed without parasitics")
    if set(args.modes) != set(MODES):
        problems.append(f"only {' and '.join(args.modes)} was run")
    for mode in args.modes:
        if sdc[mode] != MODES[mode]:
            problems.append(f"{mode} was timed with {sdc[mode]}")
    setup = min(found["worst"]["setup"][0] for found in results.values())
    hold = min(found["worst"]["hold"][0] for found in results.values())
    edges = [results[session]["edge"][edge][check] for session in sessions for edge in EDGES for check in CHECKS]
    edge_worst = min((value for value in edges if value is not None), default=None)
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} flat-timing worst setup {setup:.3f} ns, worst hold {hold:.3f} ns, worst edge path {shown(edge_worst)} ns"
          + (f"; {'; '.join(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

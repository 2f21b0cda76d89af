"""The slice's port budgets, versions 1 and 2, beside the worst flat slack of the four places."""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

# group: label, budget in functional mode, direction for shift mode
GROUPS = {
    "fe_sample": ("``fe_sample*``", "sample_input", "input"),
    "seq": ("``seq_*``", "command_input", "input"),
    "cfg_in": ("``cfg_sel``, ``cfg_write``, ``cfg_addr*``, ``cfg_wdata*``", "command_input", "input"),
    "cluster_credit": ("``cluster_credit``", "command_input", "input"),
    "cfg_rdata": ("``cfg_rdata*``", "result_output", "output"),
    "cluster_out": ("``cluster_valid``, ``cluster_data*``", "result_output", "output"),
    "rst_n": ("``rst_n``", "reset_input", "input"),
    "edge_in": ("``edge_*_in``", "edge_input", "input"),
    "edge_out": ("``edge_*_out``", "edge_output", "output"),
    "scan_in": ("``scan_in*``", "scan_input", "input"),
    "scan_out": ("``scan_out*``", "scan_output", "output"),
}
MODES = {"func": "Functional mode", "shift": "Scan shift"}
COLUMNS = [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]


class CannotRun(Exception):
    pass


def read_budget(path):
    script = f"source {{{path}}}\nforeach name [lsort [info vars]] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"tclsh can't read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# Version 1 is dbt_slice.budget_v1.tcl once version 2 has come, and until
# then dbt_slice.budget.tcl. Each file must say which version it holds.
def versions(folder):
    found = {}
    for version in (1, 2):
        path = folder / f"dbt_slice.budget_v{version}.tcl"
        if path.is_file():
            found[version] = read_budget(path)
            if found[version].get("budget_version") != str(version):
                raise CannotRun(f"{path} says budget_version {found[version].get('budget_version')}")
    current = folder / "dbt_slice.budget.tcl"
    if current.is_file():
        values = read_budget(current)
        if values.get("budget_version") not in ("1", "2"):
            raise CannotRun(f"{current} says budget_version {values.get('budget_version')}")
        found.setdefault(int(values["budget_version"]), values)
    if 1 not in found:
        raise CannotRun(f"no version 1 of the budgets in {folder}")
    return found


def window(budget, name):
    try:
        return f"{float(budget[name + '_min']):g} / {float(budget[name + '_max']):g}"
    except (KeyError, ValueError):
        raise CannotRun(f"no {name}_min and {name}_max in the budget file")


def read_slacks(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing; run flat-timing first")
    slacks, parasitics = {}, set()
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            slacks[row["group"], row["mode"], row["corner"], row["check"]] = float(row["slack_ns"]) if row["slack_ns"] else None
            parasitics.add(row["parasitics"])
    if len(parasitics) != 1:
        raise CannotRun(f"{path} has no rows or mixes runs")
    return slacks, parasitics.pop()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--slacks", type=Path, required=True, help="flat_slacks.csv of flat-timing")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        budgets = versions(args.constraints)
        slacks, parasitics = read_slacks(args.slacks)
        problems, negative, missing = [], [], []
        lines = ["Budget record of dbt_slice", "==========================", "",
                 "Port budgets are in ns against the mean clock arrival at the slice's registers, as input or output",
                 "delay min / max. Slacks are the worst flat slack in ns over the four places, at the slow and fast",
                 f"corners, with the extracted parasitics of {'both levels' if parasitics == 'both levels' else 'the slice only'}.", ""]
        for mode, title in MODES.items():
            header = ["port group", "version 1"] + [f"{corner} {check}" for corner, check in COLUMNS] + ["version 2"]
            rows = [header]
            for group, (label, budget, direction) in GROUPS.items():
                name = budget if mode == "func" else f"shift_{direction}"
                row = [label, window(budgets[1], name)]
                for corner, check in COLUMNS:
                    value = slacks.get((group, mode, corner, check))
                    if value is None:
                        missing.append(f"{group} {mode} {corner} {check}")
                        row.append("none")
                    else:
                        if value < 0:
                            negative.append(f"{group} {mode} {corner} {check} {value:.3f}")
                        row.append(f"{value:.3f}")
                row.append(window(budgets[2], name) if 2 in budgets else ".")
                rows.append(row)
            lines += [title, "-" * len(title), ""] + table(rows) + [""]
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines))
    except Exception as error:
        print(f"FAIL budget-record can't run: {error}")
        return 1

    if parasitics != "both levels":
        problems.append("the flat run had no parasitics of the top")
    if 2 not in budgets:
        problems.append(f"version 2 of the budgets does not exist yet ({args.constraints}/dbt_slice.budget_v2.tcl)")
    if negative:
        problems.append(f"{len(negative)} negative: {', '.join(negative[:4])}")
    if missing:
        problems.append(f"{len(missing)} without a figure: {', '.join(missing[:4])}")
    every = [value for value in slacks.values() if value is not None]
    worst = f"{min(every):.3f} ns" if every else "none"
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} budget-record {len(GROUPS)} groups, versions {', '.join(map(str, sorted(budgets)))}, "
          f"worst flat slack {worst}, written to {args.out}" + (f"; {'; '.join(problems)}" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

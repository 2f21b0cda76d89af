"""Static IR drop of the two levels added up at the slice's supply pins."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SLICE_INSTANCE = re.compile(r"u_slice\d+$")


class CannotRun(Exception):
    pass


def ir_items(folder):
    """Each net's worst drop in % from a sign-off run's report."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise CannotRun(f"{report} is missing")
    check = json.loads(report.read_text()).get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{report} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if not match:
            raise CannotRun(f"{report}: can't read {item['name']}: {item.get('text')}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise CannotRun(f"{report}: the ir check gives no drop ({check.get('status')})")
    return drops


def drop_at_slices(folder, net):
    """The worst drop in % at the slice instances' supply pins, from the solver's voltage file, or None."""
    here = Path(folder) / "ir"
    voltages, script, log = here / f"{net}.voltage.csv", here / f"{net}.tcl", here / f"{net}.log"
    if not (voltages.is_file() and script.is_file() and log.is_file()):
        return None
    supply = re.search(r'set ::so::volts "([\d.eE+-]+)"', script.read_text())
    reference = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", log.read_text())
    if not supply or not reference:
        raise CannotRun(f"can't read the supply of {net} from {script} and {log}")
    supply, reference = float(supply.group(1)), float(reference.group(1))
    worst = None
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            if SLICE_INSTANCE.match(row["Instance"].replace("\\", "")):
                drop = 100 * abs(float(row["Voltage"]) - reference) / supply
                worst = drop if worst is None else max(worst, drop)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="sign-off output of dbt_core")
    parser.add_argument("--slice", required=True, help="sign-off output of dbt_slice")
    args = parser.parse_args()

    try:
        slice_drops = ir_items(args.slice)
        core_drops = ir_items(args.core)
        if set(slice_drops) != set(core_drops):
            raise CannotRun(f"the levels have different supply nets: {sorted(slice_drops)} and {sorted(core_drops)}")
        sums, standing_in = {}, []
        for net in sorted(slice_drops):
            at_pins = drop_at_slices(args.core, net)
            if at_pins is None:
                standing_in.append(net)
                print(f"{net}: the top's voltages at the slice pins are not in {args.core}/ir, "
                      f"so its worst drop anywhere ({core_drops[net]:.3f}%) stands in")
                at_pins = core_drops[net]
            else:
                print(f"{net}: top {at_pins:.3f}% at the slice pins (worst anywhere {core_drops[net]:.3f}%), "
                      f"slice {slice_drops[net]:.3f}%")
            sums[net] = at_pins + slice_drops[net]
    except Exception as error:
        print(f"FAIL ir-sum can't run: {error}")
        return 1

    worst = max(sums, key=sums.get)
    verdict = "PASS" if sums[worst] <= LIMIT_PCT else "FAIL"
    figures = ", ".join(f"{net} {value:.3f}%" for net, value in sums.items())
    note = f", top's worst drop anywhere for {' and '.join(standing_in)}" if standing_in else ""
    print(f"{verdict} ir-sum top at the slice pins plus slice: {figures} (at most {LIMIT_PCT:g}%){note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

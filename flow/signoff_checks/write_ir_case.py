"""Sign-off outputs of both levels whose drops add up to 3.2% at the slice pins."""

import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
drops = {"slice": {"VDD": 0.9, "VSS": 0.5}, "core": {"VDD": 2.3, "VSS": 1.0}}
for level, nets in drops.items():
    (out / level / "ir").mkdir(parents=True, exist_ok=True)
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{pct} % (at most 3)"} for net, pct in nets.items()]
    (out / level / "report.json").write_text(json.dumps({"checks": {"ir": {"status": "pass", "items": items}}}))
for net, pct in drops["core"].items():
    reference = 1.2 if net == "VDD" else 0.0
    volts = reference - pct / 100 * 1.2 if net == "VDD" else pct / 100 * 1.2
    here = out / "core" / "ir"
    (here / f"{net}.tcl").write_text('set ::so::volts "1.2"\n')
    (here / f"{net}.log").write_text(f"Supply voltage   : {reference:.2e} V\n")
    (here / f"{net}.voltage.csv").write_text("Instance,Terminal,Layer,X location,Y location,Voltage\n"
                                             f"u_slice1,{net},TopMetal1,300.0,900.0,{volts:.6f}\n"
                                             f"_1234_,{net},Metal1,10.0,10.0,{reference:.6f}\n")

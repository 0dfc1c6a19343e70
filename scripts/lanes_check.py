#!/usr/bin/env python3
"""Run the bench at every LANES from 2 to 6 against the cases of a design description."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lanes", type=int, nargs="*", default=[2, 3, 4, 5, 6])
parser.add_argument("--design", default="design.json",
                    help="design description relative to the root, such as that of the revision's patched copy")
arguments = parser.parse_args()

design_file = root / arguments.design
design = json.loads(design_file.read_text())
pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
models = [
    pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    pdk / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
period = design["clocks"][0]["period_ns"]
package_source = [name for name in design["files"] if name.endswith("teq_pkg.sv")]
if len(package_source) != 1:
    sys.exit(f"{arguments.design} does not name exactly one teq_pkg.sv")
folder = "lanes_check" if arguments.design == "design.json" else f"lanes_check_{design_file.parent.parent.name}"
failures = []

for lanes in arguments.lanes:
    out = root / "build" / folder / str(lanes)
    out.mkdir(parents=True, exist_ok=True)

    # package copy at this lane count
    package = (root / package_source[0]).read_text()
    package, count = re.subn(r"parameter int LANES = \d+;", f"parameter int LANES = {lanes};", package)
    if count != 1:
        sys.exit("LANES not found in the package")
    (out / "teq_pkg.sv").write_text(package)
    sources = [str(out / "teq_pkg.sv")] + [str(root / name) for name in design["files"] if not name.endswith("teq_pkg.sv")]
    sources += [str(model) for model in models] + [str(root / name) for name in design["bench"]["files"]]

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "-DFUNCTIONAL",
         "--Mdir", str(out / "obj"), "--top-module", design["bench"]["top"], "-o", "sim"] + sources,
        capture_output=True, text=True)
    if build.returncode != 0:
        failures.append(f"LANES {lanes}: build failed")
        print(build.stdout[-2000:], build.stderr[-2000:])
        continue

    for plusargs in design["bench"]["plusargs"]:
        try:
            run = subprocess.run([str(out / "obj" / "sim")] + plusargs.split() + [f"+period_ns={period}"],
                                 cwd=root, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"LANES {lanes}  {plusargs:28s} FAIL  timed out after 300 s")
            failures.append(f"LANES {lanes} {plusargs}: timed out")
            continue

        # the simulator's own statistics lines start with a dash
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE"))
        failed = "BENCH FAIL" in run.stdout or "%Error" in run.stdout + run.stderr
        built_lanes = any(line.startswith("test ") and line.endswith(f", {lanes} lanes") for line in lines)
        verdict = "pass" if last == "BENCH PASS" and run.returncode == 0 and built_lanes and not failed else "FAIL"
        print(f"LANES {lanes}  {plusargs:28s} {verdict}  {figures}", flush=True)
        if verdict != "pass":
            errors = [line for line in lines if line.startswith("ERROR")][:3]
            for line in errors:
                print("      ", line)
            if not built_lanes:
                last = f"the bench did not report {lanes} lanes; {last}"
            failures.append(f"LANES {lanes} {plusargs}: {last}")

for failure in failures:
    print("failed:", failure)
print(f"{arguments.design}: {len(arguments.lanes)} lane counts, {len(failures)} failed runs")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


# The kit's clock gate drives its function from the delayed inputs of its timing checks, which
# Icarus leaves undriven. The run-time copy keeps the latch primitive and the ICGx1 module, with
# the specify block cut and each delayed input a plain copy of its pin.
def clock_gate_model(work):
    text = (pathlib.Path(os.environ["FLOW_HOME"]) / KIT_CELLS).read_text()
    latch = re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S)
    cell = re.search(r"module ICGx1_ASAP7_75t_R \(.*?endmodule", text, re.S)
    if not latch or not cell:
        sys.exit("four state: ICGx1_ASAP7_75t_R or altos_latch not found in the kit's models")
    module = re.sub(r"\n\t// Timing\n.*?endspecify", "\n", cell.group(0), flags=re.S)
    module = module.replace("wire delayed_ENA, delayed_SE, delayed_CLK;",
                            "wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;")
    path = work / "icg_model.v"
    path.write_text(f"`timescale 1ns/10ps\n{latch.group(0)}\n\n{module}\n")
    return path


# The fault copy leaves the egress side of every slice out of the core reset.
def faulty_sources(files, work):
    copied = []
    for name in files:
        source = ROOT / name
        if source.name != "tdr_slice.sv":
            copied.append(source)
            continue
        text = source.read_text()
        changed, count = re.subn(r"(u_reset_core_eg \([^;]*?\.rst_n_async\s*\()rst_core_n\)",
                                 r"\g<1>1'b1)", text, flags=re.S)
        if count != 1:
            sys.exit("four state: the core reset of the slice's egress side was not found")
        path = work / "rtl" / source.name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(changed)
        copied.append(path)
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/four_state"))
    parser.add_argument("--fault", action="store_true",
                        help="run on a copy of the RTL whose egress side misses the core reset")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/tdr_top.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if args.fault:
        files = faulty_sources(design["files"], work)
    models = sorted((ROOT / "tb/models").glob("*.sv"))

    # COMPILE
    # The bench comes first, so its timescale holds for the RTL, which sets none.
    started = time.time()
    sources = [ROOT / "tests/four_state_tb.sv", *files, *models, clock_gate_model(work)]
    build = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state.vvp"),
                            *map(str, sources)], capture_output=True, text=True)
    (work / "compile.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        for line in (build.stdout + build.stderr).splitlines():
            if "warning:" not in line and "sorry: constant selects" not in line:
                print(line)
        print("four state: FAIL, the RTL does not compile in Icarus")
        return 1
    notes = len((build.stdout + build.stderr).splitlines())
    print(f"four state: compiled with {notes} warnings (log in {work / 'compile.log'})")

    # SIMULATE
    run = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], capture_output=True, text=True)
    (work / "four_state.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("FOUR STATE"):
            print(line)

    # RTL ASSERTIONS
    # Icarus prints each failure as an ERROR line with the source line, then the time and scope.
    failures = {}
    for found in re.finditer(r"^ERROR: (\S+?):(\d+):.*\n\s*Time: (\d+)\s+Scope: (\S+)", run.stdout, re.M):
        key = (f"{pathlib.Path(found.group(1)).name}:{found.group(2)}", found.group(4))
        count, first = failures.get(key, (0, found.group(3)))
        failures[key] = (count + 1, first)
    for (place, scope), (count, first) in sorted(failures.items()):
        print(f"four state: assertion at {place} in {scope} failed {count} times, first at {first} ps")
    print(f"four state: {time.time() - started:.0f} s")
    if run.returncode or failures or "FOUR STATE PASS" not in run.stdout:
        print("four state: FAIL")
        return 1
    print("four state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_NS = 1.176
EXPECTED = "took its next flit 21 cycles after the last score flit"


# The late copy takes the first candidate beat from the stored list only, so the beat leaves one
# cycle after the list completes and every later stage of the grant follows a cycle late.
def late_sources(files, work):
    copied = []
    for name in files:
        source = ROOT / name
        if source.name != "tdr_cand_store.sv":
            copied.append(source)
            continue
        text = source.read_text()
        changed, count = re.subn(r"beat_valid = listed\[head_slot\] \| \(list_done & \(list_slot == head_slot\)\);",
                                 "beat_valid = listed[head_slot];", text)
        if count != 1:
            sys.exit("latency fault: the first-beat bypass of the candidate store was not found")
        path = work / "rtl" / source.name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(changed)
        copied.append(path)
    return copied


def build(label, files, bench, work):
    folder = work / label
    folder.mkdir(parents=True, exist_ok=True)
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", str(folder / "obj"),
               "--top-module", bench["top"], "-o", "bench",
               *map(str, [ROOT / "tests/icg_model.sv", *models, *files, *[ROOT / name for name in bench["files"]]])]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(f"latency fault: the {label} bench does not build (log in {folder / 'build.log'})")
        return None
    return folder / "obj" / "bench"


def run(label, binary, work, *options):
    result = subprocess.run([str(binary), "+verilator+seed+1", "+verilator+rand+reset+1", *options,
                             "+test=config_stream", f"+period_ns={PERIOD_NS}"], capture_output=True, text=True, cwd=ROOT)
    log = result.stdout + result.stderr
    (work / label / "config_stream.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith(("k = ", "error", "BENCH"))]
    for line in lines:
        print(f"{label}: {line}")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/latency_fault"))
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/tdr_top.json").read_text())
    started = time.time()

    # BUILDS
    real = build("real", [ROOT / name for name in design["files"]], design["bench"], work)
    late = build("late", late_sources(design["files"], work), design["bench"], work)
    if real is None or late is None:
        print("latency fault: FAIL")
        return 1

    # RUNS
    # The late copy runs with the RTL assertions off, as mutants do, because the candidate store's
    # own latency assertion would stop the run before the bench measures anything.
    real_log = run("real", real, work)
    late_log = run("late", late, work, "+verilator+noassert")
    print(f"latency fault: {time.time() - started:.0f} s")

    status = 0
    if "BENCH PASS" not in real_log or "BENCH FAIL" in real_log:
        print("latency fault: config_stream does not pass on the RTL")
        status = 1
    if "BENCH PASS" in late_log or EXPECTED not in late_log:
        print("latency fault: config_stream did not refuse the copy whose first grant is a cycle late")
        status = 1
    print("latency fault: FAIL" if status else "latency fault: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())

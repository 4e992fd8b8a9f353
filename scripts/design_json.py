#!/usr/bin/env python3
"""Writes designs/tdr_top.json and designs/tdr_slice.json from the RTL and bench file lists."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# RTL ORDER
WRAPPERS = ["tdr_clock_gate", "tdr_sync2", "tdr_reset_sync", "tdr_sram_256x128", "tdr_sram_128x64"]
SLICE_UNITS = ["tdr_ingress", "tdr_topk", "tdr_staging", "tdr_cand_store", "tdr_xsrc",
               "tdr_token_store", "tdr_desc_queue", "tdr_egress", "tdr_slice"]
TOP_UNITS = ["tdr_alloc_queue", "tdr_alloc", "tdr_xbar_sched", "tdr_xbar", "tdr_top"]
BENCH = ["tdr_tb_pkg", "tdr_tb_ingress", "tdr_tb_egress", "tdr_tb_reset_track", "tdr_tb"]
RUNS = ["workload", "stress", "capacity", "config_stream", "backpressure",
        "core_reset", "scan_checks", "egress_reset", "malformed", "one_slice", "batch_mix",
        "xbar_replay"]


def rtl(names):
    files = [f"rtl/{name}.sv" for name in names]
    for path in files:
        if not (ROOT / path).exists():
            raise SystemExit(f"missing {path}")
    return files


def bench(names):
    return [f"tb/{name}.sv" for name in names]


CLOCKS = [{"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
          {"port": "clk_egress", "period_ns": 1.0, "target_ns": 1.0}]
RESET = {"port": "rst_core_n", "active": "low", "sync": True}
MORE_RESETS = [{"port": "rst_egress_n", "active": "low", "sync": True}]
PLUSARGS = [f"+test={run}" for run in RUNS]
MACROS = ["fakeram_256x128", "fakeram7_128x64"]


def design(top, files, bench_entry, flow_dir, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": CLOCKS,
        "reset": RESET,
        "more_resets": MORE_RESETS,
        "bench": bench_entry,
        "spec": "doc/specification.rst",
        "model": "model/tdr_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"{flow_dir}/config.mk", "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": "bench_cycles_per_token", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


top_bench = {"top": "tdr_tb", "files": bench(BENCH), "inc": [], "data": [], "seconds": 40,
             "timescale": "1ns/1ps", "plusargs": PLUSARGS}
slice_bench = {"top": "tdr_tb", "files": rtl(TOP_UNITS) + bench(BENCH), "inc": [], "data": [], "seconds": 40,
               "timescale": "1ns/1ps", "instance": "dut.u_slice0", "plusargs": PLUSARGS}

outputs = {
    "designs/tdr_top.json": design("tdr_top", rtl(WRAPPERS + SLICE_UNITS + TOP_UNITS), top_bench, "flow/tdr_top",
                                   MACROS + ["tdr_slice"]),
    "designs/tdr_slice.json": design("tdr_slice", rtl(WRAPPERS + SLICE_UNITS), slice_bench, "flow/tdr_slice", MACROS),
}
# A file is written only when it changes, because CI's sign-off runs may be reading it meanwhile.
for path, content in outputs.items():
    text = json.dumps(content, indent=2) + "\n"
    if (ROOT / path).read_text() != text:
        (ROOT / path).write_text(text)

#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CAND_DEPTH = 10

# The mutated copy of cq_last loads on every cq_advance, also when no beat is loaded (the top's
# mutant 32). It sits beside the original register in a copy of the candidate store, so both
# see the same state, and the property compares them.
SHADOW = """
  // MUTATED CQ_LAST
  logic cq_last_mutated;

  always_ff @(posedge clk) begin
    if (rst)
      cq_last_mutated <= 1'b0;
    else if (cq_advance)
      cq_last_mutated <= beat_last;
  end

  // The claim is for the func mode. The checks disarm in test mode, and with test_mode free
  // the induction could start in test mode with the registers apart and leave it between edges.
  always_comb begin
    func_mode: assume (!test_mode);
    if (checks_armed && {condition})
      cq_last_matches: assert (cq_last_mutated == cq_last);
  end

endmodule
"""

SBY = """[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tdr_cand_store -G CAND_DEPTH={depth} --single-unit icg_model.sv tdr_clock_gate.sv tdr_cand_store.sv
prep -top tdr_cand_store

[files]
{icg}
{gate}
tdr_cand_store.sv
"""


def prove(work, name, condition):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl/tdr_cand_store.sv").read_text()
    if len(re.findall(r"\bcq_last\b", text)) != 3:
        sys.exit("cq_last proof: cq_last is read inside the candidate store, so the copy does not stand for the mutant")
    # The store's own checks assume a legal neighbourhood, so the copy drops them and the
    # property is proved for any inputs.
    text, count = re.subn(r"\n  // CHECKS\n.*?\nendmodule\s*$", SHADOW.format(condition=condition), text, flags=re.S)
    if count != 1:
        sys.exit("cq_last proof: the checks section of the candidate store was not found")
    (folder / "tdr_cand_store.sv").write_text(text)
    (folder / "proof.sby").write_text(SBY.format(depth=CAND_DEPTH, icg=ROOT / "tests/icg_model.sv", gate=ROOT / "rtl/tdr_clock_gate.sv"))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = re.search(r"DONE \((\w+)", result.stdout)
    status = status.group(1) if status else "ERROR"
    print(f"cq_last proof: {name}: {status}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/cq_last_proof"))
    args = parser.parse_args()
    work = pathlib.Path(args.work)

    # The mutant matches while cq_valid is high, and differs at the slice port while it is low
    held = prove(work, "while_valid", "cq_valid")
    every = prove(work, "every_cycle", "1'b1")
    if held == "PASS" and every == "FAIL":
        print("cq_last proof: PASS")
        return 0
    print("cq_last proof: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

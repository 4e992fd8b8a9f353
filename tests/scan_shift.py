#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 4
CORE_CHAINS = (0, 1, 2)
EGRESS_CHAIN = 3
FIRST_STAGE = re.compile(r"(^|[./])stage1\$")
KIT_MODELS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
              "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def port_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in pathlib.Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions[module] = {}
                continue
            found = re.match(r"\s*(input|output)\b(.*)", line)
            if module and found:
                text = re.sub(r"\b(reg|wire|logic)\b|\[[^]]*\]", " ", found.group(2))
                for name in re.findall(r"\w+", text):
                    directions[module][name] = found.group(1)
    return directions


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not body:
        sys.exit(f"scan shift: module {top} not found in {path}")
    instances = {}
    assigns = {}
    inputs = set()
    statements = []
    for statement in body.group(1).split(";"):
        statements.append((statement, None))
        found = re.match(r"\s*input\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", statement)
        if found:
            if found.group(1):
                low, high = sorted((int(found.group(2)), int(found.group(3))))
                inputs.update(f"{found.group(4)}[{i}]" for i in range(low, high + 1))
            else:
                inputs.add(found.group(4))
            continue
        found = ASSIGN.match(statement)
        if found:
            assigns[plain(found.group(1))] = plain(found.group(2))
            continue
        found = STATEMENT.match(statement)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3))}
            instances[plain(found.group(2))] = (found.group(1), pins)
            statements[-1] = (statement, plain(found.group(2)))
    netlist = (text[:body.start(1)], statements, text[body.end(1):])
    return instances, assigns, inputs, netlist


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def find_drivers(instances, directions):
    drivers = {}
    for name, (cell, pins) in instances.items():
        ports = directions.get(kit_name(cell))
        if ports is None:
            if pins:
                sys.exit(f"scan shift: no model of {cell} ({name})")
            continue
        for pin, net in pins.items():
            if ports.get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return drivers


# Only the fan-in of scan_out and of the SI, SE and CLK pins of flops and of the clock gates' CLK
# and SE pins is simulated. D and ENA are left undriven, so they read X. With scan_en and
# test_mode at 1 neither matters, and if either control is not at 1 the chain shifts X and fails.
def shift_cone(instances, assigns, drivers):
    def inputs_that_matter(inst):
        cell, pins = instances[inst]
        if cell.startswith("SDF"):
            names = ("SI", "SE", "CLK")
        elif cell.startswith("ICG"):
            names = ("SE", "CLK")
        else:
            names = [pin for pin, net in pins.items() if drivers.get(net) != (inst, pin)]
        return [pins[name] for name in names if pins.get(name)]

    kept = {name for name, (cell, _pins) in instances.items() if cell.startswith(("SDF", "ICG"))}
    pending = [f"scan_out[{c}]" for c in range(CHAINS)]
    for inst in kept:
        pending.extend(inputs_that_matter(inst))
    while pending:
        net = pending.pop()
        while net in assigns:
            net = assigns[net]
        driver = drivers.get(net)
        if driver is None or driver[0] in kept:
            continue
        kept.add(driver[0])
        pending.extend(inputs_that_matter(driver[0]))
    return kept


def trace(instances, assigns, inputs, drivers):
    def source(net):
        while net in assigns:
            net = assigns[net]
        return net

    def clock_port(flop):
        net = source(instances[flop][1]["CLK"])
        for _ in range(100):
            if net in inputs:
                return net
            if net not in drivers:
                return f"undriven net {net}"
            inst, _pin = drivers[net]
            cell = instances[inst][0]
            if cell.startswith("ICG"):
                net = source(instances[inst][1]["CLK"])
            elif re.match(r"(BUF|HB)", cell):
                net = source(instances[inst][1]["A"])
            else:
                return f"{inst} ({cell})"
        return "a loop"

    problems = []
    chains = {}
    for c in range(CHAINS):
        net = source(f"scan_out[{c}]")
        flops = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{c}]":
            if net not in drivers:
                problems.append(f"chain {c}: net {net} has no driver")
                break
            inst, pin = drivers[net]
            cell, pins = instances[inst]
            if inst in seen:
                problems.append(f"chain {c}: loop at {inst}")
                break
            seen.add(inst)
            if cell.startswith("SDF") and pin == "QN":
                flops.append(inst)
                inversions += 1
                net = source(pins["SI"])
            elif re.match(r"(BUF|HB)", cell):
                net = source(pins["A"])
            elif cell.startswith("INV"):
                inversions += 1
                net = source(pins["A"])
            else:
                problems.append(f"chain {c}: {inst} ({cell}) drives net {net} on the chain")
                break
        else:
            flops.reverse()
            chains[c] = (flops, inversions)

    # DOMAINS, COVERAGE AND ENDS
    for c, (flops, _inversions) in chains.items():
        wanted = "clk_egress" if c == EGRESS_CHAIN else "clk_core"
        for flop in flops:
            clock = clock_port(flop)
            if clock != wanted:
                problems.append(f"chain {c}: {flop} is clocked from {clock}, not {wanted}")
        if flops and FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {c}: ends on the first synchronizer stage {flops[-1]}")
    all_flops = {name for name, (cell, _pins) in instances.items() if cell.startswith("SDF")}
    chained = [flop for flops, _inversions in chains.values() for flop in flops]
    if len(chained) != len(set(chained)):
        problems.append("a flop is on two chains")
    missing = all_flops - set(chained)
    if missing and len(chains) == CHAINS:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    core_lengths = [len(chains[c][0]) for c in CORE_CHAINS if c in chains]
    if len(core_lengths) == len(CORE_CHAINS) and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains are unbalanced: {core_lengths}")
    return chains, problems, len(all_flops)


def copy_delayed_inputs(declaration):
    names = [name for name in re.findall(r"delayed_(\w+)", declaration.group(0)) if "__" not in name]
    return declaration.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)


def simulate(netlist, kept, top, work, cycles):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    work.mkdir(parents=True, exist_ok=True)

    # Only RVT models ship, so every Vt is renamed to RVT.
    head, statements, tail = netlist
    body = ";".join(text for text, inst in statements if inst is None or inst in kept)
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", head + body + tail)
    (work / "netlist.v").write_text(text)

    # The kit's flops switch QN in zero time, so a flop behind a clock gate, which sees its edge
    # a few delta cycles late, would capture its neighbour's new value. QN is given 50 ps.
    # The timing-check gates and specify blocks are cut from the sequential cells, which saves
    # about a third of the run, and the delayed inputs that the checks drove become plain copies.
    models = []
    for name in KIT_MODELS:
        model = platform / f"asap7sc7p5t_{name}.v"
        if name.startswith("SEQ"):
            text = re.sub(r"\n\t// Timing\n.*?endspecify", "\n", model.read_text(), flags=re.S)
            text = re.sub(r"wire delayed_[^;]*;", copy_delayed_inputs, text)
            text = text.replace("buf (QN, int_fwire_IQN);", "buf #0.05 (QN, int_fwire_IQN);")
            model = work / model.name
            model.write_text(text)
        models.append(str(model))

    sources = [str(ROOT / "tests/scan_shift_tb.sv"), str(work / "netlist.v"), *models,
               *sorted(str(path) for path in (ROOT / "tb/models").glob("*.sv"))]
    build = subprocess.run(["iverilog", "-g2012", f"-DDUT={top}", "-s", "scan_shift_tb",
                            "-o", str(work / "scan_shift.vvp"), *sources],
                           capture_output=True, text=True)
    (work / "compile.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout + build.stderr)
        return {}
    run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+cycles={cycles}"],
                         capture_output=True, text=True)
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    measured = {}
    for line in run.stdout.splitlines():
        found = re.match(r"SCAN chain (\d+) length (\d+) inverted (\d)", line)
        if found:
            measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    if "SCAN chain" not in run.stdout:
        print(run.stdout + run.stderr)
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tdr_slice")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("--full", action="store_true", help="simulate every cell, not the shift cone")
    args = parser.parse_args()

    directions = port_directions(
        [pathlib.Path(os.environ["FLOW_HOME"]) / f"platforms/asap7/verilog/stdcell/asap7sc7p5t_{name}.v"
         for name in KIT_MODELS] + sorted((ROOT / "tb/models").glob("*.sv")))
    instances, assigns, inputs, netlist = read_netlist(args.netlist, args.top)
    drivers = find_drivers(instances, directions)

    started = time.time()
    chains, problems, flop_count = trace(instances, assigns, inputs, drivers)
    for problem in problems:
        print(f"scan shift: {problem}")

    # A chain that does not trace is still shifted, and fails if it is longer than the rest.
    longest = max((len(flops) for flops, _inversions in chains.values()), default=flop_count)
    cycles = longest + 256
    if args.full:
        kept = {name for name, (_cell, pins) in instances.items() if pins}
    else:
        kept = shift_cone(instances, assigns, drivers)
    print(f"scan shift: simulating {len(kept)} of {len(instances)} cells")
    measured = simulate(netlist, kept, args.top, pathlib.Path(args.work), cycles)
    seconds = time.time() - started

    print(f"{'chain':>5} {'traced':>7} {'inverts':>7} {'shifted':>7} {'inverted':>8}  result")
    failed = bool(problems)
    for c in range(CHAINS):
        traced = chains.get(c)
        shifted = measured.get(c)
        expected = (len(traced[0]), traced[1] % 2) if traced else None
        ok = expected is not None and shifted == expected
        failed |= not ok
        print(f"{c:>5} {expected[0] if expected else '-':>7} {traced[1] if traced else '-':>7} "
              f"{shifted[0] if shifted else '-':>7} {shifted[1] if shifted else '-':>8}  "
              f"{'ok' if ok else 'FAIL'}")
    print(f"scan shift: {flop_count} scan flops, {cycles} shift cycles, {seconds:.0f} s")
    print("scan shift: FAIL" if failed else "scan shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

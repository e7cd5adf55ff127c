#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : gate-level scan shift simulation and its self-test
# ============================================================================
#
# scan_sim.py run LEVEL OUT STITCH_LOG NETLIST [NETLIST ...]
# scan_sim.py selftest LEVEL OUT STITCH_LOG NETLIST [NETLIST ...]

import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "scan_tb.sv")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(PDK, "sg13g2_stdcell", "verilog")
SRAM_MODELS = [os.path.join(PDK, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v")]

LEVELS = {"ase_part": {"chains": 4, "defines": []},
          "ase_top": {"chains": 8, "defines": ["-DSCAN_TOP"]}}
REG_CHAINS = {"ase_top": {7}}
CAPTURE_CHAIN = {"ase_top": 7}

# Cycles shifted beyond the longest stitched chain, the random head of the
# bench's pattern
MARGIN = 64
SEED = 1
TIMEOUT = 1800

STITCHED = re.compile(r"^Scan chains: (\d+), lengths ([\d, ]+)$")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+), (\d+) of (\d+) bits match$")
CHAIN_MISS = re.compile(r"^CHAIN (\d+) no pattern")
STEP_LINE = re.compile(r"^REG (\S+): scan_en ([01]), expected (\w+), seen (\S+), (\d+) of (\d+) match, (\d+) unknown$")

# Steps of the capture case on clk_reg, each with the scan_en pin in the
# cycle before it and what the chain must do. Edge n is the first clk_reg
# edge after the pin falls.
STEPS = [("load", "1", "pattern"),
         ("n-1", "1", "shift"),
         ("n", "0", "shift"),
         ("n+1", "1", "capture"),
         ("n+2", "1", "shift"),
         ("unload", "1", "captured")]

# The kit's flop models switch Q in the same time step as the clock. A
# clock gate adds only delta cycles, so a gated flop after an ungated one
# could take the bit its neighbour has just captured. The models are copied
# with 100 ps on every flop and latch output to keep the chain in step.
Q_OUTPUT = re.compile(r"^(\s*buf) (\((?:Q|Q_N), int_fwire_IQN?\);)$", re.MULTILINE)


class SimError(Exception):
    """A simulation that could not run."""


def stitched_lengths(log, chains):
    if not os.path.isfile(log):
        raise SimError(f"{log}: no such file")
    found = None
    with open(log) as stream:
        for line in stream:
            match = STITCHED.match(line.strip())
            if match:
                found = match
    if found is None:
        raise SimError(f"{log}: no 'Scan chains:' line")
    lengths = [int(value) for value in found.group(2).split(",")]
    if int(found.group(1)) != chains or len(lengths) != chains:
        raise SimError(f"{log}: {found.group(0)}, expected {chains} chains")
    return lengths


def cell_models(out):
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as stream:
        text = stream.read()
    text, count = Q_OUTPUT.subn(r"\1 #0.1 \2", text)
    if count == 0:
        raise SimError("no flop output found in the kit's cell models")
    path = os.path.join(out, "sg13g2_stdcell_q.v")
    with open(path, "w") as stream:
        stream.write(text)
    return [os.path.join(CELL_MODELS, "sg13g2_udp.v"), path]


# The fanout trees name each buffer after its output net, which Verilog
# forbids in one scope, so such instances are renamed in a copy.
DECLARED = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^(\s*\w+\s+)(\S+)(\s*\()", re.MULTILINE)


def simulation_netlist(netlist, out):
    with open(netlist) as stream:
        text = stream.read()
    declared = set(DECLARED.findall(text))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(1).strip() in ("module", "wire", "input", "output") or match.group(2) not in declared:
            return match.group(0)
        renamed += 1
        return match.group(1) + match.group(2) + "_cell" + match.group(3)

    text = INSTANCE.sub(rename, text)
    path = os.path.join(out, os.path.basename(netlist))
    with open(path, "w") as stream:
        stream.write(text)
    return path, renamed


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.MULTILINE)
FLOP = re.compile(r"^sg13g2_s?df\w+$")
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
LINK_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")


def net_name(text):
    return text.strip().lstrip("\\")


def cells(text):
    """Cell instances of a netlist by name: master, pin connections and the
    span of the instance in the text."""
    found = {}
    for match in CELL.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        found[match.group(2)] = (match.group(1), pins, match.span(3))
    return found


def chain_flops(netlist, chain):
    """Scan flops of a chain in shift order, traced back from its output port
    through buffers."""
    with open(netlist) as stream:
        text = stream.read()
    instances = cells(text)
    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin in ("Q", "X"):
            if pin in pins:
                drivers[pins[pin]] = name
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}

    source = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    for _ in range(len(instances) + len(aliases) + 1):
        if net == source:
            return flops[::-1]
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise SimError(f"chain {chain}: net {net} has no flop or buffer driver")
        name = drivers[net]
        master, pins, _ = instances[name]
        if SCAN_CELL.match(master):
            flops.append(name)
            net = pins.get("SCD", "")
        elif LINK_BUFFER.match(master):
            net = pins.get("A", "")
        else:
            raise SimError(f"chain {chain}: {name} ({master}) drives net {net}")
    raise SimError(f"chain {chain}: no way back to {source}")


def chain_include(flops, path):
    """Bench declarations of a chain's D and Q pins, bit 0 next to the input."""
    names = [name + " " if name.startswith("\\") else name for name in reversed(flops)]
    with open(path, "w") as stream:
        stream.write(f"localparam int REG_CHAIN_FLOPS = {len(flops)};\n")
        for pin in ("D", "Q"):
            references = ",\n    ".join(f"dut.{name}.{pin}" for name in names)
            stream.write(f"\nwire [REG_CHAIN_FLOPS-1:0] reg_chain_{pin.lower()} = {{\n    {references}}};\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(level, out, lengths, netlists):
    """Compile and run the bench; measured lengths and bit counts by chain,
    and the capture case's steps."""
    os.makedirs(out, exist_ok=True)
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise SimError(f"{netlist}: no such file")
    netlists = [simulation_netlist(netlist, out)[0] for netlist in netlists]
    for model in SRAM_MODELS:
        if not os.path.isfile(model):
            raise SimError(f"{model}: no such file")

    traced = None
    if level in CAPTURE_CHAIN:
        traced = chain_flops(netlists[0], CAPTURE_CHAIN[level])
        if not traced:
            raise SimError(f"chain {CAPTURE_CHAIN[level]} holds no scan flop")
        chain_include(traced, os.path.join(out, "reg_chain.svh"))

    program = os.path.join(out, "scan.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *LEVELS[level]["defines"], "-I", out, "-s", "scan_tb",
               "-o", program, BENCH, *cell_models(out), *SRAM_MODELS, *netlists]
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    compiled = time.time() - start
    if result.returncode != 0:
        raise SimError(f"iverilog stopped with exit {result.returncode}, see {out}/build.log")

    cycles = max(lengths) + MARGIN
    start = time.time()
    with open(os.path.join(out, "run.log"), "w") as stream:
        result = subprocess.run(["vvp", "-n", program, f"+cycles={cycles}", f"+seed={SEED}"],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    ran = time.time() - start

    measured = {}
    steps = {}
    verdict = None
    finished = traced is None
    with open(os.path.join(out, "run.log")) as stream:
        for line in stream:
            line = line.strip()
            match = CHAIN_LINE.match(line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            elif CHAIN_MISS.match(line):
                measured[int(CHAIN_MISS.match(line).group(1))] = None
            elif line in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
                verdict = line
            elif STEP_LINE.match(line):
                steps[STEP_LINE.match(line).group(1)] = STEP_LINE.match(line).groups()[1:]
            elif line in ("REG CAPTURE PASS", "REG CAPTURE FAIL"):
                finished = True
    if result.returncode != 0 or verdict is None or not finished:
        raise SimError(f"vvp exit {result.returncode}, no verdict, see {out}/run.log")
    return measured, steps, traced, cycles, compiled, ran


def check(level, out, log, netlists):
    """Tables of stitched against measured lengths and of the capture case;
    numbers of failed chains and failed steps."""
    chains = LEVELS[level]["chains"]
    lengths = stitched_lengths(log, chains)
    measured, steps, traced, cycles, compiled, ran = simulate(level, out, lengths, netlists)

    print(f"scan shift {level}: {cycles} cycles a domain, seed {SEED}")
    print("")
    print("  chain  clock     stitched  measured  bits matched  result")
    failed = 0
    for chain in range(chains):
        clock = "clk_reg" if chain in REG_CHAINS.get(level, set()) else "clk_core"
        result = measured.get(chain, "missing")
        if result is None or result == "missing":
            shown = ("-", "no pattern" if result is None else "not reported")
            verdict = "FAIL"
        else:
            length, matched, total = result
            shown = (str(length), f"{matched} of {total}")
            verdict = "pass" if length == lengths[chain] and matched == total else "FAIL"
        failed += verdict != "pass"
        print(f"  {chain:<5}  {clock:<8}  {lengths[chain]:>8}  {shown[0]:>8}  {shown[1]:>12}  {verdict}")
    print("")

    failed_steps = 0
    if traced is not None:
        chain = CAPTURE_CHAIN[level]
        verdict = "pass" if len(traced) == lengths[chain] else "FAIL"
        failed_steps += verdict != "pass"
        print(f"  capture on clk_reg alone, clk_core held: chain {chain} traced through {len(traced)} flops "
              f"in the netlist, {lengths[chain]} stitched, {verdict}")
        print("")
        print("  step    scan_en  expected  seen     flops matched  unknown  result")
        for step, pin, expected in STEPS:
            if step not in steps:
                failed_steps += 1
                print(f"  {step:<6}  {pin:<7}  {expected:<8}  {'not reported':<33}  FAIL")
                continue
            shown_pin, shown_expected, seen, matched, total, unknown = steps[step]
            verdict = "pass" if (shown_pin, shown_expected) == (pin, expected) and seen in ("-", expected) \
                and matched == total and unknown == "0" else "FAIL"
            failed_steps += verdict != "pass"
            print(f"  {step:<6}  {shown_pin:<7}  {shown_expected:<8}  {seen:<7}  {matched + ' of ' + total:>13}"
                  f"  {unknown:>7}  {verdict}")
        print("")

    print(f"  compile {compiled:.1f} s, shift {ran:.1f} s")
    return failed, failed_steps


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s+(\S+)\s*\(", re.MULTILINE)
SCAN_INPUT = re.compile(r"\.SCD\(([^()]*)\)")


def cut_link(netlist, copy):
    """Open the scan input of the middle scan flop of a netlist copy."""
    with open(netlist) as stream:
        text = stream.read()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise SimError(f"{netlist}: no scan flop")
    middle = flops[len(flops) // 2]
    end = text.index(";", middle.end())
    cell = text[middle.start():end]
    if not SCAN_INPUT.search(cell):
        raise SimError(f"{middle.group(1)} has no SCD connection")
    cell = SCAN_INPUT.sub(".SCD()", cell, count=1)
    with open(copy, "w") as stream:
        stream.write(text[:middle.start()] + cell + text[end:])
    return middle.group(1)


def stage_flop(instances, unit):
    found = [name for name, (master, _, _) in instances.items()
             if FLOP.match(master) and re.match(rf"{unit}[/.]", net_name(name))]
    if len(found) != 1:
        raise SimError(f"{len(found)} flops of {unit}, expected one")
    return found[0]


def core_enable(netlist, copy):
    """Feed u_scan_reg's stage from u_scan_core's output instead of the pin,
    the connection that made chain 7 wait for a clk_core edge."""
    with open(netlist) as stream:
        text = stream.read()
    instances = cells(text)
    core = stage_flop(instances, "u_scan_core")
    register = stage_flop(instances, "u_scan_reg")
    output = re.search(r"\.Q\(([^()]*)\)", text[slice(*instances[core][2])])
    if output is None or not net_name(output.group(1)):
        raise SimError(f"{core} has no Q connection")

    start, end = instances[register][2]
    cell = text[start:end]
    data = re.search(r"\.D\(([^()]*)\)", cell)
    if data is None:
        raise SimError(f"{register} has no D connection")
    cell = cell[:data.start()] + f".D({output.group(1)})" + cell[data.end():]
    with open(copy, "w") as stream:
        stream.write(text[:start] + cell + text[end:])
    return register, net_name(data.group(1)), net_name(output.group(1))


def selftest(level, out, log, netlists):
    os.makedirs(out, exist_ok=True)
    missed = 0

    copy = os.path.join(out, "cut_" + os.path.basename(netlists[0]))
    name = cut_link(netlists[0], copy)
    print(f"scan shift self-test {level}: SCD of {name} opened in {copy}")
    failed, _ = check(level, os.path.join(out, "cut"), log, [copy] + netlists[1:])
    if failed == 0:
        print(f"SCAN SELFTEST FAIL {level}: the simulation passed with a cut chain")
        missed += 1
    else:
        print(f"SCAN SELFTEST PASS {level}: {failed} chains failed with the cut link")

    if level in CAPTURE_CHAIN:
        print("")
        copy = os.path.join(out, "core_enable_" + os.path.basename(netlists[0]))
        register, old, new = core_enable(netlists[0], copy)
        print(f"scan shift self-test {level}: D of {register} moved from {old} to {new} in {copy}")
        _, failed_steps = check(level, os.path.join(out, "core_enable"), log, [copy] + netlists[1:])
        if failed_steps == 0:
            print(f"SCAN SELFTEST FAIL {level}: the capture case passed with chain 7 enabled through clk_core")
            missed += 1
        else:
            print(f"SCAN SELFTEST PASS {level}: {failed_steps} capture steps failed with chain 7 enabled "
                  f"through clk_core")
    return 1 if missed else 0


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ("run", "selftest") or sys.argv[2] not in LEVELS:
        raise SystemExit("usage: scan_sim.py {run,selftest} LEVEL OUT STITCH_LOG NETLIST [NETLIST ...]")
    mode, level, out, log = sys.argv[1:5]
    netlists = sys.argv[5:]
    try:
        if mode == "selftest":
            return selftest(level, out, log, netlists)
        failed = sum(check(level, out, log, netlists))
    except (SimError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SIM ERROR {level}: {error}")
        return 2
    print(f"SCAN SIM {'PASS' if failed == 0 else 'FAIL'} {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

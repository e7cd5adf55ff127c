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

# Cycles shifted beyond the longest stitched chain, the random head of the
# bench's pattern
MARGIN = 64
SEED = 1
TIMEOUT = 1800

STITCHED = re.compile(r"^Scan chains: (\d+), lengths ([\d, ]+)$")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+), (\d+) of (\d+) bits match$")
CHAIN_MISS = re.compile(r"^CHAIN (\d+) no pattern")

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


def simulate(level, out, lengths, netlists):
    """Compile and run the bench; measured lengths and bit counts by chain."""
    os.makedirs(out, exist_ok=True)
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise SimError(f"{netlist}: no such file")
    netlists = [simulation_netlist(netlist, out)[0] for netlist in netlists]
    for model in SRAM_MODELS:
        if not os.path.isfile(model):
            raise SimError(f"{model}: no such file")
    program = os.path.join(out, "scan.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *LEVELS[level]["defines"], "-s", "scan_tb", "-o", program,
               BENCH, *cell_models(out), *SRAM_MODELS, *netlists]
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
    verdict = None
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
    if result.returncode != 0 or verdict is None:
        raise SimError(f"vvp exit {result.returncode}, no verdict, see {out}/run.log")
    return measured, cycles, compiled, ran


def check(level, out, log, netlists):
    """Table of stitched against measured lengths; number of failed chains."""
    chains = LEVELS[level]["chains"]
    lengths = stitched_lengths(log, chains)
    measured, cycles, compiled, ran = simulate(level, out, lengths, netlists)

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
    print(f"  compile {compiled:.1f} s, shift {ran:.1f} s")
    return failed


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


def selftest(level, out, log, netlists):
    os.makedirs(out, exist_ok=True)
    copy = os.path.join(out, "cut_" + os.path.basename(netlists[0]))
    name = cut_link(netlists[0], copy)
    print(f"scan shift self-test {level}: SCD of {name} opened in {copy}")
    failed = check(level, os.path.join(out, "cut"), log, [copy] + netlists[1:])
    if failed == 0:
        print(f"SCAN SELFTEST FAIL {level}: the simulation passed with a cut chain")
        return 1
    print(f"SCAN SELFTEST PASS {level}: {failed} chains failed with the cut link")
    return 0


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ("run", "selftest") or sys.argv[2] not in LEVELS:
        raise SystemExit("usage: scan_sim.py {run,selftest} LEVEL OUT STITCH_LOG NETLIST [NETLIST ...]")
    mode, level, out, log = sys.argv[1:5]
    netlists = sys.argv[5:]
    try:
        if mode == "selftest":
            return selftest(level, out, log, netlists)
        failed = check(level, out, log, netlists)
    except (SimError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SIM ERROR {level}: {error}")
        return 2
    print(f"SCAN SIM {'PASS' if failed == 0 else 'FAIL'} {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# scan_enable_check.py : scan_en pin cone at the top
# ============================================================================
#
# openroad -python -exit scripts/scan_enable_check.py ODB [--damage]

import argparse
import sys

import odb

PORT = "scan_en"

# Stage flip-flop of each domain, by instance name prefix
STAGES = {"u_scan_core": "clk_core", "u_scan_reg": "clk_reg"}

# Cells that pass the pin on unchanged, inserted by repair and hold fixing
PASSING = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
DIODES = ("sg13g2_antennanp",)


def fail(message):
    print(f"SCAN ENABLE CHECK FAIL: {message}")
    sys.exit(1)


def output_net(inst):
    nets = [term.getNet() for term in inst.getITerms()
            if term.isOutputSignal() and term.getNet() is not None]
    if len(nets) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(nets)} driven outputs")
    return nets[0]


def plain_name(inst):
    return inst.getName().replace("\\", "")


def stage_of(inst):
    name = plain_name(inst)
    for stage in STAGES:
        if name.startswith(stage + "/"):
            return stage
    return None


# Every register input that the pin reaches through buffers, inverters and
# the stages' own gates (the synchronous reset of each stage)
def cone(net):
    sinks = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            if master.getName().startswith(DIODES):
                continue
            if master.isSequential() or master.isBlock():
                sinks.append((inst, term))
            elif master.getName().startswith(PASSING) or stage_of(inst) is not None:
                pending.append(output_net(inst))
            else:
                fail(f"{PORT} reaches {plain_name(inst)}/{term.getMTerm().getName()} ({master.getName()}), outside the stages")
    return sinks


def damage(block, net):
    for inst in block.getInsts():
        if inst.getName().startswith("u_regport") and inst.getMaster().isSequential():
            term = inst.findITerm("D")
            if term is not None:
                term.disconnect()
                term.connect(net)
                print(f"damaged: {plain_name(inst)}/D joined to {net.getName()}")
                return
    fail("no register port flip-flop to damage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--damage", action="store_true")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = database.getChip().getBlock()

    bterm = block.findBTerm(PORT)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {PORT} or no net on it")
    net = bterm.getNet()
    if args.damage:
        damage(block, net)

    # Exactly one sink, the stage flip-flop's D, in each domain
    sinks = cone(net)
    found = {}
    for inst, term in sinks:
        stage = stage_of(inst)
        pin = term.getMTerm().getName()
        if stage is None:
            fail(f"{PORT} reaches {plain_name(inst)}/{pin}, outside the stages {sorted(STAGES)}")
        if pin != "D":
            fail(f"{PORT} reaches {plain_name(inst)}/{pin}, not the stage's D")
        found.setdefault(stage, []).append(plain_name(inst))
    for stage, clock in STAGES.items():
        names = found.get(stage, [])
        if len(names) != 1:
            fail(f"{PORT} reaches {len(names)} flip-flops of {stage} ({clock}), not one")
        print(f"{PORT} -> {names[0]}/D ({clock})")
    print(f"SCAN ENABLE CHECK PASS: {len(sinks)} sinks, one stage in each domain")


main()

# ============================================================================
# chain_damage.py : damaged scan chains for the chain check self-test
# ============================================================================
#
# openroad -python -exit tests/scan/chain_damage.py KIND LEVEL SOURCE TARGET

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import block_rules as rules

odb = rules.odb

# An input port that is not the chain's clock or scan enable
OTHER_PORT = {"ase_part": "test_mode", "ase_top": "clk_reg"}


def next_scan_input(net):
    """The scan input fed by a net, directly or through buffers, or None."""
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms() if current is not None else []:
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SCD" and rules.SCAN_FLOP.match(master.getName()):
                return iterm
            if iterm.isInputSignal() and rules.signal_inputs(master) == 1 and not master.isBlock() \
                    and not rules.FLOP.match(master.getName()):
                output = iterm.getInst().getFirstOutput()
                if output is not None:
                    nets.append(output.getNet())
    return None


def chain_flop(block, depth=10):
    """A flop at least depth links down chain 0 whose output feeds the next
    scan input directly."""
    iterm = next_scan_input(block.findBTerm("scan_in[0]").getNet())
    links = 0
    while iterm is not None:
        flop = iterm.getInst()
        following = next_scan_input(flop.findITerm("Q").getNet())
        links += 1
        if links >= depth and following is not None and following.getNet() == flop.findITerm("Q").getNet():
            return flop
        iterm = following
    raise SystemExit("chain 0 has no flop to damage")


def skip_flop(block, level):
    """Take one flop off chain 0 and join its neighbours."""
    flop = chain_flop(block)
    before = flop.findITerm("SCD").getNet()
    after = next_scan_input(flop.findITerm("Q").getNet())
    after.connect(before)
    flop.findITerm("SCD").disconnect()
    return f"{flop.getName()} left off chain 0"


def other_domain(block, level):
    """Clock one flop of chain 0 from another input port."""
    flop = chain_flop(block)
    port = block.findBTerm(OTHER_PORT[level])
    flop.findITerm("CLK").connect(port.getNet())
    return f"{flop.getName()} clocked by {port.getName()}"


def port_enable(block, level):
    """Give one flop of chain 0 its scan enable from a port directly."""
    flop = chain_flop(block)
    name = "scan_en" if level == "ase_top" else OTHER_PORT[level]
    flop.findITerm("SCE").connect(block.findBTerm(name).getNet())
    return f"{flop.getName()} scan enable from {name}"


DAMAGE = {
    "chain_skip": skip_flop,
    "chain_domain": other_domain,
    "chain_enable": port_enable,
}


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in DAMAGE or sys.argv[2] not in rules.LEVELS:
        raise SystemExit(f"usage: chain_damage.py {{{','.join(DAMAGE)}}} LEVEL SOURCE TARGET")
    kind, level, source, target = sys.argv[1:]
    if os.path.abspath(source) == os.path.abspath(target):
        raise SystemExit("the target must be a copy")
    database, block = rules.load_block(source, level)
    print(f"{kind}: {DAMAGE[kind](block, level)}")
    odb.write_db(database, target)


if __name__ == "__main__":
    main()

# ============================================================================
# padding.tcl : one site each side for crowded masters
# ============================================================================

# Scan flip-flops, clock gates and every master with four or more inputs get
# one site of padding on each side. The masters are found in the loaded
# libraries, so a new cell in the netlist is covered without a list.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} {
            continue
        }
        set name [$master getName]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs
            }
        }
        set scan_flop [expr {$name in [array get scan_twin]}]
        set clock_gate [expr {$name in $clock_gate_cells}]
        if {$scan_flop || $clock_gate || $inputs >= 4} {
            lappend padded_masters $name
        }
    }
}

set_placement_padding -masters $padded_masters -left 1 -right 1

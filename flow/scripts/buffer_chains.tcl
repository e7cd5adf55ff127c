# ============================================================================
# buffer_chains.tcl : rebuffer chains of setup repair removed
# ============================================================================

# Setup repair can string dozens of one-load rebuffer cells along a side
# path, each adding 0.1 ns, and then stop on that path. Every rebuffer cell
# that drives or is driven by another one is removed here. remove_buffers
# strips every buffer, clock tree included, when given no names, so it runs
# only on a list that is not empty.
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
        continue
    }
    set linked 0
    foreach iterm [[[$inst findITerm [lindex $tree(buffer_pins) 1]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    foreach iterm [[[$inst findITerm [lindex $tree(buffer_pins) 0]] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    if {$linked} {
        lappend chain $name
    }
}

puts "Rebuffer chain cells removed: [llength $chain]"
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}

# ============================================================================
# power.tcl : power of a routed level from the workload's activity
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

set odb    $::env(POWER_ODB)
set vcd    $::env(POWER_VCD)
set scope  $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)
set rtl_activity $::env(POWER_ACTIVITY)

# The unscaled extraction of the final stage is the typical corner's.
set spef [file rootname $odb].spef
foreach path [list $odb $vcd $rtl_activity $spef $level(sdc)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "power: missing or empty input $path"
    }
}

load_stage $odb typ
set ::clock_tree_built 1
read_constraints $level(sdc)
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The dump is of the RTL, and read_vcd finds only the names that the netlist
# keeps as pins, not the flat netlist's nets. The nets that keep their RTL name
# (register outputs and named wires) take the same dump's toggle rate and
# duty at their driver from the activity file. The tool propagates activity
# through the logic between them.
file mkdir [file dirname $report]
tee -quiet -file $report.vcd [list read_vcd -scope $scope $vcd]

set annotated 0
set missing 0
set undriven 0
proc activity {name rate duty} {
    global annotated missing undriven
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        incr missing
        return
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        incr undriven
        return
    }
    set_power_activity -pins $drivers -activity $rate -duty $duty -clock clk_core
    incr annotated
}
source $rtl_activity

tee -quiet -file $report.annotation {report_activity_annotation}
set channel [open $report.annotation r]
set annotation [read $channel]
close $channel
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S.*\S)\s+(\d+)\s*$} $line match source count]} {
        dict set counts $source $count
    }
}
if {![dict exists $counts vcd] || [dict get $counts vcd] == 0} {
    error "power: read_vcd found no pin under scope $scope in $vcd, see $report.annotation"
}
if {$annotated == 0} {
    error "power: no net of $rtl_activity found in $odb"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set partitions [get_cells -quiet -filter "ref_name == ase_part" *]

set channel [open $report w]
puts $channel "Power of $design at the typical corner (1.20 V, 25 C)"
puts $channel "  database $odb"
puts $channel "  SPEF     $spef"
puts $channel "  activity $vcd, scope $scope"
puts $channel ""
puts $channel "The activity is the RTL's over the steady phase of the workload run, not a"
puts $channel "gate-level simulation's. read_vcd matched [dict get $counts vcd] pins by name, and $annotated nets that keep"
puts $channel "their RTL name (register outputs, named wires) took the dump's rate at their"
puts $channel "driver. Of the dump's other bits, $missing have no net of that name in the netlist"
puts $channel "and $undriven are driven by a port. Every other pin takes activity propagated by the tool,"
puts $channel "so clock gating and the logic between registers are estimated."
if {[llength $srams] > 0} {
    puts $channel "[llength $srams] SRAM macros: their power comes from the kit's SRAM Liberty model."
}
if {[llength $partitions] > 0} {
    puts $channel "[llength $partitions] partitions: their timing views carry no power, so they add nothing here."
}
puts $channel ""
close $channel

tee -quiet -append -file $report {report_activity_annotation}
tee -quiet -append -file $report {report_power -digits 4}
if {[llength $srams] > 0} {
    set channel [open $report a]
    puts $channel "\nSRAM macros"
    close $channel
    tee -quiet -append -file $report [list report_power -instances $srams -digits 4]
}

set channel [open $report r]
puts [read $channel]
close $channel
puts "POWER REPORT DONE $design $scope"

# ============================================================================
# common.tcl : settings, views and database access for OpenROAD
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

source $flow_dir/settings/platform.tcl
foreach settings [lsort [glob $flow_dir/settings/$design/*.tcl]] {
    source $settings
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Physical views of the kit and, at the top, of the placed partition
proc read_physical_views {} {
    global tech_lef cell_lef sram_lef level
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $level(macro_lefs) {
        read_lef $lef
    }
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a value in
# farads where the library unit is pF, and repair stops on it (RSZ-0169).
# The flow reads a copy with 0.064 pF, the last load of the pin's tables.
proc sram_view {corner} {
    global sram_lib build_dir
    set channel [open $sram_lib($corner) r]
    set text [read $channel]
    close $channel
    set copy $build_dir/kit/[file tail $sram_lib($corner)]
    file mkdir [file dirname $copy]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# Timing views of one corner, cells first, then SRAM and partition views
proc read_timing_views {corner} {
    global cell_lib level
    read_liberty $cell_lib($corner)
    read_liberty [sram_view $corner]
    foreach lib [dict get $level(macro_libs) $corner] {
        read_liberty $lib
    }
}

proc load_stage {odb corner} {
    read_db $odb
    read_timing_views $corner
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that names nothing is an error, because it would leave paths
# silently unconstrained. OpenSTA reports such names as warnings only.
proc read_constraints {sdc} {
    global build_dir
    set log $build_dir/logs/sdc_[file rootname [file tail $sdc]].log
    tee -quiet -file $log [list read_sdc $sdc]
    set unmatched {}
    set channel [open $log r]
    foreach line [split [read $channel] \n] {
        if {[regexp {\[WARNING STA-\d+\] .* not found\.} $line]} {
            lappend unmatched $line
        }
    }
    close $channel
    foreach line $unmatched {
        puts $line
    }
    if {[llength $unmatched] > 0} {
        error "[llength $unmatched] constraints in $sdc match nothing"
    }
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Unconstrained endpoints fail the stage.
proc check_constraints {report} {
    tee -quiet -file $report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {[regexp {unconstrained endpoints} $text]} {
        puts $text
        error "unconstrained endpoints, see $report"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# tee runs one command, so a report of several is appended command by command
proc write_report {path commands} {
    close [open $path w]
    foreach command $commands {
        tee -quiet -append -file $path $command
    }
}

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

# Timing views of one corner, cells first, then SRAM and partition views
proc read_timing_views {corner} {
    global cell_lib sram_lib level
    read_liberty $cell_lib($corner)
    read_liberty $sram_lib($corner)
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

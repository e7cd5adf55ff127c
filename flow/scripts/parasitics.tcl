# ============================================================================
# parasitics.tcl : extraction written for each corner
# ============================================================================

# The kit has one set of extraction rules. The extraction is written as it
# stands (PREFIX.spef), then each corner's SPEF is that extraction scaled by
# the corner's factor (PREFIX_CORNER.spef), read back for the corner unless
# read is 0.
proc write_corner_spef {rules scales prefix {read 1}} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    set applied 1.0
    foreach {corner scale} $scales {
        set step [expr {$scale / $applied}]
        adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
        set applied $scale
        write_spef $prefix\_$corner.spef
    }
    if {$read} {
        foreach {corner scale} $scales {
            read_spef -corner $corner $prefix\_$corner.spef
        }
    }
}

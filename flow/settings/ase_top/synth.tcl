# ============================================================================
# synth.tcl : top-level synthesis settings
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth(parameters)  {}
set synth(blackboxes)  {ase_part}
set synth(period_ns)   7.512

# Modules whose flip-flops stay plain. The reader gives every synchronizer
# instance its own module, named ase_sync$<instance path>, so the stages are
# selected by that prefix.
set synth(sync_module) {ase_sync$* ase_scan_stage*}

# The partitions are hardened with MAC_LANES at its default value.
set synth(blackbox_parameters) {MAC_LANES}

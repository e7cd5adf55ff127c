# ============================================================================
# ase_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/ase_part.limits.toml"
design  = "designs/ase_part.json"

[files]
synth = "build/ase_part/1_synth.v"
odb   = "build/ase_part/6_final.odb"
gds   = "build/ase_part/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ase_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ase_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the specification
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["smp_*", "cfg_valid", "cfg_data*"]
modes    = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name     = ["rej_ready", "rec_ready"]
modes    = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = ["cfg_rvalid", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["rej_*", "rec_*"]
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["rst_core_n"]
modes    = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = ["test_mode", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.9]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched into four chains after placement"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rej_action[1]"]
reason = "action codes 2 and 3 are reserved and never sent, so the high bit of rej_action is always 0"

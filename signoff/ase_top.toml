# ============================================================================
# ase_top.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/ase_top.limits.toml"
design  = "designs/ase_top.json"
patience = 4

[files]
synth = "build/ase_top/1_synth.v"
odb   = "build/ase_top/6_final.odb"
gds   = "build/ase_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ase_part"
lef  = "build/ase_part/views_final/ase_part.lef"
gds  = "build/ase_part/6_final.gds"
lib  = { slow = "build/ase_part/views_final/ase_part_slow.lib", typical = "build/ase_part/views_final/ase_part_typ.lib", fast = "build/ase_part/views_final/ase_part_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ase_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ase_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it inactive through shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both reset pins are asynchronous to their clocks and enter two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.core_acknowledge", "u_control.core_not_ready", "u_regport.request"]
reason = "the register port's request and the core's acknowledge and not-ready flags are levels of a four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.held_write", "u_regport.held_address", "u_regport.held_write_data"]
to     = ["u_control.access_write", "u_control.access_address", "u_control.access_data"]
reason = "the held access is stable while the request is high and is captured in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.core_read_data"]
to     = ["u_regport.reg_rdata"]
reason = "the read data is held in the core while the acknowledge is high and is captured in clk_reg only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "ase_part/scan_in[0]" = 0, "ase_part/scan_in[1]" = 0, "ase_part/scan_in[2]" = 0, "ase_part/scan_in[3]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched into eight chains after placement; their enables come from the scan enable stages, which are held at 0 with the port, and the partitions' scan inputs, which the stitching feeds from the top's flops instead of the pins, are held at 0 as well"

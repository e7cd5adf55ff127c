# ase_part: one of the four identical hardened partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000

[limits]
ir_drop_pct = 2.0                  # share of the 3% rail budget inside the partition

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.512                  # 64 x 2.08 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "die_area_um2"
max = 1250000                      # 52% starting utilization of the frozen netlist

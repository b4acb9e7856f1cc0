# Roscoff-WIC coder lane, a hardened block of the chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the lane's estimate of 6,000 cells.
cells = 12000

[limits]
# The lane's share of the 3% static drop per rail; the top holds 2%.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Power: the run that codes tiles back to back at the typical corner; the
# chip counts every lane copy with this run's power
[power]
workload = "test=basic"
mode = "func"
corner = "typ_1p20V_25C"

# The core clock: setup uncertainty 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 810.24 x 468.72 um, the lane's slot in the chip's
# floorplan; it never grows.
[[goal]]
figure = "die_area_um2"
max = 379776

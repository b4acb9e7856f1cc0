# Roscoff-WIC coder lane, as implemented
include = "signoff/wic_lane.limits.toml"
design = "designs/wic_lane.json"

[files]
synth = "build/wic_lane/synth/wic_lane.v"
def = "build/wic_lane/wic_lane_final.def"
gds = "build/wic_lane/wic_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/wic_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wic_lane_shift.sdc"]

# Port budgets, derived in constraints/wic_lane.sdc from the top's paths and counted from the
# mean clock arrival at the lane's registers.
#
# Registered ports: a register at the top launches or captures each of them. The top's part
# is clock to output or setup, up to 2.6 mm of buffered wire (0.6 ns) and a level or two of
# selection, about 2 ns at the slow corner; it gets 40% of the period (4.706 ns), and the lane
# the other 60% less uncertainty. The earliest input change is a top register's clock to
# output at the fast corner and a buffer (0.2 ns); the top's registers need no hold beyond
# the uncertainty (0 ns). The top drives each input with a 4x buffer, and each output sees
# the top's first buffer and about 100 um of wire (20 fF).
[[timing.port]]
name = "*"
input_ns = [0.2, 4.706]
output_ns = [0.0, 4.706]
driver = "sg13g2_buf_4"
load_ff = 20

# Strip data: 9.55 ns from the strip SRAM's clock to data (slow corner, 5% derate), 0.45 ns
# through the buffer and bank mux and 0.6 ns over 2.6 mm of wire, so 10.6 ns after the edge,
# which leaves the lane 0.81 ns less setup from pin to capture flop. Like the others, it can
# change 0.2 ns after the edge, when a registered mux select moves.
[[timing.port]]
name = "sd_data*"
input_ns = [0.2, 10.6]

# Scan: flops are swapped after the floorplan, and the four segments are stitched by place
# after global placement, which replaces the RTL's tie of scan_out. The functional mode
# holds the enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the segments' stitching are added in layout; the RTL ties scan_out low"

# A lockup latch (sg13g2_dllrq_1, reset tied high) stands wherever a segment passes from one
# clock branch (the free clock or a phase's clock gate) to another.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches on the scan segments"

# A strip word carries each pixel in 12 of its 16 bits; the top four of each are zero
# (specification, section 4) and are not captured. test_mode reaches nothing in the lane,
# which has no clock mux or reset synchroniser of its own.
[[allow]]
what = "unread_input"
names = ["sd_data[12]", "sd_data[13]", "sd_data[14]", "sd_data[15]",
         "sd_data[28]", "sd_data[29]", "sd_data[30]", "sd_data[31]",
         "sd_data[44]", "sd_data[45]", "sd_data[46]", "sd_data[47]",
         "sd_data[60]", "sd_data[61]", "sd_data[62]", "sd_data[63]",
         "test_mode"]
reason = "the strip word's padding bits, and a test input that the lane does not need"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

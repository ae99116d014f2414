# power at the sustained row rate: the workload run over output rows 2 to 21 of its first swath,
# 20 rows of 76 cycles, while a row also comes in every 76 cycles. In a run of the bench on the
# RTL, diff_valid rises for the swath's 23 rows at the clk edges from 73,541.25 ns on, 570 ns
# apart, and falls 64 cycles after each. The window starts 2.25 ns before the edge that puts
# out row 2's first beat and ends 2.25 ns before row 22's.
include = ["signoff/colusa_c2c_compact.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/colusa_c2c/1_synth.v"
def = "build/colusa_c2c/6_final.def"
gds = "build/colusa_c2c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_133.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
from_ns = 74109
to_ns = 85509

# power and static IR drop with the activity of the memory test's run on ECO 3's final layout, for
# the power and ir checks alone
include = ["signoff/colusa_c2c_compact.limits.toml", "signoff/power_sources.toml"]
design = "build/colusa_c2c_eco3/src/design.json"

[files]
synth = "build/colusa_c2c_eco3/1_synth.v"
def = "build/colusa_c2c_eco3/6_final.def"
gds = "build/colusa_c2c_eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_133.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/colusa_c2c_eco3/src/tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# every macro accessed in every cycle of the run, between the bench's two figures
[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

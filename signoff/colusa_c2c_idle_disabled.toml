# power of the block with CTRL.enable 0: the memory test run from the end of its core reset to the
# start of the test, with one register read (MBIST.ready) in the window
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
workload = "test=mbist"
from_ns = 75
to_ns = "mbist_start_ns"

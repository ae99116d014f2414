# power of the block enabled and waiting for a swath: the workload run after its drain, from
# about 430 ns after the last output beat, with no input word, output beat or SRAM access in the
# window but the register reads of the bench's final check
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
from_ns = 246600
to_ns = 249000

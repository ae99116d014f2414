include = ["signoff/colusa_c2c.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/colusa_c2c/1_synth.v"
def = "build/colusa_c2c/6_final.def"
gds = "build/colusa_c2c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a register slave without bursts, protection or locking has no use for; NONSEQ and SEQ are taken alike, so HTRANS[0] is not read"

[decks]
extra_rules = false

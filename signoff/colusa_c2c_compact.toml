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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a register slave without bursts, protection or locking has no use for; NONSEQ and SEQ are taken alike, so HTRANS[0] is not read"

[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request_line", "u_control.u_regfile.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between the fabric and core clocks, each from one flip-flop into a two-flop synchronizer; the request line's flip-flop loads the next request at hclk edges while request_blocked is clear, and a core or fabric reset clears it at once, so the synchronizer's input changes only at an hclk edge or falls at a reset, and cannot glitch"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.request_index", "u_control.u_ahb_slave.request_write", "u_control.u_ahb_slave.request_data"]
reason = "held in the fabric domain while the request is high; the core uses them only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.response_data", "u_control.u_regfile.response_error"]
reason = "held in the core domain while the acknowledge is high; the slave uses them only once its synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test test_mode bypasses both reset synchronizers, so the tester drives the reset directly"

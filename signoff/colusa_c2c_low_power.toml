include = ["signoff/colusa_c2c_low_power.limits.toml", "signoff/power_sources.toml"]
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

# mutants of the count chain's drop, each caught by the bench's swath-start run (make
# drop-faults); the newest count's gate without the drop is unobservable and not listed
[[fault]]
name = "drop_at_stage_d"
patch = "sim/drop_faults/drop_at_stage_d.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "drop_from_input_swath_start"
patch = "sim/drop_faults/drop_from_input_swath_start.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "no_drop_on_west_row_sync"
patch = "sim/drop_faults/no_drop_on_west_row_sync.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "held_gate_undropped"
patch = "sim/drop_faults/held_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "age_gate_undropped"
patch = "sim/drop_faults/age_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "oldest_gate_undropped"
patch = "sim/drop_faults/oldest_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "east_gate_undropped"
patch = "sim/drop_faults/east_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

# the correction's schedule of release 6.0, whose back coefficients are loaded 13 cycles after a
# row's last read; the row sequencer's assertion on the twelve-cycle bound fails in every run
# with a row that follows another
[[fault]]
name = "back_coefficients_late"
patch = "sim/faults/back_coefficients_late.patch"
fails = "bench:run/test=workload"

# the request line from a gate of the request and its block, which the simulation at every clk
# phase with a late request register catches (make request-line)
[[fault]]
name = "request_line_gate"
patch = "sim/faults/request_line_gate.patch"
command = "make request-line THREADS=2"
says = "FAIL request_line"

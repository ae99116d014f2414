# ECO 3, release 5.3: the count chain's drop at a swath's start and ID revision 5 on release 5.2's
# final database, metal-only, with the same locked limits
include = ["signoff/colusa_c2c_low_power.limits.toml", "signoff/power_sources.toml"]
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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a register slave without bursts, protection or locking has no use for; NONSEQ and SEQ are taken alike, so HTRANS[0] is not read"

[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request", "u_control.u_ahb_slave.request_blocked", "u_control.u_regfile.acknowledge"]
gated_by = ["u_control.u_ahb_slave.request_blocked"]
reason = "request and acknowledge of the four-phase handshake between the fabric and core clocks, each through a two-flop synchronizer; a core reset clears the request line at once through request_blocked. request_blocked and the request register can fall at the same hclk edge, and where request_blocked reaches the gate first the gate pulses high for the difference, which a core clock edge can sample; release 6.0 drives the line from one flip-flop"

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

# release 5.2's final layout is the start; ECO 3 is metal-only and uses its spare cells
[frozen]
start = "build/colusa_c2c/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the ECO's own targets, from its plan (run record "ECO 3 plan")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 64 nets whose pins change: 24 outputs of the used spares, 16 tie nets that their inputs leave
# and 24 release nets that gain or lose loads; and 4 neighbours (_1115_, _5285_, net14368,
# u_line_buffer._0017_) whose wires the router moved to reach the used spares' pins, with their
# pins and cells unchanged (run record "ECO 3 sign-off")
[[goal]]
figure = "nets_rerouted"
max = 68

# mutants of the drop, planted in the patched copy of the sources; each must fail the bench's
# swath-start run (run record "Function checks of ECO 3"). The seventh, the newest count's gate
# on release 5.2's term, changes nothing at the ports and is not listed.
[[fault]]
name = "eco3_drop_from_input_swath_start"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/drop_from_input_swath_start.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "eco3_no_drop_on_west_row_sync"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/no_drop_on_west_row_sync.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "eco3_held_gate_undropped"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/held_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "eco3_age_gate_undropped"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/age_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "eco3_oldest_gate_undropped"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/oldest_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

[[fault]]
name = "eco3_east_gate_undropped"
build = "patch -p1 -s -d build/colusa_c2c_eco3/src -i ../../../eco/faults/east_gate_undropped.patch"
fails = "bench:run/test=chain,clamped,swath_drop"

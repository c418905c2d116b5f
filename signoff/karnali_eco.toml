# Karnali-XP ECO revision karnali_eco, on the base's final layout
include = ["signoff/karnali_eco.limits.toml", "signoff/karnali_power.toml"]
design = "build/eco/design.json"   # written by make eco-sources (eco/sources.sh)
patience = 4

# The base's build folder (make signoff-eco passes ECO_BASE)
[vars]
base = "build/flow"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/8_final.odb"
gds = "build/eco/flow/8_final.gds"

# The frozen placement counts removed and moved base cells, and the clock tree new registers; new
# gates are no change, and a listed name that matches no change fails. The stage writes the list as
# 8_1_revision_except.txt: this one is from its trial on the layout of the run of 6179628, and gives
# way to the list of the run on the final base.
[frozen]
start = "$base/8_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_apb.u_registers._2096_", "u_apb.u_registers._2097_", "u_apb.u_registers._2098_", "u_apb.u_registers._2099_",
    "u_apb.u_registers._2102_", "u_apb.u_registers._2103_", "u_apb.u_registers._2104_",
    "u_check.u_front._13695_", "u_check.u_front._13696_", "u_check.u_front._13697_", "u_check.u_front._13698_",
]
reason = "gates of the changed registers' old next-state cones that drive nothing after the revision's patch, swept"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/karnali_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karnali_shift.sdc"]

# Views of this revision, against those that make views builds from its final layout
[[rebuilt]]
committed = "views/karnali_eco/*.lef"
built = "build/views/karnali_eco/*.lef"

[[rebuilt]]
committed = "views/karnali_eco/*.lib"
built = "build/views/karnali_eco/*.lib"

# Scan ports in the functional mode
# The chains are idle in func, but the stitched chains reach scan_out from a flop, so every scan
# port keeps the core's stream budget there (the APB chain's 5 ns meets it too).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so apb_paddr[1:0] is ignored, and no register has a writable field above bit 15 (doc/interface.rst, registers)"

# macros of the kit, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, and the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_monitor.ack_toggle", "u_apb.u_registers.request_toggle"]
reason = "request and acknowledge toggles of the configuration and status handshake, each into a two-stage kx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_reset.stages"]
reason = "the synchronized APB reset into a two-stage kx_sync of the core domain, which holds the handshake idle while the APB side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_monitor.held_sweep_busy", "u_apb.u_monitor.held_lookups", "u_apb.u_monitor.held_inserts", "u_apb.u_monitor.held_done_seq", "u_apb.u_monitor.held_flush_busy", "u_apb.u_monitor.held_events", "u_apb.u_monitor.held_errors", "u_apb.u_monitor.held_documents"]
reason = "status and counters loaded in the core domain only at the edge where the acknowledge toggles, and reset by neither reset; a core reset stops the handshake and leaves toggle and data as they are, and an APB reset returns the toggle to idle without changing the data; the pclk side loads them only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.request_resync", "u_apb.u_registers.request_flush_seq", "u_apb.u_registers.request_engine_id"]
reason = "configuration and commands loaded in the APB domain only at the edge where the request toggle changes, with the load enable and its sources taken from registers that the reset reaches through one flop; a reset can return the toggle to 0 without a load, so the word stays as it was; the core side loads it only when the synchronized toggle changes and the synchronized APB reset is released"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stages"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stages"]
modes = ["func"]
reason = "presetn is asserted at any time and released through the APB reset synchronizer"

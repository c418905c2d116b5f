# Karnali-XP base revision
include = ["signoff/karnali.limits.toml", "signoff/karnali_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/karnali_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karnali_shift.sdc"]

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

# Error classes 13 to 15 are never raised by the base revision, so these bits stay low
[[coverage.exclude]]
module = "karnali"
signal = ["err_pulse[13]", "err_pulse[14]", "err_pulse[15]"]
reason = "The base revision has no RESERVED check and no classes above it, so these error pulse bits are tied low."

[[coverage.exclude]]
module = "kx_apb"
signal = ["err_pulse[13]", "err_pulse[14]", "err_pulse[15]", "held_errors[13]", "held_errors[14]", "held_errors[15]"]
reason = "The base revision has no RESERVED check and no classes above it, so these error bits are tied low on both sides of the crossing."

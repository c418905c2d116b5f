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

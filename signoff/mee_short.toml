# Epsomite-MEE, outline after the north strip is ceded

include = "signoff/mee_short.limits.toml"
design = "design.json"

[files]
synth = "build/mee/results/asap7/mee/short/1_2_yosys.v"
odb = "build/mee/results/asap7/mee/short/6_final.odb"
gds = "build/mee/results/asap7/mee/short/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mee_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_shift.sdc"]

# Macro models, since the kit ships none that match these pins
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

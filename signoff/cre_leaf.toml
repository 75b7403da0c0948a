include = "signoff/cre_leaf.limits.toml"
design = "designs/cre_leaf.json"

[files]
synth = "build/cre_leaf/1_synth.v"
odb = "build/cre_leaf/6_final.odb"
gds = "build/cre_leaf/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_leaf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_leaf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cre_leaf.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

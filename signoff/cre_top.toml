include = "signoff/cre_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cre_top/1_synth.v"
odb = "build/cre_top/6_final.odb"
gds = "build/cre_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cre_top.sdc"]

# PORT BUDGETS
# In func the scan ports reach only scan muxes that scan_en holds off, so they get
# a nominal tenth of a nanosecond.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "cre_leaf"
lef = "build/cre_leaf/views/cre_leaf.lef"
gds = "build/cre_leaf/6_final.gds"
lib = { slow = "build/cre_leaf/views/cre_leaf_slow.lib", fast = "build/cre_leaf/views/cre_leaf_fast.lib", typical = "build/cre_leaf/views/cre_leaf_typical.lib" }
report = "build/signoff/cre_leaf/report.json"

[[macro]]
name = "cre_spine"
lef = "build/cre_spine/views/cre_spine.lef"
gds = "build/cre_spine/6_final.gds"
lib = { slow = "build/cre_spine/views/cre_spine_slow.lib", fast = "build/cre_spine/views/cre_spine_fast.lib", typical = "build/cre_spine/views/cre_spine_typical.lib" }
report = "build/signoff/cre_spine/report.json"

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

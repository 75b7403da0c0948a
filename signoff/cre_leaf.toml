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

# PORT BUDGETS
# The top's wire takes a fifth of the cycle and each partition two fifths, so a
# partition sees 600 ps outside its ports on either side. Test modes keep the
# same share of their 10 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# The forward bus is held 40 ps after the leaf's mean arrival, the spine's minimum.
[[timing.port]]
name = "fwd_valid"
modes = ["func"]
output_ns = [-0.04, 0.6]

[[timing.port]]
name = "fwd_valid"
modes = ["shift", "capture"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = "fwd_tag*"
modes = ["func"]
output_ns = [-0.04, 0.6]

[[timing.port]]
name = "fwd_tag*"
modes = ["shift", "capture"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = "fwd_count*"
modes = ["func"]
output_ns = [-0.04, 0.6]

[[timing.port]]
name = "fwd_count*"
modes = ["shift", "capture"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = "fwd_ports*"
modes = ["func"]
output_ns = [-0.04, 0.6]

[[timing.port]]
name = "fwd_ports*"
modes = ["shift", "capture"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = "fwd_data*"
modes = ["func"]
output_ns = [-0.04, 0.6]

[[timing.port]]
name = "fwd_data*"
modes = ["shift", "capture"]
output_ns = [-0.04, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# LEAF BENCH
# The top's bench cannot withhold a leaf's forward credits for long, so this bench drives the
# leaf's own ports and holds mask writes until the forward path has room.
[[extra_bench]]
top = "cre_leaf_tb"
files = ["tb/cre_tb_fp.sv", "tb/cre_leaf_tb.sv"]
plusargs = ["+test=held_write", "+test=free_write"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same test ports, and test_mode reaches no logic inside a partition"

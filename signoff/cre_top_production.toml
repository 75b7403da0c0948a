# PRODUCTION REVISION
# The second revision: the production ECO (eco/production.tcl) on the first revision's
# routed database, under eco/cre_top.sdc, which holds the first revision's constraints with
# 10 ps of hold uncertainty and a data slew limit of 90 ps. Same locked limits as the first
# revision; the frozen table and the goal below are the ECO's own.
# The supply is fed from bumps as in the first revision (signoff/cre_top.bumps.toml); the
# ECO leaves the grid as laid out.
include = ["signoff/cre_top.limits.toml", "signoff/cre_top.bumps.toml"]
name = "cre_top_production"
design = "design.json"
patience = 4

[files]
synth = "build/cre_top/1_synth.v"
odb = "build/production/cre_top/6_final.odb"
gds = "build/production/cre_top/6_final.gds"

# THE ECO
# The clock tree, the registers and the macros stay as the first revision placed and
# connected them (clock_tree here; eco/production.tcl also stops where a register or macro
# moved or changed master); only sizes and added buffers may differ in the logic. Resized
# cells may move when they are placed again, so placement is not kept.
[frozen]
start = "build/cre_top/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "production ECO on the first revision's routed database"

# At most 4% of the first revision's instances are added or resized.
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["eco/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/cre_top.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/cre_top.sdc"]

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
lef = "build/production/cre_leaf/views/cre_leaf.lef"
gds = "build/production/cre_leaf/6_final.gds"
lib = { slow = "build/production/cre_leaf/views/cre_leaf_slow.lib", fast = "build/production/cre_leaf/views/cre_leaf_fast.lib", typical = "build/production/cre_leaf/views/cre_leaf_typical.lib" }
report = "build/signoff/cre_leaf_production/report.json"

[[macro]]
name = "cre_spine"
lef = "build/production/cre_spine/views/cre_spine.lef"
gds = "build/production/cre_spine/6_final.gds"
lib = { slow = "build/production/cre_spine/views/cre_spine_slow.lib", fast = "build/production/cre_spine/views/cre_spine_fast.lib", typical = "build/production/cre_spine/views/cre_spine_typical.lib" }
report = "build/signoff/cre_spine_production/report.json"

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# STRUCTURE
# Masks and counters are 16 bits wide (doc/interface.rst, AHB-Lite slave): the upper half
# of the write data is not read and the upper half of the read data is 0. htrans[0] tells
# SEQ from NONSEQ, and SEQ is handled as NONSEQ.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are 16 bits wide, and SEQ is handled as NONSEQ (doc/interface.rst, AHB-Lite slave)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "registers are 16 bits wide, so the upper half of the read data is 0 (doc/interface.rst, AHB-Lite slave)"

# CROSSINGS
# The AHB slave (fab_clk) and the configuration core (core_clk) meet by a request and
# acknowledge handshake (doc/plan.rst, Clocking): each side's flag enters the other through a
# two-flop synchroniser, and the request's index, counter, write flag and data, and the
# read data, are held from the flag until the other side's synchronised answer.
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_ahb_slave.request", "u_config_core.acknowledge"]
modes = ["func"]
reason = "two-flop synchronisers behind cre_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through cre_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index", "u_ahb_slave.request_counter", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
modes = ["func"]
reason = "held from the request until the acknowledge; the core samples them behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.read_data"]
to = ["u_ahb_slave.ahb_hrdata"]
modes = ["func"]
reason = "held while acknowledge is high; the slave samples it behind the synchronised acknowledge"

# In shift and capture, test_mode bypasses every synchroniser and the reset synchroniser, so
# that the tester controls them (doc/plan.rst, Clocking); the tester pulses one clock at a time, and no
# crossing carries functional data.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "core_ready", "u_ahb_slave.request", "u_config_core.acknowledge", "u_ahb_slave.request_index", "u_ahb_slave.request_counter", "u_ahb_slave.request_write", "u_ahb_slave.request_data", "u_config_core.read_data"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronisers in the test modes, and the tester drives both clocks"

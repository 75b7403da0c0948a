# SUPPLY
# The top is fed from bumps, 16 um pads on a 40 um array (doc/plan.rst, Power grid), as feed
# points along the M9 straps under each pad (signoff/cre_top.bumps.toml).
include = ["signoff/cre_top.limits.toml", "signoff/cre_top.bumps.toml"]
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

ECO stage on the routed layouts, the top's clock gates on their nearest leaf, shift-mode flat timing
======================================================================================================

This record follows the clean ``make signoff`` run of runs/14_clean_signoff.rst, whose open items
were the spine's detoured clock-gate net (clock slew and port skew), 17 slow data pins in the
spine's merge unit, the top's port 1 clock gate behind three repair buffers (port skew), two
data pins of the top just over 120 ps, and shift-mode flat timing.

Flow changes
------------

ECO stage (flow/scripts/eco.tcl, stage ``6_final``). The finishing stage now ends at
``5_5_finish`` (database and extraction), and a scripted ECO stage on that routed database writes
``6_final``. It reads the extraction, lists the clock nets with a load over 65 ps at SS and the
data pins within 10 ps of the 120 ps limit, and, where there are any, removes the fill, makes its
edits in one incremental round (flow/scripts/routed_eco.tcl: every placed cell locked, new and
moved cells placed, only their nets routed again), extracts again, swaps cells to SLVT where
setup misses, repairs hold in a routed round, and fills again. A layout with neither goes
through unchanged. Its edits:

- Slow clock nets get *sibling* buffers: a buffer of the driver's cell, fed from the driver's
  own input net, stands at the centre of each cluster of slow loads (40 um) and takes them, so
  the loads keep their depth in the tree and lose the detour. A driver left without loads is
  removed. The finishing stage's clock round puts a buffer *behind* the driver instead, which
  makes the loads later; on the spine the slow loads were its latest port registers already.
- Data pins: ``repair_design`` with a 10 ps margin, after opening any kept corridor net that
  holds a slow pin.

The procedures that the finishing and ECO stages share (the slow-clock-net list, the routed ECO
round, the SLVT swap and the hold round) moved from flow/scripts/finish.tcl to
flow/scripts/routed_eco.tcl unchanged, apart from the clock-net trigger, which is now an argument
(60 ps in the finishing stage as before, 65 ps in the ECO stage).

Top tree stage (flow/scripts/top_cts.tcl). After the tree is built, each clock gate moves to the
nearest of its tap's gate leaf buffers, and repair buffers and leaf buffers left without loads
are removed. In the clean run's tree the south tap's leaf buffer at x = 258 um drove the gates
of ports 1, 10, 12 and 14 (33 to 367 um), and port 1's gate sat behind three repair buffers on
a 225 um wire.

Flat timing in shift (scripts/flat_timing.tcl). scan_en is static in shift (the mode's case
analysis, in the SDC and in sign-off). The script holds it at the flops' SE pins, as before, and
now disables the clock gates' CLK-to-SE checks, which the constant would have turned off had it
not also turned off the gates' clock arcs in OpenSTA. The port gets a 0 ps input delay only so
that check_setup does not count it, and the script fails when any path is timed from it.

Trials and first attempts
-------------------------

flat timing, shift, on the clean run's netlists and SPEFs (build outside the repository):

- With ``set_disable_timing`` on the gates' SE pins alone, the new check failed as meant: ``FLAT
  shift slow FAIL 2 paths are timed from scan_en, which shift holds constant``; the gating checks
  from ``scan_en`` to ``u_leaf0/g_port[0].u_fifo/g_entry[2].u_gate/u_icg/SE`` were still timed
  (-133.3 ps hold at FF). OpenSTA has no ``set_disable_clock_gating_check`` (the script stopped
  on it).
- With the CLK-to-SE arcs of the gates disabled: ``FLAT shift fast hold_wns_ps 1.4 hold_tns_ps
  0.0 violations 0 ... unconstrained 0 unclocked 0``.

Top trial (the clean run's placed top and partition views, tree stage onward, 4 threads): the tree
stage moved 9 gates and removed 7 repair buffers (``CLOCK cre_top clock gates moved 9, repair
buffers removed 7``), and ended at +15.5 ps setup and +5.0 ps hold (clean run +11.8, +5.0).
Global route +8.1 ps, +5.1 ps; detailed route without violation in 24 minutes; routed and
extracted +41.5 ps, -18.0 ps. After the finishing stage's routed balance, extracted, the 16 ports'
gated registers arrived between 451.9 and 471.4 ps at SS around a mean of 463.2 ps for all 2,676
core_clk registers (the rest 439.8 to 487.7 ps); in the clean run port 1's reached 544.2 ps
against a mean of 482.6 ps.

Spine, first ECO attempt: the sibling buffers took the two clock gates (``clkeco_1``, BUFx12 at
21.2, 57.8 um) and the egress gate's delay buffer (``clkeco_0``) off the detoured leaf net, whose
driver was removed; after the round no clock net was over 65 ps. ``repair_design`` inserted 16
buffers, but the routed ECO round frees the HB delay cells for hold repair and it took HB1xp67
for its wire buffers: once routed their outputs read up to 288 ps, and 44 pins were over 120 ps
(17 before). The stage was stopped, and the HB cells are barred again ahead of ``repair_design``.
The leaf's first ECO (three pins within 10 ps of the limit, one buffer) had passed sign-off
(28 checks, +23.5 ps, +2.2 ps), but was run again with the corrected stage.

Spine, second attempt (the stage of commit ``7e184f7``): the same sibling buffers, 17 slew buffers
and 2 resized cells in the first round (-12.2 ps setup, -20.9 ps hold once extracted, 19 pins
within 10 ps of the limit); the SLVT swap (36 cells, +2.1 ps); in the second round the three
buffers that still drove slow pins became BUFx8 (``u_merge/wire12313`` BUFx2, ``u_merge/wire12312``
BUFx3, ``place8182`` BUFx2), with 20 hold buffers; final +2.2 ps setup, +2.1 ps hold, no pin over
a limit in the stage's own report. ``signoff run signoff/cre_spine.toml``: 26 checks pass,
``electrical`` among its items passes (the check fails only because signoff/pending still held
its row), and ``clocks`` is open on port skew, 54.6 ps at SS on 4 of 1,319 port registers
(``fwd_data_q[387]`` at 358.7 ps against a mean of 304.0 ps). Its clock path runs through
``max_length9126`` (BUFx6f) and ``wire9125`` (BUFx3, 50.8 ps of output slew), repair buffers that
the spine's tree stage put on its long clock nets, ahead of a leaf buffer that then took 54.6 ps.
The fifth pass read 77.3 ps; the gated branch of ``g_buffer[1]`` is no longer the latest.

Spine, third attempt (the late-register rule of this commit): each core_clk register more than
35 ps after the mean at SS has the buffers weaker than BUFx8 among the first three above its
clock pin swapped for BUFx12. On the finished layout 912 registers were that late and 24 such
buffers stood above them. First round: 17 slew buffers, 26 resized cells, -20.3 ps setup,
-20.2 ps hold; SLVT swap +2.3 ps; second round as before with 60 hold buffers; final +3.3 ps
setup, +2.0 ps hold. The spine's views give a mean clock arrival of 292.0 ps at SS (297.0 ps
before); the LEF is the same byte for byte.

``signoff run signoff/cre_spine.toml`` on it (runs/signoff/cre_spine.txt): 26 checks pass, among
them slack (+3.3 ps, +2.0 ps), drc, lvs, routing, ir and power; ``electrical`` passes in every
item and fails only on the stale pending row, which is now removed; ``clocks`` is open, port skew
65.3 ps at SS and 50.5 ps at TT on 3 registers (``u_egress/res_data_lower[18]`` at 369.7 ps
against 304.4 ps). Two of the swapped buffers, ``max_length9128`` and ``wire9127``, now BUFx12,
stand above those registers, and with their nets routed again the last takes 34.2 ps into
9.3 fF. The rule moved the latest port registers to another branch and made them later, so the
second attempt's 54.6 ps is the best figure so far; the rule stays in the flow that made these
figures and is listed in signoff/pending as the cause.

scripts/check_clock_slew.py on the third attempt: passes, worst 62.3 ps at SS at
``u_sum3/u_macro/wclk`` (143.0 ps in the fifth pass).

The leaf's ECO stage ran at ``7e184f7``; the late-register rule of ``d07d1e1`` finds no register
over 35 ps late in it (a dry run on its final layout: 0 registers, mean 265.6 ps at SS), so its
database was kept and dated anew rather than built again. ``signoff run signoff/cre_leaf.toml``
on it (runs/signoff/cre_leaf.txt): SIGNOFF PASS, 28 checks, +23.5 ps setup, +2.8 ps hold.

The partitions' own checks on these layouts: scripts/scan_shift.py passes every chain (leaf 4
of 4, spine 4 of 4), scripts/check_layout.py passes (SLVT 24.86% and 19.02% of standard cells,
utilization 61.49% and 62.96% final), scripts/check_clock_slew.py passes (leaf 51.8 ps, spine
62.3 ps at SS).

The top on the new flow
-----------------------

``make final-cre_top`` in the project's build, from the floorplan, on the partitions' views of
the spine's second attempt and the leaf above (4 threads). The spine's views were written again
from its third attempt while the top was in its finishing stage (same LEF, mean clock arrival
292.0 ps at SS against 297.0 ps), so the top's ECO stage and its sign-off read the third
attempt's spine, and its tree was balanced against the second's.

- Global placement: 754 crossing nets and 21 long nets, 2,512 repeaters; +35.7 ps setup.
- Tree stage: 6 clock gates moved to their nearest leaf (no repair buffer stood on their nets
  in this tree), leaf balance 10 early leaf nets at the start and none after three rounds;
  +23.1 ps setup, +4.8 ps hold.
- Global route: +5.0 ps, +5.0 ps. Detailed route without violation in 19.5 minutes.
- Routed and extracted: +76.3 ps, -23.9 ps. The routed balance took 14 buffers out of the tap
  chains and put 4 in (+56.1 ps, -31.9 ps once extracted). After it, at SS, the 16 ports' gated
  registers arrived between 438.6 and 454.6 ps around a mean of 445.9 ps for all 2,676 core_clk
  registers, the others between 428.5 and 477.4 ps.
- Clock round: two slow tree nets (106.8 and 84.6 ps), two buffers; hold round 138 buffers;
  the finishing stage ended at +59.4 ps setup and +10.0 ps hold.
- ECO stage: read back, +59.4 ps and +5.8 ps; no slow clock net, one register over 35 ps late
  with no weak buffer above it, 77 data pins within 10 ps of the limit.
  First round: kept nets opened where they held a slow pin, 12 slew buffers; the router stopped
  once on a pin without access point (``gen_port[0].u_port/leaf_data[44]/SE``), whose net was
  routed again, and then ended its iterations with 99 violations, 97 of them metal spacing
  between the tree's double-spaced nets (``clktap_core_clk_south_net``,
  ``clknet_0_clktap_core_clk_north_net`` and others) and the supply rails
  (reports/5_4_slew_drc.rpt). Extracted: +59.4 ps, +9.6 ps, 5 pins within 10 ps of the limit.
  Second round: the slew repair and 5 hold buffers; the router again ended with the same 99
  violations (reports/5_4_eco_hold_drc.rpt). Final: +59.4 ps setup, +10.2 ps hold. The routed
  ECO round does not stop on violations that the router leaves, so the stage wrote the layout;
  the top trial's ECO stage, on the clean run's partition views, had routed clean in both rounds.

``signoff run signoff/cre_top.toml`` on it (runs/signoff/cre_top.txt): ``clocks`` and
``electrical`` pass in every item (each fails only because signoff/pending still held the clean
run's row, now removed; worst data slew 117.0 ps at ``scan_out[20]``), slack passes (+59.4 ps
setup, +10.1 ps hold), as do lvs, equiv, gatesim, crossings, routing and mutants; ``power`` and
``ir`` stop on the locked register-file power as before, and ``levels`` is open on the spine's
report. drc passes (989 s): the router's 99 violations are breaches of the tree nets' own
double-spacing rule, not of the deck. SIGNOFF FAIL, 25 passed; ``clocks`` and ``electrical``
fail only on the stale rows.

The top's own checks on this layout: scripts/check_clock_slew.py passes (worst 54.7 ps at SS at
``clkbuf_partitions_west_middle/A``), scripts/scan_shift.py passes all 25 chains,
scripts/check_layout.py passes (SLVT 5.46% of standard cells).

scripts/flat_timing.sh on the three levels' final netlists and SPEFs: func SS setup +3.3 ps
(passes); func FF hold -1.4 ps at 16 endpoints, from ``gen_port[4..5].u_port/leaf_data`` to
``u_leaf1/ing_data_q`` (fails); shift SS setup +272.1 ps with no path from scan_en (passes);
shift FF hold -1.4 ps at 12 endpoints, the same paths (fails); capture SS +272.1 ps (passes); capture FF hold -1.4 ps at 16 endpoints (fails).
The top's tree was balanced against the spine's second-attempt views and its hold margin of
10 ps is read through the views, which flat timing reads a few ps worse inside a block.

Open after this record
----------------------

- The spine's port skew (65.3 ps; 54.6 ps without the late-register rule): its tree stage's
  weak repair buffers on long clock nets, which the ECO stage only patches.
- The routed ECO round does not stop on violations that the router leaves (99 of the
  double-spacing rule at the top, which sign-off's drc passes).
- Flat timing's 1.4 ps hold at FF into leaf 1.
- ``make signoff`` from a clean clone with the ECO stage. scripts/flat_timing.sh's own self-test
  (``--self-test``) was not run again after this record's change to its shift mode; the new
  scan_en check was seen to fail once, as above.

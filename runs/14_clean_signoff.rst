Top-level repeater chains, routed clock balance, and ``make signoff`` from a clean clone
======================================================================================

This record follows the first make-built top (runs/13_top_corridors.rst). It has four parts:
what the project's own flat timing and a second try of the tool-blocked items found on that
layout, three top trials that decided the flow changes of commits ``1ca24d1``, ``af279e2`` and
``ef82b2f``, and the ``make signoff`` run from a clean clone with its sign-off reports.

Checks on the first make-built top
----------------------------------

``signoff run signoff/cre_top.toml --only power,ir`` with ``signoff`` 1.6d (its changelog asks
for every ``tool:`` item to be tried again) stopped as before::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

so the two pending rows stay.

``scripts/flat_timing.sh`` (the top's, the leaf's and the spine's netlists and SPEFs, all three
modes, SS and FF) failed on:

- func, SS: setup -58.5 ps on ``scan_in[23]`` to ``u_leaf3/.../large_scale_q[1]/SI``, through
  ``corridor_860/Y`` to ``corridor_861/A``: 90.6 fF of wire, 1,340 ps of slew and 444.6 ps of
  wire delay on one repeater part along the south band. The sign-off run had read -0.126 ps on
  the same port, since it ends the path at the leaf's pin.
- func, FF: hold -5.1 ps at 20 endpoints, all from the spine's ``u_egress/res_data_lower``
  registers to the top's ``u_egress/pin_data``. The top's own analysis, through the spine's
  fast view, had +2.1 ps.
- shift: 117 unconstrained endpoints and one input without delay. These were the clock gates'
  SE pins and ``scan_en`` itself: the script lifts the case analysis on ``scan_en`` in shift
  (so that OpenSTA keeps the gates' clock arcs) and gave the port no delay. The script now
  gives it an input delay of 0 against each clock.

Trials
------

Each trial ran the top's stages outside ``make``, at 4 threads, with the partitions' views of
runs/11 and runs/13 (the routed leaf, the spine's fourth pass).

Trial 1, the flow of ``1ca24d1``. Each corridor part whose farthest load lies more than 80 um
from its driver gets repeaters every 60 um at most, on the straight line toward that load; the
tree stage has the leaf-net balance of runs/13; the finishing stage keeps 10 ps of hold margin
at the top.

- 2,453 corridor repeaters (968 before). Global route: no overflow, +11.8 ps setup, +4.8 ps
  hold (first pass +5.7 and -1.7). Detailed route: no violation, 24 minutes.
- Routed, extracted: +62.0 ps setup, -15.7 ps hold. The clock round then put 13 buffers on
  clock nets over 60 ps: four of them behind the leaf-balance BUFx4s, which drove ten to
  thirteen registers each at up to 98 ps.
- After the clock round, 25 pins over 120 ps at SS (402 in the first pass): ``scan_out[2]`` at
  300 ps and ``scan_out[3]`` at 238 ps, each 225 um from a BUFx16f that the global-route repair
  had placed, and 23 scan-enable pins in ``gen_port[11]`` at up to 136 ps.

The routed layout's register arrivals at SS against the two estimates on the same tree (core_clk,
mean and range in ps; *ports* are the ingress registers below the south tap, *north* the egress
and credit registers):

======================  ======================  ======================  ======================
Group                   placement (M5 RC)       global route            routed, extracted
======================  ======================  ======================  ======================
all, 2,676              523.7 (508.5..555.4)    543.0 (516.6..570.5)    482.7 (463.3..552.2)
ports, 2,320            522.5 (508.5..536.8)    543.3 (518.9..554.6)    476.2 (463.3..521.5)
north, 187              541.3 (510.8..555.4)    551.1 (522.8..570.5)    534.4 (502.2..552.2)
other, 169              521.2 (508.6..544.7)    529.4 (516.6..556.6)    514.3 (478.1..539.6)
======================  ======================  ======================  ======================

The tree stage had brought every group to within 12 ps of the south tap's estimate, but the
south tap's registers came 43 ps earlier once routed, and the other groups within 12 ps of their
estimates. Global-route estimates were no better (67 ps the other way). After the clock round
the top's arrivals spread from 462.8 to 570.2 ps, the latest ``u_egress/pin_valid`` and the
north credit registers, behind a leaf-balance BUFx4 and a clock-round BUFx8.

Trial 2: the finishing stage of trial 1 with a routed balance (flow/scripts/clock_groups.tcl).
On the extracted layout, each tap whose registers' mean lies more than 10 ps before the latest
partition's (526.2 ps) gets BUFx4s ahead of it, about 25 ps each; then each leaf net still more
than 20 ps early gets one buffer. It put 7 buffers ahead of five taps and none on leaf nets.
After it and the clock round: arrivals 505.6 to 582.7 ps around a mean of 521.7 ps, +65.6 ps
setup, -6.2 ps hold. The latest registers were again those behind the clock round's new
buffers (``gen_port[0..3].u_port/pin_credit`` at 582 ps), so the clock round now swaps a
driver weaker than BUFx12 for a BUFx12 instead, which makes its loads earlier. The trial was
stopped in its hold round.

Trial 3: trial 1's stages with every long signal net split (not only the crossing ones), those
parts open to repair, and the leaf-balance buffer taking its net driver's cell.

- Global placement: 743 crossing nets and 20 other long nets, 2,503 repeaters; setup +30.2 ps
  at global placement against -87.4 ps in trial 1.
- The first attempt stopped in global route's setup repair: ``[ERROR ODB-0372] Attempt to
  disconnect iterm _21_/A of dont_touch net corridor_net_180``, a pin swap on a gate whose
  input was a kept corridor net. corridors.tcl no longer keeps a net that feeds a gate of two or
  more inputs; the tree stage's setup repair makes no pin swaps or gate clones (the trial's
  global route made none either).
- Clock tree: +18.1 ps setup, +2.7 ps hold. Global route: no overflow, +10.0 ps setup,
  +4.8 ps hold. Detailed route: no violation. Routed: +87.0 ps setup, -14.4 ps hold.
- The routed balance of trial 2 aimed at the latest partition (533.5 ps) and put 10 buffers in:
  two ahead of the south tap and two ahead of strip 3's, one ahead of three other taps and of
  leaves 2 and 3, and one on a leaf net. Extracted again: setup fell from +87.0 to +19.8 ps
  and hold from -14.4 to -122.6 ps. The south tap's 2,284 registers had hold cells on their
  inputs sized at the tree stage for the earlier clock, and the partitions' buffers stood at
  the partitions' origins, 150 um from their clock pins, with 207 and 284 ps of slew.

So the routed balance of commit ``363f0bd`` leaves the partitions alone and takes the largest
tap group (the south's, which holds most of the port registers that sign-off's port skew
judges) as the target: a tap more than 25 ps late loses delay buffers of the chain that the
tree stage put ahead of it, a tap more than 25 ps early gets BUFx4s. Run in memory on trial
3's routed layout (no routing), it took two buffers out of the north tap's chain, one from
strip 1's and two from strip 4's, and brought those taps from 534.5, 514.3 and 521.3 ps to
484.0, 489.4 and 472.0 ps against the south's 479.4 ps. Trial 3's finishing stage was then run
again with it: the round took out the same five buffers, and once routed and extracted the top
read +42.4 ps setup and -5.7 ps hold (the hold round follows), its core_clk registers arrived
between 459.3 and 515.1 ps at SS around a mean of 480.8 ps (south 466.9 to 489.7, north 459.3
to 515.1, the rest 471.0 to 503.6), and one pin was over 120 ps at SS: ``scan_out[6]`` at
120.74 ps. The clock round then found three tree leaf nets in the channels beside the spine at
105 to 117 ps, whose drivers were BUFx12s already, and added six buffers (+58.0 ps, -9.8 ps);
the hold round added 109 buffers, and the stage ended at +58.0 ps setup and +9.5 ps hold.

``make signoff`` from a clean clone
-----------------------------------

A clone of commit ``1ca24d1`` in a new folder, with an empty build folder, ran ``make signoff``
(scripts/signoff.sh, 4 threads a stage, the two partitions side by side). It was stopped once the
partitions were routed, when the spine's clock round (above) was seen to cost setup, and the
clone was fast-forwarded to ``ef82b2f`` and ``make signoff`` started again: make's content stamps
kept every partition stage up to detailed routing, whose inputs ``ef82b2f`` does not change, and
ran the finishing stages, views and everything after. While the top was at its floorplan and grid the
clone was fast-forwarded again to ``363f0bd``, which changes only the routed balance (read by the
top's finishing stage, not yet started) and the finishing stage's ECO round for nets named by
an edit (no partition names any). Stage by stage (setup and hold in ps, after each stage):

================  ==================  ==================  ==================
Stage             cre_leaf            cre_spine           cre_top
================  ==================  ==================  ==================
global placement  +37.9, -1.2         +54.9, -4.4         +31.3, -32.8
placement         +37.4, -0.8         +51.9, -4.2         +60.0, -32.8
clock tree        +30.4, +3.8         +10.4, +4.7         +11.8, +5.0
global route      +13.3, +3.5         +6.5, +1.9          +4.7, +1.2
routed            +23.3, +3.1         -4.9, -2.7          +46.4, -9.4
final             +23.5, +2.5         +2.0, +1.4          +51.7, +7.3
================  ==================  ==================  ==================

The leaf's figures repeat those of its signed-off pass in runs/11 stage for stage. Its clock
round found the five register-file clock nets at 67 to 68 ps (over the round's 60 ps trigger,
under the 70 ps limit) and swapped their BUFx8s for BUFx12s. The spine's clock round swapped
seven drivers and added six buffers, the SLVT swap then put 51 cells on SLVT (-4.9 to +0.8 ps),
and the hold round added 44 buffers.

``signoff run`` on the partitions, from scripts/signoff.sh (runs/signoff/cre_leaf.txt,
runs/signoff/cre_spine.txt):

- ``cre_leaf``: SIGNOFF PASS, 28 checks, setup +23.5 ps, hold +2.3 ps.
- ``cre_spine``: SIGNOFF OPEN, 25 checks pass; open ``clocks`` (port skew 77.3 ps at SS on the
  same register as in the fourth pass, ``g_buffer[1].u_buffer/g_entry[0].data[55]``),
  ``electrical`` (17 data pins in the merge unit over 120 ps at SS, worst 167.1 ps) and
  ``record``. The record was then renewed with ``--only placement --record`` and ``--only
  size,routing --record`` (cell area 5,021.3 um2, wire length 262,865 um).

scripts/check_clock_slew.py on the spine: 143.0 ps at SS at the CLK pins of
``g_buffer[1].u_buffer/g_entry[0..1].u_gate/u_icg``, 18 readings over 70 ps in all corners and
modes (fourth pass: 150.8 ps, 123). That leaf net of the tree carries 28.5 fF of detoured wire;
the clock round's BUFx12 left the gate 93.8 ps of delay, and the registers behind it are the ones
that miss the port skew. The spine's tree would need that net's loads rebuilt; no spine pass was
started in this session.

The top, on the fifth-pass spine's views: 755 crossing nets and 18 other long nets took 2,509
repeaters at global placement. The tree stage's leaf-net balance ran its eight rounds and still
had seven leaf nets over 15 ps early at the end (38 at the start). Detailed routing ended with no
violation in 23 minutes. The finishing stage's routed balance found the south tap at 483.1 ps,
the north at 522.3, strip 1 at 520.7 and strip 4 at 511.8; it took two buffers out of the north
chain, two out of strip 1's and one out of strip 4's, and put a BUFx12 on two of strip 1's leaf
nets (+51.7 ps, -2.9 ps once extracted). The clock round added four buffers on three leaf nets
in the channels beside the spine (95 to 128 ps, BUFx12 drivers already), the hold round 248
buffers, and the stage ended at +51.7 ps setup and +7.3 ps hold. runs/img/cre_top_final.png is
this layout.

``signoff run signoff/cre_top.toml`` on that top (runs/signoff/cre_top.txt), with the spine's
fifth-pass report beside it: 23 checks pass, drc (1,109 s), lvs, equiv, rtl, gatesim, crossings,
structure and routing among them, and ``slack`` with +51.7 ps setup and +7.3 ps hold. Open:

- ``electrical``: two pins over 120 ps at SS, ``corridor_2476/A`` at 122.5 ps and the input
  ``scan_in[3]`` at 120.2 ps (402 pins in the first make-built top).
- ``clocks``: port skew 61.6 ps at SS and 52.5 ps at TT on 140 of 2,445 port registers, the
  gated flit registers of port 1 at up to 544.2 ps against a mean of 482.6 ps. The net from the
  south tree's leaf buffer ``clkbuf_leaf_3_clktap_core_clk_south_net`` to that port's clock gate
  carries three buffers of the timing repair (``load_slew13832``, ``wire13830``,
  ``wire13829``, BUFx12f) for its long wire; every other port register lies within 40 ps of
  the mean.
- ``levels``: the spine's report says OPEN.
- ``power`` and ``ir``: stopped by the locked ``power.macro_mw`` entry, as before.
- ``slack`` and ``record`` failed only because the pending list still held a row for the
  first pass's slack and the record held its figures; the row was removed and the figures
  renewed with ``--only placement,slack --record`` (cell area 2,469.4 um2, setup +51.7 ps).

The project's own scripts in the same run (build/signoff-run of the clone):

- scripts/scan_shift.py: every chain of every level shifts its pattern through (the top's 25
  chains in 166 s).
- scripts/check_clock_slew.py: the leaf passes; the top passes, worst 58.8 ps at SS (63
  readings over 70 ps in the first make-built top); the spine fails, 143.0 ps at SS at two clock
  gates (above).
- scripts/check_layout.py: passes at every level (the top at 69.5% of its core with the
  partitions counted as macros, the spine at 62.9% final from 51.9% at the start).
- scripts/flat_timing.sh: func passes (setup +2.0 ps, hold +1.4 ps, against -58.5 and -5.1 ps on
  the first make-built top), capture passes; shift fails with -2,651.3 ps setup at 88 endpoints
  and -133.3 ps hold at 14, all from ``scan_en`` to clock gates. These come from the 0 ps input
  delay that ``1ca24d1`` gave ``scan_en`` in shift: against fab_clk it falls under the
  crossing's delay bound into core_clk gates, and against an ideal port it meets gates whose
  clock arrives 450 ps later. Neither is a property of the layout, so the delay was taken out
  after the run, and shift fails as before on the gates' 117 unconstrained SE pins.
- scripts/check_ir_split.py: fails, since the top's report has no drop (``power`` and ``ir``
  stop on the locked register-file power).
- ``make xcheck``: passes.

The run's closing lines (the second ``make signoff`` invocation, 229 minutes of wall time on
15 cores, the two partitions' finishing stages side by side, then the top from synthesis):

.. code-block:: text

    PASS layout-partitions
    PASS layout-top
    PASS signoff-cre_leaf
    FAIL signoff-cre_spine
    FAIL signoff-cre_top
    PASS scan-cre_leaf
    PASS clock-slew-cre_leaf
    PASS layout-cre_leaf
    PASS scan-cre_spine
    FAIL clock-slew-cre_spine
    PASS layout-cre_spine
    PASS scan-cre_top
    PASS clock-slew-cre_top
    PASS layout-cre_top
    FAIL flat-timing
    FAIL ir-split
    PASS xcheck
    PASS self-test-scan
    PASS self-test-clock-slew
    PASS self-test-layout
    PASS self-test-flat-timing
    PASS self-test-ir-split
    failed steps: signoff-cre_spine signoff-cre_top clock-slew-cre_spine flat-timing ir-split
    17 passed, 5 failed

Open after this run
-------------------

- The spine's gated branch ``g_buffer[1].u_buffer/g_entry[0..1]``: its clock gates sit on a
  detoured leaf net of the tree, and a repair buffer stands in the gated tree; its port skew,
  clock-pin slew and 17 merge-unit data pins need a spine pass that rebuilds that branch.
- The top's port 1 flit clock gate: three repair buffers on its clock net make 140 gated
  registers 60 ps late; the tree stage could take the gates' clock nets into its own tree, or a
  routed ECO could drive the gate from a buffer of its own. Two pins at 120 to 123 ps need a
  routed ECO stage, which the flow does not have yet.
- ``power`` and ``ir`` at the top, and with them the IR split, wait on the tool.

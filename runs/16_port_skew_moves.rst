Late port registers, router violations in ECO rounds, and the top's hold margin
===============================================================================

This record follows runs/15_eco_stage.rst, whose open items were the spine's port skew
(65.3 ps with the late-register rule, 54.6 ps without it), the routed ECO round that wrote a
layout with violations that the router had left, flat timing's 1.4 ps hold miss at FF into
leaf 1, and ``make signoff`` from a clean clone with the ECO stage.

Tool items tried again
----------------------

``signoff run signoff/cre_top.toml --only power,ir`` (``signoff`` 1.6d) on the top of
runs/15 stopped as before, in 52 s::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

so the rows ``cre_top:power`` and ``cre_top:ir`` stay.

Commit 59e3965: the late-register rule out, the top's hold margin
-----------------------------------------------------------------

- The late-register rule of ``d07d1e1`` (weak tree buffers above late registers swapped for
  BUFx12) is taken out of the ECO stage: it moved the spine's port skew from 54.6 to 65.3 ps.
  The stage is again that of ``7e184f7``.
- The top's routed hold rounds keep 20 ps of margin (10 before). Flat timing read the top's
  ports-to-leaf hold at -1.4 ps where the top's own analysis through the views read +10.1 ps.
  The likeliest cause, not measured: a view holds the partition's clock latency inside its
  check arcs, where the constraints' 5% derates do not reach it, while flat timing derates it.

``make signoff`` from a clean clone of this commit was started at the start of this record
(below).

The spine's late port registers
-------------------------------

Where the late ones hang. A diagnostic on the spine's finished layout (``5_5_finish`` of the
clean run of runs/14, the ECO stage's input) listed the port registers with their arrival at
SS against their mean (293.7 ps over 1,319 registers; the project's own list of port registers,
the endpoints of paths from data inputs and the startpoints of paths to outputs, matched
sign-off's audit list of the sixth pass in every name). 14 were more than 35 ps late. Each one's
clock path ran through repair buffers that the tree stage's ``repair_clock_nets
-max_wire_length 40`` put on long clock nets, most of them right at the start of the net:

.. code-block:: text

    fwd_data_q[387]  358.5 ps (+64.8)  clkbuf_leaf_159 (BUFx8) <- wire9125 (BUFx3, 3 loads)
                                       <- max_length9126 (BUFx6f, 4 loads, 15 um from its driver)
                                       <- clkbuf_4_12_0 (BUFx12)
    fwd_data_q[375]  332.6 ps (+38.9)  clkbuf_leaf_21 <- wire9122 (BUFx4f)
                                       <- max_length9124 (BUFx6f, 0 um from clkbuf_4_9_0)
    u_egress/res_data_lower[18]  353.9 ps (+60.1)  wire9127 (BUFx6f, 1 load, 34 um away)
                                       <- max_length9128 (BUFx6f, 1 um from clkbuf_3_0__f)
    u_egress/res_data_lower[47]  354.1 ps (+60.3)  wire9129 <- max_length9130 (0 um from clkbuf_3_3__f)
    g_buffer[1]...data[55]  386.8 ps (+93.0)  the detoured gate branch of runs/14 (wire9150)

Their own setup slack was 157 to 698 ps at D, so an earlier clock costs them nothing there;
their hold from Q (9 to 43 ps) shrinks by as much, which the stage's hold round repairs.

The rule (flow/scripts/routed_eco.tcl, ``late_port_moves``, in both rounds of the ECO stage).
For each port register more than 35 ps after the mean at SS, climbing from it up to four
levels, the first buffer above its leaf that stands within 20 um of its own driver gives up the
tree cell below it on the register's path to its input net, and is removed if left without
loads. A register below the moved cell whose setup slack is less than the time saved and
10 ps keeps the cell where it was. Where no such buffer stands, the register itself joins the
nearest leaf net of its clock domain (same clock gate or root) with a load within 15 um, at
most 16 loads, all registers, arriving within 25 ps of the mean, if its own setup bears it.

First trial (moves of tree cells only, the partitions' hold margin 2 ps; the spine's
``5_5_finish`` of the clean run, 4 threads, 50 minutes). First round: the sibling buffers as
before, and five moves: ``wire9125`` to ``clknet_4_12_0`` (23.5 ps predicted), ``wire9122``
(27.6 ps), ``clkbuf_leaf_4`` of the ``g_buffer[1]`` gate, ``wire9127`` and ``wire9129``, with
``max_length9128`` and ``max_length9130`` removed. Extracted, the moves had gained 15 to 17 ps,
not 23 to 25: the moved cell still hangs on the same long wire. Second round: ``wire9127`` and
``wire9129`` moved up once more (38.8 and 35.1 ps), and no buffer stood within 20 um of its
driver above ``fwd_data_q[387]`` and ``fwd2_credit`` (+49.7 and +47.0 ps). Final, by the
project's measure on the extracted layout: worst port register 49.5 ps after the mean at SS
(``fwd_data_q[387]``), 30.4 ps at FF; setup +3.9 ps; hold -0.1 ps. The hold round had repaired
27 endpoints to its 2 ps margin on estimates.

So the rule gained the register re-hang, and the ECO stage's last round gives the partitions a
hold margin of 5 ps (the finishing stage keeps 2). A dry run on the first trial's ``5_6_eco``
found ``clknet_leaf_163`` for ``fwd_data_q[387]`` (14.6 um, 275.4 ps) and ``clknet_leaf_158``
for ``fwd2_credit``; the leaf nets of its domain within 15 um arrived at 263.9 to 325.7 ps.

The ECO stage in two parts. A second trial with the re-hang, on the same input, was stopped by
the kernel's out-of-memory killer in its second round (four OpenROAD sessions of 12 to 13 GB
each had been running side by side with the clean run's; at most three fit in the machine's
47 GB). So the ECO stage now has two make stages with a database each: ``5_6_eco``
(flow/scripts/eco.tcl: the first round and its extraction) and ``6_final``
(flow/scripts/eco_final.tcl: the SLVT swap and the last round with the hold repair, fill,
netlist and extraction), their procedures in flow/scripts/eco_procs.tcl. The second part then
ran on the stopped trial's ``5_6_eco`` (whose first round is the code of the first part, as
committed): read back, -19.4 ps setup and -28.4 ps hold (the moves make registers launch up to
39 ps earlier); SLVT swap, 24 cells, +3.0 ps; four moves:

.. code-block:: text

    REPAIR cre_spine fwd2_credit$_SDFF_PN0_ moved from clknet_leaf_159_core_clk_regs to clknet_leaf_158_core_clk_regs
    REPAIR cre_spine fwd_data_q\[387\]$_DFF_P_ moved from clknet_leaf_159_core_clk_regs to clknet_leaf_163_core_clk_regs
    REPAIR cre_spine wire9127 moved from clknet_3_0__leaf_u_egress\/lower_clk to clknet_2_0_0_u_egress\/lower_clk
    REPAIR cre_spine wire9129 moved from clknet_3_3__leaf_u_egress\/lower_clk to clknet_2_1_0_u_egress\/lower_clk

with the three slew drivers of runs/15 made BUFx8 and 88 hold buffers; the router ended
without violation. Final: +3.1 ps setup, +0.2 ps hold; by the project's measure the latest port
register is 34.8 ps after the mean at SS (``fwd_data_q[443]``) and 20.4 ps at FF, none over
50 ps. The spine's views were written again from it (mean arrival 291.4 ps at SS, 291.6 ps from
the clean run's spine; the LEF is the same byte for byte).

``signoff run signoff/cre_spine.toml`` on it: every item of ``clocks`` passes, port skew
37.9 ps (limit 50; 54.6 ps in the clean run below), clock slew 42.7 ps; slack +3.1 ps setup,
+0.2 ps hold; 27 checks pass, and the run fails only because signoff/pending still held the
row ``cre_spine:clocks``, which is now removed.

``make signoff`` from a clean clone of 59e3965
----------------------------------------------

A clean clone of ``59e3965`` with ``build`` linked to an empty folder, ``make signoff``
(scripts/signoff.sh: 4 threads a stage, the two partitions side by side), started at 20:38.
Every stage that this commit shares with the project's build gave the same figures to the
tenth of a picosecond, as the flow runs at a fixed thread count:

- ``cre_leaf``: its final database is byte for byte the project build's (runs/15), and so are
  its views. ``signoff run``: SIGNOFF PASS, 28 checks, +23.5 ps setup, +2.8 ps hold.
- ``cre_spine``: the ECO stage of ``7e184f7`` again (the second attempt of runs/15).
  ``signoff run``: SIGNOFF OPEN, 27 checks pass, ``clocks`` open on port skew, 54.6 ps at SS on
  4 of 1,319 port registers (``fwd_data_q[387]`` at 358.7 ps against 304.0 ps); +2.2 ps setup,
  +2.1 ps hold. Its views give a mean clock arrival of 291.6 ps at SS.
- ``cre_top``: from synthesis on these views. The tree stage, global route, detailed route
  and the finishing stage's routed balance and clock round gave the figures of runs/15's top
  (+23.1 ps and +4.8 ps after the tree, +76.3 ps and -23.9 ps routed and extracted).
- The top's finishing stage then stopped in its hold round, with this commit's 20 ps margin
  for the top:

  .. code-block:: text

      [INFO RSZ-0046] Found 2499 endpoints with hold violations.
          final |       5 |     250 |            0 |    +0.1% |   9.575 |   0.000 | gen_port[14].u_port/leaf_data[127]$_DFF_P_/SI
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [ERROR RSZ-0060] Max buffer count reached.
      cre_top: 5_5_finish failed

  2,499 of the top's endpoints lay within 20 ps, and the round's limit of 1% of the instances
  (250 buffers) ended the repair at +9.6 ps. The margin is 10 ps again (commit ``ae28c72``),
  as in the layouts of runs/15, and flat timing's hold miss at FF stays open.

The run's closing lines (00:47:55, 249 minutes of wall time):

.. code-block:: text

    PASS layout-partitions
    FAIL layout-top
    PASS signoff-cre_leaf
    FAIL signoff-cre_spine
    FAIL signoff-cre_top
    PASS scan-cre_leaf
    PASS clock-slew-cre_leaf
    PASS layout-cre_leaf
    PASS scan-cre_spine
    PASS clock-slew-cre_spine
    PASS layout-cre_spine
    FAIL scan-cre_top
    FAIL clock-slew-cre_top
    FAIL layout-cre_top
    FAIL flat-timing
    FAIL ir-split
    PASS xcheck
    PASS self-test-scan
    PASS self-test-clock-slew
    PASS self-test-layout
    FAIL self-test-flat-timing
    PASS self-test-ir-split
    failed steps: layout-top signoff-cre_spine signoff-cre_top scan-cre_top clock-slew-cre_top layout-cre_top flat-timing ir-split self-test-flat-timing
    13 passed, 9 failed

``signoff-cre_spine`` fails there because its verdict is OPEN, not PASS. Every top step failed
for want of the top's layout (``missing netlist .../cre_top/6_final.v``; sign-off's run on the
top failed in every check that reads it). The flat-timing self-test builds its bad inputs from
the real top's netlist and SPEF, so two of its three cases could not run (``short_period`` and
``partial_spef``: no failure line found); ``missing_spef`` passed.

Routed ECO rounds and the router's violations
---------------------------------------------

Commit ``87b220c`` made each routed ECO round route again, twice at most, the nets named in the
violations that the router leaves, and stop if any were left. On the top's layout of runs/15
(``5_5_finish``, on the new spine views), the first round's router left 99 violations, the
first pass took the 72 nets named in them through global and detailed routing again, and the
router left the same 99 (38 minutes); the second pass was under way with the same count when the
trial was stopped, since the stage would then have failed. By the database's rules the 99 are:

.. code-block:: text

    67 Metal Spacing   a net with the tree's double-spacing rule against a supply rail
    24 Metal Spacing   a signal net against a net with that rule
     5 Metal Spacing   between two shapes of one net with that rule
     1 Metal Spacing   a signal net against a supply rail
     1 Short           clknet_4_6_0_gen_port[3].u_port/flit_clk and net18296 (an ECO buffer's
                       net to the scan enables of port 3), M2 at (62.446, 14.076)
     1 Recheck         net18292

runs/15's top, with the same 99 in its last round, passed sign-off's drc and lvs; sign-off's drc
reads a sample of the die's windows (36 of 108 at the spine), and whether the short stands in
the GDS was not looked at. In the spine's second part above, the router left no violation.

So from commit ``b288bcb`` a round routes those nets again once, writes what is left to
reports/route_violations.rpt (each routed round replaces it), and goes on; scripts/check_layout.py
fails on any violation in that report or on its absence, and its self-test plants a report with
one short (``SELF-TEST PASSED: slvt, utilization, router reported`` on the spine). On the spine's
layout above it reads 0 (the report of the second part's last round, copied under the new name
in the project's build, since that part ran before the copy was written).

The leaf on the new stage
-------------------------

The two-part ECO stage of ``87b220c`` on the leaf's ``5_5_finish`` (the clean run's, 4 threads,
54 minutes): read back +23.5 ps setup and -0.5 ps hold; no slow clock net, 3 data pins within
10 ps of the limit, no port register over 35 ps after the mean of 266.4 ps; first round, then
the second part's hold round at the 5 ps margin (the router left 111 violations in its first
iterations and none at the end); final +23.5 ps setup, +2.7 ps hold. Its layout is not in the
project's build: the top's ECO stage below reads the leaf's views of runs/15 (the same stage,
``7e184f7``, whose leaf passed sign-off again in the clean run above), and the leaf stays at
that layout until the top is built again.

Flat timing and the own checks
------------------------------

scripts/flat_timing.sh on the project's build (the top of runs/15 with the leaf above and the
spine that now passes), 15 minutes:

.. code-block:: text

    FLAT func slow setup_wns_ps 3.1 setup_tns_ps 0.0 violations 0 crossing_wns_ps 142.0 ...
    FLAT func fast hold_wns_ps -1.6 hold_tns_ps -20.4 violations 33 crossing_wns_ps -1.4 ...
    FLAT shift slow setup_wns_ps 272.1 setup_tns_ps 0.0 violations 0 crossing_wns_ps 6144.7 ...
    FLAT shift fast hold_wns_ps -1.4 hold_tns_ps -7.7 violations 12 crossing_wns_ps -1.4 ...
    FLAT capture slow setup_wns_ps 272.1 setup_tns_ps 0.0 violations 0 crossing_wns_ps 6138.2 ...
    FLAT capture fast hold_wns_ps -1.6 hold_tns_ps -20.4 violations 33 crossing_wns_ps -1.4 ...

In the path to ``u_leaf1/ing_data_q[238]`` (-1.4 ps) the capture clock runs 171.2 ps inside the
leaf at FF (from ``u_leaf1/clkbuf_port_core_clk/A`` at 167.3 ps to the register at 338.5 ps),
with the constraints' late derate on every stage; 5% of it is 8.6 ps of the 11.5 ps by which the
top's own analysis, through the leaf's view, reads these paths better. The view was not opened
to confirm that its check arcs carry no derate.

The worst hold in func and capture is now the top's ``u_egress/pin_data[83]`` to ``res_data[83]``
(-1.6 ps), which runs/15 did not list; the ports-to-leaf-1 paths stay at -1.4 ps. The top was
repaired against the spine's earlier views, and the cause of the new output misses was not
traced further. Unannotated nets, SDC misses, unconstrained and unclocked endpoints: none.

Its self-test on the same build (``--self-test``, the first run since runs/15 changed shift
mode): ``SELF-TEST 3 passed, 0 failed`` (``short_period``: -496.9 ps at 7,263 endpoints;
``partial_spef``: 58,748 unannotated and 3,480 partially annotated drivers; ``missing_spef``).

The spine's own checks on its new layout: scripts/scan_shift.py passes its 4 chains,
scripts/check_clock_slew.py passes (worst 62.3 ps at SS, ``u_sum3/u_macro/wclk``),
scripts/check_layout.py passes (SLVT 18.97% of standard cells, utilization 51.86% at the start
and 62.96% final, no router violation).

``bash .ci/run`` on a clean clone of ``b288bcb`` with an empty ``HOME``: 8 passed, 0 failed.

The top on the spine's new views
--------------------------------

The two-part ECO stage of ``ae28c72`` on the top's ``5_5_finish`` of runs/15 (built at
``d07d1e1`` with the 10 ps hold margin that the flow has again), with the leaf's views of runs/15
and the spine's new ones, 4 threads, 82 minutes. First part: read back +59.4 ps setup and +5.8 ps
hold; no slow clock net, no port register over 35 ps after the mean of 446.0 ps, 77 data pins
within 10 ps of the limit; one corridor net opened, 12 slew buffers; the router's access-point
retry as in runs/15, then 99 violations, the 72 nets routed again, and the same 99 written to
reports/route_violations.rpt. Extracted: +59.3 ps, +9.1 ps in that session. Second part, read
back: +59.3 ps and +5.2 ps (the same database and extraction read 3.9 ps less hold in a fresh
session; not traced), 5 data pins within the margin, no SLVT swap, the slew repair and 12 hold
buffers; the router ended without violation, so reports/route_violations.rpt is empty. Final:
+59.4 ps setup, +8.6 ps hold.

``signoff run signoff/cre_top.toml`` on it (runs/signoff/cre_top.txt): ``levels`` passes in
every item now that the spine's report passes, as do slack (+59.4 ps, +8.8 ps), clocks,
electrical, drc, lvs, equiv, gatesim, crossings and routing; ``power`` and ``ir`` stop on the
locked register-file power as before. The first run failed only on the stale pending row
``cre_top:levels``, which is removed; the run after it ended ``SIGNOFF OPEN cre_top (not signed
off): 28 passed; open: power, ir`` (runs/signoff/cre_top.txt).

The top's own checks: scripts/scan_shift.py passes all 25 chains, scripts/check_clock_slew.py
passes (worst 54.7 ps at SS at ``clkbuf_partitions_west_middle/A``), scripts/check_layout.py
passes (SLVT 5.46% of standard cells, no router violation left). The picture
runs/img/cre_top_final.png is of this layout.

scripts/flat_timing.sh on the three levels' final netlists and SPEFs:

.. code-block:: text

    FLAT func slow setup_wns_ps 3.1 setup_tns_ps 0.0 violations 0 ...
    FLAT func fast hold_wns_ps -1.3 hold_tns_ps -9.6 violations 22 crossing_wns_ps -1.3 ...
    FLAT shift slow setup_wns_ps 272.1 setup_tns_ps 0.0 violations 0 ...
    FLAT shift fast hold_wns_ps -1.3 hold_tns_ps -5.4 violations 10 crossing_wns_ps -1.3 ...
    FLAT capture slow setup_wns_ps 272.1 setup_tns_ps 0.0 violations 0 ...
    FLAT capture fast hold_wns_ps -1.3 hold_tns_ps -9.6 violations 22 crossing_wns_ps -1.3 ...
    FLAT 6 sessions, 3 failed

The misses are the ports-to-leaf-1 paths (``u_leaf1/ing_data_q[238]``, -1.3 ps) and the top's
``res_data[83]`` and ``res_data[25]`` outputs.

Open after this record
----------------------

- The top: ``power`` and ``ir`` stop on the locked register-file power (``tool:`` rows), so the
  top is open, not signed off; its first ECO round leaves 99 router violations, one of them a
  short, which routing the nets again does not remove and the second round's route does.
- Flat timing's hold at FF: -1.3 ps at 22 endpoints; a 20 ps margin at the top stopped its
  finishing stage, and the partitions' views read the ports-to-leaf paths 11.5 ps better than
  flat timing.
- ``make signoff`` from a clean clone with the two-part ECO stage, and the leaf on that stage in
  the project's build.

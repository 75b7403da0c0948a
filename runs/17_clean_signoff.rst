Flat timing's hold at FF, the tool rows again, and make signoff of 830516b
==========================================================================

This record follows runs/16_port_skew_moves.rst, whose open items were flat timing's hold
miss at FF (-1.3 ps at 22 endpoints), the top's ``power`` and ``ir`` (``tool:`` rows), and
``make signoff`` from a clean clone with the two-part ECO stage.

Tool items tried again
----------------------

``signoff run signoff/cre_top.toml --only power,ir`` (``signoff`` 1.6d) on the top of runs/16
stopped as before, in 68 s::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

so the rows ``cre_top:power`` and ``cre_top:ir`` stay.

Flat timing: the port budgets' reference (commit 9cb1e7e)
---------------------------------------------------------

Of the 22 endpoints that flat timing failed at FF in runs/16, two were the top's
``res_data[83]`` and ``res_data[25]`` outputs (-1.1 and -0.7 ps), launched by
``u_egress/pin_data`` at 235.8 ps. The top's constraints time its ports against the register
nearest the mean clock arrival (``at_mean_arrival`` of the SDC helper that ``signoff``
installs). In the top's own layout the partitions are hardened blocks, whose registers the
helper leaves out, so the budgets count from one of the top's own port registers; in flat
timing the partitions' cells are the top's, the mean of all 180,000 registers fell on a leaf
register (``u_leaf2/u_tag_loop/g_lane[1].u_add/sum[6]``, 283.1 ps late at FF), and the outputs'
hold requirement moved with it.

scripts/flat_timing.tcl now narrows the helper's register list to the registers outside the
partitions, once the SDC has sourced it, and fails if that did not happen exactly once or if a
budget still counts from a partition's register. Its report names the reference. On the
project's build (the top of runs/16), func at FF::

    port budget reference narrowed to the top's registers 1
    port budget reference core_clk,gen_port[13].u_port/leaf_data[94]$_DFF_P_/CLK
    FLAT func fast hold_wns_ps -1.3 hold_tns_ps -5.4 violations 10 crossing_wns_ps -1.3 ...

so the outputs pass, and the 10 misses left are all ports-to-leaf-1 paths
(``u_leaf1/ing_data_q[238]`` -1.3 ps, ``ing_data_q[58]``, ``ing_data_q[68]`` -0.7 ps,
``ing_tag_q[2]`` -0.6 ps). The self-test gained a case, the helper sourced twice, which fails as
meant; ``scripts/flat_timing.sh --self-test`` passed 4 of 4 cases.

The top's hold repair at the partitions' clock pins (commit 5f71aba)
--------------------------------------------------------------------

The ports-to-leaf paths are the views' own gap. A partition's hold arc holds its clock tree and
its input path undivided, where the constraints' 5% derates reach neither; flat timing derates
both. At FF the leaf's tree to ``ing_data_q[238]`` is 171.2 ps and its input path 55 ps, whose
5% make 11.3 ps of the 11.7 ps by which the top's own analysis (``u_leaf1/ing_data[238]``
+10.4 ps through the views, a fresh read of the top of runs/16) and flat timing (-1.3 ps) part.

A fresh read of that top counted the endpoints within reach of a larger margin, at FF:

.. code-block:: text

    within       10 ps   15 ps   20 ps   25 ps
    partitions     2      82     365     909   (leaf data, tag, count, config and scan pins)
    top's own    263     558   2,018   2,792

so a global margin of 20 ps (the attempt of runs/16, which stopped the top's finishing stage
at its 250-buffer limit) spends most of its buffers on the top's own paths, which flat timing
reads as the top does. In the same session, ``set_clock_uncertainty -hold 17`` on the
partitions' ``core_clk`` pins took ``u_leaf1/ing_data[238]`` from +10.4 to -1.6 ps: a pin's
uncertainty replaces the clock's 5 ps, and it reaches the views' check arcs.

The rule (flow/scripts/routed_eco.tcl, ``hold_round``): at the top, each routed hold round
sets the hold uncertainty of the partitions' clock pins to the constraints' 5 ps and 12 ps more,
repairs to the top's 10 ps margin with up to 4% of the instances in hold buffers (1% before),
and takes the pins' uncertainty off again, so that every figure the stages print is the
constraints'. The stage stops if the constraints' 5 ps has changed. The partitions' rounds are
unchanged.

The trial: the top's finishing stage and both parts of the ECO stage again, on the
``5_3_route`` of the project's build (the top of runs/16, built at ``d07d1e1`` on the spine's
new views), 4 threads, 03:25 to 05:10 (a snapshot of the working tree equal to 5f71aba in
every flow script):

.. code-block:: text

    TIMING cre_top routed setup_wns_ps 76.3 hold_wns_ps -23.9
    TIMING cre_top clock_round setup_wns_ps 59.4 hold_wns_ps -30.6
    [INFO RSZ-0046] Found 678 endpoints with hold violations.
    final |  6 resized | 58 buffers | WNS 10.002 (margin 10)
    TIMING cre_top finish setup_wns_ps 59.4 setup_tns_ps 0.0 hold_wns_ps 9.5
    TIMING cre_top 5_5_finish setup_wns_ps 59.4 hold_wns_ps 5.9      (read back, ECO part 1)
    TIMING cre_top 5_6_eco setup_wns_ps 59.4 hold_wns_ps 9.2
    TIMING cre_top 5_6_eco setup_wns_ps 59.4 hold_wns_ps 4.6         (read back, ECO part 2)
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 33 hold buffers.
    TIMING cre_top final setup_wns_ps 58.8 setup_tns_ps 0.0 hold_wns_ps 9.5

Every routed round ended with no violation from the router. The standard cells' area went from
2,469.4 to 2,553 um2 (+3.4%); the final netlist holds 4,947 hold cells (HB*), 552 more than
before, among 9,985 instances. The figures that a database read back gives are 3.6 to 4.6 ps
below those that the stage prints after its extraction in the same session. A read-back of
the final top (project's build, func, both corners) gave +3.5 ps, its eight worst paths all from
``ing_data``/``ing_tag`` ports into ``gen_port[10..14]`` registers (+3.5 to +3.8 ps), whose
budgets count from the register that the constraints pick when they are read: on read-back
that is before the SPEF is read, and it picked ``gen_port[0].u_port/pin_credit``; flat timing
reads the SPEF first and picked ``gen_port[4].u_port/leaf_data[18]``. That is the likely cause;
it was not shown by reading both ways. ``signoff`` reads the top's hold at +9.0 ps.

The layout was copied into the project's build (``5_4_balance`` to ``6_final``) and its GDS
made again. Then, on it:

- ``signoff run signoff/cre_top.toml``: 27 checks pass, ``slack`` among them (+58.8 ps setup,
  +9.0 ps hold), ``levels``, ``clocks``, ``drc``, ``lvs``; ``power`` and ``ir`` open (``tool:``
  rows); ``record`` failed on the cell area (2,553 um2 against the recorded 2,469.4, 2% allowed),
  which this change moved. ``signoff run signoff/cre_top.toml --record`` then renewed
  runs/signoff.csv and ended SIGNOFF OPEN (runs/signoff/cre_top.txt).
- scripts/scan_shift.py: 25 of 25 chains pass. scripts/check_clock_slew.py: passes, worst
  54.7 ps at SS (``clkbuf_partitions_west_middle/A``). scripts/check_layout.py: passes, SLVT
  5.29% of standard cells, no router violation left.
- scripts/flat_timing.sh on the three levels' final netlists and SPEFs, every mode and corner:

.. code-block:: text

    FLAT func slow setup_wns_ps 3.1 setup_tns_ps 0.0 violations 0 crossing_wns_ps 141.2 ...
    FLAT func fast hold_wns_ps 0.2 hold_tns_ps 0.0 violations 0 crossing_wns_ps 9.2 ...
    FLAT shift slow setup_wns_ps 272.6 setup_tns_ps 0.0 violations 0 crossing_wns_ps 6161.8 ...
    FLAT shift fast hold_wns_ps 0.2 hold_tns_ps 0.0 violations 0 crossing_wns_ps 9.2 ...
    FLAT capture slow setup_wns_ps 272.6 setup_tns_ps 0.0 violations 0 crossing_wns_ps 6169.5 ...
    FLAT capture fast hold_wns_ps 0.2 hold_tns_ps 0.0 violations 0 crossing_wns_ps 9.2 ...
    FLAT 6 sessions, 0 failed

  The crossings into the leaves read +9.2 to +12.3 ps at FF and into the spine +34.0 ps; the
  worst hold path, +0.2 ps, lies inside the spine (the spine's own +0.2 ps). The
  ``flat_timing`` row leaves signoff/pending.

The partitions in the project's build are those of runs/16: the leaf from the ECO stage of
``7e184f7`` (one part; the two-part stage gave the leaf +23.5 ps and +2.7 ps in a trial of
runs/16 that was not copied in), the spine from the two-part stage at ``87b220c``. So the
project's build holds layouts of several commits, and ``make`` there would run the leaf's
finishing and ECO stages again and every stage of the top after the leaf's views. The clean
run below is the run of one commit.

Hold buffers on the final layouts (commit 1e7ff26)
--------------------------------------------------

scripts/check_layout.py now reports the share of the standard cells' area that hold repair's
cells (named ``hold*``) take, and fails a partition over 8%, the cap that applies after the
ECO; the top has no cap and its share is only reported. Its self-test names one cell in eight
of the leaf a hold buffer and sees the check fail (15.42%), with the other three cases. On the
project's build:

.. code-block:: text

    hold_buffers 1416 of 31241 standard cells, 3.39% of their area, limit 8%      (cre_leaf)
    hold_buffers 2577 of 37586 standard cells, 5.21% of their area, limit 8%      (cre_spine)
    hold_buffers 4391 of 17608 standard cells, 17.55% of their area, no limit at the top

The leaf of the project's build fails the same script for want of
``reports/route_violations.rpt``, which its ECO stage (``7e184f7``) predates; the clean run
below writes it.


``make signoff`` from a clean clone of 830516b
----------------------------------------------

A clean clone of ``830516b`` (the two-part ECO stage, the top's hold rounds before 5f71aba,
flat timing before 9cb1e7e) with ``build`` linked to an empty folder, ``make signoff``
(scripts/signoff.sh: 4 threads a stage, the two partitions side by side), started at 03:11.

- ``cre_spine``: final database at 06:03, views at 06:06; the final database and every view
  are the project build's byte for byte (runs/16), as the flow runs at a fixed thread count.
  ``signoff run``: SIGNOFF PASS, 28 checks, +3.1 ps setup, +0.2 ps hold, every item of
  ``clocks`` passing.
- ``cre_leaf``: for the first time through the two-part ECO stage in a clean run; final
  database at 06:55 (``TIMING cre_leaf final setup_wns_ps 23.0 setup_tns_ps 0.0 hold_wns_ps
  2.9``), views at 06:57. Its LEF is the project build's; its Liberty views and mean clock
  arrival differ (254.7 ps at SS against 254.2 ps). ``signoff run``: SIGNOFF PASS, 28 checks,
  +23.0 ps setup, +2.9 ps hold.
- ``cre_top``: on those views, floorplan at 06:58, routed at 07:35 (``TIMING cre_top routed
  setup_wns_ps 59.2 hold_wns_ps -15.0``), finished (``setup_wns_ps 54.8 ... hold_wns_ps 9.4``),
  and through both parts of the ECO stage at 09:40 (``TIMING cre_top final setup_wns_ps 54.6
  setup_tns_ps 0.0 hold_wns_ps 9.5``), every routed round without a router violation; GDS.
  ``signoff run``: 27 checks pass, ``slack`` (+54.5 ps setup, +9.5 ps hold), ``levels``,
  ``clocks``, ``drc`` and ``lvs`` among them; ``power`` and ``ir`` open (``tool:`` rows);
  ``record`` failed on the cell area (2,526.7 um2 against the 2,469.4 um2 that the clone's
  runs/signoff.csv held; 2% allowed): on the leaf's new views the top's repair added 2.3% of
  its cell area. So SIGNOFF FAIL at that commit; the project's runs/signoff.csv now holds the
  top of 5f71aba (2,553 um2), 1.0% from this run's figure.

The project's own steps of that run:

.. code-block:: text

    PASS scan-cre_leaf, clock-slew-cre_leaf, layout-cre_leaf      (SLVT 24.81%, router 0)
    PASS scan-cre_spine, clock-slew-cre_spine, layout-cre_spine   (SLVT 18.97%, router 0)
    PASS scan-cre_top (25 of 25 chains), clock-slew-cre_top (worst 52.8 ps at SS),
         layout-cre_top (SLVT 5.29%, router 0)
    PASS flat-timing
    FAIL ir-split: no VDD drop in .../cre_top/report.json (the tool rows)
    PASS xcheck, self-test-scan, self-test-clock-slew, self-test-layout,
         self-test-flat-timing, self-test-ir-split
    failed steps: signoff-cre_top ir-split
    20 passed, 2 failed

The run ended at 10:06 (415 minutes).

Flat timing in that run (the script of 830516b, whose budgets count from the mean of all
registers, and the top's hold rounds without the partitions' extra uncertainty) passed every
session: func SS setup +3.1 ps, hold +0.2 ps at FF in every mode, crossings into the
partitions +6.2 ps. The top there stands on the leaf's new views and its own placement and
tree; its crossings read 3 ps below those of 5f71aba's top (+9.2 ps), and the -1.3 ps of runs/16
did not come back.

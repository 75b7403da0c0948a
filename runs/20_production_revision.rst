The production revision at every level
======================================

This record follows runs/18_top_ir_stand_in.rst, which left the production spine failing
``electrical`` on six data pins up to 92.65 ps and the production top not run. The production
ECO (eco/production.tcl) now has a third routed round, the top's slew repair aims closer to
the limit, and all three levels of the production revision ran on the project's build with the
script of ``8d3069f``.

Tool items tried again
----------------------

``signoff run signoff/cre_top.toml --only power,ir`` (``signoff`` 1.6d) on the top of the
project's build stopped as in runs/18, in 64 s::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

so the rows ``cre_top:power`` and ``cre_top:ir`` stay open, and the project's stand-in for the
top's IR drop stays in ``make signoff``.

Slow pins at the end of long wires
----------------------------------

The six pins of the spine's second run sat on two nets, each driven by a BUFx8 whose own output
read 42 and 45 ps. The loads were 25 um and 61 um away, and the slew grew along the wire to
92.7 ps at the far end. A bigger driver does little against the wire's own RC, and
``repair_design`` judges the router's estimate, on which these nets met the limit (a trial
third round of it in runs/18 changed other nets only).

The third round therefore works on the extracted figure. After the second round the script
extracts again, lists the pins over 87 ps (3 ps under the limit) and gives each of their nets a
BUFx4 half-way between the driver and the slow pins. The repeater takes those pins and every
other load nearer to them than to the driver, so each half of the wire carries about a quarter
of the slew. The round then runs as the others do (``routed_eco`` with the hold repair),
and the script extracts once more for its final figures. An output port counts as a load.

A trial of the round on the spine's second production run (its 6_final as the start):

.. code-block:: text

    R3 round 3: 14 pins over 87
    ECO cre_spine net net5835: repeater eco_slew_1 (BUFx4_ASAP7_75t_L) at 23.88 87.24 um for 5 of its loads, 4 of them slow
    ECO cre_spine net net8167: repeater eco_slew_2 (BUFx4_ASAP7_75t_L) at 52.33 76.81 um for 2 of its loads, 2 of them slow
    REPAIR cre_spine r3b buffers 8 resized 0 nets rerouted 16
    R3 after setup 2.5 hold 1.9
    R3 after: 0 pins over 87

Five repeaters and three hold buffers, no router violation left.

The top's change count
----------------------

A first trial of the top's ECO (on the production leaf's views and the spine's second run's)
ended at 4.31% of its 17,613 instances added or resized, over the 4% allowed, with
``scan_out[1]`` at 90.54 ps. Its first round had aimed 10% under the limit and inserted 660
buffers on 437 nets; after extraction only 38 pins were still over 85 ps, so the margin bought
little. ``scan_out[1]`` hangs on a BUFx8 72 um from the port, which the third round skipped
because it handled cell pins only.

With the top aiming 3.3% under the limit, as the spine does, and ports taken as loads:

.. list-table::
   :header-rows: 1

   * - Top trial
     - Round 1 buffers
     - Pins over 85 ps after round 1
     - Repeaters in round 3
     - Changed
     - Pins over 90 ps
     - Setup, hold (ECO's own figures)
   * - 10% margin, cell pins only
     - 660 (+31 hold)
     - 38
     - 1
     - 4.31%
     - 1 (``scan_out[1]``, 90.54 ps)
     - +34.2 ps, +5.0 ps
   * - 3.3% margin, ports too
     - 346 (+31 hold)
     - 164
     - 6
     - 2.49%
     - 0
     - +58.7 ps, +5.0 ps

``signoff run`` on the second trial with ``--only slack,electrical,corners,clocks,goals,frozen,parasitics``
passed ``frozen``, ``parasitics``, ``electrical``, ``slack`` (+58.7 ps, +4.9 ps), ``corners`` and
``clocks``; ``goals`` could not be judged in a partial run.

The leaf
--------

The leaf's production run repeats exactly under the three-round script: its round 3 finds no
pin over 87 ps, and its 6_final.def and netlist equal those of runs/18. Its sign-off with the
testbench of runs/19 (``signoff run signoff/cre_leaf_production.toml -j 4 --record``):

.. code-block:: text

    PASS  goals        1 of 1 items passed, 0 s
    figures: ... cell_area_um2=4319.1 ... power_mw=42.829 period_ns=1 setup_slack_ns=0.006932 hold_slack_ns=0.001479 ... eco_changed_percent=2.2534
    SIGNOFF PASS cre_leaf_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on it passed: scan shift 4 of 4 chains, clock-pin slew worst 51.8 ps
at SS (none over 70 ps at any corner or mode), SLVT 24.38% of the standard cells, hold buffers
4.09% of their area.

The spine
---------

``make``'s commands for ``production-cre_spine`` (by hand, since the project's build holds
first-revision layouts of several commits), with the script of ``aa488de``, whose third round
acts as that of ``8d3069f`` on the spine (no slow port):

.. code-block:: text

    ECO cre_spine first revision under production limits setup_wns_ps 3.1 hold_wns_ps -4.8
    ECO cre_spine round 1: 1073 data pins over 85.0 ps
    ECO cre_spine after round 1, extracted setup_wns_ps -18.8 hold_wns_ps 0.5
    ECO cre_spine round 2: 255 data pins over 85.0 ps
    ECO cre_spine swapped 95 cells to SLVT, frozen cells left out, setup_wns_ps 2.2
    ECO cre_spine after round 2, extracted setup_wns_ps 2.2 hold_wns_ps 1.9
    ECO cre_spine round 3: 14 data pins over 87.0 ps
    ECO cre_spine changes: 369 added, 264 resized, 0 removed, 1.68% of 37591 (limit 4.0%)
    ECO cre_spine final, extracted setup_wns_ps 2.7 hold_wns_ps 2.0
    ECO cre_spine final: 0 data pins over 90.0 ps

The first two rounds repeat runs/18's exactly, and round 3 placed the trial's five repeaters.
``signoff run signoff/cre_spine_production.toml -j 4 --record``
(runs/signoff/cre_spine_production.txt):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 268 s
    PASS  slack        54 of 54 items passed, 268 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... cell_area_um2=5074.8 ... power_mw=46.617 period_ns=1 setup_slack_ns=0.00273 hold_slack_ns=0.00204 ... eco_changed_percent=1.6841
    SIGNOFF PASS cre_spine_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks: scan shift 4 of 4 chains, clock-pin slew worst 62.2 ps at SS, SLVT
19.09% of the standard cells, hold buffers 5.39% of their area. scripts/check_layout.py fails
on the router's report: each of the three rounds ended with the same 170 markers (82 metal
spacing, 53 shorts, 21 end-of-line keep-out, 14 cut and end-of-line rules), and routing their
nets again left the same 170. The one net that we traced, ``u_egress/net8595`` (four shorts
against VDD on M3), is one that the first round's ``repair_design`` split. ``signoff``'s ``routing``, ``lvs`` and
``drc`` pass on the same layout; ``drc`` judges 36 of the spine's 108 windows a run, and five
more runs with ``--seed 1`` to ``--seed 5`` (``--only drc``) passed too. The trial round of
the section above, started from the written database of runs/18, reported no marker at all.
Two of the markers were traced in the written 6_final.def. The four shorts between VDD and
``u_egress/net8595`` on M3 sit on the left 3 nm of VDD's M3 via pads at x 65.679 um, where an
M3 wire of the net at x 65.673 um would run, but the net holds no M3 wire there (its M3 lies
at x 65.565, 65.637, 65.745 and 65.853 um). The short between ``fwd_data_q[77]`` and
``clknet_leaf_37_core_clk_regs`` on M2 at x 17.698 to 17.744 um, y 112.005 um lies on no M2
shape of either net. So at least these markers name wiring that the written layout does not
hold, which fits ``signoff``'s clean ``routing`` and ``lvs``. A trial outside the repository
loaded the written database in a fresh session, took the wires off the 141 nets that the
markers name and routed them again (``global_route -start_incremental``, ``detailed_route``):
the router ended with no marker. So the markers belong to the production session's router, not
to the written wiring, as far as we traced them. We have not found their cause, and
scripts/check_layout.py, which reads the session's report, still fails, so the item stays open
(``spine_router_markers`` in signoff/pending). The next step is that route of the marker nets
in a fresh session as the script's last stage, followed by extraction and the spine's and the
top's views and sign-off again.

The top
-------

The top's ECO read the production views of both partitions, with the script of ``8d3069f``:

.. code-block:: text

    ECO cre_top first revision under production limits setup_wns_ps 58.8 hold_wns_ps 4.1
    ECO cre_top round 1: 1140 data pins over 85.0 ps
    ECO cre_top after round 1, extracted setup_wns_ps 58.9 hold_wns_ps 4.9
    ECO cre_top round 2: 164 data pins over 85.0 ps
    ECO cre_top after round 2, extracted setup_wns_ps 58.7 hold_wns_ps 5.0
    ECO cre_top round 3: 7 data pins over 87.0 ps
    ECO cre_top changes: 422 added, 16 resized, 0 removed, 2.49% of 17613 (limit 4.0%)
    ECO cre_top final, extracted setup_wns_ps 58.7 hold_wns_ps 5.0
    ECO cre_top final: 0 data pins over 90.0 ps

The rounds added 346 slew buffers and 31 hold buffers, then 34 and 4, then six repeaters
(one of them for ``scan_out[18]``) and one hold buffer. The router left no marker.
runs/img/cre_top_production.png is its picture (``image-production-cre_top`` in eco/eco.mk).

Flat timing across the three production layouts (scripts/flat_timing.sh with eco/cre_top.sdc,
every netlist and SPEF, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF (10 ps uncertainty)
   * - func
     - +2.7 ps
     - +1.5 ps
   * - shift
     - +274.7 ps
     - +1.5 ps
   * - capture
     - +274.7 ps
     - +1.5 ps

The project's own checks on the top: scan shift 25 of 25 chains through the production
partitions, clock-pin slew worst 54.7 ps at SS, layout (channels 11.664 and 11.682 um, hold
buffers 17.42% of the top's standard-cell area, which has no cap at the top). The top's IR
stand-in (scripts/check_top_ir.py, with the production partitions' signed-off power):

.. code-block:: text

    top_ir own cells 9.960 mW at activity 0.1, total 227.893 mW
    top_ir drop strap_middle VDD 2.3857% (16.700 mV of 0.7 V), limit 2.5%
    top_ir drop along_straps VDD 0.5386% (3.770 mV of 0.7 V), limit 2.5%
    TOP IR CHECK PASSED

``signoff run signoff/cre_top_production.toml -j 4 --record`` passed 28 checks, ``levels``
(both partitions' production runs say PASS on the same GDS), ``frozen``, ``slack`` and
``goals`` among them, and stopped on ``power`` and ``ir`` as the first revision's top does:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        45 of 45 items passed, 261 s
    PASS  drc          3 of 3 items passed, 2530 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=2592 wire_length_um=2.5104e+05 period_ns=1 setup_slack_ns=0.058741 hold_slack_ns=0.004914 ... eco_changed_percent=2.4875
    SIGNOFF FAIL cre_top_production (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, faults, record

The rows ``cre_top_production:power`` and ``cre_top_production:ir`` (``tool:``) went into
signoff/pending after this run, and the same command run again gave the same figures and::

    SIGNOFF OPEN cre_top_production (not signed off): 28 passed; open: power, ir; not applicable: antenna, rebuilt, faults, record

(runs/signoff/cre_top_production.txt). scripts/check_ir_split.py on the production reports, with the
top's stand-in, passed (VDD 0.3739% + 2.3857% = 2.7596%, VSS 0.3660% + 2.0429% = 2.4089%, of
3%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - First revision at production limits (runs/18)
     - Production revision
   * - ``cre_leaf``
     - hold -2.15 ps, 237 data pins over 90 ps
     - SIGNOFF PASS, +6.9 ps, +1.5 ps, 2.25% changed
   * - ``cre_spine``
     - hold -4.80 ps, 587 pins over 90 ps
     - SIGNOFF PASS, +2.7 ps, +2.0 ps, 1.68% changed
   * - ``cre_top``
     - hold +3.98 ps, 729 pins over 90 ps (worst 117.1 ps)
     - 28 checks pass, +58.7 ps, +4.9 ps, 2.49% changed; ``power`` and ``ir`` open (tool)

What did not run or stays open
------------------------------

- ``make signoff-production`` did not run as a whole. Every step ran by hand with its
  commands on the project's build, whose first revision comes from several commits (runs/16
  to runs/18), so ``make`` would rebuild it first.
- The production spine's 170 router markers, above.
- The top's ``power`` and ``ir`` (``tool:`` rows), with the project's stand-in in their place.

Router markers, the spine's hold round and a clean run of both
==============================================================

This record follows runs/20_production_revision.rst, which left two items of the spine open:
its production layout failed the project's layout check on 170 markers that the detailed
router reported after each production round (``spine_router_markers``), and the first
revision's spine kept too little hold margin to absorb the layout's run-to-run change
(``spine_repeat``: +0.2 ps in the project's build and in runs/17, -0.024 ps at one scan-shift
endpoint in the clean run of runs/18). It adds a reroute stage at the end of every routed
level, one more hold round on the extraction in the ECO stage, and starts ``make signoff``
from a clean clone with both.

The reroute stage
-----------------

The 170 markers came back after every reroute of their nets in the ECO session, and two of
them named wiring that the written layout does not hold; a session that loaded the written
database and routed the 141 named nets again ended with none (runs/20). That route is now a
stage of its own, flow/scripts/reroute.tcl: it loads the written 6_final, takes the wires off
the signal nets that reports/route_violations.rpt names, routes them again
(``global_route -start_incremental`` / ``-end_incremental``, then ``detailed_route``), puts the
router's new report in place of the old, writes the database and DEF again and extracts them.
A level whose report holds no marker goes through unchanged. It runs after eco/production.tcl
(eco/eco.mk) and, since ``080e91f``, after the first revision's ECO stage at every level
(flow/flow.mk).

On the production spine of the project's build (the stage's first form, ``4bc036c``, 4
threads, 23:07 to 23:35, the detailed route 21 min):

.. code-block:: text

    ECO cre_spine reroute: 170 markers in reports/route_violations.rpt, 141 signal nets named
    ECO cre_spine reroute: 0 markers left (reports/route_violations.rpt)
    ECO cre_spine reroute, extracted setup_wns_ps 2.7 hold_wns_ps 2.0

Its GDS and views were written again, and ``signoff run signoff/cre_spine_production.toml
--record`` gave::

    figures: ... cell_area_um2=5074.8 wire_length_um=2.6237e+05 power_mw=46.617 period_ns=1
    setup_slack_ns=0.002728 hold_slack_ns=0.002022 ... eco_changed_percent=1.6841
    SIGNOFF PASS cre_spine_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(runs/signoff/cre_spine_production.txt). The project's own checks on it now all pass:
``LAYOUT CHECK PASSED: cre_spine`` (no router marker, SLVT 19.09% of cells, hold buffers
5.39% of cell area, 63.39% utilization, starting 51.86%), ``SCAN cre_spine chains 4 passed 4
failed 0``, and clock-pin slew worst 62.2 ps at SS, 43.8 ps at FF and 49.7 ps at TT in every
mode (``CLOCK SLEW CHECK PASSED``).

The production top on the new spine views
-----------------------------------------

The top's production ECO ran again on the spine's new views (eco/production.tcl, then the
reroute stage, which found no marker at the top), as eco/eco.mk runs them, 23:37 to 00:58. It
repeated runs/20's figures exactly:

.. code-block:: text

    ECO cre_top changes: 422 added, 16 resized, 0 removed, 2.49% of 17613 (limit 4.0%)
    ECO cre_top final, extracted setup_wns_ps 58.7 hold_wns_ps 5.0
    ECO cre_top final: 0 data pins over 90.0 ps
    ECO cre_top reroute: 0 markers in reports/route_violations.rpt, 0 signal nets named

``signoff run signoff/cre_top_production.toml --record`` wrote the same figures to
runs/signoff.csv (setup +58.7 ps, hold +4.9 ps, 2.4875% changed) and ended, as before, with
``SIGNOFF OPEN cre_top_production (not signed off): 28 passed; open: power, ir`` (the ``tool:``
rows; runs/signoff/cre_top_production.txt). ``signoff`` is still 1.6d, and the full run tried
both items again: each stops on ``power.macro_mw: fakeregfile_128x64 must be a macro of the
layout, with a power above zero``.

The project's own checks on the three production layouts, as scripts/signoff_production.sh runs
them (01:49 to 02:10):

- scan shift: ``SCAN cre_top chains 25 passed 25 failed 0`` through the production partitions;
- clock-pin slew at the top: worst 45.7 ps at TT (``CLOCK SLEW CHECK PASSED: cre_top``);
- layout at the top: ``LAYOUT CHECK PASSED: cre_top`` (channels 11.664 and 11.682 um);
- flat timing across the three levels with eco/cre_top.sdc, six sessions, none failed: setup
  +2.7 ps in ``func`` at SS, hold +1.5 ps in every mode at FF (at 10 ps of uncertainty);
- the top's IR stand-in: VDD 2.3857%, VSS 2.0429% with the analyzer's own contacts, 0.5386%
  and 0.6700% along the straps (``TOP IR CHECK PASSED``), and the split: VDD 0.3739% (spine)
  + 2.3857% = 2.7596%, VSS 0.3660% (leaf) + 2.0429% = 2.4089%, against 3%
  (``IR SPLIT CHECK PASSED``). These are the project's figures, not sign-off ones.

The hold round on the layout's own extraction
---------------------------------------------

The endpoint that missed in runs/18 is a scan hop: in the clean run's spine, the flow's last
report read::

    g_buffer[1].u_buffer/g_entry[0].data[152]$_DFF_P_/QN  launch clock 172.4 ps, arrival 203.5 ps
    u_egress/res_count[3]$_DFF_P_/SI                        capture clock 199.8 ps, required 203.6 ps
    slack 0.0 (VIOLATED)

a direct wire between two registers whose capturing clock arrives 27 ps after the launching
one. The ECO stage's second part (flow/scripts/eco_final.tcl) repairs hold to 5 ps on the first
part's extraction, in the same routed round as the clock-tree edits, so the wires of those edits
and of the new buffers are estimates there; once routed and extracted the endpoint read 0.0 ps.

The second part now extracts in a session of its own (as the first part and the production
script do, since extraction drops the router's patches from the session's database) and reads
the result. Where hold reads under 2 ps, one more hold round runs on that extraction, whose
clock wires are all routed, with the same margins (5 ps in the partitions, 10 ps at the top),
and the layout is written and extracted again. The leaf (+2.6 ps in the project's build, +2.9 ps
in the clean runs) and the top (+9.5 ps) read over 2 ps and go through unchanged.

Two trials ran the new second part (snapshot of ``09c6673``, 4 threads) on the two spines whose
first part is kept:

.. list-table::
   :header-rows: 1

   * - Start (5_6_eco)
     - First round, extracted
     - Hold round on the extraction
     - Final, extracted
   * - project's build (runs/16, ``87b220c``)
     - setup +3.1 ps, hold +0.2 ps (as the build's own 6_final)
     - 7 endpoints, 7 buffers, 14 nets routed again
     - setup +3.1 ps, hold +5.0 ps
   * - clean run of runs/18 (``5c985d1``)
     - setup +12.8 ps, hold -0.0 ps (as that run's 6_final)
     - 6 endpoints, 6 buffers, 248 nets routed again
     - setup +14.0 ps, hold +3.8 ps

Both first rounds repeat their runs' figures exactly, so the stage repeats on the same start;
the layouts differ earlier, in the repair after global route (runs/18).

``signoff run`` on the first trial (a configuration equal to signoff/cre_spine.toml with the
trial's database and GDS, outside the repository) passed every check it judged, 27 of them,
with setup +3.09 ps and hold +5.013 ps, worst of every mode and corner; its ``record`` failed
only because runs/signoff.csv holds no row for the trial's name::

    figures: ... cell_area_um2=5032.4 ... setup_slack_ns=0.00309 hold_slack_ns=0.005013 ...
    ERROR record  error run: runs/signoff.csv has no row for cre_spine_trial_build5
    SIGNOFF FAIL cre_spine_trial_build5 (not signed off): 27 passed; failed: record

The project's own checks on the first trial pass too: ``LAYOUT CHECK PASSED: cre_spine`` (no
router marker, SLVT 18.96% of cells, hold buffers 5.23% of cell area against 8%),
``SCAN cre_spine chains 4 passed 4 failed 0``, clock-pin slew worst 62.3 ps at SS, 43.8 ps
at FF, 49.8 ps at TT in every mode.

The second trial's spine kept the 410 router markers of its clean run through both rounds (the
same 410 after each reroute in the session). The reroute stage then ran on it from the written
database (snapshot of ``080e91f``). Its first try stopped on a pin left without access
(``[ERROR DRT-1231] Pin g_buffer\[2\].u_buffer/g_entry\[1\].data\[81\]$_DFF_P_/SE does not
have access point``), the same pin on which that spine's finishing stage and its ECO round had
stopped, since the stage called ``detailed_route`` directly. The ECO rounds' handling of such
a pin (its net loses its wires and the route runs again) is now a procedure,
``detailed_route_retry``, which both call (``080e91f``). With it, the second try ended::

    REROUTE cre_spine 410 markers in reports/route_violations.rpt, 236 signal nets named
    REPAIR cre_spine no access point at g_buffer\[2\].u_buffer/g_entry\[1\].data\[81\]$_DFF_P_/SE, net net8958 routed again
    REROUTE cre_spine 1181 markers left (reports/route_violations.rpt)
    TIMING cre_spine reroute setup_wns_ps 14.0 hold_wns_ps 3.8

The route of the 236 nets, among them the scan-enable net of that pin, left 591 markers after
30% of its first pass and ended its last pass at 1,181, so on this spine the stage made the
layout worse, where on the production spine it cleared all 170. Its cause is not found. The
stage now keeps the written layout and its report where the route leaves as many markers as it
found or more (``0ba8ff9``); that version has not run on this spine, whose pre-reroute database
the trial overwrote. The trial's sign-off run was stopped, since its layout is the worse one.
So a spine that comes out of the ECO stage with such markers keeps them, and
scripts/check_layout.py fails it; that stays open.

``make signoff`` from a clean clone of ``0ba8ff9``
--------------------------------------------------

A clean clone of ``0ba8ff9`` (the hold round, the reroute stage with its guard, and the
retry procedure), with ``build`` linked to an empty folder, started ``make signoff`` at 02:16
(4 threads a stage, the two partitions side by side). Three earlier starts of it, at
``09c6673`` (00:20), ``46b8b03`` (00:41) and ``080e91f`` (01:27), were stopped before
their partitions' ECO stages, each when a trial above showed a change that the run needed.

At 04:00, when this record was last written, both partitions were routed and in their
finishing stages, each with a layout of its own::

    TIMING cre_leaf routed setup_wns_ps 23.3 hold_wns_ps 3.1
    TIMING cre_spine global_route setup_wns_ps 4.8 setup_tns_ps 0.0 hold_wns_ps -0.5
    TIMING cre_spine routed setup_wns_ps -6.5 hold_wns_ps -1.9

(the leaf's figures are those of its earlier clean runs; the spine's differ again from runs/17's
and runs/18's after global route, so it is a third variant). The run goes on past this
record's commit; the stages it ends are kept, and a later ``make signoff`` in the same clone
resumes from them by their content stamps. Its verdicts are not in this record and nothing here
counts it as passed.

A run of the guarded reroute stage on the second trial's spine, whose ECO stage's second part
runs again from the same start to give back the database before the reroute, was also still
running at this record's commit; it is the test of the guard named below.

What did not run or stays open
------------------------------

- The project's build still holds the first revision of ``87b220c`` (spine) and ``5f71aba`` (top)
  and the production revision made from them; the hold round and the reroute stage have not run
  in it for the first revision, so the figures in the README for the first revision are those of
  runs/16 and runs/17.
- A spine that leaves the ECO stage with markers which the reroute cannot lower keeps them, and
  its own layout check fails (signoff/pending, ``reroute_worse``).
- The guard of ``0ba8ff9`` has not run on a spine where it keeps the layout.
- The top's ``power`` and ``ir`` (``tool:`` rows), with the project's stand-in in their place.

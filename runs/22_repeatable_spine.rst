The spine's run-to-run change, the reroute guard and the clean run of 0ba8ff9
=============================================================================

The spine's layout has not repeated between clean runs at four threads (``spine_repeat`` in
signoff/pending): runs/17, runs/18 and the clean run of ``0ba8ff9`` (runs/21) each gave it a
layout of its own from the repair after global route on, while every stage before that wrote
the same log line for line and the leaf repeated exactly. This record finds the step that
changes, fixes it, tests the reroute stage's guard, tries the top's ``tool:`` items again and
follows the clean run.

Where the layout changes
------------------------

We ran the spine's global-route stage again and again on the clean run's ``5_1_cts.odb``
(snapshot of ``0ba8ff9``, 4 threads), with a digest of every instance's master, location and
orientation after ``repair_design`` and after the ``detailed_placement`` that follows it, and
of the route guides after the first global route and after the incremental one. Each pair ran
side by side, 05:47 to 06:30:

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads in repair_design / incremental route
     - First route
     - repair_design
     - Legalized
     - Incremental route
     - Setup WNS after it (ps)
   * - plain A, B
     - 4 / 4
     - same
     - same
     - same
     - differ
     - -90.162, -96.711
   * - one thread for the route, A, B
     - 4 / 1
     - same
     - differ
     - differ
     - differ
     - -89.987, -96.711
   * - address randomization off (``setarch -R``), A, B
     - 4 / 4
     - same
     - differ
     - differ
     - differ
     - -89.987, -90.162
   * - one thread for both, A, B
     - 1 / 1
     - same
     - same
     - same
     - same
     - -90.162, -90.162

The first global route is the same in every run. At four threads, ``repair_design`` gave one of
two results (in two of six runs it sized and placed 9 of its 274 buffers differently), and the
incremental route that follows gave one of two sets of guides from the same placement (200 of
36,837 nets routed differently between plain A and B). One thread for the route alone was not
enough: with the same placement as plain B it gave plain B's guides, where both steps on one
thread gave plain A's, so ``repair_design`` at four threads leaves a difference that the
placement does not show. Turning off address randomization changed nothing, so the order does
not come from pointer values but from the threads. With both steps on one thread the runs
agreed. -90.162 ps is the start of runs/18's repair, and -96.711 ps that of the clean run of
``0ba8ff9``.

So flow/scripts/global_route.tcl now runs everything after the first global route, the repairs
and both incremental routes, on one thread. Two runs of the changed stage, side by side, wrote
the same DEF and guides, with::

    TIMING cre_spine global_route setup_wns_ps 6.5 setup_tns_ps 0.0 hold_wns_ps -0.8

in 12 minutes against 9 at four threads. That is runs/18's spine to the byte (its ``5_2_grt``
DEF and guides have the same digests). The leaf's stage with the change wrote the same DEF
and guides as at four threads (``setup_wns_ps 13.3 ... hold_wns_ps 3.5``), so its layout,
signed off in runs/16 to runs/18, does not change. The top's does (below).
Later stages use four threads throughout; the ECO stage's second part gave the same figures
on the same start twice (runs/21) and the leaf has repeated through them, but they were not
probed the same way.

The spine is now always runs/18's: the route that ended with no marker, whose finishing stage's
clock round then left 242 markers in the router's report, 410 after the ECO stage, which the
reroute stage could not lower (``reroute_worse``). The next two sections show that those
markers are not in the written layout.

The reroute stage's guard
-------------------------

The guarded reroute stage of ``0ba8ff9`` ran on that spine's database before its reroute
(runs/21's second trial, given back by running the ECO stage's second part again from the same
start), 05:02 to 05:45, 4 threads:

.. code-block:: text

    REROUTE cre_spine 410 markers in reports/route_violations.rpt, 236 signal nets named
    REPAIR cre_spine no access point at g_buffer\[2\].u_buffer/g_entry\[1\].data\[81\]$_DFF_P_/SE, net net8958 routed again
    REROUTE cre_spine 1181 markers after the route against 410 before: the written layout is kept
    REROUTE cre_spine done

The route repeated runs/21's 1,181 exactly. The stage's ``6_final.odb`` and
``reports/route_violations.rpt`` have the same digests as before it ran, so the guard holds.

The router's report against sign-off's routing check
----------------------------------------------------

Sign-off's ``routing`` check runs the router's checker afresh on the written database. On that
spine's ``6_final.odb`` (the one the guard kept, with 410 markers in the report),
``signoff run --only routing`` with a configuration equal to signoff/cre_spine.toml but for the
database, outside the repository, gave::

    PASS  routing      6 of 6 items passed, 136 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

and its report.json reads ``rules: 0 violations``, ``shorts: 0 shorts``, ``opens: 0 of 39062
signal nets open`` and ``router_violations`` 0. So none of the 410 is in the written layout. The production spine had already shown the same
with 170 (runs/20: its routing, drc and lvs checks passed before the reroute stage ran). The
report comes from the ECO session's router, whose view of the layout the written database does
not match, and the reroute stage, which was written to clear it for scripts/check_layout.py,
worked on markers that sign-off does not see; on this spine it made 1,181 real ones in its own
session.

A trial that took every wire off the same database and routed the whole spine again (global
and detailed route, 4 threads, 07:01 to 08:06) ended with no marker in its own report as well,
but moved the clock wiring with it::

    FULL cre_spine 0 markers after the full route against 410 before
    TIMING cre_spine full_reroute setup_wns_ps 12.6 hold_wns_ps -10.5

so a full route after the hold rounds is no fix either.

We therefore took the router-marker test out of scripts/check_layout.py, since sign-off's
``routing`` check judges the same thing on the written layout, and dropped the reroute stage
from flow/flow.mk and eco/eco.mk with its script. The routed rounds still route the nets of
their markers again once in their own session and write the report, for reading.
``reroute_worse`` is closed with the stage. The production spine of runs/20 and runs/21 was
signed off both before and after that stage ran.

The spine that the flow now builds, signed off as a trial
---------------------------------------------------------

That same database is what the flow of this record builds for the spine, if the stages after
global route repeat as they did in runs/21: runs/18's layout through the ECO stage with its
hold round, and no reroute stage. Its GDS was written as flow/flow.mk writes it, and a whole
``signoff run`` with the configuration above (its own name, this database and GDS, outside the
repository), 08:14 to 08:34, 4 threads, passed every check it judged::

    figures: ... cell_area_um2=5034.4 wire_length_um=2.6252e+05 power_mw=46.582 period_ns=1
    setup_slack_ns=0.017179 hold_slack_ns=0.003784 timed_endpoints=35256 ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cre_spine_trial_guard: run once with --record, and commit it
    SIGNOFF FAIL cre_spine_trial_guard (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``routing``, ``drc``, ``lvs``, ``slack`` (54 items), ``clocks``, ``electrical``, ``power`` and
``ir`` among them; ``record`` fails only for the trial's name. Setup is +17.2 ps and hold
+3.8 ps, worst of every mode and corner. This is a trial on a database that the flow of
``0ba8ff9`` wrote in runs/21, not a run of ``make signoff``.

The project's own checks on it, as scripts/signoff.sh calls them (the layout check with the
clean run's own floorplan, since the trial's folder has none): ``SCAN cre_spine chains 4
passed 4 failed 0``, clock-pin slew worst 59.6 ps at SS, 42.2 ps at FF and 46.5 ps at TT in
every mode (``CLOCK SLEW CHECK PASSED``), and ``LAYOUT CHECK PASSED: cre_spine`` (SLVT 19.37%
of cells, hold buffers 5.24% of cell area, 62.99% utilization, starting 51.86%).

The top's power and IR drop, tried again
----------------------------------------

``signoff run signoff/cre_top_production.toml --only power,ir`` with ``signoff`` 1.6d on the
project's build stopped as before on both items::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    SIGNOFF PARTIAL cre_top_production (not signed off): 0 passed; open: power, ir

so the four ``tool:`` rows stay.

``make signoff`` from a clean clone of ``0ba8ff9``
--------------------------------------------------

The clean run of runs/21 (four threads throughout, the reroute stage, the old layout check)
ended with the session of 2026-12-27 at 04:50, in both partitions' finishing stages. The same
``make signoff`` ran again in the same clone from 05:00. The content stamps kept every stage
whose database had been written, so both partitions started again from ``5_3_route``; no stage
that the stop cut short was taken as done, since each writes its database last. Its third
spine variant went on as follows:

.. code-block:: text

    TIMING cre_spine global_route setup_wns_ps 4.8 setup_tns_ps 0.0 hold_wns_ps -0.5
    TIMING cre_spine routed setup_wns_ps -6.5 hold_wns_ps -1.9
    TIMING cre_spine finish setup_wns_ps 1.9 setup_tns_ps 0.0 hold_wns_ps 1.9
    TIMING cre_spine 6_final setup_wns_ps 10.2 hold_wns_ps 0.5
    REPAIR cre_spine hold 0.5 ps once extracted, under 2.0 ps: one more hold round
    REPAIR cre_spine eco_hold_extracted buffers 5 resized 0 nets rerouted 10
    TIMING cre_spine final setup_wns_ps 10.1 setup_tns_ps 0.0 hold_wns_ps 5.1
    REROUTE cre_spine 0 markers in reports/route_violations.rpt, 0 signal nets named

and the leaf as in the earlier clean runs (``TIMING cre_leaf final setup_wns_ps 23.0 ...
hold_wns_ps 2.9``, no further hold round). Both partitions' views were written by 08:59, and
the command signed both off by 09:17 (runs/signoff/cre_leaf.txt, runs/signoff/cre_spine.txt)::

    SIGNOFF PASS cre_leaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cre_spine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with these figures from their ``figures:`` lines:

=========  ===========  ==========  ===========  =========
Level      Setup        Hold        Cell area    Power
=========  ===========  ==========  ===========  =========
cre_leaf   +22.985 ps   +2.888 ps   4,263.5 um2  42.786 mW
cre_spine  +10.107 ps   +5.085 ps   5,031.5 um2  46.577 mW
=========  ===========  ==========  ===========  =========

So the hold round on the extraction took this spine to +5.1 ps, as it took the two trials of
runs/21. This spine came from the four-thread global-route stage, which the flow no longer has,
and no clean run builds it again.

The run then laid out its top on these views: global route at 09:24 (``setup_wns_ps 13.7 ...
hold_wns_ps 0.3``), detailed route by 09:54 (``TIMING cre_top routed setup_wns_ps 71.1
hold_wns_ps 3.4``), and the finishing stage's balance and clock rounds by 10:48 (``TIMING
cre_top clock_round setup_wns_ps 56.2 hold_wns_ps -1.4``, before its hold round), the
finishing stage by 11:19 (``setup_wns_ps 56.1 ... hold_wns_ps 9.2``) and the ECO stage's first
part by 11:54 (``TIMING cre_top 5_6_eco setup_wns_ps 58.6 hold_wns_ps -10.3``, before the
second part's hold rounds). The second part, the top's sign-off run and the project's own
checks were still running at 12:17, when this record was last written, and the session's end
stops them; a later ``make signoff`` in the same clone resumes from the written stages.

CI on ``6f15504``
-----------------

``bash .ci/run`` on a clean clone of ``6f15504`` with an empty HOME and a bare PATH failed once,
in ``signoff-function``, when the command's own mutants check could not start its bench::

    ERROR mutants      0 of 1 items passed, 60 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=stall.sh: Text file busy

a script that the command writes and runs at once, with three other flows on the machine. A
second clean clone of the same commit passed every step (9 passed, 0 failed, 867 s of steps,
``mutants`` 2 of 2 in 260 s). The failure lies inside the command and did not come back; it is
noted here and not counted as a pass.

``make signoff`` from a clean clone of ``6f15504``
--------------------------------------------------

A clean clone of ``6f15504`` (one thread for the global-route stage's repairs, no reroute
stage, the new layout check), with ``build`` linked to an empty folder, ran ``make -j2
global-route-cre_leaf global-route-cre_spine`` from 08:45 and then ``make signoff`` from 09:18,
which went on from the routed stages that the first command had left. Its global-route stages
repeated the probes above::

    TIMING cre_leaf global_route setup_wns_ps 13.3 setup_tns_ps 0.0 hold_wns_ps 3.5
    TIMING cre_spine global_route setup_wns_ps 6.5 setup_tns_ps 0.0 hold_wns_ps -0.8

Both partitions then routed with no marker (the leaf by 10:17, the spine by 10:37), and the
finishing stages read the routed layouts exactly as runs/18's did::

    TIMING cre_leaf routed setup_wns_ps 23.3 hold_wns_ps 3.1
    TIMING cre_spine routed setup_wns_ps -5.9 hold_wns_ps -3.2

so the detailed route repeats as well, and so did the finishing stage's clock round by 12:17
(``TIMING cre_spine clock_round setup_wns_ps -2.2 hold_wns_ps -21.8``, runs/18's to the
figure; the leaf's ``setup_wns_ps 22.9 hold_wns_ps 0.7`` as in the clean run of ``0ba8ff9``).
The run takes about seven hours and goes on past this record; a later ``make signoff`` in the same clone resumes from the stages it ends. Its
verdicts are not in this record.

What did not run or stays open
------------------------------

- Only the global-route stage was probed for run-to-run change; the later stages use four
  threads and have repeated on the same start (runs/21, and the leaf in every clean run), but
  were not run side by side.
- The top's global-route stage with one thread, on the project build's ``5_1_cts.odb`` (09:32
  to 09:38), wrote a layout other than the build's four-thread one (``CELLS cre_top
  global_route logic 10853`` against 10,851, ``hold_wns_ps 5.1`` against 5.0, setup +5.0 ps in
  both), so the top that the flow now builds is not the one signed off as far as it goes in
  runs/17 and runs/20; it has not run past that stage outside the clean run of ``6f15504``.
- The spine that the flow now builds is signed off only as a trial on a database of runs/21,
  until the clean run of ``6f15504`` reaches it.
- The top's ``power`` and ``ir`` (``tool:`` rows), with the project's stand-in in their place.


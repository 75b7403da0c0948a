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
signed off in runs/16 to runs/18, does not change. The top's stage has not run with it.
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

The top's power and IR drop, tried again
----------------------------------------

``signoff run signoff/cre_top_production.toml --only power,ir`` with ``signoff`` 1.6d on the
project's build stopped as before on both items::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    SIGNOFF PARTIAL cre_top_production (not signed off): 0 passed; open: power, ir

so the four ``tool:`` rows stay.

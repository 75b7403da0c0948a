The router's thread count, both revisions in make signoff, and the clean run of 37410e8
=======================================================================================

The build folder of runs/22, with its clean runs of ``0ba8ff9`` and ``6f15504``, did not
survive into this machine, so ``make signoff`` started again from a clean clone. A whole run of
the first revision takes about ten hours at four threads (runs/22: about six for the
partitions, four for the top), more than one working session here, and the production
revision comes on top. This record measures how much of that is the detailed router, shows
that the router writes the same layout at seven threads as at four, gives it more threads,
puts both revisions into ``make signoff`` and follows the clean run.

The clean run of ``37410e8``
----------------------------

A clean clone of ``37410e8`` (the flow of runs/22: one thread after the first global route,
four threads everywhere else), with ``build`` linked to an empty folder, ran ``make signoff``
from 12:37. Its stages repeated runs/22 line for line:

.. code-block:: text

    TIMING cre_leaf global_route setup_wns_ps 13.3 setup_tns_ps 0.0 hold_wns_ps 3.5
    TIMING cre_spine global_route setup_wns_ps 6.5 setup_tns_ps 0.0 hold_wns_ps -0.8
    TIMING cre_leaf routed setup_wns_ps 23.3 hold_wns_ps 3.1
    TIMING cre_spine routed setup_wns_ps -5.9 hold_wns_ps -3.2

The stages ended at these times (the date of each stage's log):

=========================  ==========  ==========
Stage                      cre_leaf    cre_spine
=========================  ==========  ==========
synthesis                  12:38       12:38
floorplan to placement     12:44       12:45
clock tree                 12:47       12:48
global route               12:53       13:02
detailed route             13:53       14:14
finishing                  16:01       16:06
ECO, first part            16:29       17:06
ECO, second part           16:56       18:36
GDS and views              16:57       18:39
=========================  ==========  ==========

So the partitions reach the routed layout in 1 h 16 min and 1 h 37 min, of which the detailed
route is 60 and 72 minutes (the router's own count: 54 min 35 s for the leaf, 1 h 13 min for
the spine). Each routed ECO round then runs the router again over the whole block: in the
leaf's finishing stage the clock round's route took 11 min 15 s for its first iteration and
10 min 51 s for its second at four threads.

The command's verdicts wait for both partitions' views, so the leaf's final layout was also
judged at once by a whole ``signoff run signoff/cre_leaf.toml`` in the clean clone, with its
reports in a folder of their own, 17:37 to 17:53::

    figures: ... cell_area_um2=4263.5 wire_length_um=1.5554e+05 power_mw=42.786 period_ns=1
    setup_slack_ns=0.022985 hold_slack_ns=0.002888 timed_endpoints=30768 ...
    SIGNOFF PASS cre_leaf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

These are the figures of the clean run of ``0ba8ff9`` to the last digit (runs/22). ``lock``
had nothing to compare in the clone's folder, which holds no locked copy beside it; it passed
in the clean run of runs/22, whose clone had one.

The router at seven threads
---------------------------

The leaf's ``5_2_grt.odb`` of the clean run (its digest checked equal to the clean run's own)
was routed by flow/scripts/route.tcl in a folder of its own at seven threads, beside the clean
run's own route of the same database at four, 12:55 to 13:30:

==========  ==========================  ===========  ===============  ===========
Threads     Router's elapsed time       Wire (um)    Vias             DEF digest
==========  ==========================  ===========  ===============  ===========
4           54 min 35 s                 155,491      291,929          0f4474a2
7           33 min 11 s                 155,491      291,929          0f4474a2
==========  ==========================  ===========  ===============  ===========

Every violation count that the router printed along the way was the same, and the two DEFs are
equal to the byte, so on this block the route does not depend on the router's thread count.

The finishing stage, with its two routed rounds of two routes each, was run the same way on
the clean run's leaf ``5_3_route.odb`` (the router at seven threads, every other step at four),
from 13:56 beside the clean run's own:

==========  =============  ==========================  ============================
Threads     Stage's time   ``5_5_finish.odb`` digest   Last ``TIMING`` line
==========  =============  ==========================  ============================
4           2 h 06 min     a7510453                    setup +22.9 ps, hold +2.8 ps
7           1 h 21 min     a7510453                    setup +22.9 ps, hold +2.8 ps
==========  =============  ==========================  ============================

The clock round's database (``5_4_clock.odb``) and both extractions are equal as well, but for
the date line of the SPEF. The stage's four routes (each round's own, then one on the nets of
the 282 markers that it left) took the router 26.7, 19.0, 17.4 and 17.8 minutes at four
threads (81 minutes of the stage's 126) and 17.4, 12.8, 10.1 and 12.0 at seven (52 of 81).

The same copy then ran the ECO stage's two parts, still beside the clean run, and every
database that it wrote is the clean run's to the byte:

=====================  ==========================  ====================  ====================
Stage                  Digest (both runs)          Time at 4 threads     Time at 7 threads
=====================  ==========================  ====================  ====================
``5_6_eco.odb``        251cfc58                    28 min                36 min
``6_final.odb``        66448566                    26 min                17 min
``6_final.def``        d6c849be
=====================  ==========================  ====================  ====================

with ``TIMING cre_leaf final setup_wns_ps 23.0 setup_tns_ps 0.0 hold_wns_ps 2.9`` in both and
equal extractions. The first part ran slower at seven threads because it overlapped both of the
clean run's finishing stages and a CI run on the 15 cores, so the times are not a clean
comparison; the layouts are.

The spine's ECO stage was run the same way from the clean run's ``5_5_finish.odb`` (digest
949d06e6), at seven threads from 16:18 beside the clean run's own at four from 16:06. Its
first part, which also met a pin without an access point and routed that net again, wrote the
clean run's ``5_6_eco.odb`` to the byte (digest 32417afa, ``TIMING cre_spine 5_6_eco
setup_wns_ps -48.4 hold_wns_ps -30.4`` in both, before the SLVT swap and the hold rounds) in
37 minutes against 60. The second part ran in 59 minutes and ended as runs/21's second trial
and the spine of runs/22 did::

    REPAIR cre_spine swapped 183 cells to SLVT, setup_wns_ps 16.5
    REPAIR cre_spine eco_hold buffers 96 resized 4 nets rerouted 367
    TIMING cre_spine 6_final setup_wns_ps 12.8 hold_wns_ps -0.0
    REPAIR cre_spine hold -0.0 ps once extracted, under 2.0 ps: one more hold round
    REPAIR cre_spine eco_hold_extracted buffers 6 resized 0 nets rerouted 248
    TIMING cre_spine final setup_wns_ps 14.0 setup_tns_ps 0.0 hold_wns_ps 3.8

The clean run's spine ran the same extra hold round at four threads, whose first route left
the same 410 markers in the router's report (``REPAIR cre_spine eco_hold_extracted: the router
left 410 violations, 236 nets routed again``), and ended at 18:36 with the copy's
``6_final.odb`` (digest 5e706371), ``6_final.def`` (16749a2e) and extraction, in 90 minutes
against the copy's 59. So the spine now repeats through its final layout.

``make signoff`` then judged both partitions, 18:39 to 18:58, while the top's layout began::

    figures: ... cell_area_um2=4263.5 wire_length_um=1.5554e+05 power_mw=42.786 period_ns=1
    setup_slack_ns=0.022985 hold_slack_ns=0.002888 timed_endpoints=30768 ...
    SIGNOFF PASS cre_leaf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=5034.4 wire_length_um=2.6252e+05 power_mw=46.582 period_ns=1
    setup_slack_ns=0.017179 hold_slack_ns=0.003784 timed_endpoints=35256 ...
    SIGNOFF PASS cre_spine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The spine's figures are those of the trial of runs/22 to the last digit (+17.2 ps setup,
+3.8 ps hold), so the spine that the flow builds is now signed off by a clean run, and
``spine_repeat`` is closed. ``record`` passed on both (18 of 18 items). The top's layout, its
verdict and the own checks, which the script of that commit runs after it, cannot end within this
session.

The change
----------

flow/scripts/load.tcl now has ``detailed_route_threads``, which runs the router on
``ROUTE_THREADS`` and gives the session back its own thread count afterwards (errors pass
through, as a run without a design showed: ``DRT-0151``, then ``Using 4 thread(s)``).
flow/scripts/route.tcl and both routes of every routed round in flow/scripts/routed_eco.tcl
call it. flow/flow.mk and eco/eco.mk pass ``ROUTE_THREADS`` of 7 to each partition, which
route side by side, and 14 to the top, which routes alone. Every other step keeps
``NUM_CORES`` of 4, since ``repair_design`` and the incremental global route do depend on
their thread count (runs/22).

Both revisions in ``make signoff``
----------------------------------

``make signoff`` now runs scripts/signoff.sh, the first revision (``make signoff-first``), and
then scripts/signoff_production.sh (``make signoff-production``), so one command rebuilds both
revisions from a clean checkout with their ECOs and judges both. It fails where either does.

Both scripts now run what waits for nothing in the background. The partitions' sign-off runs,
and after them their own checks, the four-state check and the self-tests that need no top,
run while the top is laid out; the top's sign-off run goes on beside its own checks and flat
timing. Each step writes a status file, and the count at the end reads the status of every
step that was started, so a step that ended without one counts as failed. Both scripts were
run once with stand-in commands for ``make``, ``signoff`` and ``python3``, one level's layout
check set to fail and the top's verdict set to ``SIGNOFF OPEN``: each named those two steps,
counted 22 and 15 passed, and exited 1. That run checks the scripts' order and count only.

What did not run or stays open
------------------------------

- No clean run has yet used the router at seven and fourteen threads. The copies above ran
  it on the leaf's route, finishing stage and ECO stage and on the spine's ECO stage, each
  beside the clean run on the same 15 cores; the spine's route and finishing stage and every
  stage of the top have not run at the new thread counts.
- The top was not laid out on this machine before this record was written, so its ``power``
  and ``ir`` items (``tool:`` rows) were not tried again. ``signoff`` is still 1.6d, the
  version with which runs/22 tried them.
- The two signoff scripts ran with stand-in commands only; no ``make signoff`` has run them on
  the real flow.
- ``make signoff`` of both revisions is longer than a working session here even with the
  router's new thread counts: from the stage times above, about four hours for the partitions
  and three for the top in the first revision, and about three for the production revision,
  an estimate that no run has measured. It can end only where its build folder survives from
  one session to the next, or in a run without that limit.

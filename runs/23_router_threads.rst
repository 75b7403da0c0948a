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
=========================  ==========  ==========

So the partitions reach the routed layout in 1 h 16 min and 1 h 37 min, of which the detailed
route is 60 and 72 minutes (the router's own count: 54 min 35 s for the leaf, 1 h 13 min for
the spine). Each routed ECO round then runs the router again over the whole block: in the
leaf's finishing stage the clock round's route took 11 min 15 s for its first iteration and
10 min 51 s for its second at four threads.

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

- No clean run has yet used the router at seven and fourteen threads; the probes above ran it
  on the leaf alone.

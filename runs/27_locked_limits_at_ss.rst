Sign-off against the corrected limits, power and IR drop at SS
==============================================================

The locked limits changed in three ways (``3a0cca8``): ``cells`` is the specification's
estimate at each level (22,000, 24,000, 8,000), every level measures power and IR drop at SS
(``[power] corner = "SS"``, the kit's SS Liberty at 0.63 V and 100 C), and the top's limits
no longer name the register file's power, which the top holds only inside its partitions. The
layouts are those of runs/25 (partitions) and runs/26 (top, production revision), unchanged.
Each configuration ran whole with ``--record`` from the project's checkout at ``3a0cca8``,
with ``build`` on the clean clone's results of runs/26; the logs are ``runs/signoff/*.txt``.

The six verdicts
----------------

::

    SIGNOFF PASS cre_leaf: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cre_spine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cre_leaf_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_spine_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cre_top_production: 30 passed; not applicable: antenna, rebuilt, faults, record

Slack is as before (leaf +35.0/+4.8 ps, spine +8.0/+3.9, top +52.8/+9.4, production leaf
+28.1/+1.8, spine +9.0/+0.5, top +51.7/+5.5). The ``size`` items at the new estimates::

    cre_leaf  cells 24625 cells (at most 33000), buffers and ties aside; 22000 planned
    cre_spine cells 27758 cells (at most 36000), buffers and ties aside; 24000 planned
    cre_top   cells 6623 cells (at most 12000), buffers and ties aside; 8000 planned

Power and IR drop at SS
-----------------------

From each run's report::

    cre_leaf   power total 41.78 mW on the run test=workload, mode func, corner SS
    cre_leaf   ir drop/VDD 0.45079 % (at most 0.5), 2.84 mV at u_sum1/u_macro (56.3, 101.568)
    cre_leaf   ir drop/VSS 0.4519 % (at most 0.5), 2.85 mV at u_meta/u_macro (4.612, 66.624)
    cre_spine  power total 44.84 mW on the run test=workload, mode func, corner SS
    cre_spine  ir drop/VDD 0.41032 % (at most 0.5), 2.59 mV at u_sum1/u_macro (59.708, 52.08)
    cre_spine  ir drop/VSS 0.3954 % (at most 0.5), 2.49 mV at u_sum1/u_macro (59.708, 51.696)
    cre_top    power total 214.7 mW on the run test=workload, mode func, corner SS
    cre_top    ir drop/VDD 2.3416 % (at most 2.5), 14.8 mV at u_spine (199.368, 109.977)
    cre_top    ir drop/VSS 2.1043 % (at most 2.5), 13.3 mV at u_spine (199.368, 109.593)
    cre_leaf_production   power total 41.81 mW; ir 0.45079 % and 0.4519 %, as the first revision
    cre_spine_production  power total 44.87 mW; ir 0.41032 % and 0.3954 %, as the first revision
    cre_top_production    power total 214.8 mW; ir drop/VDD 2.3432 %, drop/VSS 2.1057 %

The top's ``power`` notes that each ``cre_leaf`` counts with the 41.78 mW of its own run and
each ``cre_spine`` with 44.84 mW. Its ``ir`` feeds each net over its 20 pin shapes on M9, the
top's M9 straps whole. The project's own checks on these reports::

    ir_split VDD: cre_leaf 0.4508% + cre_top 2.3416% = 2.7924% of 0.63 V, limit 3.0%
    ir_split VSS: cre_leaf 0.4519% + cre_top 2.1043% = 2.5562% of 0.63 V, limit 3.0%
    IR SPLIT CHECK PASSED
    (production: VDD 2.7940%, VSS 2.5576%, PASSED)
    top_ir drop strap_middle VDD 2.2540% of 0.63 V (14.200 mV), limit 2.5%; worst terminal u_spine
    top_ir drop along_straps VDD 0.6905% of 0.63 V (4.350 mV), limit 2.5%
    TOP IR CHECK PASSED    (production: the same figures, PASSED)

The top's drop fed from bumps
-----------------------------

The plan models the top's supply as bumps at about 40 um pitch, each as feed points along
the straps under its pad (DR-7). scripts/top_grid_probe.tcl rebuilt the routed first-revision
top's grid with the settings given, and wrote feed points for 16 um pads on a 40 um array, VDD
and VSS alternating, five rows about the die's middle, each column over a strap pair, a point
every 1 um along each strap of the pad's net under it. A copy of signoff/cre_top.toml with that
database and ``[power] sources`` ran ``--only power,ir``. Worse rail of each:

=====  ========================================  ==================  ===================
Study  Grid                                      Bump columns (x)    Top drop
=====  ========================================  ==================  ===================
P0     as laid out: M8 and M9 at 20 um           26.4 to 346.4 um    4.485% (28.3 mV)
P6     as laid out                               46.4 to 366.4 um    4.046% (25.5 mV)
P1     M8 and M9 at 10 um                        26.4 to 346.4 um    2.982% (18.8 mV)
P2     M8, M9 at 10 um, M7 over partitions 2.7   26.4 to 346.4 um    2.637% (16.6 mV)
P5     M8 and M9 at 10 um                        36.4 to 356.4 um    2.338% (14.7 mV)
P3     M8, M9 at 10 um, M7 over partitions 2.7   36.4 to 356.4 um    1.905% (12.0 mV)
P4     as P3, M8 and M9 straps 2.0 um wide       36.4 to 356.4 um    1.293% (8.15 mV)
=====  ========================================  ==================  ===================

P0 and P6 give the laid-out grid's miss: between bumps 40 to 80 um apart, the mesh of 1.6 um
straps at 20 um carries the current too far. P0, P1 and P2 place the columns from the first
strap pair plus 20 um (``FIRST_COLUMN=26.432``), which leaves the east 45 um without a bump,
and their worst VSS node is in leaf 3 there; P3 to P5 centre the array on the die. The
study's database is not checked against the signal wires: at 10 um the M8 rows below and
above the partitions lengthen 70 of the partitions' M7 straps by about 1.8 um towards the
bands, where the top routes on M7. No top is laid out with a denser mesh yet, so the top's
drop under the bump model stays open (signoff/pending, top_ir_bumps).

A trial top with the grid of P3
-------------------------------

A clone with flow/scripts/top_pdn.tcl changed to M8 and M9 at 10 um and the partitions' M7 at
2.7 um (uncommitted) laid the first-revision top out again from its grid stage with
``make final-cre_top``, on the same partitions. Placement and the tree gave the same figures
as before, global route the same M7 use (32.48%, no overflow), and the detailed route ended
with no violation; the flow's final line::

    TIMING cre_top final setup_wns_ps 52.7 setup_tns_ps 0.0 hold_wns_ps 9.1

Its feed points (``KEEP_GRID=1``) equal P3's to the byte, and ``--only power,ir`` on it::

    ir drop/VDD 1.65 % (at most 2.5), 10.4 mV at u_leaf2 (285.354, 94.317)
    ir drop/VSS 1.9048 % (at most 2.5), 12 mV at u_spine (199.368, 109.593)

That top had no whole sign-off run, and the production revision was not laid out on it, so
the grid is not in the flow yet.

CI
--

A clean clone of ``6dcffe4`` ran ``bash .ci/run`` with an empty HOME and a bare PATH::

    failed steps: none
    9 passed, 0 failed

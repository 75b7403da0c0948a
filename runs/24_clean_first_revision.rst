The clean run of 37410e8 to its end, the top's new record, and the spine at seven threads
=========================================================================================

runs/23 left the clean run of ``37410e8`` with both partitions signed off and the top's
detailed route under way when that session ended, which stopped every run. Its build folder
survived into this session, so this record follows the same clone to the end of its
``make signoff`` (the first revision, the only one that command built at that commit), records
the top's new figures, and compares a clean run at the router's new thread counts with it.

The first revision to its end
-----------------------------

``make signoff`` was started again in the same clone at 19:11 (a resumed run, not one
uninterrupted command). make found every stage of both partitions and the top's stages up to
its global route written, and ran the rest. The script of that commit judges the partitions
again while the top is laid out, and both verdicts came back with the figures of runs/23 to the
last digit::

    SIGNOFF PASS cre_leaf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cre_spine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's stages, at four threads, on the partitions' views of runs/23 (the date of each
stage's log; synthesis to global route ran in the session before, 18:39 to 18:52):

.. code-block:: text

    TIMING cre_top global_route setup_wns_ps 11.2 setup_tns_ps 0.0 hold_wns_ps 1.0
    TIMING cre_top routed setup_wns_ps 56.9 hold_wns_ps -21.1                    19:33
    TIMING cre_top balance_round setup_wns_ps 61.7 hold_wns_ps -2.1
    TIMING cre_top clock_round setup_wns_ps 61.8 hold_wns_ps -2.1
    TIMING cre_top finish setup_wns_ps 61.8 setup_tns_ps 0.0 hold_wns_ps 9.3     20:27
    TIMING cre_top 5_6_eco setup_wns_ps 62.4 hold_wns_ps 4.5                     20:48
    TIMING cre_top final setup_wns_ps 62.0 setup_tns_ps 0.0 hold_wns_ps 6.3      21:08

So the top took 22 minutes to route (the router's own count: 20 min 36 s, 12.0 GB at its peak)
and two hours from the start of its route to GDS. The top's sign-off run, 21:08 to 21:31,
passed 26 checks (``lvs`` in 872 s and ``drc`` in 1,372 s among them) and failed one::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 2472.6, recorded as 2553 (within 51.1)
    figures: ... synth_cells=6728 die_area_um2=73267 core_area_um2=72681 cell_area_um2=2472.6
    wire_length_um=2.4804e+05 period_ns=1 setup_slack_ns=0.062046 hold_slack_ns=0.006327
    timed_endpoints=27586 exceptions=8 excepted_endpoints=880 max_delays_ns=1
    SIGNOFF FAIL cre_top (not signed off): 26 passed; failed: record; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults

``power`` and ``ir`` stopped as in runs/18 and runs/20 (``power.macro_mw: fakeregfile_128x64
must be a macro of the layout, with a power above zero``), so the ``tool:`` rows were tried
again with ``signoff`` 1.6d and stay open. The worst data slew at the top was 119.1 ps at
``scan_out[22]`` at SS (limit 120 ps), and no pin was over at any corner or mode.

The project's own steps then ran on the three final layouts:

.. code-block:: text

    PASS scan-cre_leaf, clock-slew-cre_leaf, layout-cre_leaf
         (SLVT 24.81%, hold buffers 3.51% of cell area, worst clock pin 51.8 ps at SS)
    PASS scan-cre_spine, clock-slew-cre_spine, layout-cre_spine
         (SLVT 19.37%, hold buffers 5.24%, worst clock pin 59.6 ps at SS)
    PASS scan-cre_top (25 of 25 chains), clock-slew-cre_top (worst 59.4 ps at SS),
         layout-cre_top (SLVT 5.50%, channels 11.664 and 11.682 um)
    PASS flat-timing (6 sessions)
    PASS top-ir (VDD 2.3857%, VSS 2.0429% with the analyzer's contacts; 0.74% and 0.79% along
         the straps), ir-split (VDD 0.3741% + 2.3857% = 2.7598% of 3%)
    PASS xcheck, and the six self-tests
    failed steps: signoff-cre_top
    23 passed, 1 failed

The run ended at 22:00. Flat timing across the three levels, with both netlists and all six
SPEFs, read the following in every mode:

.. code-block:: text

    FLAT func slow setup_wns_ps 21.1 setup_tns_ps 0.0 violations 0 crossing_wns_ps 178.0 ...
    FLAT func fast hold_wns_ps 2.9 hold_tns_ps 0.0 violations 0 crossing_wns_ps 10.1 ...
    FLAT shift slow setup_wns_ps 313.2 ...        FLAT shift fast hold_wns_ps 2.9 ...
    FLAT capture slow setup_wns_ps 313.2 ...      FLAT capture fast hold_wns_ps 2.9 ...

against +3.1 ps and +0.2 ps on the layouts of runs/17. The top's clock-pin script read a core
clock insertion of 124.4/292.8/318.9 ps (least, mean, most) at FF over 2,681 sinks in capture
mode, and a fabric clock skew of 3.9 ps over 53 sinks.

So every level of the first revision has a GDS from one clean checkout, every level has a
whole sign-off report, and the project's own checks ran and passed on all three; the top fails
only ``record``, against the figure of a top laid out on older partitions, and is open on the
two ``tool:`` items.

The top's new record
--------------------

runs/signoff.csv held the top of ``5f71aba`` (runs/17), laid out on the partitions of that
time. The partitions have changed since (runs/21 and runs/22), and their new views took the
top's repair to 3.1% less cell area. As the command's help says for a change that moves the
figures, the top was judged again with ``--record`` at ``c0d1a15`` on the clean run's layout,
22:00 to 22:44, in the project's own checkout, where ``lock`` compares::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cre_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff/cre_top.txt keeps that run's log. ``cre_top_production`` still holds the record
of runs/20, whose top stands on the older partitions as well; it can be renewed only from a
production top built on the current ones, so a clean run of ``c0d1a15`` would still fail its
production top's ``record``.

The spine at seven threads
--------------------------

A clean clone of ``36419c6`` (the router on seven threads in each partition, every other step
on four) ran ``make signoff`` from 19:20 beside the resumed run, and was stopped at 22:01, in the
spine's ECO stage's second part, since its tops would fail ``record`` against the old figures
and the machine's memory could not hold it beside the production revision below. Up to there,
every layout that it wrote is the clean run's:

================================  ==============  ==============  ============================
Database                          Leaf            Spine           How compared
================================  ==============  ==============  ============================
``4_place``, ``5_2_grt``          equal           equal           DEF digests (the spine's
                                                                  ``.odb`` differ in bytes
                                                                  from the clock tree on)
``5_3_route``                     equal           equal           DEF digests
``5_5_finish``                    equal           equal           ``.odb`` digest (leaf); DEF
                                                                  written from each (spine)
``5_6_eco`` (first part)          equal           equal           the same
``6_final``                       equal                           ``.odb`` and ``.def`` digests
================================  ==============  ==============  ============================

The spine's ``.odb`` files differ in bytes from the clock-tree stage on while every DEF written
from them is equal and every ``TIMING`` line the same, so they differ in content that the
layout does not hold; the leaf's ``.odb`` files are equal throughout. The spine's route took 35
minutes at seven threads (72 at four in runs/23) and its finishing stage 65 minutes (112). So
the spine's route and finishing stage, which runs/23 had not run at seven threads, give the
same layout as at four.

The production revision of the same clone
-----------------------------------------

``make signoff-production`` was started in the same clone at 22:02, on the first revision's
layouts above (the production ECO script of ``37410e8``, eco/production.tcl). The leaf's ECO
ran 22:02 to 22:53, with its GDS and its three views by 22:54::

    ECO cre_leaf first revision under production limits setup_wns_ps 23.0 hold_wns_ps -2.1
    ECO cre_leaf round 1: 468 data pins over 85.0 ps
    ECO cre_leaf after round 1, extracted setup_wns_ps 6.4 hold_wns_ps -0.1
    ECO cre_leaf round 2: 0 data pins over 85.0 ps
    ECO cre_leaf after round 2, extracted setup_wns_ps 6.4 hold_wns_ps 2.0
    ECO cre_leaf round 3: 0 data pins over 87.0 ps
    ECO cre_leaf changes: 592 added, 50 resized, 0 removed, 2.05% of 31297 (limit 4.0%)
    ECO cre_leaf frozen cells unchanged: 5327
    ECO cre_leaf final, extracted setup_wns_ps 6.4 hold_wns_ps 2.0
    ECO cre_leaf final: 0 data pins over 90.0 ps

The spine's ECO was still running when this record was written, in its third round::

    ECO cre_spine first revision under production limits setup_wns_ps 14.0 hold_wns_ps -1.2
    ECO cre_spine round 1: 1029 data pins over 85.0 ps
    ECO cre_spine after round 1, extracted setup_wns_ps 12.5 hold_wns_ps -0.7
    ECO cre_spine round 2: 179 data pins over 85.0 ps
    ECO cre_spine after round 2, extracted setup_wns_ps 17.4 hold_wns_ps -1.5
    ECO cre_spine round 3: 12 data pins over 87.0 ps

So the spine's production ECO takes over two hours from this first revision (runs/20 ran it
on another one), and the production top, its sign-off and the own checks come after it.

The production leaf was judged at once, 00:11 to 00:33, by a whole ``signoff run
signoff/cre_leaf_production.toml`` in the project's own checkout on that layout (``lock``
compared)::

    PASS  frozen       6 of 6 items passed, 58 s
    PASS  electrical   19 of 19 items passed, 562 s
    PASS  slack        54 of 54 items passed, 563 s
    FAIL  record       18 of 19 items passed, 0 s
            fail eco_changed_percent: 2.0516, recorded as 2.2534 (within 0.0451)
    figures: ... cell_area_um2=4318 wire_length_um=1.558e+05 power_mw=42.829 period_ns=1
    setup_slack_ns=0.006445 hold_slack_ns=0.001995 timed_endpoints=30768 ... eco_changed_percent=2.0516
    SIGNOFF FAIL cre_leaf_production (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed: +6.4 ps setup and +2.0 ps hold at 10 ps of hold
uncertainty, no data pin over 90 ps, 2.05% of instances changed against the 4% limit. The
record of the production levels comes from runs/20, whose production ECO started from
first-revision partitions of older commits, so the share of changed instances moved with the
start. A second whole run with ``--record`` on the same layout, 00:33 to 00:45, renewed the
production leaf's figures in runs/signoff.csv (its log is runs/signoff/cre_leaf_production.txt)::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cre_leaf_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the figures of the first run to the last digit. ``record`` there writes and does not
compare, so that verdict stands for every other check; a later run compares against the new
record.

What did not run or stays open
------------------------------

- This is a resumed run: the command of runs/23 was ended by that session's end in the top's
  detailed route, and ``make signoff`` in the same clone went on from the written stages. No
  single uninterrupted ``make signoff`` has built all three levels.
- The top's ``record`` failed in that run; the record is renewed above, but no clean run has
  yet judged a top against it.
- ``make signoff`` at ``37410e8`` builds the first revision only. Its production revision
  (``make signoff-production`` in the same clone, above) had not ended when this record was
  written: the production spine, the production top, their verdicts and the own checks on
  them are still to come, and ``cre_top_production``'s record can be renewed only from that
  top.
- runs/signoff.csv holds the production spine and top of runs/20, whose start was older
  partitions, so a clean run may fail those levels' ``record`` until they are renewed from the
  production layouts of the current ones.
- A clean clone of ``0bc4c76`` (the renewed top record) began ``make signoff`` at 22:55, both
  revisions, at the new router thread counts; it was in the partitions' finishing stages when
  this record was written, and cannot end within this session. Its production top will be
  judged against the older production record.
- The top at fourteen router threads has not run; the clean clone of ``36419c6`` was stopped
  before its top.

Runs
====

Each record below says what a run decided, with the tool's own lines. Timing is at SS
for setup and FF for hold, in ``func``. Up to placement it comes from placement-stage
wire estimates with ideal clocks, after the tree from propagated clocks with placement
or global-route wire estimates, and after detailed routing from extracted parasitics.
The register files have only a typical view, so every figure is an estimate. Area is
the standard-cell area without taps, fill or macros.

=====================================  ======================  ========  ========  =========  ========  =======  ==========
Run                                    Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)
=====================================  ======================  ========  ========  =========  ========  =======  ==========
01_first_synthesis, cre_leaf           synthesis                                                                 3,405
01_first_synthesis, cre_spine          synthesis                                                                 3,787
02_leaf_electrical_repair, cre_leaf    placement               +76.3     0         -6.6                          4,180
03_top_reset_endpoint, cre_top         stopped at check
04_top_keepout_rows, cre_top           stopped at check
05_top_scan_out, cre_top               placement               +8.2      0         -6.7                          1,654
06_placement, cre_leaf                 placement               +41.0     0         -6.7       not run   not run  3,971
06_placement, cre_spine                placement               +33.2     0         -6.6       not run   not run  4,551
06_placement, cre_top                  placement               +169.3    0         -6.7       not run   not run  1,670
07_floorplan_check, cre_leaf           check failed, as meant
10_clock_tree_and_routing, cre_leaf    clock tree              +27.4     0         +5.0                          4,223
10_clock_tree_and_routing, cre_spine   clock tree              +22.6     0         +5.0                          4,884
10_clock_tree_and_routing, cre_leaf    global route            +8.2      0         +5.0       0                  4,231
10_clock_tree_and_routing, cre_spine   global route            -48.9     -198.4    -0.3       0                  4,985
10_clock_tree_and_routing, cre_leaf    GDS                     +21.2     0         -0.4       0         2        4,231
10_clock_tree_and_routing, cre_spine   stopped in routing                                     0         2        4,985
11_partition_signoff, cre_spine 1      global route            +6.1      0         -2.3       0                  4,985
11_partition_signoff, cre_spine 1      GDS, signoff FAIL       +11.8     0         +1.9       0         0        4,917
11_partition_signoff, cre_leaf 2       placement               +37.4     0         -0.8                          3,991
11_partition_signoff, cre_leaf 2       clock tree              +30.4     0         +3.8                          4,249
11_partition_signoff, cre_leaf 2       global route            +13.3     0         +3.5       0                  4,258
11_partition_signoff, cre_leaf 2       GDS, SIGNOFF PASS       +23.3     0         +1.8       0         0        4,258
11_partition_signoff, cre_spine 2      global route            -5.3      -18.8     -11.7      0                  4,951
11_partition_signoff, cre_spine 3      clock tree              +10.0     0         +2.0                          4,829
11_partition_signoff, cre_spine 3      global route            +4.6      0         -1.3       0                  4,915
11_partition_signoff, cre_spine 3      GDS, signoff FAIL       +0.3      0         +1.8       0         0        4,915
12_top_trial, cre_top                  clock tree              +119.1    0         +5.2                          2,174
12_top_trial, cre_top                  stopped, global route                                  28,227
11_partition_signoff, cre_spine 4      clock tree              +10.4     0         +4.7                          4,871
11_partition_signoff, cre_spine 4      global route            +4.8      0         -0.5       0                  5,015
11_partition_signoff, cre_spine 4      GDS, signoff FAIL       +1.8      0         +2.2       0         0        5,017
13_top_corridors, cre_top A            clock tree                                             51,186
13_top_corridors, cre_top B            clock tree                                             133
13_top_corridors, cre_top C            clock tree                                             11,087
13_top_corridors, cre_top D            placement               +74.5     0         -54.6                         1,815
13_top_corridors, cre_top D            clock tree              +30.5     0         +5.0                          2,303
13_top_corridors, cre_top D            global route            +12.9     0         +2.3       0                  2,305
13_top_corridors, cre_top (make)       placement               +74.2     0         -32.5                         1,826
13_top_corridors, cre_top (make)       clock tree              +27.6     0         +5.0                          2,322
13_top_corridors, cre_top (make)       global route            +5.7      0         -1.7       0                  2,325
13_top_corridors, cre_top (make)       GDS, signoff FAIL       -0.1      -0.1      +2.1       0         0        2,333
14_clean_signoff, cre_top trial 1      global route            +11.8     0         +4.8       0
14_clean_signoff, cre_top trial 1      routed, extracted       +62.0     0         -15.7      0         0
14_clean_signoff, cre_top trial 3      global route            +10.0     0         +4.8       0
14_clean_signoff, cre_top trial 3      final, signoff slack    +58.0     0         +9.6       0
14_clean_signoff, cre_leaf (clean)     GDS, SIGNOFF PASS       +23.5     0         +2.3       0         0        4,258
14_clean_signoff, cre_spine 5 (clean)  GDS, signoff OPEN       +2.0      0         +1.4       0         0        5,021
14_clean_signoff, cre_top (clean)      global route            +4.7      0         +1.2       0
15_eco_stage, cre_leaf                 GDS, SIGNOFF PASS       +23.5     0         +2.8       0         0        4,258
15_eco_stage, cre_spine 6              GDS, signoff OPEN       +3.3      0         +2.0       0         0        5,032
15_eco_stage, cre_top trial            final (ECO stage)       +54.4     0         +9.8       0
15_eco_stage, cre_top                  global route            +5.0      0         +5.0       0                  2,481
16_port_skew_moves, cre_leaf (clean)   GDS, SIGNOFF PASS       +23.5     0         +2.8       0         0        4,258
16_port_skew_moves, cre_spine (clean)  GDS, signoff OPEN       +2.2      0         +2.1       0         0        5,025
16_port_skew_moves, cre_top (clean)    stopped, finishing      +59.4     0         -30.6      0
16_port_skew_moves, cre_spine trial 1  final, extracted        +3.9      0         -0.1       0         0
16_port_skew_moves, cre_spine 7        GDS, SIGNOFF PASS       +3.1      0         +0.2       0         0        5,032
16_port_skew_moves, cre_leaf trial     final, extracted        +23.5     0         +2.7       0         0
21_spine_hold_round, spine trial 1     final, signoff FAIL     +3.1      0         +5.0       0         0        5,032
21_spine_hold_round, spine trial 2     final, extracted        +14.0     0         +3.8       0
22_repeatable_spine, spine (1 thread)  global route            +6.5      0         -0.8       0
22_repeatable_spine, leaf (1 thread)   global route            +13.3     0         +3.5       0
22_repeatable_spine, leaf (clean)      GDS, SIGNOFF PASS       +23.0     0         +2.9       0         0        4,264
22_repeatable_spine, spine (clean)     GDS, SIGNOFF PASS       +10.1     0         +5.1       0         0        5,032
22_repeatable_spine, spine trial       final, signoff FAIL     +17.2     0         +3.8       0         0        5,034
23_router_threads, leaf (clean)        GDS, SIGNOFF PASS       +23.0     0         +2.9       0         0        4,264
23_router_threads, spine (clean)       GDS, SIGNOFF PASS       +17.2     0         +3.8       0         0        5,034
23_router_threads, leaf (7 threads)    final, extracted        +23.0     0         +2.9       0
23_router_threads, spine (7 threads)   final, extracted        +14.0     0         +3.8       0
24_clean_first_revision, leaf          GDS, SIGNOFF PASS       +23.0     0         +2.9       0         0        4,264
24_clean_first_revision, spine         GDS, SIGNOFF PASS       +17.2     0         +3.8       0         0        5,034
24_clean_first_revision, top           GDS, signoff FAIL       +62.0     0         +6.3       0         0        2,473
24_clean_first_revision, top record    GDS, SIGNOFF OPEN       +62.0     0         +6.3       0         0        2,473
25_mask_write_and_drop_mend, leaf      GDS, SIGNOFF PASS       +35.0     0         +4.8       0         0        4,260
25_mask_write_and_drop_mend, spine     GDS, SIGNOFF PASS       +8.0      0         +3.9       0         0        4,956
26_top_on_the_mended_rtl, top          global route            +6.4      0         +3.6       0
26_top_on_the_mended_rtl, top (make)   GDS, signoff FAIL       +51.4     0         +10.4      0         0        2,576
26_top_on_the_mended_rtl, top ports    GDS, SIGNOFF OPEN       +52.8     0         +9.4       0         0        2,577
26_top_on_the_mended_rtl, leaf prod.   GDS, SIGNOFF PASS       +28.1     0         +1.8       0         0        4,310
26_top_on_the_mended_rtl, spine prod.  GDS, SIGNOFF PASS       +9.0      0         +0.5       0         0        5,002
26_top_on_the_mended_rtl, top prod.    GDS, SIGNOFF OPEN       +51.7     0         +5.5       0         0        2,611
27_locked_limits_at_ss, leaf           GDS, SIGNOFF PASS       +35.0     0         +4.8       0         0        4,260
27_locked_limits_at_ss, spine          GDS, SIGNOFF PASS       +8.0      0         +3.9       0         0        4,956
27_locked_limits_at_ss, top            GDS, SIGNOFF PASS       +52.8     0         +9.4       0         0        2,577
27_locked_limits_at_ss, leaf prod.     GDS, SIGNOFF PASS       +28.1     0         +1.8       0         0        4,310
27_locked_limits_at_ss, spine prod.    GDS, SIGNOFF PASS       +9.0      0         +0.5       0         0        5,002
27_locked_limits_at_ss, top prod.      GDS, SIGNOFF PASS       +51.7     0         +5.5       0         0        2,611
28_top_grid_for_bumps, top             GDS, SIGNOFF PASS       +51.8     0         +9.5       0         0        2,552
28_top_grid_for_bumps, top prod. ECO   GDS, signoff FAIL       +52.8     0         +5.0       0         0
28_top_grid_for_bumps, top prod.       GDS, SIGNOFF PASS       +52.2     0         +5.2       0         0        2,590
=====================================  ======================  ========  ========  =========  ========  =======  ==========

The two stops were at global placement, in the flow's own checks, before any timing
was reported. From run 11 on, the final row of a partition gives the extracted timing of
``signoff run`` where it ran (hold there is the worst of SS, TT and FF), and DRC is the
command's count. Spine pass 2 was stopped in detailed routing once pass 1's clock slew was
known. Runs A to C of 13_top_corridors give the overflow of a five-iteration global route
on the clock-tree database, which is all they were run for.

The records:

- ``01_first_synthesis.rst``: cell counts at four and two lanes, and why ``LANES`` stays 4.
- ``02_leaf_electrical_repair.rst``: the scan enable and a tie cell with 1,020 loads.
- ``03_top_reset_endpoint.rst``: the asynchronous reset left an unconstrained endpoint.
- ``04_top_keepout_rows.rst``: taps inside the monitor keep-out had no supply.
- ``05_top_scan_out.rst``: scan chain direction and the top's only setup miss.
- ``06_placement.rst``: all three levels placed, with the worst paths.
- ``07_floorplan_check.rst``: the floorplan check rejecting a moved register file.
- ``08_early_signoff.rst``: the constraints under ``signoff run --early``, and the port
  entries that the sign-off configurations still need.
- ``09_mutants.rst``: the mutant run and its three survivors.
- ``10_clock_tree_and_routing.rst``: the partitions' clock trees, register file clocks,
  hold buffers, global and detailed routing.
- ``11_partition_signoff.rst``: the forward-bus hold budget, the clock pin buffer, the
  routed-layout hold repair, and the partitions' full sign-off runs (the leaf passes).
- ``12_top_trial.rst``: the top's clock tree with its own partition branch, and why its
  global route does not converge yet.
- ``13_top_corridors.rst``: repeaters along the bands and channels, clock taps by region and
  the doubled south band, which took the top's global route to no overflow; the spine's
  fourth pass.
- ``14_clean_signoff.rst``: flat timing of the first routed top, repeater chains on long nets,
  the routed clock balance, and the ``make signoff`` run from a clean clone.
- ``15_eco_stage.rst``: the ECO stage on the routed layouts, the top's clock gates on their
  nearest leaf, shift-mode flat timing, and the spine's three ECO attempts.
- ``16_port_skew_moves.rst``: the late port registers' moves that sign the spine off, the ECO
  stage in two parts, the router's violations in ECO rounds, and ``make signoff`` from a clean
  clone of ``59e3965``.
- ``17_clean_signoff.rst``: flat timing's port-budget reference, the top's hold repair at the
  partitions' clock pins that closes flat timing, and ``make signoff`` from a clean clone of
  ``830516b``.
- ``18_top_ir_stand_in.rst``: the top's static IR drop measured by the project where
  ``signoff`` stops, the cause of the read-back hold gap, the first revision against the
  production limits, and the production ECO: the leaf signed off, the spine's first runs.
- ``19_partition_mutants.rst``: directed cases for four of the partitions' surviving mutants,
  and why the other three cannot be seen at the pins.
- ``20_production_revision.rst``: the production ECO's third round on long wires, the top's
  change count, and the production revision of every level: both partitions signed off, the
  top open only on the tool items.
- ``21_spine_hold_round.rst``: the reroute stage that clears the production spine's router
  markers, the ECO stage's hold round on the extraction tried on two spines, and ``make
  signoff`` from a clean clone of ``0ba8ff9``.
- ``22_repeatable_spine.rst``: the steps that gave the spine a new layout in each run, now on
  one thread, a test of the reroute stage's guard, and the clean run of ``0ba8ff9``.
- ``23_router_threads.rst``: the detailed router at seven threads, which writes the same layout
  as at four, both revisions in ``make signoff``, and the clean run of ``37410e8``.
- ``24_clean_first_revision.rst``: the clean run of ``37410e8`` to the end of its first
  revision (every level to GDS, the top failing only ``record``), the top's new record, and the
  spine's route and finishing stage at seven threads.
- ``25_mask_write_and_drop_mend.rst``: two round-protocol bugs mended in the RTL, their
  failing-then-passing test, and both partitions laid out again on the mended RTL.
- ``26_top_on_the_mended_rtl.rst``: the top's IR drop at SS and its denser M7 over the
  partitions, the top on the mended RTL with its output ports' slew round and views, the
  production revision with the router's open nets routed again, and the spine's late launch clock.
- ``27_locked_limits_at_ss.rst``: every level of both revisions signed off against the
  corrected limits, power and IR drop at SS, and a study of the top's drop fed from bumps,
  which misses the top's share with the grid as laid out.
- ``28_top_grid_for_bumps.rst``: the top's M8 and M9 mesh at 10 um and M7 over the partitions
  at 2.7 um, both tops signed off fed from bumps, the production top's port round, and
  ``make signoff`` in a clean clone on the built layouts.

``signoff.csv`` holds the figures that ``signoff run --record`` last wrote for each level,
against which ``record`` judges every later run, and ``signoff/`` keeps the verdict of each
level's last whole run as a log: the partitions' from the runs against the corrected limits
(runs/27), the tops' from the runs fed from bumps (runs/28).

``img/`` holds a picture of each placed level (``make image-LEVEL``): cells grey, register
files and partitions blue, pins red and the monitor keep-out orange; ``cre_top_final.png``
and ``cre_top_production.png`` show the routed top of each revision, with its wires
(``make image-final-cre_top``, ``make image-production-cre_top``).

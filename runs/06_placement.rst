Placement of all three levels
=============================

This run took every level from synthesis through detailed placement on the designed
floorplan, with ``make -j2 -f flow/flow.mk place-cre_top``. The partitions ran side by
side, then their placement-stage views, then the top. It took 9 min 38 s of wall time at
four threads a tool. The top was then run again alone (3 min 10 s) after its scan port
budget changed, as ``08_early_signoff.rst`` tells.

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, in ``func`` mode, with scan flops and clock gates in, 5% OCV on cells and nets,
10% on the register files, and 28 ps of setup uncertainty. Clocks are ideal and wires
are estimated from placement. The register files have only a typical view, and the
top's partitions are placement-stage models, so every figure here is an estimate.

Results
-------

=========  ===========  =======================  ===========  ============  =========  ========
Level      Logic cells  Outline (um)             Start util.  Placed util.  Setup WNS  Hold WNS
=========  ===========  =======================  ===========  ============  =========  ========
cre_leaf   24,758       61.344 x 153.360         53.63%       59%           +41.0 ps   -6.7 ps
cre_spine  27,730       87.696 x 118.800         51.86%       59%           +33.2 ps   -6.6 ps
cre_top    6,601 own    394.416 x 177.120 (die)                             +169.3 ps  -6.7 ps
=========  ===========  =======================  ===========  ============  =========  ========

TNS is 0 at every level. The placed utilization counts cells, taps and macros over the
core, after the scan swap, tie repair and electrical repair.

::

  TIMING cre_leaf place setup_wns_ps 41.0 setup_tns_ps 0.0 hold_wns_ps -6.7
  TIMING cre_spine place setup_wns_ps 33.2 setup_tns_ps 0.0 hold_wns_ps -6.6
  TIMING cre_top place setup_wns_ps 169.3 setup_tns_ps 0.0 hold_wns_ps -6.7

Worst paths
-----------

=========  ========================================  =============================  ===========================  =====  =========
Level      Start                                     End                            Module                       Gates  Slack
=========  ========================================  =============================  ===========================  =====  =========
cre_leaf   u_tag_loop/g_lane[1].u_add/distance_q[1]  sum[30]                        cre_fp32_add, stage 2        25     +41.0 ps
cre_spine  u_merge/g_lane[2].u_add/distance_q[1]     sum[22]                        cre_fp32_add, stage 2        22     +33.2 ps
cre_top    u_core_reset_sync/second_stage            u_error_counters/count[3][14]  reset to cre_error_counters  13     +169.3 ps
=========  ========================================  =============================  ===========================  =====  =========

Three of the gates on each partition path are buffers, and most of the top path is the
reset's buffer tree across the die. The read of the register files into the bypass mux
and the first adder stage had 76 to 92 ps of slack in earlier runs, so the adder's
second stage now binds. No RTL change is needed at placement.

Other figures
-------------

=========  ======  ======  =====  ==========  ================
Level      LVT     RVT     SLVT   SLVT share  Scan chains
=========  ======  ======  =====  ==========  ================
cre_leaf   10,364  11,032  8,049  27.3%       4 x 1,199
cre_spine  12,405  14,013  7,302  21.7%       3 x 1,391, 1,389
cre_top    6,899   3,051   1,174  10.6%       4 x 669, 53
=========  ======  ======  =====  ==========  ================

The Vt shares count every placed cell except taps and macros. The SLVT share stays under
35% at every level.

Stage times, leaf and spine side by side: synthesis about 1:00 each, floorplan 0:16
and 0:14, grid 0:14 and 0:12, global placement with its checks 2:58 and 3:22, detailed
placement 0:55 and 0:59. Views took 0:30 a partition. The top's run took 3:10: synthesis
0:20, floorplan 0:12, grid 0:14, global placement 1:23 and detailed placement 1:00.
Scan enable buffering takes most of the partitions' 3,947 and 5,559 buffers, since the
port now has a real driver.

What this run leaves open
-------------------------

- Hold misses by 6.7 ps at the partition and top inputs, whose minimum input delay is 0
  with ideal clocks. Hold repair belongs after the clock tree, and was not run.
- No clock tree, routing, extraction, DRC or IR drop was run, so the table of runs has
  no overflow or DRC figures.
- The leaf's pins on the south and east edges lie on its own M3 and M4 tracks. In the
  mirrored leaves the M3 pins fall half a pitch off the top's M3 grid, because the
  track offset (0.009 um on a 0.036 um pitch) does not mirror about a 0.432 um outline.
  The top's router must reach them off grid; this was not tried.

Placement of all three levels
=============================

This run took every level from synthesis through detailed placement on the designed
floorplan, with ``make -j2 -f flow/flow.mk place-cre_top``. The partitions ran side by
side, then their placement-stage views, then the top. It took 9 min 15 s of wall time at
four threads a tool.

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
cre_leaf   24,758       61.344 x 153.360         53.63%       58%           +41.0 ps   -6.7 ps
cre_spine  27,730       87.696 x 118.800         51.86%       58%           +33.2 ps   -6.6 ps
cre_top    6,601 own    394.416 x 177.120 (die)                             +261.4 ps  -6.7 ps
=========  ===========  =======================  ===========  ============  =========  ========

TNS is 0 at every level. The placed utilization counts cells, taps and macros over the
core, after the scan swap, tie repair and electrical repair.

::

  TIMING cre_leaf place setup_wns_ps 41.0 setup_tns_ps 0.0 hold_wns_ps -6.7
  TIMING cre_spine place setup_wns_ps 33.2 setup_tns_ps 0.0 hold_wns_ps -6.6
  TIMING cre_top place setup_wns_ps 261.4 setup_tns_ps 0.0 hold_wns_ps -6.7

Worst paths
-----------

=========  ========================================  =====================================  =========================  =====  =========
Level      Start                                     End                                    Module                     Gates  Slack
=========  ========================================  =====================================  =========================  =====  =========
cre_leaf   u_tag_loop/g_lane[1].u_add/distance_q[1]  sum[30]                                cre_fp32_add, stage 2      25     +41.0 ps
cre_spine  u_merge/g_lane[2].u_add/distance_q[1]     sum[22]                                cre_fp32_add, stage 2      22     +33.2 ps
cre_top    u_core_reset_sync/second_stage            gen_port[14].u_port/sender_credits[2]  reset to cre_ingress_port  13     +261.4 ps
=========  ========================================  =====================================  =========================  =====  =========

Three of the gates on each partition path are buffers, and most of the top path is the
reset's buffer tree across the die. The read of the register files into the bypass mux
and the first adder stage had 76 to 92 ps of slack in earlier runs, so the adder's
second stage now binds. No RTL change is needed at placement.

Other figures
-------------

=========  ======  ======  =====  ===========  ==============
Level      LVT     RVT     SLVT   SLVT share   Scan chains
=========  ======  ======  =====  ===========  ==============
cre_leaf   9,466   11,142  7,749  27.3%        4 x 1,199
cre_spine  11,390  14,143  6,924  21.3%        3 x 1,391, 1,389
cre_top    6,874   3,057   1,140  10.3%        4 x 669, 53
=========  ======  ======  =====  ===========  ==============

The Vt shares count every placed cell except taps and macros. The SLVT share stays under
35% at every level.

Stage times, leaf and spine side by side: synthesis 1:07 and 1:28, floorplan 0:14 and
0:13, grid 0:14 and 0:16, global placement with its checks 3:18 and 3:30, detailed
placement 0:47 and 0:53. Views took 0:30 a partition. The top took 0:20 to synthesize,
then 0:12, 0:12, 1:06 and 0:51.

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

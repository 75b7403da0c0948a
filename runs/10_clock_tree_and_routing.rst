Clock tree and routing of the partitions
========================================

This run took ``cre_leaf`` and ``cre_spine`` from their placed databases through the
clock tree, global routing and detailed routing, with the targets ``cts-LEVEL``,
``global-route-LEVEL``, ``route-LEVEL`` and ``final-LEVEL`` of ``flow/flow.mk``, the two
partitions side by side at four threads a tool. The new
stages are ``cts.tcl``, ``global_route.tcl``, ``route.tcl`` and ``finish.tcl``, and each
writes its own database (``5_1_cts``, ``5_2_grt``, ``5_3_route``, ``6_final``).

Timing is in ``func`` mode with propagated clocks, setup at SS and hold at FF, 5% OCV
and the port budgets re-read against the tree's mean arrival. After the tree the wires
are estimated from placement, after global routing from the routes. The register files
have only a typical view, so every figure is an estimate.

Clock tree
----------

The tree is built from LVT buffers (BUFx4 to BUFx12, a BUFx12 root), with clock wires
estimated on M5. The first attempt stopped in the tree builder::

  [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

so the tree is built without dummy loads.

The register files' clock pins are taken off the clock before the tree is built. The
second attempt hung them on the leaf net of the nearest flop, and their 50 fF (two pins
of 25 fF) pushed that leaf past the limit::

  u_tag_loop/g_lane[3].u_add/sum[20]$_SDFF_PP0_/CLK  120.00  207.32  -87.32 (VIOLATED)

Each register file now gets a BUFx8 of its own on the branch that feeds that leaf
buffer. Its clock pins then arrive 20 to 30 ps after the flops at SS, and no flop or
register file clock pin is over 120 ps.

=========================  ============  ============
After the tree             cre_leaf      cre_spine
=========================  ============  ============
Flop insertion at SS       about 350 ps  about 310 ps
Register file clock at SS  378 ps        334 ps
Earliest sink at FF        156 ps        139 ps
Setup skew, worst pair     160 ps        180 ps
Setup WNS (SS)             +27.4 ps      +22.6 ps
Hold WNS (FF)              +5.0 ps       +5.0 ps
Hold buffers               1,392         2,513
Hold cell area (hold*)     131.0 um2     231.1 um2
Share of cell area         3.1%          4.7%
=========================  ============  ============

The worst setup skew pairs an ingress or forward register with a clock gate's own
clock pin, which the tree clocks about 160 ps early on purpose. The skew figures come
from ``report_clock_skew`` less the 28 ps uncertainty. Hold repair ran with
``scan_en`` free, so the shift paths got their buffers too, and HB delay cells were
allowed. The share counts only cells named ``hold*`` (1,288 and 2,288 of them). The
rest of the buffers that the repair reported are not in it, so the full share is
about 3.4% and 5.2%. The ECO's 8% cap leaves little room in the spine.

Global route
------------

Both partitions routed with no overflow, on M2 to M6 with the platform's 0.25
adjustment::

  Total          1040667        271156           26.06%             0 /  0 /  0    (cre_leaf)
  Total          1171375        466051           39.79%             0 /  0 /  0    (cre_spine)

======================  =========  ==========
After global route      cre_leaf   cre_spine
======================  =========  ==========
Overflow                0          0
Wire length             205 mm     336 mm
Setup WNS (SS)          +8.2 ps    -48.9 ps
Setup TNS (SS)          0          -198.4 ps
Hold WNS (FF)           +5.0 ps    -0.3 ps
Cell area               4,231 um2  4,985 um2
======================  =========  ==========

The spine's worst paths all start at forward-bus inputs. Hold repair after the tree
put up to three HB4xp67 cells on each of them, because the input's minimum delay is 0
against the mean arrival and the capture flop is clocked later than that. Each
HB4xp67 gives the few ps that hold needs at FF, and over 110 ps at SS::

  600.0  922.1 v input external delay
  110.7 1039.5 v hold12616/Y (HB4xp67_ASAP7_75t_R)
  128.8 1168.3 v hold11992/Y (HB4xp67_ASAP7_75t_R)
  165.2 1333.5 v hold9543/Y (HB4xp67_ASAP7_75t_R)
  -48.9   slack (VIOLATED)

The second hold repair at global route then stopped on 604 endpoints
(``RSZ-0064``), since every further buffer would cost setup. The miss lies within the
-50 ps at which we still start detailed routing, and it is not congestion (M6 is
almost empty and no layer overflows). The fix belongs to the tree and the port
registers, not to routing settings: the forward-bus capture registers should be
clocked at the mean arrival, and hold on those inputs should be repaired with
buffers whose delay grows less from FF to SS than the HB cells' does.

Detailed route
--------------

Both partitions went into detailed routing (M2 to M6, guides from global route). Most
of the first pass's markers were end-of-line keep-outs and shorts on M2, and the
counts then fell quickly::

  cre_leaf   7295  885  634  16  8  7  7  2  2 ...  (2 left, Metal Spacing on M3)
  cre_spine  10386  1546  1135  39  7  2  2 ...     (2 left, Metal Spacing on M5)

Each of the first three passes takes 8 to 13 minutes at four threads, and then each
pass takes seconds to half a minute. The router then kept its last two markers through
every later pass, so the leaf's routing took about 50 minutes. The spine was stopped at its 19th pass with
2 markers, because it could not have finished in the time left. The spine therefore
has no routed database, extraction or GDS.

The leaf was then filled, extracted with the platform's rules (the SPEF read into
both corners) and streamed to GDS, with the register files left empty in it::

  TIMING cre_leaf final setup_wns_ps 21.2 setup_tns_ps 0.0 hold_wns_ps -0.4

=====================  =========================  =====================
Detailed route         cre_leaf                   cre_spine
=====================  =========================  =====================
Router markers         2 (M3 spacing)             2 at the 19th pass
Setup WNS (SS)         +21.2 ps, TNS 0            not reached
Hold WNS (FF)          -0.4 ps, 3 endpoints       not reached
Slew and capacitance   no violator                not reached
Views                  6_final odb, def, v, gds   none
=====================  =========================  =====================

Setup came out 13 ps better than at global route. The worst hold path ends at
``u_sum1/u_macro``, from ``u_tag_loop/partial_tag[0]``, so the register file's 10%
derate and its typical-only view decide it. The two router markers stand, so the leaf
does not pass the routing check as it is.

Open points
-----------

- The leaf's clock port net (``core_clk`` to the root buffer) has 166 ps of slew at SS,
  from the port's BUFx2 driving cell over the wire to the root. The root buffer should
  stand next to the pin.
- In the spine, the outputs ``fwd_done_tag[0..6]`` have 138 to 162 ps of slew at the
  port, over the 120 ps data limit, and ``repair_design`` leaves them.
- The 70 ps limit on clock pins was not measured here. ``report_check_types`` shows
  only the 120 ps limit at clock pins, so pins between 70 and 120 ps are not listed.
- The placed databases were built again once by mistake, because an edited comment in
  ``floorplan.tcl`` made them out of date. They came out the same as before
  (``TIMING cre_leaf place setup_wns_ps 41.0``, ``cre_spine`` 33.2).

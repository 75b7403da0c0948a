Partitions through sign-off
===========================

This run took both partitions again from their placed databases (the leaf from global
placement) to GDS and hand-off views, and gave each a full ``signoff run``. It fixed what
the first routing pass had left (runs/10_clock_tree_and_routing.rst) and what the first
full sign-off runs then found. The flow ran at four threads a level, with the sign-off
runs beside it at four.

Forward-bus hold budget
-----------------------

The spine's forward inputs had a minimum input delay of 0 against the mean clock arrival,
and their capture registers sat about 20 ps after the mean at FF. Hold repair therefore
put HB4 cells on the 1,100 forward inputs, which cost 110 to 165 ps each at SS::

  600.0  922.1 v input external delay
  110.7 1039.5 v hold12616/Y (HB4xp67_ASAP7_75t_R)
  ...
  -48.9   slack (VIOLATED)

The hold budget is now split across the boundary as the setup budget is. The leaf holds
its forward bus 40 ps after its mean arrival (output minimum -40 ps), and the spine takes
40 ps as the earliest change (input minimum 40 ps). Both sign-off configurations carry
the same figures. The spine's setup at global route went from -48.9 ps to +6.1 ps.

Router markers at the clock pin
-------------------------------

The leaf's two stubborn M3 markers both lay at its ``core_clk`` pin, between ``core_ready``
and ``ing_credit[3]``::

  violation type: Metal Spacing
    srcs: net:core_clk net:core_ready
    bbox = (30.6540, 153.3070) - (30.6720, 153.3600) on Layer M3

The pin's net was the tree's root, which carries a double-spacing rule, and the pins stand
at minimum spacing. A BUFx12 now stands next to each partition's clock pin and drives the
wire to the root, and the rule moves to that wire. This also took the port wire's 166 ps of
slew off the clock. Both partitions then routed to zero markers (the leaf in seven passes,
53 minutes, the spine in 42 minutes).

First sign-off runs
-------------------

The earlier routed leaf and the first routed spine of this run went through a whole
``signoff run`` each. The leaf failed on four checks and the spine on five:

- ``slack``: leaf hold -0.44 ps on three endpoints into ``u_sum1/u_macro``.
- ``ir``: leaf 0.54%, spine 0.72% static drop, over a partition's 0.5% share, worst at
  the register files' M4 supply pins.
- ``electrical`` (spine): 146 ports met logic with no buffer, and ``fwd_done_tag`` reached
  198 ps of slew at SS.
- ``structure``: ``test_mode`` is an unread input of both partitions.
- ``mutants``: the partitions' bench configurations ran only the workload test
  (leaf 23 of 30 caught, spine 25 of 30).
- ``clocks`` (spine): 70.1 ps of clock-pin slew at TT, over the 60 ps that the command
  allows there. The project's own clock-slew script (scripts/check_clock_slew.py) read
  102.5 ps at SS on the same layout, at the input of a leaf buffer on the west edge, and
  about the same at FF and TT, so the wire's resistance sets it.

The fixes, in the order of the list:

- The finish stage extracts the routed layout in a session of its own (extraction drops
  the router's patches from the database in memory: a DEF written after it had 884
  patches of 44,095), repairs hold with every placed cell locked, and routes only the new
  buffers' nets again. On the first spine it put in 55 buffers and took hold from -2.9 ps
  to +1.9 ps. A pin left without an access point by a new buffer (DRT-1231) gets its net
  routed again.
- M5 straps at 2.7 um instead of 5.4 um.
- ``buffer_ports`` on every switching port before global placement, with the test
  controls freed from case analysis while the buffers go in.
- ``test_mode`` listed under ``[[allow]]`` with its reason.
- All eleven tests in both partitions' bench configurations.
- In the spine only, ``repair_clock_nets -max_wire_length 40`` after the tree.

Results
-------

=========================  ======================  ======================
Leaf, second pass          flow                    ``signoff run``
=========================  ======================  ======================
Setup WNS at SS            +23.3 ps                +23.3 ps
Hold WNS at FF             +3.1 ps                 +1.8 ps
Static IR drop             not measured            0.366% (limit 0.5%)
Clock-pin slew at TT       not measured            38.5 ps (limit 60 ps)
Port-register skew at SS   not measured            11.1 ps (limit 50 ps)
Clock slew, own script     68.2 ps at SS (70 ps)   not judged
SLVT share, own script     24.9% (35%)             not judged
Scan shift, own script     4 chains of 1,199 pass  not judged
Hold buffers (hold*)       3.22% of cell area      not judged
DRC                        0 router markers        0 (17,703 stock markers)
Mutants                    not run                 29 of 30, 18 of 20
Coverage                   not run                 100% lines, 100% branches
Verdict                                            SIGNOFF PASS
=========================  ======================  ======================

The leaf's verdict is in runs/signoff/cre_leaf.txt, and its figures were written to
runs/signoff.csv by ``signoff run --record``. The register files have only a typical view,
so the timing and IR figures that involve them are estimates.

Spine passes 2 and 3
--------------------

The second pass (buffered ports, M5 at 2.7 um) reached global route at -5.3 ps setup and
-11.7 ps hold, and was stopped in detailed routing once the first pass's clock slew was
read. The third pass started again from the clock tree with the spine's 40 um clock wire
limit, and routed to zero markers in seven passes (52 minutes). After extraction it missed
setup by 7.2 ps; the routed-layout repair swapped 40 cells to SLVT (+0.2 ps) and added 7
hold buffers.

=========================  ======================  ======================
Spine, third pass          flow                    ``signoff run``
=========================  ======================  ======================
Setup WNS at SS            +0.3 ps                 +0.3 ps
Hold WNS at FF             -0.1 ps                 +1.8 ps
Static IR drop             not measured            0.353% (limit 0.5%)
Data slew at SS            not measured            21 pins over 120 ps, worst 132.9 ps
                                                   (``u_merge/_5019_/B``, ``input1105/A``)
Clock-pin slew             99.8 ps at SS (70 ps)   91.0 ps at TT (limit 60 ps)
Port-register skew at SS   not measured            55.6 ps on 2 of 1,319 (50 ps)
Insertion, skew at SS      303 to 418 ps, 114 ps   not judged
Scan shift, own script     4 chains pass           not judged
Mutants                    not run                 27 of 30, 19 of 20
Verdict                                            SIGNOFF FAIL: clocks,
                                                   electrical (25 passed)
=========================  ======================  ======================

The verdict is in runs/signoff/cre_spine.txt and the figures in runs/signoff.csv. The two
port registers over the skew limit are forward-bus capture registers
(``fwd_data_q[387]`` at 368 ps against a mean of 313 ps at SS).

The 40 um wire limit fixed the root tree's leaf nets but not the gated ones:
``repair_clock_nets`` works on the root tree only, and the worst pin is now the input of a
leaf buffer under the clock gate of ``u_merge``'s delay registers
(``clkbuf_leaf_3_u_merge/delay_clk/A``, 99.8 ps at SS, 89.3 ps at FF), whose gated net
spans the merge lanes. The added buffers also raised the tree's skew from 59 to 114 ps.
The next pass should split the large gated nets by region (one clock gate for each group
of lanes) or buffer them by wire length, and repair the data slew on the routed layout.

A fourth pass builds the spine's tree against M3's wire resistance instead of M5's
(``flow/scripts/cts.tcl``), because the extracted slew was about twice the estimate at
every corner. It reached the end of the clock tree stage at +10.4 ps setup and +4.7 ps
hold (hold buffers 2.93% of cell area). Its finishing stage first stopped in the
reroute after hold repair: the router named a pin without an access point with the
escapes of its instance name, and the stage looked the name up without them. With that
fixed it ended at +1.8 ps setup and +2.2 ps hold after 77 SLVT swaps and 12 hold buffers.

``signoff run`` on the fourth pass (runs/signoff/cre_spine.txt): 25 checks pass; ``clocks``
and ``electrical`` stay open, and ``record`` fails because runs/signoff.csv still holds the
third pass. The clock-pin slew item now passes, and the 21 data pins of the third pass are
gone. What is left sits on one net of the tree: ``clknet_leaf_2_core_clk``, a BUFx8 at
(35, 76) um driving two clock gates at (21, 58) and a delay buffer, with 23.5 fF of routed
wire, gives the gates' CLK pins 150.8 ps at SS (electrical, 6 pins over 120 ps at SS), and
one register behind them, ``g_buffer[1].u_buffer/g_entry[0].data[55]``, 83.9 ps of port skew
(limit 50). scripts/check_clock_slew.py reads 150.8 ps there, 17 pins over 70 ps at SS.

The finishing stage now repairs such nets on the routed layout (a BUFx8 at the centre of
the loads above 50 ps wherever a clock net has a load above 60 ps at SS). It was written
after the fourth pass and had not been run through ``signoff`` when this was written.

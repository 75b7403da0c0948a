Late port registers, router violations in ECO rounds, and the top's hold margin
===============================================================================

This record follows runs/15_eco_stage.rst, whose open items were the spine's port skew
(65.3 ps with the late-register rule, 54.6 ps without it), the routed ECO round that wrote a
layout with violations that the router had left, flat timing's 1.4 ps hold miss at FF into
leaf 1, and ``make signoff`` from a clean clone with the ECO stage.

Tool items tried again
----------------------

``signoff run signoff/cre_top.toml --only power,ir`` (``signoff`` 1.6d) on the top of
runs/15 stopped as before, in 52 s::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

so the rows ``cre_top:power`` and ``cre_top:ir`` stay.

Commit 59e3965: the late-register rule out, the top's hold margin
-----------------------------------------------------------------

- The late-register rule of ``d07d1e1`` (weak tree buffers above late registers swapped for
  BUFx12) is taken out of the ECO stage: it moved the spine's port skew from 54.6 to 65.3 ps.
  The stage is again that of ``7e184f7``.
- The top's routed hold rounds keep 20 ps of margin (10 before). Flat timing read the top's
  ports-to-leaf hold at -1.4 ps where the top's own analysis through the views read +10.1 ps.
  The likeliest cause, not measured: a view holds the partition's clock latency inside its
  check arcs, where the constraints' 5% derates do not reach it, while flat timing derates it.

``make signoff`` from a clean clone of this commit was started at the start of this record
(below).

The spine's late port registers
-------------------------------

Where the late ones hang. A diagnostic on the spine's finished layout (``5_5_finish`` of the
clean run of runs/14, the ECO stage's input) listed the port registers with their arrival at
SS against their mean (293.7 ps over 1,319 registers; the project's own list of port registers,
the endpoints of paths from data inputs and the startpoints of paths to outputs, matched
sign-off's audit list of the sixth pass in every name). 14 were more than 35 ps late. Each one's
clock path ran through repair buffers that the tree stage's ``repair_clock_nets
-max_wire_length 40`` put on long clock nets, most of them right at the start of the net:

.. code-block:: text

    fwd_data_q[387]  358.5 ps (+64.8)  clkbuf_leaf_159 (BUFx8) <- wire9125 (BUFx3, 3 loads)
                                       <- max_length9126 (BUFx6f, 4 loads, 15 um from its driver)
                                       <- clkbuf_4_12_0 (BUFx12)
    fwd_data_q[375]  332.6 ps (+38.9)  clkbuf_leaf_21 <- wire9122 (BUFx4f)
                                       <- max_length9124 (BUFx6f, 0 um from clkbuf_4_9_0)
    u_egress/res_data_lower[18]  353.9 ps (+60.1)  wire9127 (BUFx6f, 1 load, 34 um away)
                                       <- max_length9128 (BUFx6f, 1 um from clkbuf_3_0__f)
    u_egress/res_data_lower[47]  354.1 ps (+60.3)  wire9129 <- max_length9130 (0 um from clkbuf_3_3__f)
    g_buffer[1]...data[55]  386.8 ps (+93.0)  the detoured gate branch of runs/14 (wire9150)

Their own setup slack was 157 to 698 ps at D, so an earlier clock costs them nothing there;
their hold from Q (9 to 43 ps) shrinks by as much, which the stage's hold round repairs.

The rule (flow/scripts/routed_eco.tcl, ``late_port_moves``, in both rounds of the ECO stage).
For each port register more than 35 ps after the mean at SS, climbing from it up to four
levels, the first buffer above its leaf that stands within 20 um of its own driver gives up the
tree cell below it on the register's path to its input net, and is removed if left without
loads. A register below the moved cell whose setup slack is less than the time saved and
10 ps keeps the cell where it was. Where no such buffer stands, the register itself joins the
nearest leaf net of its clock domain (same clock gate or root) with a load within 15 um, at
most 16 loads, all registers, arriving within 25 ps of the mean, if its own setup bears it.

First trial (moves of tree cells only, the partitions' hold margin 2 ps; the spine's
``5_5_finish`` of the clean run, 4 threads, 50 minutes). First round: the sibling buffers as
before, and five moves: ``wire9125`` to ``clknet_4_12_0`` (23.5 ps predicted), ``wire9122``
(27.6 ps), ``clkbuf_leaf_4`` of the ``g_buffer[1]`` gate, ``wire9127`` and ``wire9129``, with
``max_length9128`` and ``max_length9130`` removed. Extracted, the moves had gained 15 to 17 ps,
not 23 to 25: the moved cell still hangs on the same long wire. Second round: ``wire9127`` and
``wire9129`` moved up once more (38.8 and 35.1 ps), and no buffer stood within 20 um of its
driver above ``fwd_data_q[387]`` and ``fwd2_credit`` (+49.7 and +47.0 ps). Final, by the
project's measure on the extracted layout: worst port register 49.5 ps after the mean at SS
(``fwd_data_q[387]``), 30.4 ps at FF; setup +3.9 ps; hold -0.1 ps. The hold round had repaired
27 endpoints to its 2 ps margin on estimates.

So the rule gained the register re-hang, and the ECO stage's last round gives the partitions a
hold margin of 5 ps (the finishing stage keeps 2). A dry run on the first trial's ``5_6_eco``
found ``clknet_leaf_163`` for ``fwd_data_q[387]`` (14.6 um, 275.4 ps) and ``clknet_leaf_158``
for ``fwd2_credit``; the leaf nets of its domain within 15 um arrived at 263.9 to 325.7 ps.

The ECO stage in two parts. A second trial with the re-hang, on the same input, was stopped by
the kernel's out-of-memory killer in its second round (four OpenROAD sessions of 12 to 13 GB
each had been running side by side with the clean run's; at most three fit in the machine's
47 GB). So the ECO stage now has two make stages with a database each: ``5_6_eco``
(flow/scripts/eco.tcl: the first round and its extraction) and ``6_final``
(flow/scripts/eco_final.tcl: the SLVT swap and the last round with the hold repair, fill,
netlist and extraction), their procedures in flow/scripts/eco_procs.tcl. The second part then
ran on the stopped trial's ``5_6_eco`` (whose first round is the code of the first part, as
committed): read back, -19.4 ps setup and -28.4 ps hold (the moves make registers launch up to
39 ps earlier); SLVT swap, 24 cells, +3.0 ps; four moves:

.. code-block:: text

    REPAIR cre_spine fwd2_credit$_SDFF_PN0_ moved from clknet_leaf_159_core_clk_regs to clknet_leaf_158_core_clk_regs
    REPAIR cre_spine fwd_data_q\[387\]$_DFF_P_ moved from clknet_leaf_159_core_clk_regs to clknet_leaf_163_core_clk_regs
    REPAIR cre_spine wire9127 moved from clknet_3_0__leaf_u_egress\/lower_clk to clknet_2_0_0_u_egress\/lower_clk
    REPAIR cre_spine wire9129 moved from clknet_3_3__leaf_u_egress\/lower_clk to clknet_2_1_0_u_egress\/lower_clk

with the three slew drivers of runs/15 made BUFx8 and 88 hold buffers; the router ended
without violation. Final: +3.1 ps setup, +0.2 ps hold; by the project's measure the latest port
register is 34.8 ps after the mean at SS (``fwd_data_q[443]``) and 20.4 ps at FF, none over
50 ps. The spine's views were written again from it (mean arrival 291.4 ps at SS, 291.6 ps from
the clean run's spine; the LEF is the same byte for byte).

``signoff run signoff/cre_spine.toml`` on it: every item of ``clocks`` passes, port skew
37.9 ps (limit 50; 54.6 ps in the clean run below), clock slew 42.7 ps; slack +3.1 ps setup,
+0.2 ps hold; 27 checks pass, and the run fails only because signoff/pending still held the
row ``cre_spine:clocks``, which is now removed.

``make signoff`` from a clean clone of 59e3965
----------------------------------------------

A clean clone of ``59e3965`` with ``build`` linked to an empty folder, ``make signoff``
(scripts/signoff.sh: 4 threads a stage, the two partitions side by side), started at 20:38.
Every stage that this commit shares with the project's build gave the same figures to the
tenth of a picosecond, as the flow runs at a fixed thread count:

- ``cre_leaf``: its final database is byte for byte the project build's (runs/15), and so are
  its views. ``signoff run``: SIGNOFF PASS, 28 checks, +23.5 ps setup, +2.8 ps hold.
- ``cre_spine``: the ECO stage of ``7e184f7`` again (the second attempt of runs/15).
  ``signoff run``: SIGNOFF OPEN, 27 checks pass, ``clocks`` open on port skew, 54.6 ps at SS on
  4 of 1,319 port registers (``fwd_data_q[387]`` at 358.7 ps against 304.0 ps); +2.2 ps setup,
  +2.1 ps hold. Its views give a mean clock arrival of 291.6 ps at SS.
- ``cre_top``: from synthesis on these views. The tree stage, global route, detailed route
  and the finishing stage's routed balance and clock round gave the figures of runs/15's top
  (+23.1 ps and +4.8 ps after the tree, +76.3 ps and -23.9 ps routed and extracted).

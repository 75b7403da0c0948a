=============
Design review
=============

The plan was reviewed against the requirements before design work. Rows DR-1 to DR-9 come from that
review and rows R2-1 to R2-6 from a second review of the same plan. Every case held for the plan as
written then. Row AC-1 covers the change to the round protocol that followed the second review. Each
row gives the failing case, the fix now in the specification and what covers it. Testbench runs are
named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A core reset alone while a port is idle with four credits and the consumer idle with all its
       credits. After the sweep the port holds eight credits for four FIFO entries, so flits five to
       eight are dropped as NO_CREDIT. The spine's result credits restart at zero, the consumer
       returns none, and no result ever leaves.
     - high
     - The ``core_ready`` output. Senders hold ``valid`` low and zero their credits while it is low,
       and the consumer returns its credits only after it rises.
     - ``+test=reset_core``
   * - DR-2
     - With every AHB input registered ahead of the slave's logic, ``ahb_hreadyout`` can change only
       one cycle after the address phase, so a read completes with stale ``ahb_hrdata`` and no ERROR
       response can be given.
     - high
     - AHB inputs feed the slave's next-state logic within the 1.6 ns budget, and every AHB output
       comes from a flop.
     - ``+test=ahb``
   * - DR-3
     - A mask write in the first fabric cycle after ``fab_rst_n`` rises meets a slave still held by
       a two-flop reset synchronizer. It gets OKAY and is lost.
     - medium
     - ``fab_rst_n`` is the AHB-Lite bus reset, released synchronously to ``fab_clk``, and the slave
       uses it directly as a synchronous reset.
     - ``+test=reset_fab``, ``+test=reset_both``
   * - DR-4
     - Tag 20 has mask {0, 1} and port 0 has contributed. Software writes mask {0}. Port 1 is now
       dropped as outside the mask, port 0 waits for the result, and the round never closes.
     - medium
     - A mask write is an operation of its own in each partition's tag pipeline. It closes the round
       when the arrived set already covers the new mask. A partial from a leaf that the new mask
       drops is dropped at the spine (MASK_DROP). Against contributions in flight either order is
       allowed.
     - ``+test=masks``, ``+test=mask_race``, the protocol model (``make model``)
   * - DR-5
     - At eight lanes a same-tag flit needs its predecessor's sum one cycle after it entered the
       two-cycle adder, and every SRAM port is busy in every cycle, leaving no slot for mask writes
       or egress reads. At two lanes the throughput halves.
     - medium
     - The RTL supports ``LANES`` 2 and 4. ``LANES`` stays 4 unless the trial synthesis at 4 is
       further from the estimates than at 2. The throughput target is 500 x ``LANES`` flits per
       1,000 cycles.
     - the trial synthesis record in runs/, ``+test=workload``
   * - DR-6
     - The spine merges one partial every two cycles. With sixteen-port masks it runs at full
       occupancy for 2,000 flits per 1,000 cycles, and with two ports per leaf ingress falls to
       1,000.
     - medium
     - The specification states the spine's limit. The rate is measured in steady state with
       sixteen-port masks, with a goal of at least 1,980.
     - ``+test=workload`` (``FIGURE ingress_flits_per_kcycle``)
   * - DR-7
     - At about 86 mW over 0.063 mm2, single-point bump feeds at 50 um pitch give about 2.3% drop at
       the top, over a 2% share, while a partition uses about 0.2% of its 1%.
     - medium
     - 0.5% for each partition and 2.5% at the top, with each bump modelled as feed points along the
       straps under its pad.
     - signoff's ir check at SS at each level: the partitions fed over their M6 supply pins
       (runs/27), the top from bumps at 40 um pitch, 16 um pads with feed points along the
       straps under them (signoff/cre_top.bumps.toml, from scripts/top_grid_probe.tcl), with
       its M8 and M9 mesh at 10 um and M7 over the partitions at 2.7 um (runs/28);
       scripts/check_ir_split.py for the split
   * - DR-8
     - Every macro input needs 50 ps of hold against about 40 ps of clock-to-output at FF. At about
       five buffers on each of 464 inputs, plus scan shift hold, a leaf reaches 7.9% of cell area
       before the ECO raises hold uncertainty to 10 ps.
     - medium
     - The macros' clock pins hang on the register tree, the sum macros' write masks are tied, HB
       delay cells are allowed, and each partition's hold-buffer area is tracked from the first
       clock tree.
     - the hold-buffer area figure after the clock tree and after the ECO
   * - DR-9
     - Leaf origins at x 10 and 77 um and mirrored right edges at 289 and 356 um miss the M3 and M5
       tracks, and 55 um is not a whole number of sites.
     - low
     - Partition x origins and widths are multiples of 0.432 um, y origins and heights multiples of
       2.16 um, so every leaf is on the site, row and M4 grids. In the mirrored leaves
       (``u_leaf2``, ``u_leaf3``) the M3 pins landed half a track pitch off the top's tracks, and the
       top's router found no access to ``u_leaf2/core_clk``. The mirrored leaves now stand 18 nm east
       of the grid, which puts their M3 pins on track. The leaf has no signal pin on M5.
     - the floorplan check in CI (scripts/check_floorplan.py) for the grids and the offset, top
       routing for the mirrored pins
   * - R2-1
     - Tag T has mask {0, 4}, and leaf 0 has forwarded port 0's contribution. Software adds port 1,
       whose contribution then waits at leaf 0 for port 0, which may not send again before a result.
       The spine closes the round with port 1 named in the result but absent from its data, and
       port 1 stays a round behind or loses a contribution as a duplicate.
     - high
     - Ports are added to a tag only while it is idle. A mask write during a round only removes
       ports.
     - ``+test=masks``
   * - R2-2
     - The consumer is stalled and tag T, mask {0}, waits for egress. Software changes the mask to
       {4}, port 4 contributes and leaf 1 forwards. The spine takes the partial as the first of a
       new round over the waiting sums, and the waiting result takes the new mask.
     - high
     - The spine keeps the completed round's sums and ports P until the result leaves, and
       ``res_mask`` is P. A partial that arrives meanwhile is dropped (DUPLICATE) and its leaf's
       round cleared. Added ports send only after the result.
     - ``+test=masks`` (the mask shrinks while the result waits), ``+test=model_cases`` (the late
       partial dropped as DUPLICATE)
   * - R2-3
     - Tag T has mask {0, 4}. Port 0 has contributed and port 4 has not when the core alone is
       reset. After the sweep port 4's contribution is dropped against the zero mask, software
       rewrites the mask, and both ports wait for results of contributions that no longer exist.
     - high
     - ``core_ready`` low cancels every outstanding contribution at the senders, every mask is zero
       after the sweep, and a sender resumes on a tag only after its mask is rewritten.
     - ``+test=reset_core``
   * - R2-4
     - A consumer with four slots is stalled with three results when the core is reset. Returning
       its whole depth when ``core_ready`` rises gives four credits for one free slot, and seven for
       four once the old results drain.
     - high
     - When ``core_ready`` rises the consumer returns one credit for each slot that is empty then,
       and afterwards one for each slot that it frees.
     - ``+test=reset_core``
   * - R2-5
     - Tag T has mask {0, 1, 4}. Leaf 0 forwards ports 0 and 1 and clears its round while port 4 is
       late. Port 0 wrongly sends again, and leaf 0 stores it as the first contribution of a new
       round. In the next round port 0's valid contribution is dropped and the stray one is summed
       in its place.
     - high
     - The leaf keeps a forwarded flag F per tag and drops contributions while it is set
       (DUPLICATE). The spine's done message clears it when the result leaves.
     - ``+test=errors``
   * - R2-6
     - Leaf 0 has mask {0, 1, 2} and holds the rounded sum of ports 0 and 1. A mask write removes
       port 1. The leaf cannot take port 1 out of the sum, so the result carries it while the mask
       says {0, 2}. The same happens when a leaf is removed after its partial was merged.
     - medium
     - Summed contributions stay in the round. Each partial carries the leaf's arrived set
       (``fwd_ports``), and ``res_mask`` is the union of the merged sets.
     - ``+test=masks``
   * - AC-1
     - The change added ``fwd_ports`` and the done channel (``fwd_done_valid``, ``fwd_done_tag``).
       If a done message clears F after a legal sender's next contribution has read the leaf's meta
       word, that contribution is dropped as a duplicate and the tag hangs. A done write would also
       be undone if a mask write or dropped duplicate of the tag, still in the pipeline, wrote the
       round fields back.
     - high
     - The spine sends the done message in the cycle in which the result leaves it. From the latency
       budget, the clear lands in ``u_meta`` three edges before the earliest read of a legal next
       contribution, two cycles of slack. The same-tag bypass takes each field group from its newest
       writer, a dropped flit writes nothing, and the done channel is busy at most every other
       cycle, so a one-entry register per leaf never overflows.
     - ``+test=model_cases`` (next contribution in the cycle after each result, on one-, two- and
       three-leaf masks), ``+test=errors`` (a repeat one cycle before, at and after the result), the
       protocol model (``make model``)

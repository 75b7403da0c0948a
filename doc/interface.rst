=====================
Otisco-CRE interface
=====================

This is what is seen at the ports of ``cre_top`` and of its partitions, and at the AHB-Lite
registers. The behaviour behind it (arithmetic, rounds and masks, errors, reset, latency) is set out
in the specification (doc/plan.rst).

Core timing is counted in ``core_clk`` cycles at the top's pins. A signal is in cycle c when it is
driven after rising edge c and sampled at rising edge c+1. Every input and output of ``cre_top`` in
the core domain passes through a register in the top with no logic between pin and flop.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - N
     -
     - core clock, 1.0 ns
   * - ``core_rst_n``
     - in
     - 1
     - N
     - none
     - core reset, active low, asynchronous
   * - ``fab_clk``
     - in
     - 1
     - W
     -
     - fabric clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - W
     - fab
     - AHB-Lite bus reset, active low, released synchronously
   * - ``ing_valid``
     - in
     - 16
     - S
     - core
     - bit p: port p drives a flit in this cycle
   * - ``ing_tag``
     - in
     - 112
     - S
     - core
     - tag of port p at [7p+6:7p]
   * - ``ing_count``
     - in
     - 80
     - S
     - core
     - contribution count of port p at [5p+4:5p]
   * - ``ing_data``
     - in
     - 2048
     - S
     - core
     - port p at [128p+127:128p], BF16 value k of port p at [128p+16k+15:128p+16k]
   * - ``ing_credit``
     - out
     - 16
     - N
     - core
     - bit p: one credit returned to port p
   * - ``res_valid``
     - out
     - 1
     - N
     - core
     - a result flit is on the ``res_`` outputs
   * - ``res_tag``
     - out
     - 7
     - N
     - core
     - tag of the result
   * - ``res_count``
     - out
     - 9
     - N
     - core
     - sum of the contribution counts of the ports in ``res_mask``
   * - ``res_mask``
     - out
     - 16
     - N
     - core
     - bit p: global port p contributed to this result
   * - ``res_order``
     - out
     - 8
     - N
     - core
     - leaves in merge order, see below
   * - ``res_data``
     - out
     - 128
     - N
     - core
     - BF16 value k at [16k+15:16k]
   * - ``res_credit``
     - in
     - 1
     - N
     - core
     - one freed consumer slot
   * - ``core_ready``
     - out
     - 1
     - N
     - core
     - core domain out of reset and swept
   * - ``ahb_hsel``
     - in
     - 1
     - W
     - fab
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - W
     - fab
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - W
     - fab
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - W
     - fab
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - W
     - fab
     - 2 (word) is the only legal size
   * - ``ahb_hwdata``
     - in
     - 32
     - W
     - fab
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - W
     - fab
     - the bus's ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - W
     - fab
     - this slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - W
     - fab
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - W
     - fab
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - 1
     - W
     -
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - W
     -
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - 25
     - W
     -
     - chain inputs, see below
   * - ``scan_out``
     - out
     - 25
     - W
     -
     - chain outputs, see below

Scan bits are assigned by level: [3:0] the top's core chains, [4] the top's fabric chain, [8:5]
``u_leaf0``, [12:9] ``u_leaf1``, [16:13] ``u_spine``, [20:17] ``u_leaf2`` and [24:21] ``u_leaf3``.
Chains are stitched after placement, so in the RTL every ``scan_out`` bit is 0.

``res_order`` holds the merged leaves at [2j+1:2j] for the j-th merge, first at [1:0], each as the
leaf's number (0 for ``u_leaf0`` to 3 for ``u_leaf3``). The number of merges is the number of leaves
with any bit in ``res_mask``, and the fields beyond it are 0.

Ports and leaves
================

Leaf l serves global ports 4l to 4l+3. Leaves 2 and 3 are mirrored, so their local port i is global
port 4l+3-i. Ties in a leaf's arbitration go to the lower local port.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Local 0
     - Local 1
     - Local 2
     - Local 3
   * - ``u_leaf0``
     - 0
     - 1
     - 2
     - 3
   * - ``u_leaf1``
     - 4
     - 5
     - 6
     - 7
   * - ``u_leaf2``
     - 11
     - 10
     - 9
     - 8
   * - ``u_leaf3``
     - 15
     - 14
     - 13
     - 12

Ingress and credits
===================

A port transfers a flit in a cycle in which its ``ing_valid`` bit is high. There is no ready. The
block accepts a flit in cycle c only if ``core_ready`` is high at the pins in c and the sender holds
a credit. A flit in a cycle with ``core_ready`` low is ignored and is not counted as an error.

Let k be the first cycle in which ``core_ready`` is high at the pins. ``ing_credit`` is all ones in
cycles k to k+3. These are the four initial credits, and no other credit pulse falls in those
cycles. The top keeps, for each port p, the number of credits that the sender holds, at pin timing.
In cycle c it is the number of ``ing_credit[p]`` pulses in cycles k to c-1, less the flits accepted
on port p in cycles k to c-1. The number is zero in every cycle in which ``core_ready`` is low. A
flit in cycle c is accepted if that number is above zero. Otherwise it is dropped and counted as
NO_CREDIT, returns no credit and has no other effect. The number never exceeds four.

An accepted flit on the pins in cycle x becomes eligible in its leaf in cycle x+3. A leaf takes at
most one operation in any two consecutive cycles. Each take is the eligible flit with the earliest
pin cycle, ties to the lower local port, unless a mask write is pending, which goes first. The
leaf's take order is therefore the order of the pin cycle, ties to the lower local port. The credit
pulse for a flit taken in cycle t is on the pins in cycle t+2, whether the leaf accepts the flit or
drops it for a mask or duplicate error. A mask write takes an arbitration slot and gives no pulse.
So each port's pulses come in the order of its flits, the earliest pulse for a flit is in x+5, and
the pulses of one leaf never share a cycle.

Results and result credits
==========================

``res_valid`` is high for one cycle per result, in at most one of any two consecutive cycles. The
other ``res_`` outputs carry the result in that cycle. The result register is clock-gated, so they
hold their last values while ``res_valid`` is low, except that a result cut off by a core reset can
load them in the first two cycles in which ``core_ready`` is low. Results leave in the order in
which their rounds closed at the spine.

A ``res_credit`` pulse in a cycle in which ``core_ready`` is high gives the block one credit, and a
pulse while ``core_ready`` is low is ignored. The block's count of result credits saturates at
255, so the consumer has at most 255 slots. A pulse in cycle x allows a result on the pins no
earlier than x+7, and the number of results on the pins since ``core_ready`` rose never exceeds the
number of credits given up to seven cycles before. The consumer returns one pulse for each slot
that is empty when ``core_ready`` rises, then one for each slot that it frees.

Each value of ``res_data`` is the round's FP32 sum rounded to BF16. The leaf sums in its take order,
the first contribution taken as it is, and the spine merges the leaf sums in the order given by
``res_order``, the first taken as it is.

Readiness
=========

``core_ready`` falls at the third rising edge of ``core_clk`` after ``core_rst_n`` falls. If
``core_rst_n`` is first low at the pin in cycle f, ``core_ready`` is low from cycle f+3. A fall that
meets the setup window of the first synchronizer flop can delay this by one cycle in silicon. After
``core_rst_n`` rises each partition sweeps its meta words and raises its own ``core_ready``, and
the top's ``core_ready`` rises one cycle after the last of them, within 140 cycles of
``core_rst_n`` rising. In every cycle in which ``core_ready`` is low, ``ing_credit`` and
``res_valid`` are low, and ``ing_valid`` and ``res_credit`` are ignored. When it rises every mask
is zero and every counter is zero.

AHB-Lite slave
==============

The slave samples an address phase at a rising edge of ``fab_clk`` when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high. SEQ is handled as NONSEQ. ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` come from flops, and the AHB inputs feed the slave's next state directly, so the
response starts in the first cycle of the data phase. In reset and when idle, ``ahb_hreadyout`` is 1
and ``ahb_hresp`` is 0. ``ahb_hrdata`` is 0 in every cycle except the OKAY cycle that ends a counter
read.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY, or no transfer
     - zero-wait OKAY
   * - any transfer while the slave sees ``core_ready`` low
     - ERROR
   * - ``ahb_hsize`` other than 2, ``ahb_haddr[1:0]`` not 0, or an unmapped address
     - ERROR
   * - read of a MASK register
     - zero-wait OKAY, ``ahb_hrdata`` 0
   * - write of a MASK register
     - wait states, then OKAY
   * - read of a counter
     - wait states, then OKAY with the count
   * - write of a counter
     - wait states, then OKAY

An ERROR response takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then ``ahb_hreadyout``
1 with ``ahb_hresp`` 1. A wait state has ``ahb_hreadyout`` 0 and ``ahb_hresp`` 0.

A write of a MASK register and a read or write of a counter cross to the core domain and wait until
the acknowledge returns. The number of wait states depends on the phase of the two clocks, on how
the synchronizers resolve and on whether the previous handshake has finished. A MASK write also
waits for as long as a leaf holds it (see `Leaf timing`_). The twelve runs of the testbench on the
RTL (tb/run_bench.sh) gave these counts:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Most often
     - Most, in the runs
   * - Counter read
     - 3
     - 4 (ahb)
   * - Counter clear
     - 4
     - 4 (errors, ahb)
   * - MASK write
     - 5
     - 6 (ahb, reset_core, reset_fab, mask_race, result_backlog)
   * - Counter read or clear directly after another crossing transfer
     - 5
     - 5 (every run)
   * - MASK write directly after another crossing transfer
     - 6
     - 7 (ahb, reset_fab, mask_race)

A transfer is directly after another when its address phase is sampled in the other's OKAY cycle.
Each MASK write that took one more than the least count of its row had a leaf holding it for two or
three cycles. Late resolution at a synchronizer, which the runs do not model, delays its output by
one cycle of its own clock.

The testbench accepts 2 to 10 wait states for a crossing transfer, and up to 16 for a MASK write
that a leaf holds while the spine is full. Such a leaf takes the write once the spine has taken one
of its partials, which waits behind at most six older partials, the write's own spine slot and one
drop, about 20 core cycles with the credit's return. A transfer whose address phase
is sampled at one of the first 12 rising edges of ``fab_clk`` at which ``fab_rst_n`` is high may
take up to 16, while the acknowledge of a transfer cut by the reset returns to idle or a leaf still
holds a MASK write that the reset cut.

The slave sees ``core_ready`` through two ``fab_clk`` flops, so it sees a change two fabric edges
later, or three with late resolution. Counting the rising edges of ``fab_clk`` after ``core_ready``
changes at the pin, an address phase sampled at the first or second edge sees the old value, one at
the third edge may see either, and one at the fourth or later sees the new value. If the slave sees
``core_ready`` low while a crossing transfer waits, the ERROR response starts at the next
``fab_clk`` edge. It wins over an acknowledge seen in the same cycle. An acknowledge seen in an
earlier cycle ends the transfer with OKAY.

A ``fab_rst_n`` during a transfer abandons it. A MASK write or counter clear that the core side has
already seen still takes effect, and one it has not seen does not.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000 + 4t, t = 0 to 127
     - MASK[t]
     - write sets the mask, read returns 0
     - [15:0] participation mask of tag t, bit p for global port p, [31:16] ignored
   * - 0x200
     - CNT_OUTSIDE_MASK
     - read, write clears
     - [15:0] count, [31:16] read as 0, write data ignored
   * - 0x204
     - CNT_DUPLICATE
     - read, write clears
     - as above
   * - 0x208
     - CNT_NO_CREDIT
     - read, write clears
     - as above
   * - 0x20C
     - CNT_RESULT_SPECIAL
     - read, write clears
     - as above
   * - 0x210
     - CNT_MASK_DROP
     - read, write clears
     - as above

Every other address in the 12-bit space gives ERROR. Every write to a MASK register is sent to the
partitions, even when the mask does not change.

Mask writes and counters
------------------------

The core side serves a crossing request one core cycle after it sees it. For a MASK write it drives
``cfg_valid`` to all five partitions in that cycle, and it returns the acknowledge only when no leaf
holds the write any more. The acknowledge rises two core cycles after the last leaf's ``cfg_busy``
falls, and no earlier than five cycles after ``cfg_valid``. The spine has taken its copy by then.
The core side starts no new request while a leaf still holds a mask write, which also covers a
write whose transfer a fabric reset abandoned. The ordering of a mask write against flits is given
under `Where requests meet`_.

Each counter adds its events a fixed number of cycles after them:

.. list-table::
   :header-rows: 1

   * - Event
     - Added at the end of cycle
   * - ``err_event`` pulse at a partition output in cycle k
     - k+2
   * - NO_CREDIT drop of a flit on the pins in cycle c
     - c+3
   * - OUTSIDE_MASK or DUPLICATE at a leaf, for a flit whose ``ing_credit`` pulse is on the pins in
       cycle y
     - y+3
   * - RESULT_SPECIAL, for a result on the pins in cycle r
     - r+1

A counter read served in cycle q returns the count before the update at the end of q. A clear
served in q discards that count and keeps the events added at the end of q. The core cycle that
serves a transfer has no fixed relation to the pins, because the crossing is asynchronous.

Partition ports
===============

Every partition port is a flop at the port, with no logic between them. The leaf and the spine have
the parameter ``LANES`` (4) and no other. The spine elaborates only at 4. ``core_rst_n`` at a
partition is the top's synchronized reset.

Leaf (``cre_leaf``)
-------------------

Local port i is wired as given in the table of ports and leaves.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronized reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chain ends
   * - ``ing_valid``
     - in
     - 4
     - bit i: local port i has a flit, already credit-checked by the top
   * - ``ing_tag``
     - in
     - 28
     - local port i at [7i+6:7i]
   * - ``ing_count``
     - in
     - 20
     - local port i at [5i+4:5i]
   * - ``ing_data``
     - in
     - 512
     - local port i at [128i+127:128i], value k at [128i+16k+15:128i+16k]
   * - ``ing_credit``
     - out
     - 4
     - bit i: one FIFO entry of local port i freed
   * - ``fwd_valid``
     - out
     - 1
     - a partial is on the ``fwd_`` outputs
   * - ``fwd_tag``
     - out
     - 7
     -
   * - ``fwd_count``
     - out
     - 7
     - sum of the contribution counts in this partial
   * - ``fwd_ports``
     - out
     - 4
     - bit i: local port i is in this partial (the arrived set)
   * - ``fwd_data``
     - out
     - 256
     - FP32 sum k at [32k+31:32k]
   * - ``fwd_credit``
     - in
     - 1
     - one spine input-buffer entry for this leaf freed
   * - ``fwd_done_valid``
     - in
     - 1
     - the spine has finished with this leaf's partial for ``fwd_done_tag``
   * - ``fwd_done_tag``
     - in
     - 7
     -
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle pulse, mask write
   * - ``cfg_tag``
     - in
     - 7
     -
   * - ``cfg_mask``
     - in
     - 4
     - new mask slice, bit i for local port i
   * - ``cfg_busy``
     - out
     - 1
     - the leaf holds a mask write that it has not yet taken
   * - ``err_event``
     - out
     - 2
     - one-cycle pulses, [0] OUTSIDE_MASK, [1] DUPLICATE
   * - ``core_ready``
     - out
     - 1
     - out of reset and the meta sweep is done

Spine (``cre_spine``)
---------------------

N is the leaf number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as the leaf
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chain ends
   * - ``fwdN_valid``
     - in
     - 1 each
     - partial of leaf N
   * - ``fwdN_tag``
     - in
     - 7 each
     -
   * - ``fwdN_count``
     - in
     - 7 each
     -
   * - ``fwdN_ports``
     - in
     - 4 each
     - bit j: global port 4N+j is in the partial
   * - ``fwdN_data``
     - in
     - 256 each
     - FP32 sum k at [32k+31:32k]
   * - ``fwdN_credit``
     - out
     - 1 each
     - one input-buffer entry of leaf N freed
   * - ``fwd_done_valid``
     - out
     - 4
     - bit N: done message for leaf N
   * - ``fwd_done_tag``
     - out
     - 7
     - tag of the done message, shared by the four leaves
   * - ``res_valid``, ``res_tag``, ``res_count``, ``res_mask``, ``res_order``, ``res_data``
     - out
     - 1, 7, 9, 16, 8, 128
     - as at the top
   * - ``res_credit``
     - in
     - 1
     - one result credit, already gated with ``core_ready`` by the top
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle pulse, mask write
   * - ``cfg_tag``
     - in
     - 7
     -
   * - ``cfg_mask``
     - in
     - 16
     - new mask, bit p for global port p
   * - ``err_event``
     - out
     - 3
     - one-cycle pulses, [0] late partial (DUPLICATE), [1] RESULT_SPECIAL, [2] MASK_DROP
   * - ``core_ready``
     - out
     - 1
     - out of reset and the meta sweep is done

Leaf timing
-----------

Cycles are counted at the leaf's ports. P is the cycle in which a flit is in the leaf's input
register and T the cycle in which the arbiter takes it. A row that names no ``LANES`` value holds at
both 4 and 2.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Flit written into its port FIFO
     - end of P
   * - Earliest take (T)
     - P+1
   * - Next operation start
     - T+8/``LANES`` or later
   * - ``ing_credit[i]`` pulse, one per flit in take order
     - T+1
   * - ``err_event`` pulse
     - T+3
   * - ``fwd_valid``, with an empty forward queue
     - T+6 at ``LANES`` 4, T+8 at ``LANES`` 2 (P+7 and P+9 without contention)
   * - Mask write with ``cfg_valid`` in the input register in cycle c
     - pending from c+1, ahead of every flit registered in c or later
   * - Take of that mask write (T)
     - the first cycle from c+1 in which the tag loop is free and the forward queue rule allows an
       operation
   * - ``cfg_busy`` for that mask write
     - high from c+1 to T, low from T+1
   * - Done message in the input register in cycle d
     - written into ``u_meta`` in d+1 or d+2
   * - ``core_ready`` after ``core_rst_n`` rises at the port in cycle c
     - c+130 (129 edges after the edge that registers the reset high)
   * - ``core_ready`` after ``core_rst_n`` is low at the port in cycle c
     - low from c+2

Flits registered before c may be taken on either side of the mask write. One mask write can be
pending at a time, because the top starts no crossing request from ``cfg_valid`` until every
leaf's ``cfg_busy`` has fallen. ``cfg_busy`` stays high for as long as the forward queue rule holds
the arbiter back. In the bench runs it was high for one to three cycles (three in ahb and
result_backlog).

One done message can be pending at a time. A flit taken in d-2 or earlier is in the old round, and
one taken in d-1 or later is in the new one, because the done message also clears the copies of the
tag's meta word that are already in the pipeline.

A flit, mask write or done message at the leaf's ports in cycle k is received if the leaf's
``core_ready`` is high in k+2, and is ignored otherwise. While ``core_ready`` is low,
``ing_credit``, ``fwd_valid``, ``cfg_busy`` and ``err_event`` are low.

The forward credit count resets to 2. The forward queue holds two entries behind the output
register, and an operation is taken only under the queue rule of the specification. With
``fwd_credit`` held low after reset the leaf takes exactly four operations and then returns no
further ``ing_credit`` pulse.

Spine timing
------------

Cycles are counted at the spine's ports. A phase flop toggles in every cycle after reset, and
operations start only in phase A.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Partial in the ``fwdN`` port register
     - 0
   * - Partial in the input buffer
     - 1
   * - Operation starts, with ``fwdN_credit`` high in the same cycle
     - 2 or 3, whichever is phase A
   * - ``err_event[0]`` or ``err_event[2]`` pulse
     - three cycles after the operation starts
   * - ``res_valid``, without contention
     - eight cycles after the closing operation starts (10 or 11 after the last partial is in its
       port register)
   * - ``fwd_done_valid`` to each leaf in AL and ``err_event[1]``
     - the ``res_valid`` cycle
   * - ``fwd_done_valid`` to the leaf of a dropped partial
     - four to eight cycles after the dropping operation starts (one to five after its
       ``err_event`` pulse)
   * - Mask write with ``cfg_valid`` at the port in cycle c
     - pending from c+2, starts at the next phase A
   * - Result that waits only for a ``res_credit`` pulse at the top pins in cycle x, with no
       drop's done message waiting
     - ``res_valid`` at the spine output in x+7 or x+8 (pins x+8 or x+9)
   * - ``core_ready`` after ``core_rst_n`` rises at the port in cycle c
     - c+130
   * - ``core_ready`` after ``core_rst_n`` is low at the port in cycle c
     - low from c+2

The arbiter takes partials in the order in which they reached the input buffers, oldest first,
and two that arrived in the same cycle in leaf order (lower leaf first). A leaf that holds a forward
credit puts its partial in the ``fwdN`` port register a fixed number of cycles after the credit
pulse of its last contributing flit, so ``res_order`` follows those credit cycles. While a leaf
waits for a forward credit, the cycle in which its partial reaches the spine is not seen at the
pins, and ``res_order`` alone gives the merge order.

A round closes in stage 3 of its last operation, and egress starts at the next phase A in which a
result credit is held and no drop's done message waits. The egress reads the meta word and values 0
to 3 in phase B and values 4 to 7 in phase A, and the round clear is written in phase A. Done
messages for dropped partials go through a queue of four entries and leave in phase A, each in a
done slot that no result holds. Since no result starts while one waits, a message waits only
behind the drops queued before it and at most two results already started. The arbiter takes no
partial while the queued messages plus one in stage 1 reach four. One mask write can be pending at a
time, since the spine takes each one before the top returns its acknowledge.

Wiring in the top
-----------------

The top connects the partitions with wires only, apart from the registers named here.

- Ingress of global port p passes the top's ingress register (with the credit check) to local port
  i of leaf p/4, by the port table. ``ing_credit`` of each leaf passes a top register to the pins of
  the same global ports.
- ``fwd_`` outputs of ``u_leafN`` go to ``fwdN_`` of the spine. For leaves 0 and 1 ``fwdN_ports[j]``
  is the leaf's ``fwd_ports[j]``, and for leaves 2 and 3 it is ``fwd_ports[3-j]``, so the spine sees
  global order. ``fwdN_credit`` and ``fwd_done_valid[N]`` go to leaf N, and ``fwd_done_tag`` to all
  four.
- A mask write drives ``cfg_valid`` and ``cfg_tag`` of all five partitions in one cycle. The spine
  gets the whole mask, and leaf l gets bit i = mask bit of global port 4l+i (leaves 0, 1) or 4l+3-i
  (leaves 2, 3). The four leaves' ``cfg_busy`` outputs are ORed into the core side of the
  crossing, which registers them once.
- The spine's ``res_`` outputs pass the top's result register to the pins. ``res_credit`` passes a
  top register to the spine, gated with the value that ``core_ready`` had at the pins in the same
  cycle. The ingress valid bits are gated the same way after the ingress register.
- The five ``core_ready`` outputs are ANDed and registered in the top. The ``err_event`` pulses feed
  the counters.

Where requests meet
===================

The outcome where two requests meet on one tag, register or resource. Where the order is free, the
testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Flits of one tag from several ports of a leaf, back to back or in one cycle
     - Summed in take order. The same-tag bypass hides the spacing, so the result equals that of
       the same order with any spacing.
   * - Partials of one tag from several leaves, back to back at the spine
     - Merged in the spine's take order, reported in ``res_order``, with the same result as any
       spacing.
   * - A port sends the same tag twice before the leaf has forwarded
     - The later one in take order is dropped (DUPLICATE). Its credit returns.
   * - A port sends the same tag again after the leaf has forwarded
     - Let r be the cycle of the round's result at the pins. A flit whose credit pulse is in r or
       earlier is dropped (DUPLICATE). One whose pulse is in r+1 or later is the port's
       contribution to the next round, because the done message reaches the leaf's port register
       in r and also clears the copies of the tag's meta word already in its tag loop. A legal
       sender's next flit is on the pins in r+1 at the earliest, so its credit pulse is in r+6 or
       later.
   * - Mask write and flits waiting at a leaf, or partials waiting at the spine
     - The mask write is taken first.
   * - Mask write that removes ports during an open round
     - Contributions already summed stay, and later ones from removed ports are dropped
       (OUTSIDE_MASK). A leaf forwards at once if its remaining ports have all arrived. The spine
       closes the round at once if every leaf left in the mask has been merged. A partial of a leaf
       with no port left, not yet merged, is dropped (MASK_DROP). ``res_mask`` lists the ports
       whose contributions are in the result.
   * - Mask write against contributions in flight
     - Order free, at each partition separately. Each contribution of a removed port is either in
       the result, with its port in ``res_mask``, or dropped and counted, as OUTSIDE_MASK at its
       leaf or with its leaf's partial as MASK_DROP. The result data is the sum of exactly the ports
       in ``res_mask``. A flit on the pins in a core cycle that begins after the ``fab_clk`` edge
       that ends the write's OKAY cycle is ordered after the write in every partition.
   * - Mask write against a result waiting for egress
     - The result leaves unchanged, with its data, count, order and ``res_mask``. The new mask
       applies from the next round. A partial of the tag that reaches the spine before the result
       leaves is dropped (DUPLICATE) and its leaf's round cleared. This happens only if ports are
       added while the tag is not idle, which software must not do.
   * - Two mask writes to one tag
     - Applied in AHB order in every partition, since the crossing carries one request at a time
       and starts the next only after every leaf has taken a mask write.
   * - Counter read against increments
     - The read returns the count before the update of the core cycle that serves it. Events added
       in that cycle or later are in the next read. Which side an event near the transfer falls is
       free.
   * - Counter clear against increments
     - After the clear the counter holds the number of events added in the clear's own core cycle.
       Earlier events are discarded. Which side an event near the transfer falls is free.
   * - Several events in one cycle
     - All are counted. A counter stops at 0xFFFF until cleared.
   * - Credits against a core reset
     - Credits held by senders are void, and ``ing_credit`` is low while ``core_ready`` is low.
       When it rises each port gets exactly the four initial pulses, then one per flit accepted
       after that. A sender that keeps old credits has its surplus flits dropped (NO_CREDIT).
   * - Result credits against a core reset
     - The spine's count is 0 after the reset. Pulses while ``core_ready`` is low are ignored, and
       a pulse in the cycle in which ``core_ready`` rises counts.
   * - Results against a core reset
     - A result on the pins in a cycle with ``core_ready`` high is valid, including the cycles
       between ``core_rst_n`` falling and ``core_ready`` falling. Results not yet on the pins are
       lost.
   * - Flit without a credit
     - Dropped in the top (NO_CREDIT). No credit pulse, no other effect.
   * - Flit while ``core_ready`` is low
     - Ignored, not counted.
   * - Result credit and result in one cycle
     - Both count.
   * - Stalled result consumer
     - Results wait in completion order. The leaves and the spine go on taking flits and partials
       for other tags.
   * - AHB transfer in the first cycle after ``fab_rst_n`` rises
     - Served normally, with up to 16 wait states while the acknowledge of a transfer cut by the
       reset returns to idle or a leaf still holds a MASK write that the reset cut.
   * - AHB transfer in the first cycle after ``core_rst_n`` rises, alone or with ``fab_rst_n``
     - ERROR, since ``core_ready`` is low during the sweep.
   * - AHB transfer while ``core_ready`` is low
     - ERROR. A transfer waiting for the acknowledge when the slave sees ``core_ready`` fall gets
       ERROR from the next ``fab_clk`` edge, even when the acknowledge is seen in the same cycle.
       It ends with OKAY only if the acknowledge was seen in an earlier cycle. Either way the core
       reset then clears every mask and counter.
   * - AHB transfer around a change of ``core_ready``
     - By the edge count given for the slave's view of ``core_ready``.
   * - Fabric reset during a transfer
     - The transfer is abandoned. A mask write or counter clear that the core side has already seen
       takes effect, and one that it has not seen does not.

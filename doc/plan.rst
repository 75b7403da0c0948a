========================
Otisco-CRE specification
========================

Otisco-CRE is the in-network combine engine of one plane of the scale-up switch. Sixteen switch
ports send expert-output contributions for a tag, and the block returns one BF16 result flit per
tag once every participating port has contributed. We close it on ASAP7 at a 1.0 GHz core clock.

The block has three levels. Four leaf partitions each serve four ports and keep FP32 partial sums
per tag. The spine partition merges the leaves' partials, rounds them to BF16 and sends the result.
The top holds the port registers, the result egress, the credit logic, the error counters and an
AHB-Lite slave on the fabric clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells, architecture estimate
     - Logic cells as built
     - Macros
   * - ``cre_top``
     - one
     - 8,000 of its own
     - 6,601 of its own
     - none
   * - ``cre_leaf``
     - ``u_leaf0`` to ``u_leaf3``
     - 22,000 each
     - 24,758 each
     - 5
   * - ``cre_spine``
     - ``u_spine``
     - 24,000
     - 27,730
     - 5

The built counts are logic cells without buffers and ties, from the placement run
(runs/06_placement.rst).

Each partition is hardened once and placed as a macro. The four leaves are one master, and a leaf
learns nothing of its position. Leaves 2 and 3 are placed mirrored, and the top's wiring alone maps
their ports. Every port, bus field and register is listed in the interface specification
(doc/interface.rst), together with the outcome wherever two requests meet.

Data flow
=========

A flit enters the top's ingress register, where the top checks that its sender held a credit. It
then passes to the leaf's four-entry FIFO for that port. The leaf has no fixed slot phase. Its
arbiter can start an operation in any cycle that is at least two cycles after the previous start.
The operation reads the tag's meta word and sums, adds the flit's eight values in four FP32 lanes
(values 0 to 3 in one cycle, 4 to 7 in the next) and writes the sums back. When every port of the
leaf's share of the mask has arrived, the leaf forwards the partial sum to the spine, using one of
the two forwarding credits that the spine keeps for it.

The spine has a two-entry input buffer per leaf and runs the same tag loop on partials, in a fixed
rhythm. A phase flop toggles in every cycle after reset, and operations start only in phase A. When
every participating leaf has arrived, the tag joins the egress queue. The egress engine reads the
sums in the read slots that the tag loop leaves free, rounds them to BF16 and sends the result when
it holds a result credit. In the same cycle it tells each contributing leaf that the round is
finished, so the leaf can start the tag's next round.

Each partition has five ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, bit write mask)
behind the wrapper ``cre_sram_128x64``. ``u_sum0`` and ``u_sum1`` hold values 0 to 3 of each tag,
``u_sum2`` and ``u_sum3`` values 4 to 7, and ``u_meta`` the round state. The tag loop uses each read
and write port in at most one of any two consecutive cycles. The free write slot of ``u_meta`` takes
done messages and round clears, and the spine's free read slots take the egress reads.

Flits and results
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Fields
   * - Ingress flit (per port)
     - eight BF16 values (128 bits), tag (7), contribution count (5, any value 0 to 31)
   * - Partial (leaf to spine)
     - eight FP32 sums (256), tag (7), count (7), ports (4, the leaf's arrived set)
   * - Result
     - eight BF16 values (128), tag (7), count (9), mask (16), order (8)

The result count is the sum of the contribution counts of the ports in the result mask. The result
mask holds exactly the ports whose contributions are in the result data. The order field lists the
leaves in the order in which the spine merged their partials. Bit positions are given in the
interface specification.

Arithmetic
==========

- BF16 to FP32 appends sixteen zero bits, which is exact.
- Additions are IEEE 754 binary32 with round to nearest-even. Subnormal inputs and outputs are kept,
  never flushed. An exact zero sum of operands with opposite signs is +0, and (-0) + (-0) is -0.
  Any NaN operand, or infinity plus an infinity of the other sign, gives the canonical quiet NaN
  0x7FC00000. Overflow gives infinity of the sum's sign.
- The first contribution of a leaf round, and the first partial of a spine round, is taken as it
  is, with no addition. A lone value keeps its bits, including the sign of zero and a NaN payload.
- FP32 to BF16 rounds the low sixteen bits to nearest-even on the bit pattern, so a carry can reach
  the exponent and overflow gives infinity. Any NaN gives 0x7FC0.

We use dual-path adders (near and far path) with parallel-prefix carry and a compound adder for
rounding, following the Computer Arithmetic course slides, section Addition & Multiplication. The
adder ``cre_fp32_add`` has two pipeline stages and no reset. The rounder ``cre_bf16_round`` is
combinational.

Summation order
===============

FP addition is not associative, so the block sums in arbitration order and makes that order
visible. Each lane adds independently, so the order below applies to each of the eight values.

- A leaf adds its contributions in the order in which its arbiter takes them. The arbiter takes the
  oldest FIFO head, ties to the lower local port, and a pending mask write goes ahead of every
  flit. Every accepted flit becomes eligible a fixed three cycles after it is on the pins, so the
  take order of a leaf is the order of the pin cycle, ties to the lower local port. The ingress
  credit pulse for each flit leaves a fixed two cycles after the take, so the credit order at the
  pins shows the same order.
- The spine merges partials in the order in which its arbiter takes them: the oldest input-buffer
  head first, ties to the lower leaf, and a pending mask write ahead of every partial. This order is
  reported in ``res_order``.

The reference model (model/) gives a bit-exact result from the contributions and these two orders.
The testbench checks each observed order against the arbitration rules.

Note that local ports of leaves 2 and 3 run in the opposite direction to the global ports (local
port i of leaf l is global port 4l+3-i), so a tie there goes to the higher global port.

Flow control and readiness
==========================

Credits are kept in three separate pools, so that a stalled result consumer stops only the egress.

- Ingress, per port. Each port has four FIFO entries in its leaf. The top makes the four initial
  credits and keeps, for each port, the number of credits the sender holds, counted at pin timing.
  A flit sent with no credit held is dropped in the top and counted (NO_CREDIT), so a legal sender
  is never dropped and a FIFO never overflows. A flit dropped inside the leaf still frees its entry
  and returns its credit.
- Forwarding, per leaf. The spine has two input-buffer entries per leaf (``FWD_DEPTH`` = 2). The
  leaf's forward credit count resets to 2 with the shared core reset, and the spine returns one
  ``fwdN_credit`` pulse per freed entry. Behind its output register the leaf has a forward queue of
  two entries. The arbiter counts every operation as one that may forward, and takes an operation
  only if

  (operations in S0 and S1) + (forwards decided and not yet sent) + (queue entries) + 1
  <= 2 + (forward credits held).

  With the forward credits withheld a leaf therefore takes exactly four operations and then stops,
  and its ports see no more ``ing_credit`` pulses until a credit returns.
- Result egress. The spine's result credit count resets to 0 and saturates at 255, so the consumer
  has at most 255 slots. One result leaves per credit. The spine keeps completed sums in its table and
  goes on merging other tags while results wait, so no leaf waits for a stalled port.

``core_ready`` tells the senders and the consumer that the core domain is up. It is the AND of the
five partitions' ready outputs, registered in the top. It is low during a core reset and the
128-cycle meta sweep that follows. While it is low the block ignores ``ing_valid`` and
``res_credit``, and the AHB slave answers ERROR. The senders hold ``valid`` low, set their credits
to zero and cancel every outstanding contribution. When ``core_ready`` rises every mask is zero, so
a sender resumes on a tag only after software has written that tag's mask again. The consumer
returns one ``res_credit`` pulse for each slot that is empty when ``core_ready`` rises, and after
that one for each slot that it frees.

Rounds and masks
================

Software writes a 16-bit participation mask per tag over AHB, in global port order. A round of a tag
ends when every participating port has contributed once. Software and senders follow these rules:

- Ports are added to a tag's mask only while the tag is idle, that is when every contribution sent
  for it has had its result. A mask write during a round only removes ports.
- A port sends its next contribution for a tag only after it has seen that tag's result.
- A contribution that has been summed stays in its round when its port is removed. Only later ones
  are dropped. ``res_mask`` says exactly which ports are in the result.

Leaf
----

Each leaf keeps, per tag, its slice m of the mask (four bits, local order), the arrived set A (four
bits), the count (7 bits) and the forwarded flag F. A contribution from local port p, in arbitration
order, is handled as follows:

#. p is not in m. The flit is dropped and counted (OUTSIDE_MASK).
#. F is set, or p is already in A. The flit is dropped and counted (DUPLICATE).
#. Otherwise it is accepted. If A is empty the values are taken as they are, otherwise each sum
   becomes sum + value. p joins A and the count grows by the contribution count. If A now covers m,
   the leaf forwards tag, count, A (as ``fwd_ports``) and the sums, sets F, and keeps A and count.

A mask write is an operation of its own, taking one arbitration slot. It sets m. If F is clear, A
is not empty and A covers the new m (always true for an empty m), the leaf forwards the partial at
once and sets F. If F is set, only m changes.

A done message for tag t clears A, count and F of t, by bit write mask in the free write slot of
``u_meta``. The spine sends it only to a leaf whose partial for t it has taken, merged or dropped,
so F is always set when it arrives.

Spine
-----

The spine keeps, per tag, the mask M (16 bits), the arrived leaves AL (4), the ports P (16, the
union of the merged ``fwd_ports`` in global order), the count (9), the merge order with the number
merged, and a state (IDLE, OPEN or DONE). L(M) is the set of leaves with any bit in M. A partial
from leaf n, in arbitration order, is handled as follows:

#. n is not in L(M). The partial is dropped and counted (MASK_DROP), and leaf n gets a done message.
#. The state is DONE, or n is already in AL. The partial is dropped and counted (DUPLICATE), and
   leaf n gets a done message.
#. Otherwise it is accepted. The first partial of a round is taken as it is, later ones are added.
   n joins AL, ``fwd_ports`` joins P, the count grows and n is appended to the order. The state is
   OPEN, or DONE with the tag queued for egress once AL covers L(M).

A mask write sets M. If the state is OPEN and AL covers L(M) of the new mask (always true for an
empty M), the round closes at once and the tag is queued. Otherwise only M changes, so a result
that waits for egress keeps its sums and its P.

Egress and done messages
------------------------

The egress queue is a FIFO of 128 tags in order of completion, and a tag is in it at most once. When
the head's sums have been read and rounded and a result credit is held, the result leaves with
``res_mask`` = P. In that same cycle the spine sends the done message to every leaf in AL and clears
the tag's round fields (IDLE). Done messages for dropped partials wait in a queue of four entries
and are sent only in phase A, in a done slot that no result holds. The egress starts no result while
a drop's message waits, so the queue drains behind at most the two results already started, even
while results leave back to back. Each drop costs the egress up to two result slots. The merge
arbiter takes no partial while the queued messages plus a possible drop in stage 1 could reach
four. The done channel (``fwd_done_valid``, ``fwd_done_tag``) is busy in at most one of any
two consecutive cycles, and an egress done has priority. A leaf therefore needs only a one-entry
register to write each done message in its next free write slot.

Same-tag bypass
---------------

In both partitions a flit or partial may read a meta word that an operation still in the pipeline is
about to write. The same-tag compare takes each field group from the newest writer: the mask field
from a mask write, and the round fields (A, count, F in the leaf, AL, P, count, order, state in the
spine) from an accepted contribution. A done write or an egress round clear is a writer of the round
fields and is newer than every operation taken before it. A dropped flit or partial writes nothing.
This keeps a done write that lands while a mask write or a dropped duplicate of the same tag is in
the pipeline.

Errors and counters
===================

Each partition reports errors as one-cycle ``err_event`` pulses. The top keeps five 16-bit
saturating counters in the core domain. A counter adds the number of its events in each cycle, is
reset by the core reset and is cleared by an AHB write to its address. An event in the same cycle
as a clear is counted after the clear.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Events
   * - 0
     - OUTSIDE_MASK
     - a contribution from a port outside the mask (leaf ``err_event[0]``, four leaves), dropped
   * - 1
     - DUPLICATE
     - a second contribution of a port in a round, or one while F is set (leaf ``err_event[1]``),
       and a late partial at the spine (spine ``err_event[0]``), dropped
   * - 2
     - NO_CREDIT
     - a flit sent with no credit held, per port, dropped in the top
   * - 3
     - RESULT_SPECIAL
     - a result with a NaN or infinity in any of its eight BF16 values (spine ``err_event[1]``),
       delivered
   * - 4
     - MASK_DROP
     - a partial from a leaf outside the mask (spine ``err_event[2]``), dropped

Configuration access
====================

The AHB-Lite slave runs on ``fab_clk`` and reaches the core domain by a four-phase request and
acknowledge through two-flop synchronizers (``cre_sync``) in both directions. The request data
(address, write data, write flag) stays in fabric-domain flops while the request is high. The read
data stays in core-domain flops while the acknowledge is high and is captured in the fabric domain
only when the synchronized acknowledge is high. The fabric side starts a new request only when the
synchronized acknowledge is low. The core side takes a request only while the top's ``core_ready``
register is high, so a request left over from before a core reset is never served after it.

The register map holds 128 write-only mask registers (one word per tag from offset 0x000) and five
counters from offset 0x200, one word each in the order of the counter table. Accesses are word
only. The map and every response are tabled in the interface specification. A mask write is sent
to the five partitions in one cycle, each with its own slice, and each partition takes it in its
next arbitration slot, ahead of every waiting flit or partial. A leaf's slot also needs room to
forward, so a leaf without forward credits can hold the write for several cycles.

The core side therefore holds a mask write's acknowledge until every leaf has taken the write. Each
leaf reports a write that it holds on ``cfg_busy``, a port flop, and the core side registers the OR
of the four flags once. The flags reach it three cycles after ``cfg_valid``, and it raises the
acknowledge only after that and once no flag is set. Until then it starts no request of any kind,
which also covers a mask write whose request a fabric reset abandoned. The spine takes its copy in
its next phase A, before the acknowledge.

Reset
=====

``core_rst_n`` is asynchronous at the pin. The top synchronizes it with two flops
(``cre_reset_sync``), and each partition registers the synchronized reset once more at its port.
``fab_rst_n`` is the AHB-Lite bus reset, which the fabric releases synchronously to ``fab_clk``, so
the slave uses it directly as a synchronous reset. ASAP7 scan flops have no asynchronous reset, so
all logic resets synchronously. Every clock gate is enabled while its domain is in reset, so that
gated flops see the reset.

Core reset alone
----------------

Flits in flight, partial sums, masks, counters and credits are lost. ``core_ready`` falls when the
synchronized reset reaches the top's registers, in the same cycle as the top's ingress credit and
result registers are cleared. After release each partition writes zero to all 128 meta words, one
per cycle, and ``core_ready`` rises when every partition has finished. The top then gives the four
initial credits on every port. The interface specification gives both edges' timing at the pins.
The fabric side sees ``core_ready`` low through its synchronizer and answers ERROR, and a transfer
that is waiting for the acknowledge when it sees ``core_ready`` fall ends with ERROR.

Fabric reset alone
------------------

The slave returns to idle (``ahb_hreadyout`` high, ``ahb_hresp`` low, request low). A transfer cut
by the reset is abandoned. If its request had already reached the core side, the mask write or
counter clear takes effect, otherwise it does not. The core side sees the request fall, drops its
acknowledge and returns to idle. Traffic in the core domain goes on. A transfer in the first fabric
cycle after ``fab_rst_n`` rises is served normally.

Both together
-------------

The outcome is that of each reset alone, in any overlap and order of release. Each reset must meet
its own minimum length. Until the fabric side sees ``core_ready`` high, every transfer gets ERROR.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles with the clock running. Each
partition sees the synchronized reset as a pulse as long as the one at the pin, less at most one
cycle where the asynchronous edge meets the first synchronizer flop's setup window. A flop needs the
reset at one edge, and a flop behind a clock gate needs two, the first to open the gate's latch.
Every valid bit, pointer and state machine is reset at the same edge, so no pipeline needs the reset
for longer, and three cycles at the pin would do. Sixteen cycles leave thirteen of margin. The
fabric domain needs no longer core reset, because ``core_ready`` stays low for the reset and the
128-cycle sweep, far longer than the three fabric edges in which the slave sees it.

``fab_rst_n`` must be low for at least 4 ``fab_clk`` cycles. At the first reset edge the fabric
request falls. The core side sees it after at most three core edges (two synchronizer flops and one
setup miss) and drops its acknowledge at the next edge, so the acknowledge is low by 4 ns after the
first reset edge. The fabric synchronizer takes it in at the second or third edge and passes it on
at the third or fourth. After four cycles both fabric-side synchronizers (acknowledge and
``core_ready``), which have no reset, hold current values, and the handshake is idle. Where a core
side was still finishing a request the acknowledge may be late, which only adds wait states to the
first transfer and never loses it.

Pipeline and latency
====================

Without contention (empty FIFOs and buffers, a result credit held, no mask write), the result of a
round is on the pins at most 24 cycles after the round's last contribution. Cycle 0 is the cycle in
which the last contribution's ``ing_valid`` is high at the pins. The testbench measures 22 cycles
(run ``idle_latency``). The budget by stage is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle at most
   * - Last contribution at the pins
     - 0
   * - Top ingress register, credit check
     - 1
   * - Leaf input register (P)
     - 2
   * - Leaf arbiter takes the flit (T)
     - 3
   * - Leaf output register (``fwd_valid``), leaf budget 7 cycles
     - 9
   * - Spine port register
     - 10
   * - Spine operation starts (phase A)
     - 13
   * - Spine output register (``res_valid``), spine budget 11 cycles
     - 21
   * - Top result register, at the pins
     - 22

The two cycles between 22 and the bound of 24 are kept as margin.

Leaf pipeline
-------------

A flit is written into its FIFO at the end of P, the cycle in which it is in the leaf's input
register. The arbiter can take it in P+1 (T) at the earliest, and the operation is in stage S0 in
T+1. The meta word is written back in S0+2, and the two halves of the sums in S0+3 and S0+4. The
same-tag compare and bypass mux feed the adder's first stage in the cycle in which the read data
arrives, so each half's sum comes out exactly when the next operation on that half needs it. With
an empty forward queue ``fwd_valid`` is high in S0+5, which is P+7. The port timing of both
partitions is tabled in the interface specification.

Spine pipeline
--------------

A partial in its ``fwdN`` port register in cycle 0 is in the input buffer from cycle 1 and starts
in cycle 2 or 3, whichever is phase A. The egress reads the meta word and values 0 to 3 in phase B
and values 4 to 7 in phase A, and the round clear is written in phase A. A round closes in stage 3
of its last operation. Egress then starts at the next phase A if a result credit is held and no
drop's done message waits, and ``res_valid`` is high 8 cycles after the closing operation started.
That is 10 or 11 cycles after the last partial was in its port register.

Done message timing
-------------------

Let s be the cycle in which a result is in the spine's output register. The done messages to every
leaf in AL leave the spine in s, so each is in its leaf's input register in s+1 (d), the cycle in
which the result is on the pins. The leaf holds one pending done message and writes it into
``u_meta`` in d+1 or d+2. It also clears the copies of the tag's meta word that are already in its
pipeline, so every flit registered in d or later sees the cleared round. A legal sender puts its
next contribution on the pins in s+2 at the earliest, and that flit is registered in the leaf in
s+4, three cycles after d.

Throughput
----------

A leaf takes at most one flit every two cycles, so each leaf can accept 500 flits per 1,000 cycles.
The spine merges one partial every two cycles, which also sets a limit. With every mask holding all
sixteen ports, each partial carries four flits and both limits are 2,000 ingress flits per 1,000
cycles, so the spine runs at full occupancy. With k ports of each leaf in the masks, the spine
limits ingress to 500k flits per 1,000 cycles (1,000 with two ports per leaf), and the block
sustains that rate. Mask writes take arbitration slots and lower the rate slightly. The workload run
measures the steady-state rate with sixteen-port masks, with a goal of at least 1,980.

Lanes
=====

``LANES`` is a parameter of the leaf and the spine, and is built at 4. A flit takes 8/``LANES``
cycles of the tag loop, and the throughput target is 500 x ``LANES`` flits per 1,000 cycles.

- The leaf also builds at 2 lanes. The first synthesis gave 18,360 logic cells at 2 against 23,717
  at 4 (runs/01_first_synthesis.rst). At 2 lanes, however, ``fwd_valid`` comes 9 cycles after the
  input register, over the leaf budget of 7.
- The spine is built for 4 lanes only, and its elaboration stops at any other value.

A change to 2 lanes would need spine work and a new latency budget, so it stays open. Eight lanes
are excluded for two reasons. A flit every cycle needs the FP32 add loop, with its bypass mux, to
close in one cycle, which does not fit in the 27 or so fan-out-of-four delays that a cycle holds at
SS. It would also keep every SRAM port busy in every cycle, leaving no slot for mask writes, done
writes and egress reads.

Protocol model
==============

The round and credit protocol and the leaf pipeline are model-checked in Murphi (``make model``),
and its findings are listed here.

Model findings
--------------

The models and their runs are described in doc/protocol_model.rst. Two counterexamples came up,
and both are now rules of this specification.

- The done message must land before any contribution that answers its result. The spine sends it
  in the cycle in which the result leaves the spine, so it reaches the leaf's port register in the
  cycle of the result at the pins, and the earliest legal next flit reaches the leaf's input
  register three cycles later.
  The ``model_cases`` run sends each tag's next contribution as early as the rules allow.
- A result that the consumer holds across a core reset answers no contribution. Senders count no
  result that the consumer received before ``core_ready`` fell. The held result still fills a
  consumer slot, so the consumer returns one credit per empty slot when ``core_ready`` rises.

The models also settled these rules for software and senders.

- A tag is idle when nothing of it is in the block or downstream and no sender waits for its result.
  Ports are added only to an idle tag.
- Removing a port releases its sender. A contribution of that port already in flight is either
  summed, with the port in ``res_mask``, or dropped and counted, and it gets no result of its own.
  Software adds the port again only after such a contribution has been dropped or delivered. A
  partial that the spine drops is counted a few cycles before its done message clears the leaf's
  round, so the round is clear before a counter read that returns the count has completed.
- An added port sends only after the AHB write of the new mask has completed. Every partition has
  taken the write by then, ahead of any later flit, because the crossing returns its acknowledge
  only after the spine and every leaf have taken it.
- The spine's late-partial drop and the leaf's forwarded flag are never reached while senders and
  software keep these rules. Both stay as guards against software that adds ports to a busy tag.
- The pipeline model holds two partials in the leaf's forward register and queue. It shows that
  three would never hold the arbiter back while forward credits are available, and two can when
  the two operations ahead both forward. The built leaf has a queue of two entries behind its output
  register, so it holds three, and its take rule (under flow control) counts every operation as
  one that may forward.

Floorplan
=========

The die is 394.416 x 185.76 um, with the long south edge taking the ingress. The partitions stand in
one row between a south band and a north band, west to east ``u_leaf0``, ``u_leaf1``, ``u_spine``,
``u_leaf2``, ``u_leaf3``, so that leaves 1 and 2 reach the spine across one channel. Leaves 2 and 3
are mirrored (MY), so that every leaf's forward pins face the spine. The figures in this section are
those of the placement run (runs/06_placement.rst).

Partition size
--------------

Each partition's height is fixed by the die plan. The leaves take the full height between the bands
(153.36 um) and the spine is shorter (118.8 um), which leaves room below it for the monitor and the
top's configuration logic. The core is inset 0.432 um from the sides and 0.54 um (two rows) from the
north and south edges, so the outer rails stay inside the outline. Utilization is the synthesized
standard-cell area plus the five macros' area over the core area. The width follows from the area at
the starting utilization u (leaf 54%, spine 52%):

  width = (cell area + macro area) / (u x (height - 1.08 um)) + 0.864 um, rounded up to 0.432 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cell area (um2)
     - Macro area (um2)
     - Core height (um)
     - Width (um)
     - Outline (um)
     - Start utilization
   * - ``cre_leaf``
     - 3,535.2
     - 1,404.5
     - 152.28
     - 60.94
     - 61.344 x 153.36
     - 53.63%
   * - ``cre_spine``
     - 3,896.3
     - 1,404.5
     - 117.72
     - 87.46
     - 87.696 x 118.8
     - 51.86%

For the leaf, 4,939.7 um2 / (0.54 x 152.28 um) gives 60.07 um of core and 60.94 um of outline, which
rounds up to 142 x 0.432 = 61.344 um. For the spine, 5,300.8 um2 / (0.52 x 117.72 um) gives 86.59 um
of core and 87.46 um of outline, which rounds up to 203 x 0.432 = 87.696 um.

The first cut was 358.128 um wide, with leaves of 55.296 um and a spine of 78.192 um sized from the
architecture's estimates (22,000 and 24,000 cells at 0.162 um2 each, macros added at their halo
area of 376 um2). The partitions came out with more cells than estimated: 24,758 logic cells and
3,264 buffers in the leaf, 27,730 and 2,962 in the spine. The cells are smaller than the first cut
assumed, so the cell area stays within about 1% of its allowance (3,535 against 3,564 um2 in the
leaf, 3,896 against 3,852 um2 in the spine). Most of the growth comes from the accounting. The flow
counts the macros at the starting utilization where the first cut added them at their halo area,
and it keeps the core inset. The leaf grew by 6.048 um and the spine by 9.504 um, and the die grew
to 394.416 um.

Grid rules
----------

Partition x origins and widths are multiples of 0.432 um, the common multiple of the 36, 48 and 54
nm grids (M3, M4 and M5 pitches and the site). Heights and y origins are multiples of 2.16 um (eight
rows and 45 M4 tracks). Both y origins (17.28 and 51.84 um) are also multiples of 8.64 um, the common
multiple of 2.16 um and the M6 pitch. One master therefore lands on the site, row and M4 grids
whether it is mirrored or not.

Mirroring does not keep the vertical tracks. The M3 and M5 tracks sit a quarter pitch from the
origin (9 nm on 36 nm for M3), and a mirror about a 0.432 um outline turns that into three quarters.
The M3 pins of ``u_leaf2`` and ``u_leaf3``, including all their ingress pins, would therefore land
half a track pitch off the top's tracks, where the top's router found no access to some of them. The
two mirrored leaves are placed 18 nm east of the 0.432 um grid, which brings every M3 pin back onto a
top track. The leaf has no signal pin on M5, whose offset this shift does not repair. The top's
ingress pins stand straight under the leaf pins and move with them.

Die
---

The die height is the south band (17.28 um), the leaf (153.36 um) and the north band (15.12 um),
185.76 um in all. The south band was first cut at 8.64 um. There the ingress registers, their
output inverters and the hold cells of the ingress inputs filled some 60% of the band under leaves
0 and 1 after the top's clock tree, spilled into the channels' mouths, and asked for twice the
band's horizontal tracks at global route; the band was doubled (runs/13_top_corridors.rst). The
partitions' own floorplans read only the difference of the two y origins, which is unchanged, so
flow/plan.mk keeps the first cut and the top's configuration sets its own heights. The die width is the west strip, four leaves, the spine, four channels and the
east strip:

  10.368 + 4 x 61.344 + 87.696 + 4 x 11.664 + 4.32 = 394.416 um,

a ratio of 2.12 to 1. Channels are 11.664 um (27 x 0.432 um), the largest width on the grid within
the 12 um limit. The west strip (24 x 0.432 um) holds the AHB slave and the test pins, and the east
strip (10 x 0.432 um) only the top's rails and taps. The top's core is inset like a partition's.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation or contents
   * - West strip
     - 0 to 10.368
     - full height
     - AHB slave, fabric side of the crossing, test pins
   * - South band
     - 10.368 to 390.096
     - 0 to 17.28
     - ingress registers under their leaves
   * - ``u_leaf0``
     - 10.368 to 71.712
     - 17.28 to 170.64
     - R0
   * - ``u_leaf1``
     - 83.376 to 144.72
     - 17.28 to 170.64
     - R0
   * - ``u_spine``
     - 156.384 to 244.08
     - 51.84 to 170.64
     - R0
   * - ``u_leaf2``
     - 255.744 to 317.088
     - 17.28 to 170.64
     - MY
   * - ``u_leaf3``
     - 328.752 to 390.096
     - 17.28 to 170.64
     - MY
   * - Under the spine
     - 156.384 to 244.08
     - 17.28 to 51.84
     - configuration, counters, core side of the crossing
   * - Monitor keep-out
     - 190.08 to 215.08
     - 21.6 to 46.6
     - nothing placed or routed below M8
   * - North band
     - 10.368 to 390.096
     - 170.64 to 185.76
     - egress and credit registers, forward buses of leaves 0 and 3
   * - East strip
     - 390.096 to 394.416
     - full height
     - rails and taps
   * - Die
     - 0 to 394.416
     - 0 to 185.76
     -

The monitor keep-out is fixed by the die's thermal plan, at its hottest spot, in the lower half and
east of the die's centre. It is a placement blockage with obstructions on M1 to M7, and the top's
rows are cut 1.08 um around it, because tap cells are not kept out by a blockage and a rail that
touches the obstructions is dropped. It lies 5.24 um below the spine and clear of every forward
bus.

Forward buses and channels
--------------------------

Each forward bus has 284 wires: 275 from the leaf (valid, tag, count, ports, data) and 9 back
(credit, done valid, done tag). Leaf 1's bus crosses the channel beside the spine on M4 and M6
straight into the spine's west edge at the same height, and leaf 2's into its east edge. Leaf 0's
bus leaves into the channel between leaves 0 and 1, runs up it to the north band, east along the
band above leaf 1, and into the west part of the spine's north edge. Leaf 3's bus mirrors this into
the east part. The top routes only M7 over a partition, and M7 is vertical, so the north band is the
only horizontal path past a leaf.

A channel has 324 M3, 243 M5 and 182 M7 vertical tracks, so leaf 0's bus uses 38% of them. The north
band is 15.12 um high, with 315 M4 and 236 M6 tracks, of which leaf 0's bus uses 52%. M2 there is
left to the registers in the band.

The top's free area is a set of rectangles: the south and north bands, the west and east strips,
the four channels, and the space under the spine. A net whose pins lie on both sides of a partition
has no legal route inside its bounding box, and the global router, which searches near that box,
left such nets across the partitions (runs/12_top_trial.rst). flow/scripts/corridors.tcl therefore
finds every top net whose bounding box overlaps a partition, takes the shortest path through the rectangles from its driver's rectangle to each
load's, and puts a BUFx8 repeater at each junction on the way, so that every part of the net lies
inside one rectangle and at most reaches across a junction. A repeater stands in a band where one
side is a band, else in the channel: the side whose long edge the junction is. The flow calls it
after global placement, before and after the placement repair, after the clock tree's repairs and
before each global route. The forward buses of leaves 0 and 3 thus take one repeater a wire where
their channel meets the north band.

Inside a partition
------------------

The macros (8.36 x 33.6 um) stand in two columns at a vertical pitch of 34.56 um (a 0.96 um gap, a
whole number of M4 tracks). Their pins are all on one edge (M4), so the west column (``u_meta``,
``u_sum0``, ``u_sum2`` from bottom to top) is MY and the east column (``u_sum1``, ``u_sum3``) R0,
and both face the lane between them, which holds the tag loop and the adders. ``u_sum1`` and
``u_sum3`` stand level with ``u_sum0`` and ``u_sum2``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Column x (um)
     - Macro y (um)
     - Placement
   * - ``cre_leaf``
     - 0.432 and 52.552
     - 50.064, 84.624, 119.184
     - columns flush with the west, east and north core edges, ingress FIFOs in the band below
   * - ``cre_spine``
     - 23.808 and 55.528
     - 0.576, 35.136, 69.696
     - columns a third of the spare width in from each side, flush with the south edge, input
       buffers beside them and egress above

Tap cells are inserted at the floorplan every 25 um, and rows stop 2 um short of every macro.

Pin plan
========

Partition pins are placed in the master's own orientation. Pins on vertical layers go on M3 and M5,
and on horizontal layers on M4 and M6.

.. list-table:: Leaf pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and placement
   * - South
     - ingress, 141 pins per local port
     - M3 at 0.108 um (three tracks), each port centred in its own quarter of the edge, local port 0
       at the west
   * - East, spine side
     - forward group, 284 pins
     - M4 at 0.096 um, from 1.932 um above the column base (y 51.996 to 79.164 um)
   * - East, below the forward group
     - ``cfg_``, ``err_event``, ``core_rst_n``
     - in order, y 2.0 to 48.06 um
   * - North, between the columns
     - ``ing_credit``, ``core_clk``, ``core_ready``
     - in order
   * - West, below the column
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in order, y 2.0 to 48.06 um

A mirrored leaf keeps global port order from west to east on its south edge, and its forward group
faces the spine.

.. list-table:: Spine pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and placement
   * - West
     - ``fwd1_`` group, 277 pins
     - M4 at 0.096 um at the height of leaf 1's pins (y 17.436 um in the spine, 60.636 um in the die)
   * - East
     - ``fwd2_`` group
     - as the west edge, at the height of leaf 2's pins
   * - North
     - ``fwd0_`` group, then ``res_``, ``res_credit``, ``core_ready``, ``core_clk``,
       ``fwd_done_tag``, then ``fwd3_`` group
     - west to east, the edge shared in proportion to the pin counts (split at 37.7% and 62.3%)
   * - South, between the columns
     - ``cfg_``, ``err_event``, ``core_rst_n``, test and scan
     - in order

``fwd_done_tag`` is shared by the four leaves, so it leaves with the result and not with a
forward group.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and placement
   * - South
     - ``ing_valid``, ``ing_tag``, ``ing_count``, ``ing_data`` (2,256 pins)
     - M3, each pin straight under the leaf pin that it feeds through its port register, so port 0
       is at the west
   * - North, above leaves 0 and 1
     - ``ing_credit[7:0]``
     - in order
   * - North, above the spine
     - ``res_valid``, ``res_tag``, ``res_count``, ``res_mask``, ``res_order``, ``res_data[63:0]``
       west of the centre, then ``core_rst_n``, ``core_clk``, ``core_ready``, ``res_credit``
       within 1 um of the centre, then ``res_data[127:64]``
     - M5 and M7
   * - North, above leaves 2 and 3
     - ``ing_credit[15:8]``
     - in order
   * - West
     - ``fab_clk``, ``fab_rst_n`` and the AHB-Lite pins (y 20 to 137.12 um), ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` (y 2 to 18 um)
     - M4 and M6
   * - East
     - none
     -

Power grid
==========

Partitions route M1 to M6. Their standard cells use M1 and M2 rails, with M5 straps (0.12 um) and M6
straps (0.288 um) in VDD and VSS pairs, the M5 pairs at 2.7 um pitch (10 rows) and the M6 pairs at
5.4 um (20 rows). The M6 straps are the partition's supply pins. The macros' M4 supply stripes
connect to the M5 straps that cross them.

The top uses the same rails and straps for its own cells in the bands, channels and strips, with
its M5 pairs at 5.4 um pitch. Above them it has M7 straps (0.544 um) at 10.8 um pitch and a mesh of
M8 and M9 straps, 1.6 um wide, in VSS and VDD pairs at 10 um pitch. The M9 straps are the top's
supply pins. Over each partition the M7 straps are four times as dense (2.7 um pitch); they land
on the partition's M6 pins and rise to M8. Vias above M6 use a wider
cut pitch (0.078 um for M6 to M7 and M7 to M8, 0.114 um for M8 to M9), because the default via
arrays break the via spacing rules.

The plan's power density was about 1.4 W/mm2, or about 98 mW over the die (155 mA at 0.63 V),
with 1.2 mW for each SRAM macro. The top is to be fed from bumps on M9 at about 40 um pitch,
each bump modelled as feed points along the straps under its pad. The static IR drop limit of
3% per rail is shared out between the levels, since their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop allowed at 0.63 V
     - Line-model estimate
   * - Each partition
     - 0.5%
     - 3.15 mV
     - under 0.5 mV
   * - Top
     - 2.5%
     - 15.75 mV
     - about 5 mV

The estimates treat each strap as a line with uniform load, fed at both ends. For the top that is
an M9 strap with 60 um between the pads of one net, and the load per strap width is 16% above the
first cut's 1.0 um straps at 10.8 um pitch. For a partition it is an M6 strap fed by the M7 straps
every 10.8 um (the first cut's spacing; they are 5.4 um apart now), plus the rails between M5
straps.

Sign-off figures at SS, 0.63 V and 100 C, each from a whole ``signoff run`` of the level
(partitions runs/27, top runs/28): power by its ``power`` check, on the workload run with
1.2 mW added for each register file and each partition counted at the top with its own run's
figure; drop by its ``ir`` check, worse rail, in percent of 0.63 V. A partition is fed over its
M6 supply pins. The top is fed from bumps: 16 um pads on a 40 um array, nine columns centred on
the die and five rows about its middle, VDD and VSS alternating, each pad as a point every 1 um
along the M9 strap of its net under it (signoff/cre_top.bumps.toml, written from the routed top
by scripts/top_grid_probe.tcl).

.. list-table::
   :header-rows: 1

   * - Level
     - Power (``power``)
     - Drop (``ir``)
     - Share
   * - ``cre_leaf``, ``cre_leaf_production``
     - 41.78 mW, 41.81 mW
     - 0.452% (VSS, 2.85 mV), both
     - 0.5%
   * - ``cre_spine``, ``cre_spine_production``
     - 44.84 mW, 44.87 mW
     - 0.410% (VDD, 2.59 mV), both
     - 0.5%
   * - ``cre_top``, ``cre_top_production``
     - 214.65 mW, 214.84 mW
     - 1.905%, 1.906% (VSS, 12.0 mV)
     - 2.5%

The power is over twice the plan's: each register file draws about 5.5 mW on the workload (the
leaf's power/instances.tsv), and the die about 2.9 W/mm2. The top's worst VSS node is the
spine's supply terminal, where the analyzer joins the spine's current to its straps; its worst
VDD node, 1.65% (10.4 mV), is leaf 2's. scripts/check_ir_split.py adds each rail's worst
partition drop to the top's from the sign-off reports: 2.357% of 0.63 V on VSS and 2.101% on VDD (production 2.358%), against 3%.
scripts/check_top_ir.py measures the top's drop again with OpenROAD's analyzer alone and a
second model of the partitions' contacts, with the grid fed at every M9 node, a lighter supply
model than the bumps of ``ir``.

With the earlier grid, M8 and M9 straps in pairs at 20 um and the M7 over the partitions at
5.4 um, the routed top read 4.485% on VDD (28.3 mV) fed from the same kind of bump array, and
2.342% fed over its M9 straps whole: between bumps 40 to 80 um apart, the mesh carried the
current too far (runs/27). Studies of the rebuilt grid read 2.338% with the mesh at 10 um and
1.905% with the partitions' M7 at 2.7 um as well, which the flow now lays out (runs/28).

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - everything but the AHB slave
   * - ``fab_clk``
     - 4.0 ns
     - AHB slave and the fabric side of the crossing

The two clocks are asynchronous. ``core_clk`` enters at the north edge above the spine's centre,
which is nearly equidistant from the leaf pairs. Every partition's clock pin is on its north edge.
The partitions get a branch of their own in the north band: a BUFx12 at the clock pin feeds one
buffer over each pair of leaves and one over the spine, each through one buffer on the way, so
every partition pin is three buffers from the port. The top's own registers and clock gates are
grouped by the free rectangle that holds them (south band, north band, channels, strips, under the
spine), and each group gets a BUFx12 tap at its centre. The trunk from the port buffer to the taps
takes BUFx12 repeaters at the junctions of the rectangles, as the signal nets do, and the tree
builder then builds a tree below each tap and each clock gate, inside its rectangle. A tree built
over all the top's registers at once put its branches across the partitions, and with the
partitions' pins among its sinks it balanced the clock gates against the pins and left 390 ps of
skew among the top's registers. Each partition builds its own tree from its pin, and its view gives
the mean arrival at its registers. BUFx4 delay buffers ahead of a partition's pin or a tap then
bring every group (a partition's registers, or a tap's) to within about half a buffer (12 ps) of
the latest group's mean arrival at SS, so that every boundary is timed from the mean clock arrival
on both sides. ``fab_clk`` enters on the west edge and serves only the west strip.

Clock gates are ``ICGx1`` cells behind ``cre_clock_gate``, with the test enable driven by
``scan_en``. The macros' clock pins hang on the register tree, not at its root, so that they see
the flops' arrival.

Crossing paths between the clocks are asynchronous and are not timed as synchronous paths. Each is
instead bounded by a datapath-only maximum delay of 1.0 ns, with no hold check, in every mode. The
request and read data are held stable for at least two destination cycles before they are sampled,
so a skew below one core period keeps them settled when the synchronized control arrives.
``core_rst_n`` gets the same bound to the first synchronizer flop, because it is asynchronous at the
pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 1.0 ns and 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

In test modes both clocks come from the tester in phase, and the synchronizers bypass. The tester
pulses exactly one clock in each capture cycle, never ``core_clk`` and ``fab_clk`` together. No
capture cycle therefore launches on one clock and captures on the other, which is why the crossing
exception above also holds in ``shift`` and ``capture``. ``test_mode`` reaches no logic inside the
partitions, so their constraints hold only ``scan_en`` by case analysis.

We use full scan with muxed scan flops. Chains are stitched by location after global placement, and
each chain runs in the direction that ends nearer its ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains (flops each)
   * - ``cre_leaf``
     - 4 x 1,199
   * - ``cre_spine``
     - 3 x 1,391 and 1 x 1,389
   * - ``cre_top``
     - 4 x 669 on ``core_clk``, 1 x 53 on ``fab_clk``

Each partition's chain ends go straight to their own top pins, so no chain crosses a level. No chain
mixes clock domains or ends on a synchronizer's first stage. Chains are stitched flop to flop with
no lockup latch, and hold buffers meet shift hold where a chain crosses from one tree to another.

Timing targets and budgets
==========================

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Corners
     - setup at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV
   * - ``core_clk`` uncertainty
     - setup 28 ps, hold 5 ps (10 ps after the ECO)
   * - ``fab_clk`` uncertainty
     - setup 120 ps, hold 5 ps
   * - Ingress inputs (``ing_``)
     - 425 ps input delay
   * - Result and credit outputs (``res_``, ``ing_credit``, ``core_ready``)
     - 470 ps output delay
   * - AHB-Lite ports and ``fab_rst_n``
     - 1.6 ns input and output delay
   * - Partition ports
     - 600 ps input and output delay in ``func``, 6 ns in ``shift`` and ``capture``; forward bus
       minimum 40 ps (leaf output -40 ps, spine input 40 ps), other minimums 0
   * - Top ports in ``shift`` and ``capture``
     - 3 ns input and output delay
   * - Top scan ports in ``func``
     - 10% of their clock's period (100 ps on ``core_clk``, 400 ps on ``fab_clk``)
   * - ``core_rst_n`` at the top
     - input delay 0 and a datapath-only maximum delay of 1.0 ns to the first synchronizer flop, no
       hold check
   * - Max transition
     - data 120 ps (90 ps after the ECO), clock 70 ps
   * - Threshold voltage
     - SLVT at most 35% of cells
   * - Hold buffers
     - under 8% of cell area in each partition after the ECO

Port delays count from the mean clock arrival at the port registers. Every partition port is a flop
with no logic between it and the pin. A path between partitions has three parts: the launching
partition from its flop to its pin, the top's wire, and the capturing partition from its pin to its
flop. We give each partition side about 40% of the cycle (400 ps,
including its share of uncertainty) and the top's wire 20% (200 ps). Each partition's constraints
therefore carry 600 ps of input and output delay.

Hold is split across the forward buses in the same way. A leaf holds its forward bus for at least
40 ps after its mean clock arrival (an output delay minimum of -40 ps), and the spine takes 40 ps as
the earliest change at its forward inputs. With a minimum of 0 on both sides, hold repair put up to
three delay cells on each of the spine's 1,100 forward inputs, which cost over 100 ps of setup each
at SS. Every other partition port keeps a minimum of 0. The longest top wire is a leaf 0 or leaf 3
forward bus of about 200 um, which the top buffers in the channels and the north band. The scan
ports carry no data in ``func`` (``scan_en`` is 0), so outside the top they take only 10% of the
cycle and the long wires from the west edge to the partitions' chain ends take the rest.

At SS a fan-out-of-four delay is about 30 ps, so a cycle holds about 27 of them after flop,
uncertainty and OCV. The two-cycle add loop must hold a full FP32 add and the bypass mux. The SRAM's
read data arrives about 240 ps after the edge at SS with the derate, so only a short mux may stand
between it and a flop or the adder's first stage.

The ``fakeregfile_128x64`` has only a typical view. Its arcs carry a 10% derate (late at SS, early
at FF), and every figure that rests on them is an estimate.

Hold is budgeted from the start. Every macro input needs 50 ps of hold against about 40 ps of
clock-to-output at FF. The sum macros' write masks are tied, HB delay cells are allowed, and each
partition's hold-buffer area is tracked from the first clock tree.

Design revisions
================

Two revisions are delivered. Engineering samples tape out from the frozen netlist without the ECO.
Production takes one hold and slew ECO, which silicon correlation from the previous stepping asks
for: hold uncertainty rises to 10 ps and the data transition limit falls to 90 ps. The ECO is a
script for the leaf master, one for the spine and one for the top, each run on its routed database.
The clock tree, flops and macros stay frozen, at most 4% of instances per partition are added or
resized, and setup stays met in every mode. Each revision is handed over with its GDS, netlists,
constraints, timing abstracts and pin orders.

The first revision's RTL, constraints and flow stay as they are, and make rebuilds its
databases under build/LEVEL. The production revision is built from them under
build/production/LEVEL (``make production-LEVEL``, eco/eco.mk):

- eco/LEVEL.sdc sources the first revision's constraints unchanged and sets 10 ps of hold
  uncertainty and a data transition limit of 90 ps; the clock limit stays 70 ps.
- eco/production.tcl works on a copy of the first revision's routed database and extraction
  (5_9_start in the production folder). It marks the clock nets dont_touch and bars register
  cells from resizing, then runs three routed rounds with the first revision's ECO procedures
  (flow/scripts/routed_eco.tcl). In the first, data pins over 85 ps get the slew repair and
  hold misses under the new uncertainty the hold repair. After extraction, the second repairs
  what is left, with an SLVT swap where setup misses. After a second extraction, each net with
  a pin still over 87 ps gets a repeater half-way between its driver and its slow pins, since
  the slew repair judges the router's estimate and leaves long extracted wires as they are.
  The slew repair aims 10% under the limit in the leaf and 3.3% in the spine and the top, where
  10% added too many buffers for the 4%. At the top the partitions' clock
  pins carry the views' 12 ps on top of the 10 ps. The script counts added and resized
  instances against the 4% and stops if a register, macro or clock cell changed master, place
  or clock connection.
- The partitions' production views are written as the first revision's are, one corner a
  session, and the production top reads them.
- signoff/LEVEL_production.toml signs each level off under the same locked limits, with a
  [frozen] table against the first revision's database (logic, clock tree, ports, pins and pin
  order, outline) and a goal that holds the added and resized instances to 4%.
  ``make signoff-production`` runs the lot with the project's own checks.

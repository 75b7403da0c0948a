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
     - Placed cells (estimate)
     - Macros
   * - ``cre_top``
     - one
     - 8,000 of its own
     - none
   * - ``cre_leaf``
     - ``u_leaf0`` to ``u_leaf3``
     - 22,000 each
     - 5
   * - ``cre_spine``
     - ``u_spine``
     - 24,000
     - 5

Each partition is hardened once and placed as a macro. The four leaves are one master, and a leaf
learns nothing of its position. Leaves 2 and 3 are placed mirrored, and the top's wiring alone maps
their ports. Every port, bus field and register is listed in the interface specification
(doc/interface.rst), together with the outcome wherever two requests meet.

Data flow
=========

A flit enters the top's ingress register, where the top checks that its sender held a credit. It
then passes to the leaf's four-entry FIFO for that port. The leaf arbiter takes one operation every
two cycles. It reads the tag's meta word and sums, adds the flit's eight values in four FP32 lanes
(values 0 to 3 in one cycle, 4 to 7 in the next) and writes the sums back. When every port of the
leaf's share of the mask has arrived, the leaf forwards the partial sum to the spine, using one of
the two forwarding credits that the spine keeps for it.

The spine has a two-entry input buffer per leaf and runs the same tag loop on partials. When every
participating leaf has arrived, the tag joins the egress queue. The egress engine reads the sums in
the read slots that the tag loop leaves free, rounds them to BF16 and sends the result when it holds
a result credit. In the same cycle it tells each contributing leaf that the round is finished, so
the leaf can start the tag's next round.

Each partition has five ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, bit write mask)
behind the wrapper ``cre_sram_128x64``. ``u_sum0`` and ``u_sum1`` hold values 0 to 3 of each tag,
``u_sum2`` and ``u_sum3`` values 4 to 7, and ``u_meta`` the round state. Each read and write port is
used by the tag loop in alternate cycles. The free write slot of ``u_meta`` takes done messages and
round clears, and the spine's free read slots take the egress reads.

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
  ``fwdN_credit`` pulse per freed entry. A leaf holds partials in a small forward queue, and its
  arbiter takes no operation that could forward while that queue could overflow. The ports then
  see their credits slow down.
- Result egress. The spine's result credit count resets to 0 and counts to 255, so the consumer has
  at most 255 slots. One result leaves per credit. The spine keeps completed sums in its table and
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

The spine keeps, per tag, the mask M (16 bits), the arrived leaves AL (4), the ports P (16, the union
of the merged ``fwd_ports`` in global order), the count (9), the merge order with the number merged,
and a state (IDLE, OPEN or DONE). L(M) is the set of leaves with any bit in M. A partial from leaf n,
in arbitration order, is handled as follows:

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
the tag's round fields (IDLE). Done messages for dropped partials wait in a small queue, and the
merge arbiter takes no partial while that queue could overflow. The done channel
(``fwd_done_valid``, ``fwd_done_tag``) is busy in at most one of any two consecutive cycles, and an
egress done has priority. A leaf therefore needs only a one-entry register to write each done
message in its next free write slot.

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
to the five partitions in one cycle, each with its own slice, and each partition applies it in its
next arbitration slot.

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
initial credits on every port. The interface specification gives both edges' timing at the pins. The fabric side sees ``core_ready`` low through its
synchronizer and answers ERROR, and a transfer that is waiting for the acknowledge when it sees
``core_ready`` fall ends with ERROR.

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
which the last contribution's ``ing_valid`` is high at the pins. The budget is set out by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle at most
   * - Last contribution at the pins
     - 0
   * - Top ingress register, credit check
     - 1
   * - Leaf port register
     - 2
   * - Leaf output register (``fwd_valid``), leaf budget 7 cycles
     - 9
   * - Spine port register
     - 10
   * - Spine output register (``res_valid``), spine budget 11 cycles
     - 21
   * - Top result register, at the pins
     - 22

In the leaf the flit enters the FIFO at the end of cycle 2 and can be taken in cycle 3, or 4 when it
meets the other phase of the two-cycle slot. The meta word and values 0 to 3 are read at the end of
the take cycle, values 4 to 7 one cycle later. The same-tag compare and bypass mux feed the adder's
first stage in the cycle in which the read data arrives, so each half's sum comes out exactly when
the next operation on that half needs it. The forward register is loaded with the second half's sum,
bypassing the forward queue when it is empty. The spine repeats this and then reads the sums for
egress in its free read slots and rounds them into its output register. The two cycles left between
22 and the bound of 24 are kept as margin.

Done message timing
-------------------

Let s be the cycle in which a result is in the spine's output register. It is on the pins in s+1,
and a legal sender can put its next contribution for the tag on the pins no earlier than s+2. That
flit is eligible at the leaf in s+5 at the earliest, and its meta read is registered at the end of
that cycle. The done message leaves the spine in s, is in the leaf's port register in s+1, and is
written into ``u_meta`` at the end of s+1 or s+2, whichever is the free write slot. The clear lands
three edges before the earliest read, so the done path has two cycles of slack.

Throughput
----------

A leaf takes one flit every two cycles, so each leaf can accept 500 flits per 1,000 cycles. The
spine merges one partial every two cycles, which also sets a limit. With every mask holding all
sixteen ports, each partial carries four flits and both limits are 2,000 ingress flits per 1,000
cycles, so the spine runs at full occupancy. With k ports of each leaf in the masks, the spine
limits ingress to 500k flits per 1,000 cycles (1,000 with two ports per leaf). Mask writes take
arbitration slots and lower the rate slightly. The workload run measures the steady-state rate with
sixteen-port masks, with a goal of at least 1,980.

Lanes
=====

``LANES`` is a parameter of the leaf and the spine, and is 4. A flit takes 8/``LANES`` cycles, and
the throughput target is 500 x ``LANES`` flits per 1,000 cycles. The RTL supports 2 and 4. At 2 a
flit takes four cycles and the rate halves. Eight lanes are excluded for two reasons. A flit every
cycle needs the FP32 add loop, with its bypass mux, to close in one cycle, which does not fit in the
27 or so fan-out-of-four delays that a cycle holds at SS. It would also keep every SRAM port busy in
every cycle, leaving no slot for mask writes, done writes and egress reads. The cell counts of the
trial synthesis at each supported value are recorded in runs/, and ``LANES`` moves to 2 only if 4
is further from the estimates.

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
  cycle of the result at the pins, and the earliest legal next flit is taken three cycles later.
  The ``model_cases`` run sends each tag's next contribution as early as the rules allow.
- A result that the consumer holds across a core reset answers no contribution. Senders count no
  result that the consumer received before ``core_ready`` fell. The held result still fills a
  consumer slot, so the consumer returns one credit per empty slot when ``core_ready`` rises.

The models also settled these rules for software and senders.

- A tag is idle when nothing of it is in the block or downstream and no sender waits for its result.
  Ports are added only to an idle tag.
- Removing a port releases its sender. A contribution of that port already in flight is either
  summed, with the port in ``res_mask``, or dropped and counted, and it gets no result of its own.
  Software adds the port again only after such a contribution has been dropped or delivered.
- An added port sends only after the AHB write of the new mask has completed. Every partition has
  applied the write by then, because the write pulse reaches the partitions before the crossing's
  acknowledge returns to the fabric side.
- The spine's late-partial drop and the leaf's forwarded flag are never reached while senders and
  software keep these rules. Both stay as guards against software that adds ports to a busy tag.
- The leaf's forward register and queue hold two partials. The pipeline model shows that three
  would never hold the arbiter back while forward credits are available, and two can when the two
  operations ahead both forward. With every mask of sixteen ports the spine limits throughput first,
  so two are kept.

Floorplan
=========

The die is a rectangle of about 2:1, with the long south edge taking the ingress. The partitions
stand in one row between a south band and a north band, west to east ``u_leaf0``, ``u_leaf1``,
``u_spine``, ``u_leaf2``, ``u_leaf3``, so that leaves 1 and 2 reach the spine across one channel.
Leaves 2 and 3 are mirrored (MY), so that every leaf's forward pins face the spine.

Grid rules
----------

Partition x origins and widths are multiples of 0.432 um, the common multiple of the 36, 48 and
54 nm grids. Heights and y origins are multiples of 2.16 um (eight rows and 45 M4 tracks). The first
cut also puts both y origins on multiples of 8.64 um, the common multiple of 2.16 um and the M6
pitch, so that M6 pins land on track.

The mirrored leaves are the exception in x. The M5 tracks sit a quarter pitch (12 nm) from the
origin, and mirroring turns that into three quarters. So a leaf of a width on the 0.432 um grid,
placed MY at an origin on that grid, has its south and north pins half an M5 pitch off the top's
tracks, and ASAP7 allows M5 wires only on track and only at fixed widths. The x origins of
``u_leaf2`` and ``u_leaf3`` are therefore a multiple of 0.432 um plus 0.216 um. That is still a whole
number of sites and M3 pitches, and it puts every M5 pin of the mirrored leaves on track.

Channels between partitions are 11.664 um (27 x 0.432 um), the largest width on the grid within the
12 um limit. The channel between the spine and ``u_leaf2`` takes the mirrored leaves' offset and is
11.88 um.

Partition size
--------------

Each partition's area is its standard-cell area divided by the starting utilization (leaf 54%,
spine 52%), plus five macros of 8.36 x 33.6 um with a 1.08 um halo (376 um2 each). Utilization here
is standard-cell area over the partition area outside the macros and halos. The leaves take the full
height between the bands, and the spine is shorter, which leaves room below it for the monitor and
the top's configuration logic. The width follows from the area and is rounded up to the grid.

For the first cut we take the architecture's sizes and check what they allow. A leaf of 55.296 x
153.36 um allows 3,564 um2 of standard cells at 54%, or 0.162 um2 for each of 22,000 cells. The
spine at 78.192 x 118.8 um allows 3,852 um2 at 52%, or 0.161 um2 for each of 24,000 cells. After
the trial synthesis we recompute each width from the synthesized cell area with scan, keeping
heights, bands and channels, and the die width follows. All figures below are the first cut and
are recomputed then.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Orientation or contents
   * - West strip
     - 0 to 9.936
     - full height
     - AHB slave, fabric side of the crossing, test pins
   * - South band
     - 9.936 to 356.184
     - 0 to 8.64
     - ingress registers under their leaves
   * - ``u_leaf0``
     - 9.936 to 65.232
     - 8.64 to 162.0
     - R0
   * - ``u_leaf1``
     - 76.896 to 132.192
     - 8.64 to 162.0
     - R0
   * - ``u_spine``
     - 143.856 to 222.048
     - 43.2 to 162.0
     - R0
   * - ``u_leaf2``
     - 233.928 to 289.224
     - 8.64 to 162.0
     - MY
   * - ``u_leaf3``
     - 300.888 to 356.184
     - 8.64 to 162.0
     - MY
   * - Under the spine
     - 143.856 to 222.048
     - 8.64 to 43.2
     - configuration, counters, core side of the crossing
   * - Monitor keep-out
     - 190 to 215
     - 12 to 37
     - nothing below M8
   * - North band
     - 9.936 to 356.184
     - 162.0 to 177.12
     - egress and credit registers, forward buses of leaves 0 and 3
   * - Die
     - 0 to 358.128
     - 0 to 177.12
     -

The monitor keep-out is fixed by the die's thermal plan, at its hottest spot. It blocks placement
and routing on M1 to M7 and stays clear of the spine and of every forward bus.

Forward buses and channels
--------------------------

Each forward bus has 284 wires: 275 from the leaf (valid, tag, count, ports, data) and 9 back
(credit, done valid, done tag). Leaf 1's bus crosses the channel beside the spine on M4 and M6 into
the lower part of the spine's west edge. Leaf 0's bus leaves into the channel between leaves 0 and
1, runs up it to the north band, east along the band above leaf 1, and down the channel beside the
spine into the upper part of the spine's west edge. Leaves 2 and 3 mirror this on the east side.
The top routes only M7 over a partition, and M7 is vertical, so the north band is the only
horizontal path past a leaf.

A channel has 324 M3, 243 M5 and 182 M7 vertical tracks, so leaf 0's bus uses 38% of them. The north
band is 15.12 um high, with 315 M4 and 236 M6 tracks, of which leaf 0's bus uses 52%. M2 there is
left to the registers in the band.

Inside a partition
------------------

The macros stand in two columns with a lane between them for the tag loop and the adders. The west
column (``u_meta``, ``u_sum0``, ``u_sum1``) is MY and the east column (``u_sum2``, ``u_sum3``) R0, so
the pins of both face the lane. The columns take the upper two thirds of the partition. In the leaf
the ingress FIFOs sit in the lower third near the ingress pins, and the forward queue and registers
between the east column and the spine side. In the spine the input buffers sit near the west and
east edges and the egress near the north edge.

Pin plan
========

The top's pins are placed by interface:

- Ingress enters the south edge in port order, port 0 at the west. Each leaf's four ports (564 pins)
  lie within the leaf's own x span, alternating between M5 and M7 at 0.192 um pitch on each layer,
  so the wires go straight up to their registers.
- ``core_clk`` and ``core_rst_n`` enter the north edge above the spine's centre. The result pins,
  ``res_credit`` and ``core_ready`` are on the north edge above the spine, and each port's
  ``ing_credit`` above its leaf.
- ``fab_clk``, ``fab_rst_n``, the AHB-Lite pins, ``test_mode``, ``scan_en``, ``scan_in`` and
  ``scan_out`` are on the west edge. The east edge has no pins.

A partition's pins are placed in the master's own orientation:

- The leaf's ingress pins are on its south edge (564 pins on M5 at 0.096 um pitch, 54.1 um in all),
  local port 0 at the west, so that a mirrored leaf keeps global port order from west to east.
- ``ing_credit`` and ``core_clk`` (at the centre) are on the leaf's north edge.
- The leaf's forward group is on its east edge, the spine side, on M4 and M6, with the
  configuration, error, ``core_ready``, reset and test pins below it.
- The spine takes the forward groups of leaves 0 and 1 on its west edge and of leaves 3 and 2 on its
  east edge, the outer leaf in the upper part.
- The result pins, ``res_credit``, ``fwd_done_tag`` (at the centre) and ``core_clk`` are on the
  spine's north edge, and its configuration, error, ``core_ready``, reset and test pins on its south
  edge.

Power grid
==========

Partitions route M1 to M6. Their standard cells use M1 and M2 rails, with M5 straps (0.12 um) and M6
straps (0.288 um), each VDD and VSS pair at 5.4 um pitch. The M6 straps are the partition's supply
pins. The macros' M4 supply pins connect to the M5 straps. The top uses the same cell grid in its
bands and strips. Over each partition it places M7 straps at 5.4 um to join the partition's M6 pins
to an M8 and M9 mesh of 1.0 um straps with each pair at 10.8 um pitch.

The power density is about 1.4 W/mm2, or about 89 mW over the die (141 mA at 0.63 V), with 1.2 mW for
each SRAM macro. The top is fed from bumps on M9 at about 40 um pitch, and each bump is modelled as
feed points along the straps under its pad. The static IR drop limit of 3% per rail is shared out
between the levels, since their drops add:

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
     - about 4 mV

The estimates treat each strap as a line with uniform load, fed at both ends. For the top that is
an M9 strap with 60 um between the pads of one net. For a partition it is an M6 strap fed by the M7
straps every 10.8 um, plus the rails between M5 straps. They show that the shares leave room for
current crowding at the feed points and local hot spots, and signoff's IR check at every level
decides.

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
which is nearly equidistant from the leaf pairs. The top's tree runs down the north band and the
channels to each partition's clock pin and to the top's own registers. Each partition builds its
own tree from its pin, and its timing abstract gives its insertion delay. The top balances its port
registers against the partitions' port registers, so that every boundary is timed from the mean
clock arrival at the port registers on both sides. ``fab_clk`` enters on the west edge and serves
only the west strip.

Clock gates are ``ICGx1`` cells behind ``cre_clock_gate``, with the test enable driven by
``scan_en``. The macros' clock pins hang on the register tree, not at its root, so that they see
the flops' arrival.

Crossing paths between the clocks are asynchronous and are not timed as synchronous paths. Each is
instead bounded by a datapath-only maximum delay of 1.0 ns. The request and read data are held
stable for at least two destination cycles before they are sampled, so a skew below one core
period keeps them settled when the synchronized control arrives. ``core_rst_n`` gets the same
bound to the first synchronizer flop, because it is asynchronous at the pin.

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

In test modes both clocks come from the tester in phase and are timed as one group, and the
synchronizers bypass. We use full scan with muxed scan flops. The leaf and the spine have four chains
each, and the top has four core chains and one fabric chain. Each partition's chain ends go straight
to their own top pins, so no chain crosses a level. No chain mixes clock domains or ends on a
synchronizer's first stage, and a lockup latch goes where a chain crosses from one tree to another.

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
     - 600 ps input and output delay
   * - Max transition
     - data 120 ps (90 ps after the ECO), clock 70 ps
   * - Threshold voltage
     - SLVT at most 35% of cells
   * - Hold buffers
     - under 8% of cell area in each partition after the ECO

Port delays count from the mean clock arrival at the port registers. Every partition port is a flop
with no logic between it and the pin. A path between partitions has three parts: the launching partition from its flop to its pin, the top's wire, and the capturing
partition from its pin to its flop. We give each partition side about 40% of the cycle (400 ps,
including its share of uncertainty) and the top's wire 20% (200 ps). Each partition's constraints
therefore carry 600 ps of input and output delay. The longest top wire is a leaf 0 or leaf 3
forward bus of about 175 um, which the top buffers in the channels and the north band.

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

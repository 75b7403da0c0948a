Protocol and pipeline models
============================

We check the round and credit protocol and the leaf's tag loop in Murphi before the tag-loop RTL is
written. There are two models in model/murphi/, both checked with Rumur. ``make model`` runs them
through model/murphi/run.sh, outside CI. The script generates C into build/model/, compiles it with
``-O2 -mcx16``, runs each verifier under a 300 s limit with four threads, and fails on any error,
deadlock, unreached cover or timeout. The models use the names of the specification (m, A, F, M, AL,
P, L(M)).

Protocol model
--------------

cre_protocol.m works on messages. Every step of a sender, a partition, the consumer or software is
one atomic rule, and rules interleave freely.

- Senders hold ingress credits and send a contribution for a tag only when the port is in the mask,
  and only after seeing the tag's previous result. One faulty sender may repeat a contribution once,
  between its leaf taking the first copy and the round's done message, which is the window in which
  the specification promises detection.
- Leaves keep, per tag, the mask slice, the arrived set, F and the partial sum. They have an ingress
  FIFO per port, a pending mask write that goes ahead of waiting flits, a forward queue, forward
  credits and done messages.
- The spine keeps M, AL, P, the sum and the state (IDLE, OPEN, DONE). It has an input buffer per leaf,
  the egress FIFO and the result credits.
- The consumer takes results in order, may stall at any point, and returns one credit per slot that
  it frees.
- Software writes any mask while no write is in flight. It adds ports only to an idle tag, that is one
  with nothing of it left in the block or downstream and no sender waiting. A removal marks the
  removed ports' outstanding contributions as cancelled, so they may be dropped.
- A core reset clears the block, zeroes the masks and the senders' credits and cancels every
  outstanding contribution. When ``core_ready`` rises, every port gets its initial credits and the
  consumer returns one credit per empty slot.

Data is abstract. A sum is the set of ports whose contributions it holds.

.. list-table:: Protocol model sizes
   :header-rows: 1

   * - Parameter
     - First size
     - Second size
   * - Tags
     - 1
     - 2
   * - Leaves x ports
     - 2 x 2
     - 2 x 1
   * - Ingress FIFO entries and sender credits per port
     - 2
     - 1
   * - Forward credits (spine input buffer per leaf)
     - 2
     - 2
   * - Leaf forward queue
     - 1
     - 1
   * - Consumer slots
     - 1
     - 1
   * - Masks
     - all 16
     - all 4
   * - States
     - 974,446
     - 2,946,098
   * - Run time
     - 25 s
     - 64 s

The first size is the smallest at which ports of one leaf and partials of two leaves collide. The
second size is made by run.sh from the same file. With two tags and one slot each, senders run out
of credits and a result waits for the consumer while the other tag's round goes on. Both sizes start
once with one core reset available and once without, because a reset reaches the quiet state from
anywhere and would hide a hung round from the liveness check.

.. list-table:: Protocol checks
   :header-rows: 1

   * - Check
     - How
   * - No credit pool overflows or goes negative
     - Range types on ingress, forward and result credits, plus a balance invariant for each pool
   * - No FIFO, queue or buffer overflows
     - Assertion at every push
   * - ``res_mask`` is exactly the set summed
     - Assertion when the result leaves the spine
   * - Each contribution is summed at most once
     - Assertion at every leaf add and spine merge
   * - No legal contribution is dropped
     - Every drop must hit a cancelled contribution or the faulty repeat
   * - A result is delivered once per round
     - Every contribution in a delivered result must have a waiting sender, and every waiting sender
       must be in it
   * - A port's contributions to a tag are in distinct rounds
     - A port sends only when nothing of its earlier contribution to the tag is left in the block
   * - Messages a state does not expect
     - Errors: a done message for a tag that has not forwarded, a second done for one partial, a late
       partial at the spine
   * - Deadlock and progress
     - Rumur's deadlock check, and the liveness property that the quiet state (no sender waiting,
       nothing in flight) stays reachable from every state

Thirteen covers confirm that the model reaches each drop path, a mask write that closes a round or
forwards a partial, a result that keeps a removed port's contribution, a result waiting for a credit
while another round is open, and a reset with a round open or with a result held downstream until
after ``core_ready`` rises.

The protocol model leaves out values, counts and merge order, the NO_CREDIT path and every other
faulty sender, the AHB crossing (a write is one message to each partition), the meta sweep, the exact
cycle timing, and the leaves and tags beyond its size.

Leaf pipeline model
-------------------

cre_leaf_pipeline.m runs one rule per core clock cycle. Each cycle takes its inputs freely: a flit
offered to the arbiter, a mask write from the top, a done message in the port register and a
forward credit. The model holds the meta table and both halves of the sums for each tag, the ops in
flight, the done register, the forward queue and the forward credits. Sums are sets of
contribution identities (tag and port).

Timing follows the specification: an operation is taken in cycle T of phase A, and its meta word and
values 0 to 3 are read at the end of T. A read at an edge returns the word before a write at the same
edge. "Write" in the table means that the write is presented in that cycle and stored at its end.

.. list-table:: Tag loop, op taken in cycle T
   :header-rows: 1

   * - Cycle
     - Phase
     - ``u_meta``
     - ``u_sum0/1``
     - ``u_sum2/3``
     - Logic
   * - T
     - A
     - read
     - read
     -
     - arbiter takes a pending mask write, else the oldest flit
   * - T+1
     - B
     - done write
     -
     - read
     - same-tag compare, meta merge, round rules, half 0 source into adder stage 1
   * - T+2
     - A
     - write
     -
     -
     - half 1 source into adder stage 1
   * - T+3
     - B
     - done write
     - write
     -
     - half 0 sum at the adder output
   * - T+4
     - A
     -
     -
     - write
     - half 1 sum, partial into the forward register or queue

The rules that the model holds the design to are these:

- The only in-flight writer that an op can miss is the op taken one slot earlier (T-2). Its
  ``u_meta`` write lands at the edge of this op's read, so at T+1 the op merges it by field group:
  the mask field if it was a mask write, the round fields (A, count, F) if it accepted a
  contribution or forwarded.
- At T+1 the half 0 source is the T-2 op's half 0 adder output when it has the same tag and accepted
  a contribution, else the macro data, and nothing when A is empty (the value is taken alone). At T+2
  half 1 follows the same rule with the T-2 op's half 1 output. Ops taken at T-4 or earlier are in
  the macros.
- A dropped flit writes nothing. A mask write writes the mask field, and the round fields only when
  it forwards.
- A done message in the port register in a phase B cycle is written at its end. In phase A it waits
  one cycle in a one-entry register. It clears the round fields only.
- At a take cycle the arbiter counts the partials held in the forward register and queue, plus the
  ops taken at T-2 and T-4 that forward (both decisions are registered by then). It takes an op only
  while that count is below the queue depth.

Tag 0 gets both ports and every mask. Tags 1 and 2 keep mask {0} and take flits from port 0 only, so
each of their flits opens and forwards a round. They sit next to tag 0 in the pipeline and fill the
forward queue at a small cost in states.

.. list-table:: Leaf pipeline model size
   :header-rows: 1

   * - Parameter
     - Value
   * - Tags
     - 3 (tags 1 and 2 restricted)
   * - Local ports
     - 2
   * - Forward register and queue, partials held
     - 2
   * - Forward credits
     - 2
   * - States
     - 744,275
   * - Run time
     - 22 s

Each op carries the reference word and sums that the rules of the specification give when applied
in take order, with done messages applied at their write. The model checks that each op sees the
latest meta word and the latest sum in each half, takes the same decision (accept, OUTSIDE_MASK,
DUPLICATE, forward) as the reference, writes the sums that the reference expects and forwards the
expected arrived set and count. The table must equal the reference whenever nothing is in flight. The
model also checks that the done register and the forward queue never overflow, that the ``u_meta``
write port is never used twice in a cycle and that a done message comes only for a tag that has
forwarded. After a done message the sums of the tag are undefined in the model, so an op that adds
to a finished round's sums fails on the read.

The pipeline model leaves out the ingress FIFOs and the oldest-first order (any flit may be
offered), the credit pulse timing, ``LANES`` = 2, the meta sweep and the core reset, the spine's
pipeline with its egress reads and round clears, and ports 2 and 3.

Self-test
---------

``run.sh --self-test`` deletes the line that sets F in the protocol model's forward step, checks the
copy in build/model/ and passes only if that copy fails. It does, on the first forward::

   invariant "forwarded exactly when the arrived set covers the mask" failed
   Rule "software writes a mask", t: 0, value: 9 fired.
   Rule "sender sends a contribution", p: 0, t: 0 fired.
   Rule "leaf takes a flit", i: 0, l: 0 fired.

We also checked that the pipeline model rejects each of the following variants, which the RTL must
therefore avoid.

.. list-table:: Pipeline variants rejected by the model
   :header-rows: 1

   * - Variant
     - Result
   * - Meta bypass of the whole word instead of field groups
     - op sees a stale meta word
   * - A dropped flit writes its meta word back
     - op sees a stale meta word (a done message is lost)
   * - A mask write that does not forward writes the round fields
     - op sees a stale meta word (a done message is lost)
   * - No meta bypass
     - op sees a stale meta word
   * - No half 0 or no half 1 sum bypass
     - op sees a stale sum in half 0 (half 1)
   * - Sum bypass without the tag compare
     - op sees a stale sum in half 0
   * - Arbiter ignores the forwarding op at T-2
     - forward queue overflow
   * - Done messages written in any cycle
     - ``u_meta`` write port used twice

Findings
--------

Two counterexamples came up while we built the protocol model. Both are now rules of the model.

#. A done message must land before any contribution that follows its result. Mask {port 0}, port 0
   sends, leaf 0 forwards, the spine sends the result, the consumer takes it, and port 0 sends again
   while leaf 0 still holds A = {0} and F. The flit is dropped as DUPLICATE and the port waits for
   ever. The timing of the specification covers it: the done clear lands three edges before the
   earliest meta read of such a flit, and the model lets a sender see a result only after every
   leaf has written its done message.
#. A result held downstream across a core reset must not answer a later contribution. Mask
   {port 0}, port 0 sends, the result reaches the consumer, which stalls, and the core is reset.
   The senders cancel their contributions, yet the consumer still holds the result. If a port took
   it as the answer to a contribution sent after the reset, it would run a round ahead. The model
   marks such results as stale, so they take a consumer slot (and so a credit) but no sender counts
   them. The specification must say that no sender counts a result that the consumer received
   before ``core_ready`` fell.

The model also settled these points.

- Adding ports requires an idle tag, and the model defines idle as nothing of the tag in the block or
  downstream and no sender waiting. A contribution dropped because its port was removed never gets a
  result. So removing a port must also release its sender, and software must not add ports to the
  tag again until such a contribution has been dropped.
- An added port sends only after every partition has applied the mask write. A removed port stops
  when the write is issued, and its contribution already in flight is either summed or dropped.
- The spine's late-partial drop (DUPLICATE) is never reached while senders and software keep the
  rules. The model treats it as an error. The RTL keeps the drop as a guard against software that adds
  ports to a busy tag.
- F adds nothing while the rules hold, because A is kept until the done message. F equals "A is not
  empty and covers m" in every reached state. F only matters when ports are added to a busy tag.
- With an exact count the arbiter needs room for two forwarding ops in flight. A forward register and
  queue that hold three partials never hold the arbiter back while forward credits are available. With
  two, it holds back whenever the ops at T-2 and T-4 both forward.

Running
-------

::

   make model                       # or model/murphi/run.sh
   model/murphi/run.sh --self-test

Logs are left in build/model/NAME.log. The last run gave:

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - protocol_one_tag
     - PASS
     - 974,446
     - 3,572,616
     - 25 s
   * - protocol_two_tags
     - PASS
     - 2,946,098
     - 12,788,760
     - 64 s
   * - leaf_pipeline
     - PASS
     - 744,275
     - 8,548,431
     - 22 s

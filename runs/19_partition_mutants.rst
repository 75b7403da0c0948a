Mutants of the partitions
=========================

The leaf and the spine have no testbench of their own. Their sign-off configurations run the
top's testbench with the partition's RTL as the design, at ``dut.u_leaf0`` and ``dut.u_spine``.
The last full runs (runs/signoff/cre_leaf.txt and cre_spine.txt) passed the mutant bars with
three survivors in the leaf and four in the spine. We added directed cases for the four that
change what is seen at the pins, and worked out why the other three cannot be seen there.

The commands, from the root of the checkout, with ``OUT`` a scratch folder outside it::

    signoff run signoff/cre_leaf.toml --only design,bench,mutants --out OUT/leaf -j 2 -v
    signoff run signoff/cre_spine.toml --only design,bench,mutants --out OUT/spine -j 2 -v
    signoff run signoff/cre_top.toml --only design,bench,mutants --out OUT/top -j 2 -v

The leaf and spine commands were also run on ``a3084b9`` before the change, and left the same
survivors as the full runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``cre_leaf``
     - all
     - 29 of 30 (96.7 %)
     - 30 of 30 (100 %)
   * - ``cre_leaf``
     - control
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - ``cre_spine``
     - all
     - 27 of 30 (90 %)
     - 30 of 30 (100 %)
   * - ``cre_spine``
     - control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)
   * - ``cre_top``
     - all
     - 30 of 30
     - 30 of 30 (100 %)
   * - ``cre_top``
     - control
     - 17 of 20
     - 17 of 20 (85 %)

The partitions' figures before are from the same commands on ``a3084b9``, and the top's from
runs/09_mutants.rst. The report lines after the change, for the leaf::

    PASS  mutants      2 of 2 items passed, 125 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

the spine::

    PASS  mutants      2 of 2 items passed, 125 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

and the top::

    PASS  mutants      2 of 2 items passed, 538 s
            pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The top still passes with the three control survivors of runs/09_mutants.rst (96, 102 and 106),
for the reasons given there.

All eleven runs still pass, and together they take 0.86 s of simulation in the leaf's run
(``rtl_simulation_s``), against the 40 s allowed. No run was added, so the design files' lists
of runs are unchanged.

Survivors now caught
--------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - New case
     - Failure under the mutant
   * - leaf 18
     - infinity test of ``special_nan`` in lane 0 of ``u_leaf0``, sign compare inverted
     - ``errors``, tags 64 to 67
     - tag 64 value 0: got 7fc0, expected 7f80
   * - spine 14
     - ``above_mask[10]`` of the near path in lane 3, exponent bit 4 stuck at 1
     - ``errors``, tags 84 to 87
     - tag 85 value 3: got 0020, expected 0010
   * - spine 7
     - ``stage2_leaves[3]`` stuck at 1, so leaf 3 gets every result's done message
     - ``model_cases``, tag 97
     - no result for tag 97 after 300 cycles
   * - spine 8
     - drop queue room compared against 6 instead of 4
     - ``model_cases``, tags 80 to 87 and 100 to 115
     - no result for tag 81 after 300 cycles

Leaf 18 turns the sum of two infinities of one sign into NaN and that of opposite signs into an
infinity. The directed infinities came from one port per leaf, and the random special values did
not happen to put two into that lane. The ``errors`` run now sends, on every leaf, two ports with
an infinity in each value, of equal signs in one chunk and opposite signs in the other for each
lane.

Spine 14 matters only for a near-path subtraction below exponent 16 whose difference is
subnormal and has its leading bit about 14 places under the top of the significand. The existing
subnormal case subtracts partials of single BF16 values, whose differences lie in the top eight
bits. The new case adds a value of 2^(e-141) or 2^(e-142) to x in one leaf, with x at exponent
e from 8 to 14, and sends -x from another leaf, so the spine's sum is the small value alone. The
mutant shifts it one place too far.

Spine 7 is harmless while software adds ports only to idle tags, because leaf 3 then never holds
an open round of a tag whose result leaves without it. The specification keeps the spine's
late-partial drop and the leaf's forwarded flag as guards against software that adds ports to a
busy tag (Protocol model, Model findings), and its rules give the outcome of this case. The new
case adds ports 12 and 13 to tag 97 while its result (port 0 alone) waits for a consumer slot,
and sends port 12 before the result leaves and port 13 after it. The round must close with both
ports. Under the mutant the done message clears port 12's contribution, and leaf 3 waits for it.

Spine 8 needs five done messages of dropped partials queued at once. A result's done message
takes the slot of its phase B, so the queue only fills while results leave back to back. The new
case closes 16 one-port rounds and 8 rounds of port 0 while the consumer is stalled, adds port 4
to those eight tags while their results wait, as above, and then releases the consumer for
exactly 16 results while port 4 sends eight late partials. The late tags' results leave after every partial has been dropped, and a
normal round of each late tag follows. Under the mutant two done messages are overwritten, and
leaf 1 drops port 4's next contribution to those tags as a duplicate.

Survivors that stay
-------------------

Each of these was run in the bench, and we found no input at the pins that shows it:

- Leaf 91, the arrival compare of port 0 into entry 14 of the order when a flit is taken with 15
  queued (Yosys folds it to ``order_count == 15``). Under the mutant entry 14 keeps the old entry
  15. That entry is written with a port other than 0 only when the order becomes full (16
  entries), and every take writes 0 there. So from the first take after a reset, whenever 15
  flits are queued, entry 15 already holds port 0, the value that the design writes. Before that
  first take the order holds at most a few flits. The mutant changes no output, though the
  command's proof did not finish. A probe of the arbiter in a scratch copy of the RTL also showed
  that no run reaches 15 queued flits with port 0 arriving at a take.
- Leaf 101, the chunk compare of the second pair of sum macros stuck at 1. They then read once
  more in an operation's second chunk cycle. Their output is selected only in an operation's
  second chunk cycle, which always follows that operation's own read, so the extra data is
  replaced before anything selects it. These are reads that no output uses.
- Spine 91, the reset of ``res_valid`` removed. At the first reset edge the register then takes
  ``stage2_valid`` instead of 0, and ``stage2_valid`` is 0 from that edge on, so only a result in
  egress stage 2 at that edge makes a difference. The top's result register is held in reset by
  the same synchronized reset one cycle earlier, so the extra cycle reaches the pins only when
  ``core_rst_n`` is low for two cycles or fewer, against a minimum of 16. A scratch copy of the
  bench with a one-cycle reset showed it (``res_valid`` at the pins while ``core_ready`` is low),
  but that copy fails the unchanged design too, since one cycle is below the minimum.

Other checks
------------

``--only coverage`` was also run at the three levels after the change, and passed (the leaf and
the spine at 100 % of lines and branches). Gate-level simulation, which repeats every run on the
netlists, was not run, because this checkout holds no synthesized netlists.

Mutants at the top level
========================

``signoff run signoff/cre_top.toml --only design,bench,mutants`` first passed the bars with six
survivors. Each got a directed test in the bench, and three of them are now caught:

- a NaN test of an incoming value in a leaf lane (``cre_leaf_tag_loop.sv``, the exponent
  reduction): the ``masks`` run now sends sums whose exponent is all ones but one bit, for every
  bit and lane, and closes the round with a mask write so the stored value is read back;
- the far path's sticky mask in the spine's adder (``cre_fp_align.sv``): the ``errors`` run merges
  partials 16 to 24 places apart, so that only the sticky bit decides the rounding;
- the round-up after a left shift in a leaf's adder (``cre_fp32_add.sv``): the ``errors`` run
  subtracts across distances 18 to 23 and then cancels the large value, so the rounded low bits
  reach the BF16 result.

::

  PASS  mutants  all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
                 control: 85 % (at least 70), 17 of 20 caught

Three control mutants survive. The bench has directed runs for each, and a copy of the RTL with
each mutant was simulated with a print where the mutant changes state. We found no input at the
pins that shows them, for these reasons:

- ``cre_ahb_slave`` with ``ready_sync`` stuck at 1 in the waiting state: it matters only if the
  synchronized ``core_ready`` is low while the synchronized acknowledge is high. Both come from
  the same core reset through equal two-flop synchronizers, so in simulation they fall together.
  Only synchronizers resolving a cycle apart in silicon would show it.
- The reset of a leaf's stage-2 valid flag removed: it changes only the meta write to address 0
  during the first reset cycle, which the sweep writes to zero again in the next. A leaf reset of
  one cycle would show it, and the pin minimum is 16 cycles.
- A leaf's first-contribution flag loading while stage 2 is idle: it can differ only after a
  reset and only until the next operation reloads it, and no result or bypass reads it then.

These are weaknesses of the bench's reach, not of the design, and stay listed here.

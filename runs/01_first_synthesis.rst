First synthesis and the choice of LANES
=======================================

The first synthesis of each partition ran at ``LANES = 4`` with the flow's settings
(``CORNER = WC``, LVT, RVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc``,
hierarchical). We counted the linked netlist with ``count_cells.tcl``: logic cells
exclude buffers and tie cells, and the macros are the five register files.

::

  CELLS cre_leaf 1_synth.v logic 23717 buffers 1917 ties 12 flops 4901 macros 5 cell_area_um2 3405.1 macro_area_um2 1404.5
  CELLS cre_spine 1_synth.v logic 27024 buffers 1730 ties 11 flops 5657 macros 5 cell_area_um2 3786.5 macro_area_um2 1404.5
  CELLS cre_leaf 1_synth_lanes2.v logic 18360 buffers 1507 ties 8 flops 4653 macros 5 cell_area_um2 2740.2 macro_area_um2 1404.5

The trial at two lanes is ``make synth-lanes2-cre_leaf``, which passes
``VERILOG_TOP_PARAMS = LANES 2`` to a separate ORFS variant, so no copy of the RTL is
made. The spine refuses two lanes at elaboration::

  rtl/cre_spine.sv:71:5: error: $error encountered: cre_spine is built for LANES = 4 only

=========  ========  ================  ============  ==========
Level      LANES     Logic cells       Estimate      Difference
=========  ========  ================  ============  ==========
cre_leaf   4         23,717            22,000        +8%
cre_leaf   2         18,360            22,000        -17%
cre_spine  4         27,024            24,000        +13%
cre_spine  2         not supported     24,000
cre_top    4         6,620 of its own  8,000         -17%
=========  ========  ================  ============  ==========

Four lanes come nearest the estimate, so ``LANES`` stays 4. The top was synthesized
later, with the partitions as black boxes, and its figure is its own logic only.

The RTL kept changing while the flow was brought up. By the placement run in
``06_placement.rst`` the leaf had 24,758 logic cells and the spine 27,730, which is 13%
and 16% over the estimates. The outlines follow the netlist, so the die grew with them.

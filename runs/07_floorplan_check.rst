Floorplan check on a moved register file
========================================

``scripts/check_floorplan.py`` holds a placed level and its flow settings to the
floorplan and scan plan. On the placed leaf it passed::

  utilization 53.63% of a 60.480 x 152.280 um core
  chain 0: 1199 flops
  chain 1: 1199 flops
  chain 2: 1199 flops
  chain 3: 1199 flops
  FLOORPLAN CHECK PASSED: cre_leaf

``make check-floorplan-self-test`` writes a copy of the placed leaf's DEF into
``build/flowtest/`` with ``u_sum3`` moved from the east column onto the west column, one
row pitch up, and keeps its orientation. The check must reject it::

  moved u_sum3/u_macro from x 52.552 to x 0.432 in build/flowtest/cre_leaf_macro_moved.def
  FLOORPLAN VIOLATION cre_leaf: u_sum2/u_macro overlaps u_sum3/u_macro
  FLOORPLAN VIOLATION cre_leaf: u_sum3/u_macro turns its pins away from the lane
  FLOORPLAN VIOLATION cre_leaf: u_sum3/u_macro lies outside the core
  FLOORPLAN VIOLATION cre_leaf: u_sum3/u_macro overlaps u_sum2/u_macro
  SELF-TEST PASSED: the moved register file was reported

Run on that DEF directly, the check exits with status 1 and
``FLOORPLAN CHECK FAILED: cre_leaf, 4 violations``.

The spine and the top pass as well. The top is checked once detailed placement has made
it legal: on its global placement the check found 13 cells over the keep-out's
placement blockage, which the legalizer then moved out. The top's check covers the partition row and
orientation, channels of 11.664 um, the monitor keep-out (no instance inside, a
placement blockage, obstructions on M1 to M7), pin edges, the five top chains and the M8
and M9 supply mesh.

Leaf placement: scan enable and tie fanout left unrepaired
==========================================================

The first placement of the leaf met setup with 81.6 ps to spare, but the design rule
report still held slews of many nanoseconds.

Scan enable
-----------

After the swap to SDFH every flop's ``SE`` pin sits on ``scan_en``. In ``func`` the SDC
holds ``scan_en`` at 0 by case analysis, and the resizer leaves a constant net alone::

  u_tag_loop/g_lane[3].u_add/near_diff_q[3]$_DFF_P_/SE  120.00 14876.01 -14756.01 (VIOLATED)

Sign-off judges slew in every mode, so ``place.tcl`` now lifts the case analysis on
``test_mode`` and ``scan_en`` around ``repair_design`` and sets it again afterwards.

Tie fanout
----------

With the enable buffered, the next net was a tie cell. Hierarchical synthesis keeps one
tie cell per module, and in ``u_tag_loop`` one ``TIELOx1`` fed the constants of every
lane::

  Net u_tag_loop/_1748_
   Number of loads: 1020
  Driver pins
   u_tag_loop/_3468_/L output (TIELOx1_ASAP7_75t_L) (12, 47)

  u_tag_loop/g_lane[3].u_add/u_near_even/_276_/A  120.00 3578.73 -3458.73 (VIOLATED)

``global_place.tcl`` now runs ``repair_tie_fanout`` for both tie cells before global
placement, so each load gets its own tie, placed beside it.

Result
------

=====================  ================  ================  ===============
Leaf at placement      First run         Enable repaired   Ties repaired
=====================  ================  ================  ===============
Worst slew (ps)        14,876            3,579             under 120
Slew violations        all SE pins       1,020 pins        none
Setup WNS, SS (ps)     81.6              81.6              76.3
Tie cells              12                12                1,472
=====================  ================  ================  ===============

The extra tie cells cost 65 um2. They are counted apart from the logic cells.

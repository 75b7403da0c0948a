Mask writes held at a leaf, starved drop messages, and the partitions laid out again
====================================================================================

Two round-protocol bugs were found with results waiting for egress. A leaf that waited for
forward room kept one pending mask write and the next write overwrote it, so tags 102 to 104
never gave a result and leaf 0 kept an old mask slice. The spine sent a dropped partial's done
message only in a phase B without an egress done, so a stream of results starved it for over a
thousand cycles, and a port added again after its counted drop lost its next contribution.

Fix
---

- The leaf has a new output flop, ``cfg_busy``, and the core side of the crossing holds a
  mask write's acknowledge until no leaf is busy, and starts no request while one is
  (``b6af20c``, ``c6eaa3b``, ``9e13c2c``).
- The spine's egress starts no result while a drop's done message waits (``b6af20c``).

The testbench run ``result_backlog`` (``503c6b1``, ``908dbd9``) follows both sequences at the
pins. On the RTL before the mend (``f155075``) it fails with 19 errors, among them::

    ERROR 3308.5 ns core cycle 3309: no result for tag 102 after 400 cycles
    ERROR 4242.5 ns core cycle 4243: result for tag 102: res_mask 0003 holds port 1, which has no open contribution
    ERROR 9886.3 ns core cycle 9886: AHB read 0x204: data 1, expected 0 to 0

and on the mended RTL all 12 runs pass. A bench of the leaf alone (``tb/cre_leaf_tb.sv``,
``16f404e``) checks ``cfg_busy`` at the leaf's pins while its forward credits are held, and
fails on scratch mutants that drop either term of the flag.

Not shown at the pins: with the spine's half of the mend in place no leaf holds a write for
the 24 to 28 cycles between two crossing transfers (longest seen 16), so scratch mutants of the
crossing's half (the hold on ``cfg_busy``, ``settle``, the start gate) pass every run of the
top's bench. They fail once the spine's half is removed as well. The sign-off command's own
draw picked none of those lines.

Layout of the partitions
------------------------

A clean clone of ``9e13c2c`` built both partitions to GDS and views (11:35 and 11:42), the
leaf from synthesis again after ``cfg_busy`` became a port flop, the spine from synthesis
because every level's synthesis depends on all of rtl/::

    TIMING cre_leaf global_route setup_wns_ps 6.1 setup_tns_ps 0.0 hold_wns_ps 5.0
    TIMING cre_leaf routed setup_wns_ps 33.9 hold_wns_ps -2.2
    TIMING cre_leaf final setup_wns_ps 35.0 setup_tns_ps 0.0 hold_wns_ps 4.8
    TIMING cre_spine global_route setup_wns_ps -15.1 setup_tns_ps -267.6 hold_wns_ps 5.0
    TIMING cre_spine routed setup_wns_ps -29.1 hold_wns_ps -1.5
    REPAIR cre_spine swapped 320 cells to SLVT, setup_wns_ps 9.7
    TIMING cre_spine finish setup_wns_ps 0.7 setup_tns_ps 0.0 hold_wns_ps 1.6
    TIMING cre_spine final setup_wns_ps 8.0 setup_tns_ps 0.0 hold_wns_ps 4.9

The spine's worst paths at global route run from ``u_merge/half_select[15]``, whose clock
arrives at 387.5 ps against 270 to 290 ps at the adders' registers it feeds. The finishing
stage's SLVT swap recovered them. That launch latency was not looked into further.

==========================  ============  ============
Figure                      runs/24       this run
==========================  ============  ============
cre_leaf setup / hold (ps)  +23.0 / +2.9  +35.0 / +4.8
cre_spine setup / hold      +17.2 / +3.8  +8.0 / +4.9
==========================  ============  ============

Both were judged by a whole ``signoff run --record`` from the project's checkout on these
layouts (``lock`` compared), which wrote their new figures to runs/signoff.csv::

    SIGNOFF PASS cre_leaf: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cre_spine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table gives signoff's slack (hold is the worst of SS, TT and FF, so the spine's +3.9 ps is
below the flow's +4.9 ps at FF). A clean clone of ``4693164`` passed ``bash .ci/run`` with an
empty HOME and a bare PATH (9 passed, 0 failed).

Not run
-------

The top of either revision, the production revision of any level, the top's new views
(``make views-cre_top``) and its IR stand-in at SS, and the project's own layout checks on
these partitions. A working session ended first. The old layouts of runs/24 are of the RTL
before the mend.

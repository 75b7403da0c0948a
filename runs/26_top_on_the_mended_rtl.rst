The top and the production revision on the mended RTL
=====================================================

The partitions of runs/25 (``9e13c2c``) stayed as they were. This run laid out the top of the
first revision on them, measured its static IR drop at the target corner, wrote its hand-off
views, and built the production revision of every level. It ran in the clean clone of
runs/25, fast-forwarded to each commit named below.

The top's IR drop at SS, 0.63 V and 100 C
------------------------------------------

The stand-in (scripts/check_top_ir.py) ran first on the trial top of runs/25 (placed on these
partitions, estimated parasitics), with the partitions' power moved to SS::

    top_ir cre_leaf at SS 41.667 mW
    top_ir cre_spine at SS 44.690 mW
    top_ir drop strap_middle VDD 2.8254% of 0.63 V (17.800 mV), limit 2.5%; worst terminal u_spine at (199.3680, 109.9770) um on M1
    top_ir drop along_straps VDD 0.5825% of 0.63 V (3.670 mV), limit 2.5%
    TOP IR CHECK FAILED

The partitions draw less power at SS than at the typical corner (the dynamic part falls with
the supply), but more current, 41.667 mW / 0.63 V against 42.616 mW / 0.7 V. The worst node is
the analyzer's one contact in the middle of a spine strap, whose current reaches the top's M7
straps through the vias nearest to it, 10.8 um apart. On the top's floorplan with its grid alone
and the same partition power, the drop was 17.8 mV at 10.8 um and 14.2 mV with the M7 straps over
the partitions at 5.4 um (VSS 15.6 and 12.7 mV). ``4934c2e`` sets that pitch over the partitions
(flow/scripts/top_pdn.tcl); the top's own M7 in bands and channels stays at 10.8 um. On the
routed top of the whole run below (before the ports round, which changes no part of the grid)::

    top_ir own cells 8.575 mW at SS at activity 0.1, total 219.933 mW
    top_ir drop strap_middle VDD 2.2540% of 0.63 V (14.200 mV), limit 2.5%; worst terminal u_spine at (199.3680, 109.9770) um on M1
    top_ir drop strap_middle VSS 2.0159% of 0.63 V (12.700 mV), limit 2.5%
    top_ir drop along_straps VDD 0.6905% of 0.63 V (4.350 mV), limit 2.5%
    top_ir drop along_straps VSS 0.6365% of 0.63 V (4.010 mV), limit 2.5%
    TOP IR CHECK PASSED
    ir_split VDD: cre_leaf 0.4408% + cre_top 2.2540% = 2.6948% of 0.63 V, limit 3.0%
    ir_split VSS: cre_leaf 0.4418% + cre_top 2.0159% = 2.4577% of 0.63 V, limit 3.0%
    IR SPLIT CHECK PASSED

The partitions' shares are their signed-off drops at the typical corner (0.365% of 0.7 V on the
leaf's VDD) times the SS current ratio (1.086), as scripts/check_ir_split.py states. The register
file has a typical model only, and metal resistance at 100 C is not modelled. The M7 usage over
the partitions rose, and global route still had no overflow (M7 1.47% used).

With ten times the partitions' power the along_straps model read 2.24%, under the limit, so the
stand-in's self-test now draws forty times (``9d81ff4``); it fails there as meant::

    TOP IR VIOLATION: VSS drops 8.7937% in model along_straps, over the top's 2.5%
    SELF-TEST PASSED: every bad input failed the check

``signoff`` 1.6d still stops at the top on the locked register-file power, as before::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Layout of the top
-----------------

``make signoff-first`` ran whole in the clone at ``4934c2e`` (the partitions' stages were up to
date, so it judged them again and laid out the top)::

    TIMING cre_top cts setup_wns_ps 9.5 setup_tns_ps 0.0 hold_wns_ps 3.5
    TIMING cre_top global_route setup_wns_ps 6.4 setup_tns_ps 0.0 hold_wns_ps 3.6
    TIMING cre_top routed setup_wns_ps 86.3 hold_wns_ps -21.6
    TIMING cre_top finish setup_wns_ps 52.2 setup_tns_ps 0.0 hold_wns_ps 9.4
    TIMING cre_top final setup_wns_ps 52.8 setup_tns_ps 0.0 hold_wns_ps 9.6

It ended ``23 passed, 2 failed``: both partitions SIGNOFF PASS again, every own check passed
(scan shift of all 25 chains, clock-pin slew, layout, flat timing, the top's IR and the split),
and two steps failed. The top's sign-off run failed ``record`` (its figures were those of the top
of runs/24) and ``electrical``::

    fail slew/func/SS: 2 pins over; worst scan_out[6] 0.121 ns (at most 0.12), scan_out[20] 0.1202 ns (at most 0.12)
    SIGNOFF FAIL cre_top (not signed off): 25 passed; failed: electrical, record; open: power, ir

and the IR stand-in's self-test failed on its ten-times case, as above. The flow's own report
listed both ports. They are driven by the top's BUFx2 output buffers into the 5 fF load; the ECO
stage's ``repair_slew`` resizes the drivers of slow pins but passed over ports, and its
``repair_design`` left them. ``9d81ff4`` adds a routed round to the top's last stage
(flow/scripts/top_port_slew.tcl) that resizes the buffer of each output port within 10 ps of the
limit to BUFx8. On a copy of that layout it resized six (scan_out 5, 6, 7, 18, 20 and 24) and
left none over 120 ps. Flat timing of that first layout: setup +8.0 ps (func, SS), hold +4.8 ps
in every mode (FF).

``make final-cre_top views-cre_top`` at ``9d81ff4`` ran the top's last stage again (the ECO
stage's second part gave the same layout, +52.8 / +9.6 ps) and then the ports round::

    REPAIR cre_top slow port scan_out[6]: driver output2558 BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    REPAIR cre_top ports buffers 0 resized 6 nets rerouted 14
    TIMING cre_top final setup_wns_ps 52.3 setup_tns_ps 0.0 hold_wns_ps 8.9
    PORTS cre_top 1 data pins within 10.0 ps of the slew limit after the round

and wrote the top's views, an abstract LEF and a Liberty model for each corner, each corner in a
session of its own (build/cre_top/views). A whole ``signoff run --record`` from the project's
checkout on this layout (``lock`` compared) renewed the top's record::

    PASS  electrical   19 of 19 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 956 s
    PASS  drc          3 of 3 items passed, 2562 s
    SIGNOFF OPEN cre_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +52.8 ps, hold +9.4 ps and 2,576.5 um2 of standard cells (runs/signoff/cre_top.txt).
A first ``--record`` run on the layout before the ports round had failed ``electrical`` alone
(26 passed); the record above replaced its figures. The project's own checks on the final
layout, run step by step: scan shift of all 25 chains passes, clock-pin slew passes (worst
59.3 ps at SS), the layout check passes (SLVT 5.41% of the standard cells, utilization 69.6%,
channels 11.664 and 11.682 um), and flat timing of the three layouts gives setup +8.0 ps (func,
SS) and hold +4.8 ps in every mode (FF), 0 unannotated nets.

The production revision
-----------------------

The leaf's production ECO stopped after its first round's route::

    Error: checkConnectivity break, net u_tag_loop/net4523
    [ERROR DRT-0206] checkConnectivity error.

The router writes its wires before it stops and names the net only on its standard output.
``f4bb48f`` routes such nets again (eco/production.tcl), naming them from the run's log, four
times at most; the first revision's stages are unchanged. The run again::

    REPAIR cre_leaf net u_tag_loop/net4523 left open by the router (DRT-0206), routed again
    ECO cre_leaf changes: 538 added, 42 resized, 0 removed, 1.85% of 31271 (limit 4.0%)
    ECO cre_leaf final, extracted setup_wns_ps 28.1 hold_wns_ps 1.8
    ECO cre_leaf final: 0 data pins over 90.0 ps
    ECO cre_spine changes: 419 added, 153 resized, 0 removed, 1.55% of 36827 (limit 4.0%)
    ECO cre_spine final, extracted setup_wns_ps 9.0 hold_wns_ps 2.0
    ECO cre_spine final: 0 data pins over 90.0 ps

The spine's ECO ran under the script before ``f4bb48f`` and met no DRT-0206, where the new
handling does nothing, and make took its result as up to date. Both were judged by whole
``signoff run --record`` runs from the project's checkout (``lock`` compared)::

    SIGNOFF PASS cre_leaf_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cre_spine_production: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +28.1 and +9.0 ps, hold +1.8 and +0.5 ps (runs/signoff/cre_leaf_production.txt and
cre_spine_production.txt).

The production top's ECO ran on the top above::

    ECO cre_top first revision under production limits setup_wns_ps 52.1 hold_wns_ps 5.0
    ECO cre_top round 1: 913 data pins over 85.0 ps
    ECO cre_top changes: 390 added, 14 resized, 0 removed, 2.28% of 17749 (limit 4.0%)
    ECO cre_top frozen cells unchanged: 3304

and ``make production-views-cre_top`` wrote its views. A whole ``signoff run --record`` of its
production configuration from the project's checkout renewed its record::

    SIGNOFF OPEN cre_top_production (not signed off): 28 passed; open: power, ir; not applicable: antenna, rebuilt, faults, record

with setup +51.7 ps, hold +5.5 ps and 2.28% of its instances added or resized
(runs/signoff/cre_top_production.txt). The project's own checks on the three production layouts,
run step by step as scripts/signoff_production.sh runs them: scan shift of every chain, clock-pin
slew (worst 60.7, 54.4 and 59.3 ps at SS) and the layout check (hold buffers 4.24% and 4.32% of
the partitions' cell area, SLVT 24.68%, 21.10% and 6.57%) pass at every level; flat timing gives
setup +9.0 ps and hold +1.8 ps in every mode; the IR stand-in reads the same 14.2 mV on VDD
(2.254%), and the split 2.695% of 0.63 V. ``make signoff-production`` did not run whole.

The spine's late launch clock
-----------------------------

runs/25 left open why ``u_merge/half_select[15]`` launches late. On the spine's final layout at
SS its clock passes ``clkslew_011449`` (the finishing stage's clock round) and two buffers that
placement-stage repair put on a long branch, ``max_length8999`` and ``wire8998`` (51 ps together),
ahead of ``clkbuf_leaf_163_core_clk_regs``, and reaches the register at 380.4 ps. That path is not
the spine's worst after the ECO stage, and the spine signs off; it was not changed.

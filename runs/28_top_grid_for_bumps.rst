The top's grid for bump feeds, and both tops signed off fed from bumps
======================================================================

runs/27 found that the top, fed from bumps at 40 um pitch as the plan models its supply, read
4.485% of 0.63 V on VDD with its M8 and M9 mesh at 20 um, against its 2.5% share, and that a
trial top with the mesh at 10 um and the partitions' M7 straps at 2.7 um read 1.905%. That grid
is now the flow's (flow/scripts/top_pdn.tcl, ``f2f9360``), and both tops' sign-off
configurations include the bump feed points (signoff/cre_top.bumps.toml), so that ``ir`` feeds
each net at 391 (VDD) and 374 (VSS) points under 16 um pads instead of over the M9 straps
whole. The partitions are those of runs/25, unchanged; their sign-off records of runs/27 stand.

The grid and the feed points
----------------------------

=======================  ===================================  ===================================
Grid part                Before (runs/25 to runs/27)          Now
=======================  ===================================  ===================================
M8 and M9 mesh           1.6 um straps, pairs at 20 um        1.6 um straps, pairs at 10 um
M7 over the partitions   0.544 um straps at 5.4 um            0.544 um straps at 2.7 um
=======================  ===================================  ===================================

The feed points are written by ``KEEP_GRID=1 IN_ODB=build/cre_top/6_final.odb
OUT_TOML=signoff/cre_top.bumps.toml openroad -no_init -exit scripts/top_grid_probe.tcl`` from
the routed first-revision top: nine columns 40 um apart centred on the die (x 36.4 to 356.4 um),
five rows about its middle, VDD and VSS in a checkerboard, 23 VDD pads and 22 VSS pads, a point
every 1 um along the one M9 strap of the pad's net under each pad. They equal the trial's of
runs/27 to the byte. The production ECO leaves the supply grid as it is, so the production top
includes the same file.

The first-revision top laid out with it
---------------------------------------

The clone of runs/27's trial, with flow/scripts/top_pdn.tcl as committed (the same commands,
new comments; the stamp of that file was set to the committed content with its old date, so
that the layout stood), holds the top laid out from its grid stage on. Global route used M7 as
before, with no overflow, and the detailed route ended with no violation. The flow's stage lines::

    TIMING cre_top cts setup_wns_ps 9.5 setup_tns_ps 0.0 hold_wns_ps 3.5
    TIMING cre_top global_route setup_wns_ps 6.4 setup_tns_ps 0.0 hold_wns_ps 3.6
    TIMING cre_top routed setup_wns_ps 89.6 hold_wns_ps -18.5
    TIMING cre_top finish setup_wns_ps 51.9 setup_tns_ps 0.0 hold_wns_ps 9.1
    TIMING cre_top final setup_wns_ps 52.7 setup_tns_ps 0.0 hold_wns_ps 9.1

The port round (flow/scripts/top_port_slew.tcl) resized five ``scan_out`` drivers from BUFx2
to BUFx8. ``signoff run signoff/cre_top.toml --record -j 6`` from the project's checkout with the changes of
``f2f9360`` in place (runs/signoff/cre_top.txt)::

    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.051808 ns (at least 0), ing_valid[7] to gen_port[7].u_port/u_flit_gate/u_icg/ENA
    size cells 6623 cells (at most 12000), buffers and ties aside; 8000 planned
    power total 214.7 mW on the run test=workload, mode func, corner SS
    ir drop/VDD 1.65 % (at most 2.5), 10.4 mV at u_leaf2 (285.354, 94.317)
    ir drop/VSS 1.9048 % (at most 2.5), 12 mV at u_spine (199.368, 109.593)
    routing opens 0 of 21190 signal nets open

Hold is +9.5 ps (``hold_slack_ns`` 0.00949 in runs/signoff.csv). The worst VSS node is still the
spine's supply terminal, where the analyzer joins the spine's current to its straps; the worst
VDD node moved to leaf 2.

The production top
------------------

``make production-cre_top`` ran the production ECO on that top: 416 cells added and 12 resized,
2.44% of 17,515 instances (limit 4%), frozen cells unchanged, and at its end::

    ECO cre_top final, extracted setup_wns_ps 52.8 hold_wns_ps 5.0
    ECO cre_top final: 2 data pins over 90.0 ps

The two pins were output ports. ``signoff run signoff/cre_top_production.toml --record -j 8``
on that layout failed ``electrical``::

    fail slew/func/SS: 2 pins over; worst scan_out[19] 0.09345 ns (at most 0.09), scan_out[23] 0.09297 ns (at most 0.09)

(the run was stopped there, before its record). The ECO's third round put repeaters on
``scan_out[15]``, ``[17]`` and ``[21]`` at the die's west edge and routed them again, and
nothing judged the ports after it; ``scan_out[19]`` and ``[23]`` are each driven by a BUFx2 at
the port. The first revision's port round judges against its own 120 ps, so it found nothing
here. ``85f5848`` adds eco/production_ports.tcl, run by eco/eco.mk after the ECO in the
production top's rule: each output port over 85 ps (the ECO's trigger) gets its BUFx2 to BUFx6f
driver resized to BUFx8 in one routed round, and an output port still over 90 ps stops the
stage. On this top (7_ports.log)::

    PORTS cre_top slow port scan_out[19] at 93.45 ps: driver output2551 BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    PORTS cre_top slow port scan_out[23] at 92.97 ps: driver output2555 BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    REPAIR cre_top production_ports buffers 0 resized 2 nets rerouted 6
    TIMING cre_top production_ports setup_wns_ps 52.7 hold_wns_ps 5.0
    PORTS cre_top no output port over 90.0 ps after the round

The round was run in the clone with the commands of the committed rule (``make --eval`` of its
recipe) on the ECO's database, then the GDS and views by ``make production-cre_top
production-views-cre_top``.

``signoff run signoff/cre_top_production.toml --record -j 6`` from the project's checkout on
that layout (runs/signoff/cre_top_production.txt)::

    SIGNOFF PASS cre_top_production: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS 0.052241 ns (at least 0), ing_valid[7] to gen_port[7].u_port/u_flit_gate/u_icg/ENA
    goals eco_changed_percent 2.4557 (at most 4)
    power total 214.8 mW on the run test=workload, mode func, corner SS
    ir drop/VDD 1.6513 % (at most 2.5), 10.4 mV at u_leaf2 (285.354, 94.317)
    ir drop/VSS 1.906 % (at most 2.5), 12 mV at u_spine (199.368, 109.593)

Hold is +5.2 ps (``hold_slack_ns`` 0.005241), and the top's power 214.84 mW.

``make signoff`` on the built layouts
-------------------------------------

A clean clone of ``201799f`` under the same parent folder as the project's checkout (so that
``signoff`` compares the lock), with ``build`` on a copy of the trial clone's build folder,
ran ``make signoff``; ``85f5848`` was pulled into it while its first half ran, before
scripts/signoff_production.sh started. Every stage of the first revision and the partitions'
production stages were up to date, so the run judged them again and wrote only the top's
views; in the production half the new port round's script made the production top stale, and
the run built it again (ECO and port round), with the same netlist to the byte as the trial
clone's and the same figures. The first run of it stopped at once: the partitions'
``signoff`` runs refused folders that held only a hand-copied ``report.json``, and it showed
that the top's sign-off run did not wait for the partitions' runs, whose reports its power
and ir checks read; ``201799f`` makes it wait. The second run's count lines::

    failed steps: self-test-top-ir
    24 passed, 1 failed
    failed steps: signoff-cre_top_production
    17 passed, 1 failed

- ``signoff-cre_top_production`` failed only ``record``: ``eco_changed_percent`` 2.4557,
  recorded as 2.2768, since the clone held the record of runs/27's production top. Its other
  figures equal those of the ``--record`` run above, which renewed the record (``b1a9453``).
- ``self-test-top-ir`` failed its case of forty times the partitions' power: the check failed
  (strap_middle 29.05% on VDD, 35.87% on VSS), but the self-test asks the along_straps model to
  fail too, and it read 1.48% and 1.54%. check_top_ir.py feeds the grid at every M9 node, and
  with the M8 and M9 mesh at 10 um and M7 at 2.7 um the partitions' current reaches the M9
  straps through short paths. The case now draws a hundred times the partitions' power and asks
  each model to fail. Run again from the project's checkout, at a hundred times it reads
  along_straps 3.714% on VDD and 3.857% on VSS, strap_middle 72.5% and 89.5%, and every case
  fails the check (SELF-TEST PASSED).
- Every other step passed: the partitions' sign-off runs, scan shift, clock-pin slew and
  layout checks of every level of both revisions, the four-state reset check, flat timing of
  both revisions in every mode and corner (first revision setup +8.0 ps, hold +4.8 ps;
  production +9.0 ps, +1.8 ps), the top's IR stand-in (strap_middle 0.895% on VSS, along_straps
  0.570% on VDD) and the IR split (first revision VSS 0.4519% + 1.9048% = 2.3567%, VDD 2.1008%;
  production VSS 2.3579%), the views, and the self-tests of the scan, clock-slew, layout,
  flat-timing and IR-split checks.

The top's own checks on the new layouts: clock-pin slew worst 59.4 ps at SS, 0 over 70 ps, in
both revisions; SLVT share 5.47% (production 6.67%); hold buffers 16.98% of the standard cells'
area (16.86%), no cap at the top; utilization 69.56% (69.61%).

CI
--

A clean clone of ``fed5092`` ran ``bash .ci/run`` with an empty HOME and a bare PATH, in about
ten minutes::

    failed steps: none
    9 passed, 0 failed

What this record does not show
------------------------------

- The top was laid out from its grid stage in a clone whose earlier stages came from runs/26;
  no run has rebuilt every level from an empty build folder with this grid.
- ``make signoff`` here reused built layouts: it is no run from an empty build folder, which
  takes longer than a working session here (signoff/pending, make_signoff).
- The feed points model each bump as points along one strap under its pad; the package's
  bump map, the bump's own resistance and the M9 to pad via are not modelled.

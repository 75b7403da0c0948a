# Otisco-CRE

Otisco-CRE is the in-network combine engine of one plane of a scale-up switch. Sixteen switch
ports send BF16 contributions by tag. Four leaf partitions sum them in FP32 in arbitration order,
a spine partition merges the leaves' partials and rounds the sum to BF16 (nearest-even), and the
result flit leaves by credits. An AHB-Lite slave on the fabric clock writes the per-tag
participation masks and reads the error counters. The block is built for ASAP7 at a 1.0 GHz core
clock: four `cre_leaf` copies and one `cre_spine`, each with five `fakeregfile_128x64` macros,
under `cre_top`.

![Routed production top level](runs/img/cre_top_production.png)

The picture is the routed top of the production revision on the mended RTL (runs/28): leaves
0 and 1, the spine and the mirrored leaves 2 and 3 in one row, the monitor keep-out under the
spine in orange, the M7 straps over the partitions at 2.7 um, and the top's wires in the bands and channels, where leaf 0's and leaf 3's
forward buses run up their outer channels and along the north band.

**Status: not signed off. Every level of both revisions gives SIGNOFF PASS in its own run
against the locked limits (partitions runs/27, tops runs/28, the tops fed from bumps as the
plan models the supply), but no `make signoff` run that rebuilds every level from a clean
checkout has passed (What is closed and what is open, below, and signoff/pending).** The
figures here come from the commits and runs that each line names; the partitions' sign-off
figures are those of runs/27 (layouts of runs/25, judged at `6dcffe4`), the tops' those of
runs/28 (judged at `f2f9360` and `b1a9453`).

- The RTL changed at `b6af20c`, `c6eaa3b` and `9e13c2c` to mend two round-protocol bugs: a leaf
  waiting for forward room lost a mask write to the next one, and a stream of results starved
  the spine's done messages for dropped partials (runs/25). The leaf has a new output,
  `cfg_busy`, the crossing holds a MASK write's acknowledge until no leaf holds the write, and
  the spine's egress gives way to a waiting drop message. The testbench run `result_backlog`
  fails on the RTL before the mend and passes after, and a bench of the leaf alone checks
  `cfg_busy`.
- Against the locked limits, with power and IR drop at SS, 0.63 V and 100 C:
  `cre_leaf` SIGNOFF PASS at +35.0 ps setup and +4.8 ps hold, `cre_spine` at +8.0 ps and
  +3.9 ps (runs/27), `cre_top` at +51.8 ps and +9.5 ps (runs/28); `cre_leaf_production` at
  +28.1 ps and +1.8 ps, `cre_spine_production` at +9.0 ps and +0.5 ps (runs/27),
  `cre_top_production` at +52.2 ps and +5.2 ps (runs/28). Each is a whole
  `signoff run --record` from the project's checkout (runs/signoff/*.txt).
- The top's supply grid has its M8 and M9 mesh at 10 um and the M7 straps over the partitions
  at 2.7 um (`f2f9360`), and both tops' `ir` checks feed it from bumps: 16 um pads on a 40 um
  array, as feed points along the M9 straps under them (signoff/cre_top.bumps.toml, written
  by scripts/top_grid_probe.tcl). The top reads 1.905% on VSS and 1.65% on VDD (production
  1.906%, 1.651%), against 2.5%; with the mesh at 20 um it read 4.485% fed so (runs/27, runs/28).
- The top's output ports within 10 ps of the slew limit get their buffers resized in a routed
  round after the ECO stage (`9d81ff4`, flow/scripts/top_port_slew.tcl), and the production
  top's ports over 85 ps in a round after the production ECO (`85f5848`,
  eco/production_ports.tcl): on the top with the new grid the ECO left scan_out[19] at 93.5 ps
  against 90 ps (runs/28).
- The top's hand-off views, an abstract LEF and a Liberty model a corner, are built by
  `make views-cre_top` and `make production-views-cre_top` (built again in runs/28).
- A clean clone of `fed5092`, which holds the new grid, the bump feed points and the
  production port round, passed `bash .ci/run` with an empty HOME and a bare PATH (9 passed,
  0 failed, runs/28); later commits change documents only.

## Targets

Every row is of the mended RTL, the partitions laid out in runs/25 and the tops in runs/28; the
partitions' `signoff` figures are those of the whole runs against the locked limits in runs/27,
the tops' those of runs/28, unless a row names an older run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 1.0 ns | leaf +35.0 ps, spine +8.0 ps (runs/27), top +51.8 ps (runs/28), each by `signoff`; flat timing of the three layouts +8.0 ps; production top +52.2 ps (`signoff`), flat +9.0 ps (runs/28) | runs/signoff/*.txt, runs/28_top_grid_for_bumps.rst |
| Hold at FF, 5 ps uncertainty | met | leaf +4.8 ps, spine +3.9 ps (runs/27), top +9.5 ps (runs/28), each by `signoff`; flat timing +4.8 ps in every mode; production top +5.2 ps (`signoff`), flat +1.8 ps (runs/28) | same |
| Fabric clock | 4.0 ns, 120 ps uncertainty | no failing path in the top's signoff run (runs/28) | runs/signoff/cre_top.txt |
| Ingress throughput, 16-port masks | at least 1,980 flits per 1,000 cycles | 2,000 | `signoff` bench, run `test=workload` |
| Latency, last contribution to result, no contention | at most 24 cycles | 22 | run `test=idle_latency` |
| Port budgets (425 ps in, 470 ps out, AHB 1.6 ns) | as written | held by `signoff --early` at every level; slack at the top's ports not judged yet | runs/08_early_signoff.rst |
| Max transition, data | 120 ps, 90 ps after the ECO | first revision: `electrical` passes at every level (runs/27, runs/28), the top after its ports round (`9d81ff4`), before which scan_out[6] read 121.0 ps (runs/26); production revision: `electrical` passes at every level, the top after its production ports round (`85f5848`), before which scan_out[19] read 93.5 ps (runs/28) | runs/signoff/*.txt, runs/28_top_grid_for_bumps.rst |
| Max transition, clock | 70 ps at every corner and mode | own script on the final layouts: leaf passes (worst 61.6 ps at SS), spine passes (worst 54.0 ps) (runs/26), top passes (worst 59.4 ps, both revisions) (runs/28) | runs/28_top_grid_for_bumps.rst, runs/26_top_on_the_mended_rtl.rst |
| SLVT share of cells | at most 35% | leaf 25.09%, spine 21.25% (runs/26), top 5.47%, production top 6.67% (runs/28) of standard cells (final layouts) | scripts/check_layout.py, runs/28_top_grid_for_bumps.rst |
| Starting utilization | leaf 54%, spine 52% | 53.6%, 51.9% | runs/06_placement.rst |
| Channels between partitions | at most 12 um | 11.664 um, 11.682 um beside the mirrored leaves | runs/07_floorplan_check.rst |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions on M2 to M6, top on M2 to M7, no marker at any level (runs/25, runs/26) | runs/signoff/*.txt |
| Power at SS, 0.63 V, 100 C, on the workload run, 1.2 mW added for each register file | reported | `power` check of `signoff`: leaf 41.78 mW, spine 44.84 mW (runs/27), top 214.65 mW with each partition counted at its own run's figure (runs/28); production 41.81, 44.87 (runs/27) and 214.84 mW (runs/28) | runs/signoff/*.txt |
| Static IR drop at SS, 0.63 V (0.5% per partition, 2.5% at the top, 3% in all) | per rail | `ir` check of `signoff`, worse rail: leaf 0.452% (VSS, 2.85 mV), spine 0.410% (VDD, 2.59 mV) (runs/27), top 1.905% (VSS, 12.0 mV) fed from bumps at 40 um pitch (runs/28); production 0.452%, 0.410%, 1.906%; leaf and top added by scripts/check_ir_split.py: 2.357% on VSS (production 2.358%) | runs/signoff/*.txt, runs/28_top_grid_for_bumps.rst |
| Hold buffers after the ECO | under 8% of cell area per partition | first revision's final layouts: leaf 3.70%, spine 4.00%; after the production ECO: leaf 4.24%, spine 4.32% (runs/26); top 16.98%, production top 16.86%, no cap (runs/28) | scripts/check_layout.py, runs/26_top_on_the_mended_rtl.rst |
| Production ECO: hold uncertainty 10 ps, data slew 90 ps, at most 4% of instances per partition, setup met | as written | SIGNOFF PASS of both partitions' production configurations: leaf +28.1 ps setup, +1.8 ps hold, 1.86% of instances added or resized; spine +9.0 ps, +0.5 ps, 1.55%; no data pin over 90 ps, clock tree, registers and macros unchanged (`frozen`) (runs/26, signed off again in runs/27). Top: SIGNOFF PASS, +52.2 ps, +5.2 ps, 2.46% (runs/28). Flat timing of the three production layouts +9.0 ps, +1.8 ps (runs/28) | runs/26_top_on_the_mended_rtl.rst, runs/signoff/*_production.txt, signoff/pending |
| Cells against the estimates (leaf 22,000, spine 24,000, top 8,000 own) | at most 1.5 times | `size` check of `signoff`: 24,625, 27,758 and 6,623 cells of the synthesised netlists, buffers and ties aside (runs/27) | runs/signoff/*.txt |

## RTL changes

The RTL was frozen at `665d0a5` until two failing sequences called for a change (runs/25). It
was last changed at `9e13c2c`, and only for those two bugs. Coverage is judged by `signoff`'s
coverage check in CI (`make test`); on the mended RTL the top's bench covers 98.7% of lines and
98.6% of branches against the required 90%.

## What is closed and what is open

Closed at the commit above:

- The specification (doc/plan.rst), the interface tables (doc/interface.rst), the review table
  (doc/design_review.rst) and the protocol models (doc/protocol_model.rst, `make model`).
- The full RTL at four lanes, the testbench (twelve runs), mutants and coverage, in CI.
- On the mended RTL (partitions laid out in runs/25, tops in runs/28): all six
  configurations, `cre_leaf`, `cre_spine`, `cre_top` and their production configurations, give
  SIGNOFF PASS against the locked limits, with power and IR drop at SS (runs/27, runs/28), the
  tops fed from bumps as the plan models the supply; each level's own checks pass on its final
  layout in both revisions (scan shift of every chain, clock-pin slew, layout), flat timing of
  the three layouts of each revision passes in every mode and corner, and the IR split and the
  top's IR stand-in pass on the sign-off reports at SS (runs/28).
- `make signoff` in a clean clone of `201799f` (with `85f5848` pulled in before its production
  half), on layouts already built, judged every level of both revisions again, built the
  production top again to the same netlist, and ran every one of the project's checks: all
  passed but the production top's `record` (the clone held the older record, since renewed)
  and the IR stand-in's self-test, whose forty-times case no longer failed one of its two
  models on the new grid; that case now draws a hundred times and passes (runs/28).
- The partitions' and the top's hand-off views: abstract LEF and a Liberty model for each corner
  of each revision (`make views-LEVEL`, `make views-cre_top`, `make production-views-LEVEL`,
  `make production-views-cre_top`), each corner written in a session of its own.
- `cre_leaf` through every check of `signoff run`, in the clean runs of runs/16 to runs/18 and
  of `0ba8ff9` (runs/22), with its own scan shift simulation, clock-pin slew and layout scripts
  passing, and its figures recorded in runs/signoff.csv.
- `cre_spine` through every check of `signoff run` (runs/16_port_skew_moves.rst, and the clean
  runs of `0ba8ff9` in runs/22 and `37410e8` in runs/23), with its own scan shift, clock-pin
  slew and layout scripts passing on the layout of runs/16 and on the trial of runs/22, whose
  sign-off figures the clean run of `37410e8` gave again to the last digit.
- The spine's run-to-run change: with `repair_design` and the incremental route after global
  route on one thread (runs/22), two clean runs gave the same spine, and the last repeated it
  through its final layout and sign-off (runs/23).
- Constraints by mode for every level, with the forward-bus hold budget split between leaf and
  spine (doc/plan.rst), and the flow from synthesis to GDS and hand-off views for the
  partitions, including hold repair, SLVT swap and a scripted ECO stage on the routed layout.
- `make signoff` from a clean clone built every level to GDS (runs/14_clean_signoff.rst), and
  the partitions again in runs/16. The run of `830516b`
  (runs/17) built all three levels to GDS and signed off both partitions (SIGNOFF PASS). The
  run of `37410e8`, ended by a session's end in the top's route and resumed in the same clone
  (runs/23, runs/24), built all three levels of the first revision to GDS, signed off both
  partitions and passed every one of the project's own checks and self-tests; its top failed
  only `record`, which is renewed (runs/24).
- Flat timing across the hierarchy, every mode and corner, on the layouts of runs/17 and of
  the clean run of `37410e8` (runs/24), and on the production layouts (runs/20, and again in
  runs/21).
- The detailed router's thread count: at seven threads it wrote the leaf's route, finishing
  stage and both ECO parts to the byte as at four, so it now runs on seven in each partition
  and fourteen in the top while every other step stays on four (runs/23); a clean run at the
  new counts gave the spine's route, finishing stage and ECO first part of the clean run at
  four as well (runs/24). The top has not run at fourteen.
- The router's markers after the routed ECO rounds: they belong to the ECO session's router,
  not to the written layout, where sign-off's `routing` check finds none (170 on the production
  spine, runs/20; 410 on runs/18's spine, runs/22). The project's layout check no longer reads
  that report, and the reroute stage written to clear it (runs/21) is gone.
- The production revision (the ECO to 10 ps of hold uncertainty and 90 ps of data slew,
  eco/production.tcl) of both partitions through every check of `signoff run` with their
  production configurations (runs/20); the partitions' testbench answers four more surviving mutants (runs/19).
- The project's own checks, each with a self-test that fails on a bad input: scan shift
  simulation (scripts/scan_shift.py), clock-pin slew at every corner and mode
  (scripts/check_clock_slew.py), SLVT share, hold-buffer share, utilization and channels (scripts/check_layout.py),
  flat timing across the hierarchy (scripts/flat_timing.sh), the top's static IR drop by
  OpenROAD's own analyzer (scripts/check_top_ir.py), in a second tool, with a second model of
  the partitions' contacts to the top's straps and the grid fed at every M9 node (a lighter
  supply model than the bumps of `ir`), the
  IR split between the levels (scripts/check_ir_split.py), which adds each rail's worst
  partition drop to the top's from the sign-off reports and holds the sum to the 3% that no
  single `signoff` figure states, and the four-state reset check (`make xcheck`).

Open (signoff/pending has each item with its figure):

- No `make signoff` run has rebuilt every level from a clean checkout and an empty build folder
  and ended with every step passed; both revisions together are longer than one working
  session here. The last whole run (runs/28) reused built layouts and ended with the two
  failures named above, both since answered, and has not run again since.
- A database read back reads the first revision's top hold 3.6 to 4.6 ps below `signoff`,
  because the flow reads the constraints before the SPEF, so the port budgets count from a
  reference register picked without parasitics; read in the other order, the top reads
  +9.05 ps, as `signoff` (+9.0 ps; runs/18). The flow's stages still read in the first order;
  the production script reads in the second.
- Three partition mutants and three top mutants survive, each with the reason that no test at
  the pins shows it (runs/09, runs/19).
- The crossing's half of the mask-write mend (the acknowledge held on `cfg_busy`, `settle`, the
  start gate) makes no difference at the top's pins at the specified clocks while the spine's half
  is in place, so scratch mutants of it pass the top's bench (runs/25); the leaf's own bench
  covers `cfg_busy`.
- `LANES = 2`: the leaf supports it, the spine stops at elaboration.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make model`
only, Debian's `rumur` (Murphi).

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): unit tests of the reference model and the FP32 adder, the four-state reset check, `signoff` lock, design, bench, mutants and coverage, the leaf through global placement with its checks, the floorplan check and its self-test, `signoff --early` at every level, and the IR split check's self-test |
| `make model` | the Murphi models and their self-test (outside CI) |
| `make bench` | the testbench on the RTL with Verilator, every run |
| `make place-cre_top` | every level from synthesis to detailed placement (the partitions first) |
| `make final-cre_leaf` | a partition through clock tree, routing and GDS (`cts-`, `global-route-`, `route-` for the stages) |
| `make views-cre_leaf` | a partition's hand-off views (LEF, Liberty for each corner, written one corner a session) |
| `make final-cre_top` | the top through its clock tree, routing, ECO stage, output-port slew round and GDS, after both partitions' views |
| `make views-cre_top`, `make production-views-cre_top` | the top's hand-off views in each revision (abstract LEF, Liberty for each corner over the partitions' views, one corner a session) |
| `make signoff` | both revisions: `make signoff-first`, then `make signoff-production`, each run whole; hours long (runs/23) |
| `make signoff-first` | every level to GDS, `signoff run` on each, and the project's own checks with their self-tests |
| `make production-LEVEL` | the production revision of a level by the ECO script (eco/), under build/production/LEVEL, from the first revision's routed database |
| `make signoff-production` | the production revision of every level, `signoff run` on each level's production configuration, and the project's own checks on it |
| `make early-LEVEL`, `make image-LEVEL` | early sign-off, and the layout picture under runs/img |

`build/` holds every result and is never committed. runs/README.rst keeps the table of runs and
a record of each run that decided something.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file, and the register-file model |
| tb/ | the top-level testbench |
| model/ | the bit-exact Python reference model and the Murphi models |
| tests/ | unit tests, with generated vectors in tests/cases/ |
| constraints/ | SDC for each level, all three modes |
| flow/ | ORFS configurations and the project's own Tcl stages |
| eco/ | the production ECO: its script, constraints and make rules |
| signoff/ | the sign-off configuration and the locked limits of each level, and each level's production configuration |
| doc/ | specification, interface, design review and protocol model notes |
| runs/ | the run table, run records and layout pictures |

# Otisco-CRE

Otisco-CRE is the in-network combine engine of one plane of a scale-up switch. Sixteen switch
ports send BF16 contributions by tag. Four leaf partitions sum them in FP32 in arbitration order,
a spine partition merges the leaves' partials and rounds the sum to BF16 (nearest-even), and the
result flit leaves by credits. An AHB-Lite slave on the fabric clock writes the per-tag
participation masks and reads the error counters. The block is built for ASAP7 at a 1.0 GHz core
clock: four `cre_leaf` copies and one `cre_spine`, each with five `fakeregfile_128x64` macros,
under `cre_top`.

![Routed production top level](runs/img/cre_top_production.png)

The picture is the routed top of the production revision (runs/20_production_revision.rst): leaves
0 and 1, the spine and the mirrored leaves 2 and 3 in one row, the monitor keep-out under the
spine in orange, and the top's wires in the bands and channels, where leaf 0's and leaf 3's
forward buses run up their outer channels and along the north band.

**Status: not signed off.** The figures here come from the commits and runs that each line names.

- The RTL changed at `b6af20c`, `c6eaa3b` and `9e13c2c` to mend two round-protocol bugs: a leaf
  waiting for forward room lost a mask write to the next one, and a stream of results starved
  the spine's done messages for dropped partials (runs/25). The leaf has a new output,
  `cfg_busy`, the crossing holds a MASK write's acknowledge until no leaf holds the write, and
  the spine's egress gives way to a waiting drop message. The testbench run `result_backlog`
  fails on the RTL before the mend and passes after, and a bench of the leaf alone checks
  `cfg_busy`.
- A clean clone of `9e13c2c` laid out both partitions again. `cre_leaf` gives SIGNOFF PASS at
  +35.0 ps setup and +4.8 ps hold, `cre_spine` SIGNOFF PASS at +8.0 ps and +3.9 ps, each by a
  whole run with `--record` (runs/25, runs/signoff/cre_leaf.txt and cre_spine.txt).
- Not yet laid out on the mended RTL: the top of either revision and the production revision
  of every level. Every top and production figure below (runs/20, runs/24) is of the RTL
  before `b6af20c`, which no longer represents the design.
- New in the flow and not yet run on a routed top: the top's hand-off views, an abstract LEF
  and a Liberty model a corner (`make views-cre_top`, `make production-views-cre_top`), and the
  top's IR stand-in at SS, 0.63 V and 100 C, with the split check in shares of 0.63 V
  (scripts/check_top_ir.py, scripts/check_ir_split.py). Scaled from the last top's figure, the
  top's drop at SS is estimated at about 18 mV, 2.9% of 0.63 V, over its 2.5%; no run has
  measured it.
- A clean clone of `4693164` passed `bash .ci/run` with an empty HOME and a bare PATH (9 passed,
  0 failed); later commits change only records and documents.
- Both tops stay open on `power` and `ir` in `signoff`, which stop on a locked entry that a top
  cannot serve (`tool:` rows in signoff/pending).

## Targets

Rows that name runs/20 or runs/24 are of layouts of the RTL before `b6af20c`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 1.0 ns | mended RTL (runs/25): leaf +35.0 ps (signoff), spine +8.0 ps (signoff); before the mend: top +62.0 ps (runs/24); flat timing +21.1 ps (runs/24) | runs/24_clean_first_revision.rst, runs/signoff/cre_top.txt |
| Hold at FF, 5 ps uncertainty | met | mended RTL (runs/25): leaf +4.8 ps (signoff), spine +3.9 ps (signoff); before the mend: top +6.3 ps (runs/24); flat timing +2.9 ps in every mode (runs/24) | same |
| Fabric clock | 4.0 ns, 120 ps uncertainty | no failing path in the top's signoff run | runs/signoff/cre_top.txt |
| Ingress throughput, 16-port masks | at least 1,980 flits per 1,000 cycles | 2,000 | `signoff` bench, run `test=workload` |
| Latency, last contribution to result, no contention | at most 24 cycles | 22 | run `test=idle_latency` |
| Port budgets (425 ps in, 470 ps out, AHB 1.6 ns) | as written | held by `signoff --early` at every level; slack at the top's ports not judged yet | runs/08_early_signoff.rst |
| Max transition, data | 120 ps, 90 ps after the ECO | first revision (runs/24): leaf passes (worst 107.2 ps), spine passes (worst 110.3 ps), top passes (worst 119.1 ps at `scan_out[22]`); production revision: no data pin over 90 ps at any level (`electrical`, runs/20) | runs/24_clean_first_revision.rst, runs/signoff/*.txt, runs/20_production_revision.rst |
| Max transition, clock | 70 ps at every corner and mode | own script on the final layouts of runs/24: leaf passes (worst 51.8 ps at SS), spine passes (worst 59.6 ps at SS), top passes (worst 59.4 ps at SS) | runs/24_clean_first_revision.rst, runs/15_eco_stage.rst |
| SLVT share of cells | at most 35% | leaf 24.81%, spine 19.37%, top 5.50% of standard cells (final layouts, runs/24) | scripts/check_layout.py, runs/24_clean_first_revision.rst |
| Starting utilization | leaf 54%, spine 52% | 53.6%, 51.9% | runs/06_placement.rst |
| Channels between partitions | at most 12 um | 11.664 um, 11.682 um beside the mirrored leaves | runs/07_floorplan_check.rst |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions on M2 to M6, top on M2 to M7, no marker at any level | runs/signoff/*.txt |
| Static IR drop (0.5% per partition, 2.5% at the top, 3% in all) | per rail | leaf 0.366%, spine 0.374% (runs/16, signoff); top not measured by signoff (it stops on the locked register-file power), 2.39% VDD by the project's stand-in, worst of two contact models (runs/18, and 2.3857% on the top of runs/24); split 2.76%. Production revision: partitions 0.366% and 0.374% (signoff), top's stand-in 2.39%, split 2.76% (runs/20) | runs/signoff/*.txt, runs/18_top_ir_stand_in.rst, runs/20_production_revision.rst, signoff/pending |
| Hold buffers after the ECO | under 8% of cell area per partition | after the clock tree: leaf 3.2%, spine 2.9% (runs/11); first revision's final layouts: leaf 3.51%, spine 5.24% (runs/24); after the production ECO: leaf 4.09%, spine 5.39% (top 17.42%, no cap; scripts/check_layout.py, runs/20) | runs/11_partition_signoff.rst, runs/24_clean_first_revision.rst, runs/20_production_revision.rst |
| Production ECO: hold uncertainty 10 ps, data slew 90 ps, at most 4% of instances per partition, setup met | as written | SIGNOFF PASS of both partitions' production configurations: leaf +6.9 ps setup, +1.5 ps hold, 2.25% of instances added or resized; spine +2.7 ps, +2.0 ps, 1.68%; no data pin over 90 ps, clock tree, registers and macros unchanged (`frozen`). Top: 28 checks pass, +58.7 ps, +4.9 ps, 2.49%, open on `power` and `ir` (tool). Flat timing of the three production layouts +2.7 ps, +1.5 ps (runs/20) | runs/20_production_revision.rst, runs/signoff/*_production.txt, signoff/pending |
| Cells against the estimates (leaf 22,000, spine 24,000, top 8,000 own) | | 24,758, 27,730, 6,601 logic cells at placement | runs/06_placement.rst |

## RTL changes

The RTL was frozen at `665d0a5` until two failing sequences called for a change (runs/25). It
was last changed at `9e13c2c`, and only for those two bugs. Coverage is judged by `signoff`'s
coverage check in CI (`make test`); on the mended RTL the top's bench covers 98.7% of lines and
98.6% of branches against the required 90%.

## What is closed and what is open

Closed at the commit above:

- The specification (doc/plan.rst), the interface tables (doc/interface.rst), the review table
  (doc/design_review.rst) and the protocol models (doc/protocol_model.rst, `make model`).
- The full RTL at four lanes, the testbench (eleven runs), mutants and coverage, in CI.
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
  production configurations, and of the top through every check but `power` and `ir`
  (runs/20); the partitions' testbench answers four more surviving mutants (runs/19).
- The project's own checks, each with a self-test that fails on a bad input: scan shift
  simulation (scripts/scan_shift.py), clock-pin slew at every corner and mode
  (scripts/check_clock_slew.py), SLVT share, hold-buffer share, utilization and channels (scripts/check_layout.py),
  flat timing across the hierarchy (scripts/flat_timing.sh), the top's static IR drop where
  signoff does not measure it (scripts/check_top_ir.py), the IR split between the levels
  (scripts/check_ir_split.py) and the four-state reset check (`make xcheck`).

Open (signoff/pending has each item with its figure):

- `cre_top` and `cre_top_production`: `power` and `ir` stop on the locked register-file power,
  which a top holds only inside its partitions, so both tops are open. The project's stand-in
  for the top's IR drop passes on both (runs/18, runs/20), and the IR split passes on it;
  neither is a sign-off figure.
- `make signoff` from a clean clone has not yet ended as a whole. The runs of `830516b`
  (runs/17) and `37410e8` (runs/23, runs/24, resumed after a session's end) built the first
  revision and ended with the top's `record` failed and its `power` and `ir` open; the record
  is renewed at `c0d1a15`, but no clean run has judged a top against it. The command now
  builds the production revision as well, whose levels have so far run step by step on the
  project's build (runs/20), and the production top's record still comes from a top on the
  older partitions. Both revisions together are longer than one working session here.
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
- The locked cell counts are twice the specification's estimates, and the project keeps the
  estimates as its own measure.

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
| `make final-cre_top` | the top through its clock tree, routing and GDS, after both partitions' views |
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

# Otisco-CRE

Otisco-CRE is the in-network combine engine of one plane of a scale-up switch. Sixteen switch
ports send BF16 contributions by tag. Four leaf partitions sum them in FP32 in arbitration order,
a spine partition merges the leaves' partials and rounds the sum to BF16 (nearest-even), and the
result flit leaves by credits. An AHB-Lite slave on the fabric clock writes the per-tag
participation masks and reads the error counters. The block is built for ASAP7 at a 1.0 GHz core
clock: four `cre_leaf` copies and one `cre_spine`, each with five `fakeregfile_128x64` macros,
under `cre_top`.

![Routed top level](runs/img/cre_top_final.png)

The picture is the routed top of the clean `make signoff` run (runs/14_clean_signoff.rst): leaves
0 and 1, the spine and the mirrored leaves 2 and 3 in one row, the monitor keep-out under the
spine in orange, and the top's wires in the bands and channels, where leaf 0's and leaf 3's
forward buses run up their outer channels and along the north band.

**Status: not signed off.** A `make signoff` run from a clean clone (runs/14_clean_signoff.rst)
rebuilt every level from synthesis to GDS and ran `signoff run` on each. `cre_leaf` gives SIGNOFF
PASS again (runs/signoff/cre_leaf.txt). `cre_spine` (fifth pass) passes 25 checks and is open on
`clocks` (77.3 ps of port skew at one register behind a clock gate on a detoured tree net) and
`electrical` (17 data pins, worst 167.1 ps) (runs/signoff/cre_spine.txt). `cre_top` passes 23
checks, among them `slack` (+51.7 ps setup, +7.3 ps hold), drc, lvs, equiv, gatesim and
crossings, and is open on `electrical` (two pins at 122.5 and 120.2 ps), `clocks` (61.6 ps of
port skew on the 140 gated registers of one port), `levels` (the spine is open), and `power` and
`ir`, which stop on a locked entry that the top cannot serve (runs/signoff/cre_top.txt). RTL
freeze is declared at `665d0a5` (below). The figures come from the clean run of commits
`ef82b2f` (partitions) and `363f0bd` (top); runs/14_clean_signoff.rst says which stage ran at
which. A clean clone of `8781597` passed `bash .ci/run` (8 passed, 0 failed); the commits after it change only runs/ and this file.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 1.0 ns | leaf +23.5 ps, spine +2.0 ps, top +51.7 ps (clean run, signoff, extracted) | runs/signoff/*.txt, runs/14_clean_signoff.rst |
| Hold at FF, 5 ps uncertainty | met | leaf +2.3 ps, spine +1.4 ps, top +7.3 ps (clean run, signoff, worst of SS, TT, FF) | same |
| Fabric clock | 4.0 ns, 120 ps uncertainty | no failing path in the top's signoff run | runs/signoff/cre_top.txt |
| Ingress throughput, 16-port masks | at least 1,980 flits per 1,000 cycles | 2,000 | `signoff` bench, run `test=workload` |
| Latency, last contribution to result, no contention | at most 24 cycles | 22 | run `test=idle_latency` |
| Port budgets (425 ps in, 470 ps out, AHB 1.6 ns) | as written | held by `signoff --early` at every level; slack at the top's ports not judged yet | runs/08_early_signoff.rst |
| Max transition, data | 120 ps | leaf passes (worst 118.7 ps); spine 17 pins over, worst 167.1 ps (merge unit); top 2 pins over, worst 122.5 ps (402 pins in the first make-built top) | runs/signoff/*.txt, runs/14_clean_signoff.rst |
| Max transition, clock | 70 ps at every corner and mode | own script on the clean run: leaf passes, spine 143.0 ps at SS on one net (18 readings over), top passes (worst 58.8 ps at SS; 63 readings over in the first make-built top) | runs/14_clean_signoff.rst |
| SLVT share of cells | at most 35% | leaf 24.9%, spine 18.9%, top 5.5% of standard cells (clean run, final layouts) | scripts/check_layout.py, runs/14_clean_signoff.rst |
| Starting utilization | leaf 54%, spine 52% | 53.6%, 51.9% | runs/06_placement.rst |
| Channels between partitions | at most 12 um | 11.664 um, 11.682 um beside the mirrored leaves | runs/07_floorplan_check.rst |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions on M2 to M6, top on M2 to M7, no marker at any level | runs/signoff/*.txt |
| Static IR drop (0.5% per partition, 2.5% at the top, 3% in all) | per rail | leaf 0.366%, spine 0.374% (clean run); top not measured (signoff stops on the locked register-file power) | runs/signoff/*.txt, signoff/pending |
| Hold buffers after the ECO | under 8% of cell area per partition | after the clock tree, before any ECO: leaf 3.2%, spine 2.9% | runs/11_partition_signoff.rst |
| ECO: hold uncertainty 10 ps, data slew 90 ps, at most 4% of instances | | not started | open |
| Cells against the estimates (leaf 22,000, spine 24,000, top 8,000 own) | | 24,758, 27,730, 6,601 logic cells at placement | runs/06_placement.rst |

## RTL freeze

The RTL is frozen at commit `665d0a5`, the last commit that changed rtl/. No sign-off run since
(runs/11, runs/13 and runs/14) called for an RTL change: every open item below lies in the
layout, its constraints or the tool. From here an RTL change needs a reason from a report, a
review or a failing test, written in its commit message and in a record under runs/. Coverage
is judged by `signoff`'s coverage check in CI (`make test`): 739 of 749 lines (98.7%) and 343
of 348 branches (98.6%) against the required 90%, in the report of the top's sign-off run of
runs/13_top_corridors.rst.

## What is closed and what is open

Closed at the commit above:

- The specification (doc/plan.rst), the interface tables (doc/interface.rst), the review table
  (doc/design_review.rst) and the protocol models (doc/protocol_model.rst, `make model`).
- The full RTL at four lanes, the testbench (eleven runs), mutants and coverage, in CI.
- `cre_leaf` through every check of `signoff run`, with its own scan shift simulation, clock-pin
  slew and layout scripts passing, and its figures recorded in runs/signoff.csv.
- Constraints by mode for every level, with the forward-bus hold budget split between leaf and
  spine (doc/plan.rst), and the flow from synthesis to GDS and hand-off views for the
  partitions, including hold repair and SLVT swap on the routed layout.
- `make signoff` from a clean clone built every level to GDS (runs/14_clean_signoff.rst).
- The project's own checks, each with a self-test that fails on a bad input: scan shift
  simulation (scripts/scan_shift.py), clock-pin slew at every corner and mode
  (scripts/check_clock_slew.py), SLVT share, utilization and channels (scripts/check_layout.py),
  flat timing across the hierarchy (scripts/flat_timing.sh), the IR split between the levels
  (scripts/check_ir_split.py) and the four-state reset check (`make xcheck`).

Open (signoff/pending has each item with its figure):

- `cre_spine`: its fifth pass is open on `clocks` (77.3 ps of port skew at one register) and
  `electrical` (17 data pins in the merge unit, worst 167.1 ps); its own clock-slew check reads
  143.0 ps at two clock gates on one detoured tree net, which the finishing stage's BUFx12 did not
  cure. A spine pass that rebuilds that branch has not been run.
- `cre_top`: 140 gated registers of one ingress port 61.6 ps after the mean of the port registers
  (three repair buffers on the net to that port's clock gate), two pins just over the data slew
  limit, and the spine's open report. `power` and `ir` stop on the locked register-file power,
  which the top holds only inside its partitions, so the IR split check cannot pass. No ECO
  stage on the routed top has been written yet.
- Flat timing across the hierarchy passes func (+2.0 ps setup, +1.4 ps hold) and capture on the
  clean run, and fails shift: with scan_en's case analysis lifted there, the clock gates' 117 SE
  pins are unconstrained endpoints.
- `make signoff` ends failed on the open items above (signoff of the spine and the top, the
  spine's clock slew, flat timing in shift, the IR split).
- The ECO and the second revision have not started.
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
| `make test` | the CI checks (`.ci/run` calls it): unit tests of the reference model and the FP32 adder, the four-state reset check, `signoff` lock, design, bench, mutants and coverage, the leaf through global placement with its checks, the floorplan check and its self-test, and `signoff --early` at every level |
| `make model` | the Murphi models and their self-test (outside CI) |
| `make bench` | the testbench on the RTL with Verilator, every run |
| `make place-cre_top` | every level from synthesis to detailed placement (the partitions first) |
| `make final-cre_leaf` | a partition through clock tree, routing and GDS (`cts-`, `global-route-`, `route-` for the stages) |
| `make views-cre_leaf` | a partition's hand-off views (LEF, Liberty for each corner, written one corner a session) |
| `make final-cre_top` | the top through its clock tree, routing and GDS, after both partitions' views |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks with their self-tests; hours long |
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
| signoff/ | the sign-off configuration and the locked limits of each level |
| doc/ | specification, interface, design review and protocol model notes |
| runs/ | the run table, run records and layout pictures |

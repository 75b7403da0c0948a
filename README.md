# Otisco-CRE

Otisco-CRE is the in-network combine engine of one plane of a scale-up switch. Sixteen switch
ports send BF16 contributions by tag. Four leaf partitions sum them in FP32 in arbitration order,
a spine partition merges the leaves' partials and rounds the sum to BF16 (nearest-even), and the
result flit leaves by credits. An AHB-Lite slave on the fabric clock writes the per-tag
participation masks and reads the error counters. The block is built for ASAP7 at a 1.0 GHz core
clock: four `cre_leaf` copies and one `cre_spine`, each with five `fakeregfile_128x64` macros,
under `cre_top`.

![Placed top level](runs/img/cre_top.png)

The picture is the top after placement (runs/06_placement.rst): leaves 0 and 1, the spine and
the mirrored leaves 2 and 3 in one row, the monitor keep-out under the spine in orange.

**Status: not signed off.** The RTL, the testbench, the protocol models and placement of every
level are in place. The leaf has a clock tree, is routed and has a GDS with two router markers
left; the spine was stopped in detailed routing; the top is placed only. No level has been run
through a full `signoff run` yet, and the ECO has not started. The figures below come from the flow of commit `4b143ed` on the RTL as it stands since
`665d0a5`, and the testbench of `46016c9`. A clean clone of `1f0bee1` passed `bash .ci/run` (7
passed, 0 failed, 13 minutes).

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 1.0 ns | placed, ideal clocks: leaf +41 ps, spine +33 ps, top +169 ps (estimates) | runs/06_placement.rst |
| Hold at FF, 5 ps uncertainty | met | -6.7 ps at placement with ideal clocks; leaf routed and extracted -0.4 ps (three endpoints into a register file) | runs/06_placement.rst, runs/10_clock_tree_and_routing.rst |
| Leaf routed, extracted, SS setup | 1.0 ns | +21.2 ps, two M3 spacing markers left | runs/10_clock_tree_and_routing.rst |
| Spine after global route, SS setup | 1.0 ns | -48.9 ps, no overflow (hold buffers on forward-bus inputs) | runs/10_clock_tree_and_routing.rst |
| Fabric clock | 4.0 ns, 120 ps uncertainty | in the top's placed timing above | runs/06_placement.rst |
| Ingress throughput, 16-port masks | at least 1,980 flits per 1,000 cycles | 2,000 | `signoff ... --only bench`, run `test=workload` |
| Latency, last contribution to result, no contention | at most 24 cycles | 22 | run `test=idle_latency` |
| Port budgets (425 ps in, 470 ps out, AHB 1.6 ns) | as written | written in constraints/cre_top.sdc, held by `signoff --early` (sdc passes); slack at the ports not yet judged | runs/08_early_signoff.rst |
| Max transition, data / clock | 120 ps / 70 ps | not measured (no clock tree or routing yet) | open |
| SLVT share of cells | at most 35% | leaf 27.3%, spine 21.7%, top 10.6% | runs/06_placement.rst |
| Starting utilization | leaf 54%, spine 52% | 53.6%, 51.9% | runs/06_placement.rst |
| Channels between partitions | at most 12 um | 11.664 um | runs/07_floorplan_check.rst |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 for power | set in the flow; nothing routed yet | open |
| Static IR drop (0.5% per partition, 2.5% at the top) | 3% in all | not run | open |
| Hold buffers after the ECO | under 8% of cell area per partition | after the clock tree, before any ECO: leaf about 3.4%, spine about 5.2% | runs/10_clock_tree_and_routing.rst |
| ECO: hold uncertainty 10 ps, data slew 90 ps, at most 4% of instances | | not started | open |
| Cells against the estimates (leaf 22,000, spine 24,000, top 8,000 own) | | 24,758, 27,730, 6,601 logic cells | runs/06_placement.rst |

## What is closed and what is open

Closed at the commit above:

- The specification (doc/plan.rst), the interface tables (doc/interface.rst), the review table
  (doc/design_review.rst) and the protocol models (doc/protocol_model.rst, `make model`, all three
  runs pass).
- The full RTL at four lanes. `signoff run signoff/cre_top.toml --only lock,design,bench,mutants`
  passes: eleven runs of the testbench, 30 of 30 drawn mutants caught and 17 of 20 in control
  logic. The three survivors need a one-cycle leaf reset or synchronizers resolving apart, which
  no input at the pins gives (runs/09_mutants.rst). Coverage is 98.7% of lines and 98.6% of
  branches (bar 90%), and CI runs it too.
- The four-state reset check in Icarus (`make xcheck`): no control output is unknown from the
  end of each reset on.
- Constraints by mode for every level, and the flow through detailed placement on the designed
  floorplan for every level, within 5% of the period at SS. `signoff run --early` passes at every
  level.

Open:

- The spine's and the top's routing, the leaf's two router markers and its -0.4 ps hold miss, the
  hand-off views and a full `signoff run` at every level. The 70 ps clock-slew limit has not been
  measured.
- `LANES = 2`: the leaf supports it, the spine stops at elaboration (runs/01_first_synthesis.rst).
- The mirrored leaves' M3 and M5 pins sit half a track off the top's tracks (runs/06_placement.rst).
- signoff/pending lists these open items; the locked cell counts are twice the specification's
  estimates, and the project keeps the estimates as its own measure.
- Gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS have not been run.
  The scan shift simulation, flat timing, the clock-pin slew script and the other post-layout
  checks of the project's own are not written yet.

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

# Secchiara-DMC

Secchiara-DMC is the write-drain-aware QoS front end of one x16 LPDDR5X
channel. An AXI4 slave port (256-bit data, 64-byte bursts) sorts reads into
three latency classes by ARQOS, each queued with its own age matrix, and issues
them to the channel back end. Writes enter a 128-burst buffer in four hashed
banks of register-file macros, where they merge, serve reads that hit a fully
written burst, and leave for the back end in drain batches between two
watermarks. An AXI4-Lite port on a 400 MHz clock holds the watermarks,
thresholds and hash select. The block is implemented flat in ASAP7 at 800 MHz
with 20 macros.

Release 1.0 is described in the [release note](doc/release_1.0.rst).

![Floorplan of secchiara_dmc](doc/layout.png)

The picture shows the floorplan of the signed-off layout (final DEF md5
`838dd6fd`, the layout of runs r09 to r14): the outline, the 20
register-file macros along the south edge coloured by bank, the standard
cells coloured by the unit that they belong to, the north and west pin groups
and the M8 supply straps. It is drawn by `flow/floorplan_picture.py`
(`make picture`) from the routed DEF and copied to doc/. A picture of the
routing of M3 to M7 is written by `make gds` into the build folder.

## Targets and results

The following table holds each target of the specification against the
figure of the record run r13 at commit `1312549`, or of the release run r14
at `472ced5` for the clock report's rows. The two runs gave the same
figures, and r14's record check compared them with r13's. The commit of
every run is listed in
[runs/runs.rst](runs/runs.rst). Figures that rest on the register-file
macro's typical-only timing and power views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.25 ns | +50.6 ps | r13 |
| Hold, both modes, SS, TT and FF | slack >= 0 | +4.1 ps (FF) | r13 |
| Setup, scan shift at 10 ns, SS | slack >= 0 | +4,855 ps | r13 |
| Pin-to-pin skew of `csr_clk` against `core_clk` | 20 ps either way | 34.7 ps late, 42.3 ps early tolerated | r13 |
| Read and write throughput | 25.6 GB/s each way | 25.6 and 25.6 GB/s | r13 |
| Forwarded read, AR to first R beat | at most 5 cycles | met, asserted on every forwarded read | r13 |
| Cells | about 50,000 planned, at most 100,000 | 72,033 synthesized, 88,810 routed | r13 |
| Die area of the frozen outline | at most 34,724 um2 | 34,723 um2 (318.330 x 109.080 um) | r13 |
| Starting utilization | 52% | 52.0% | r13 |
| Clock insertion delay, SS | at most 350 ps | 278.4 ps median, 317.6 ps latest | r14 |
| Skew of unscheduled flops, SS and FF | within 80 ps | 22.8 ps and 24.8 ps | r14 |
| Macro clock pins against the register median, SS and FF | within the skew limit of 80 ps | -2.0 to +11.7 ps and +1.4 to +13.1 ps | r14 |
| Scheduled offsets | within 15 ps of schedule | none scheduled, the skew schedule is empty | r14 |
| SLVT share of cells | at most 28% | 1.7% | r14 |
| Hold buffers, share of cell area | under 10% | 3.35%: macro inputs 0.16%, scan shift 2.87%, ports 0.26%, other 0.06% | r14 |
| Power at TT, bench workload | no limit; 2 mW stated per macro | 156.0 mW (estimate), 129.5 mW of it the macros | r13 |
| Static IR drop per rail | under 3% | 1.18% VDD, 1.19% VSS (estimate) | r13 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, no router marker | r13 |
| LVS | clean | clean (metal traced to the cells' pins) | r13 |
| DRC | no class of error beyond a stock block's | none on the 71 windows of each run; 331 of the 352 windows judged over 34 draws, 21 over the macro row never | r13, r14, r10 |
| Scan shift through 16 chains of the routed netlist, four-state reset, random-start RTL simulation | pass | pass | r13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | r13 |
| Line and branch coverage | 90% each | 100% and 99.7% | r13 |
| Port budgets in a parent, from the hand-off alone | 625 ps in and 560 ps out on AXI4, 450 ps each way at the back end | met at SS and FF; the models within +1.1 ps (SS) and +0.5 ps (FF) of the flat block | t02, t03 |

## Status

The block is signed off. The record run r13 judged the layout of commit
`1312549` (final DEF md5 `838dd6fd`) from a clean checkout, in both modes at
SS, TT and FF. It printed `SIGNOFF PASS` with 28 checks passed and none
open, the goal on the frozen outline among them, and the project's own
checks passed 6 of 6. It wrote [runs/signoff.csv](runs/signoff.csv), which
later runs compare against. The pending list in
[signoff/pending](signoff/pending) is empty. The sign-off command is the
installed `signoff`, and only its `SIGNOFF PASS` counts as signed off. See
[runs/r13_record_run.rst](runs/r13_record_run.rst).

Release 1.0 is commit `472ced5`. The release run r14 ran
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with an
empty build folder, rebuilt the same layout, and printed `SIGNOFF PASS` with
29 checks passed and the release bars applied, the record check among them
(19 of 19 figures equal to r13's); the project's checks passed 6 of 6. The
hand-off of that run passed the placement trial 11 of 11 (run t03). See
[runs/r14_release.rst](runs/r14_release.rst) and the
[release note](doc/release_1.0.rst).

Not signed off by the command, or not run:

- The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views, so they are estimates.
- DRC does not cover the whole die. Each sign-off DRC run judges 71 of the
  die's 352 windows, and its draw seldom takes a window of the macro row.
  With r13's draw, 33 runs with other seeds judged 331 of the 352 windows,
  all with no marker; 21 windows over the macro row were judged by none
  (run r10). The project's stand-in, `make drc-full`, runs the kit's deck on
  the whole die, but it did not finish: both tries stayed on one device rule
  of the deck for over an hour, growing past 22 GB, and were stopped
  (run r10).
- The macros are black boxes with their LEF pins for DRC and LVS, and LVS
  traces metal to the cells' pins without extracting devices.
- The placement trial (t02, t03), the Murphi models and the mutant proofs run
  outside CI and outside `make signoff`.

RTL freeze is declared at commit `e1bf69a`. The outline is fixed from
12,407.7 um2 of cells after scan at 52% starting utilization and 3:1: the
core is 314.010 x 104.760 um and the die 318.330 x 109.080 um (run r05),
which the locked limits hold as a goal of at most 34,724 um2. One RTL change
came after freeze, at `9805fc6`: the assertions are judged only after the
core reset has been low on three edges, for the random-start simulation of
run v03; the netlist did not change. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

Known weaknesses, found by the runs and not yet answered:

- Two mutants survive, `rtl/dmc_read_lookup.sv:158` and
  `rtl/dmc_class_arbiter.sv:63`. One loads a register of the read lookup in
  every cycle, though it is read only in the cycle after a pop; the other
  boosts class 0, whose levels stay 0 after reset. No bench test kills them,
  and the proofs from reset with the equivalence checker ended without an
  answer (run v04), so neither is proved equal at the ports.
- The RTL's assertions are judged only after the core reset has been low on
  three clock edges in a row, through an enable that exists only in
  simulation. Runs from random and all-ones starts pass (run v03); a bench
  that never holds reset that long runs without them.
- One bench check reads `s_axi_rdata` while `s_axi_rvalid` is low, which
  AXI leaves undefined. It is the only check that sees a data-macro read
  outside the bank's grants (run v02), and the interface document states the
  behaviour it relies on.
- The forwarded read meets its five-cycle bound exactly, with no cycle to
  spare, and the read throughput reaches 25.6 GB/s with no beat to spare.
- In the flat block `be_rd_data[148]` reaches two entries of the return
  path's read FIFO through an input buffer and two inverters, not the
  register beside the pin that the specification describes (run t01).
- The back-end outputs leave a parent-side minimum delay of -8.2 ps in the
  placement trial, because a stand-in register's hold time is longer than
  its abutted wire; the block's hold margin covers it (run t02).
- The timing audits of the whole sign-off run use one thread and took 37
  minutes in r13 and 93 in r08, the larger part of the sign-off command.

## Building

The Makefile builds every result from a clean checkout. `build/` may be a
link to a folder outside the checkout. Each stage reruns when the content of
its inputs or scripts changes, not their dates.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, pins, macros, grid, scan swap and stitching, placement |
| `make gds views` | clock tree, routing, ECO, final DEF, netlist, GDS and one Liberty view per corner |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make signoff` | the whole flow, the sign-off command, then the project's own checks |
| `make handoff RUN=name` | the hand-off folder build/handoff with every view and a manifest |
| `make pin-order` | the pin table of the pin stage, as committed in doc/pin_order.tsv |
| `make picture` | the floorplan picture of the routed layout |
| `make clock-report`, `make crossing-report` | clock insertion, skew, hold-buffer share; crossing slacks and skew tolerance |
| `make scan-shift`, `make xprop`, `make random-start` | scan flush of the routed netlist; four-state reset and random-start RTL simulations |
| `make trial` | placement trial of the hand-off folder in a stand-in parent (outside CI) |
| `make prove-mutants` | equivalence proofs of the two surviving mutants (outside CI) |
| `make model` | the Murphi models of the write buffer (outside CI) |
| `make ci` | the test command of CI |

`scripts/drc_windows.py` reads the output folders of sign-off DRC runs with
different `--seed` values and reports which of the die's windows they judged
(run r10).

The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is the
project's sign-off and is needed for `make bench`, `make verify`,
`make early`, `make ci` and `make signoff`. The test command is `make ci`,
which `.ci/run` starts. From an empty build folder and an empty home folder, `.ci/run` passed 6 of 6
steps in 9 min 15 s at the release commit `472ced5`, beside DRC runs on the
same machine.

`make signoff` from an empty build folder took 61 min 41 s at commit
`472ced5` (run r14): 10 minutes from the RTL to the GDS and timing views,
50 for the sign-off command and 2 for the project's checks, beside other
runs. At `1312549` (run r13) it took 62 min 03 s with the flow already built
in its build folder, which reran no stage. `make signoff SIGNOFF_FLAGS=--record` also writes the run's
main figures to [runs/signoff.csv](runs/signoff.csv); the sign-off command
refuses `--record` together with `--release` (run r11).

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release note 1.0](doc/release_1.0.rst)
- [Runs](runs/runs.rst)

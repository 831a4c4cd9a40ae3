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

Release 1.1 adds EVENTS bit 4, `starved_grant`, which is set when the class
arbiter grants a starved class-1 or class-2 read against class priority. It
was built as an ECO on the routed, signed-off 1.0 layout, with the outline,
pins, placement and clock tree held, and is described in the
[release note 1.1](doc/release_1.1.rst). Release 1.0 is described in the
[release note 1.0](doc/release_1.0.rst).

![Floorplan of secchiara_dmc 1.1](doc/layout.png)

The picture shows the floorplan of the release 1.1 layout (final DEF md5
`3c7e429e`, runs r15 and r16): the outline, the 20 register-file macros
along the south edge coloured by bank, the standard cells coloured by the
unit that they belong to, the north and west pin groups and the M8 supply
straps. The 30 cells that the ECO added to the 1.0 layout are ringed; they
lie in the west of the logic, among the class queues and beside the
register file. It is drawn by `flow/floorplan_picture.py` (`make eco-picture`) from
the routed DEFs of 1.1 and 1.0 and copied to doc/; `make picture` draws the
1.0 layout alone. A picture of the routing of M3 to M7 is written by
`make gds` into the build folder.

## Targets and results

The following table holds each target of the specification against the
figures of release 1.1, from the record run r16 at commit `2da716d`, and of
release 1.0, from the record run r13 at `1312549` or the release run r14 at
`472ced5` for the clock report's rows (r13 and r14 gave the same figures).
r16 rebuilt the 1.0 layout from an empty build folder and judged it again
with the same figures as r13; the 1.1 column is the ECO's layout in the same
run. The release run r19 at `784c25d` gave the same figures for both
releases. The commit of every run is listed in [runs/runs.rst](runs/runs.rst).
Figures that rest on the register-file macro's typical-only timing and
power views are estimates.

| Target | Specification | Release 1.1 | Release 1.0 | Runs |
|---|---|---|---|---|
| Setup, functional mode, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.25 ns | +41.7 ps | +50.6 ps | r16, r13 |
| Hold, both modes, SS, TT and FF | slack >= 0 | +4.1 ps (FF) | +4.1 ps (FF) | r16, r13 |
| Setup, scan shift at 10 ns, SS | slack >= 0 | +4,846 ps | +4,855 ps | r16, r13 |
| Pin-to-pin skew of `csr_clk` against `core_clk` | 20 ps either way | 34.7 ps late, 42.3 ps early tolerated | 34.7 ps late, 42.3 ps early tolerated | r16, r13 |
| Read and write throughput | 25.6 GB/s each way | 25.6 and 25.6 GB/s | 25.6 and 25.6 GB/s | r16, r13 |
| Forwarded read, AR to first R beat | at most 5 cycles | met, asserted on every forwarded read | met | r16, r13 |
| Cells | about 50,000 planned, at most 100,000 | 72,550 synthesized, 88,837 routed | 72,033 synthesized, 88,810 routed | r16, r13 |
| Cells changed by the ECO | at most 54 added, 3 removed, 0 moved (the ECO's goals) | 30 added, 3 removed, 0 moved | \- | r15, r16 |
| Die area of the frozen outline | at most 34,724 um2 | 34,723 um2, the 1.0 outline | 34,723 um2 (318.330 x 109.080 um) | r16, r13 |
| Clock insertion delay, SS | at most 350 ps | 278.4 ps median, 317.6 ps latest | 278.4 ps median, 317.6 ps latest | r16, r14 |
| Skew of unscheduled flops, SS and FF | within 80 ps | 22.7 ps and 24.8 ps | 22.8 ps and 24.8 ps | r16, r14 |
| Macro clock pins against the register median, SS and FF | within the skew limit of 80 ps | -2.0 to +11.6 ps and +1.4 to +13.1 ps | -2.0 to +11.7 ps and +1.4 to +13.1 ps | r16, r14 |
| Scheduled offsets | within 15 ps of schedule | none scheduled | none scheduled | r16, r14 |
| SLVT share of cells | at most 28% | 1.7% | 1.7% | r16, r14 |
| Hold buffers, share of cell area | under 10% | 3.35%: macro inputs 0.16%, scan shift 2.86%, ports 0.26%, other 0.06% | 3.35% | r16, r14 |
| Largest pin capacitance of a north input | at most 5 fF | 1.514 fF (`be_rd_data[34]`, FF) | 1.514 fF | r16 |
| Power at TT, bench workload | no limit; 2 mW stated per macro | 156.0 mW (estimate), 129.5 mW of it the macros | 156.0 mW (estimate), 129.5 mW of it the macros | r16, r13 |
| Static IR drop per rail | under 3% | 1.18% VDD, 1.19% VSS (estimate) | 1.18% VDD, 1.19% VSS (estimate) | r16, r13 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, no router marker | wires on M2 to M7, none on M1, no router marker | r16, r13 |
| LVS | clean | clean (metal traced to the cells' pins) | clean | r16, r13 |
| DRC | no class of error beyond a stock block's | none in the 71 windows of the run; the 39 windows that the ECO changed and the 21 that no 1.0 draw took judged by two draws and by clips, none; latch-up rule on the whole die, none | none in 331 windows over 34 draws and in the other 21 by clips; latch-up rule on the whole die, none | r16, r18, r10, r20 |
| Scan shift through 16 chains of the routed netlist, four-state reset, random-start RTL simulation | pass | pass (chain 0 of 156) | pass | r16, r13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | r16, r13 |
| Line and branch coverage | 90% each | 100% and 99.7% | 100% and 99.7% | r16, r13 |
| Port budgets in a parent, from the hand-off alone | 625 ps in and 560 ps out on AXI4, 450 ps each way at the back end | met at SS and FF; models within +1.1 ps (SS) and +0.5 ps (FF) of the flat block | met; the same model differences | t04, t03 |

## Status

Release 1.1 is signed off. The record run r16 ran `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `2da716d` with an
empty build folder. It rebuilt the 1.0 layout (final DEF md5 `838dd6fd`),
which printed `SIGNOFF PASS` with 28 checks passed and none open, then
built the 1.1 ECO on it (final DEF md5 `3c7e429e`), which printed
`SIGNOFF PASS` with 29 checks passed and none open, the frozen layout and the three goals on its cells among them, against its own configuration
`signoff/secchiara_dmc_eco.toml`: the same locked limits, the 1.0 layout
frozen but for the listed cells, and goals on the cells added, removed and
moved. The project's checks passed on both layouts (floorplan and pin order, clock report, crossing report with the skew tolerance, scan shift, four-state reset and random start, and for 1.1 also the input pin loads and the inputs' first registers). It wrote the
figures of both configurations to [runs/signoff.csv](runs/signoff.csv).
See [runs/r16_record_run.rst](runs/r16_record_run.rst). Release 1.1 is
commit `784c25d`, tagged `v1.1`. Its release run r19 ran `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it with an empty build
folder in 3 h 27 min. It rebuilt both layouts with the same DEFs, and both
configurations printed `SIGNOFF PASS` with the release bars applied, 1.0
with 29 checks and 1.1 with 30, each with its 19 recorded figures equal to
r16's; the project's checks passed 6 of 6 and 8 of 8
([runs/r19_release.rst](runs/r19_release.rst)). An earlier release run,
r17, was cut off by the session's time limit in the 1.1 timing audits
([runs/r17_release.rst](runs/r17_release.rst)). The commits after the
release change the 1.1 bench, the project's checks and the documents, not
the RTL, the flow or the ECO script. They were judged by the bench,
coverage and mutant steps of the 1.1 configuration and the four-state bench
(runs v09 and v10) and by CI, not by a whole sign-off run. Two project
checks were added after the release (run v11, commit `0db8942`): the timing
views of both releases carry each corner's own delays, every delay and
minimum period in the order FF <= TT <= SS, and the block's slacks move by
at most 2.6 ps with 5 to 160 ps of transition at the clock pins. With them
the project's checks passed 8 of 8 on 1.0 and 11 of 11 on 1.1, on layouts
equal to r19's. The pending list in
[signoff/pending](signoff/pending) is empty. The sign-off command is the
installed `signoff`, and only its `SIGNOFF PASS` counts as signed off.

Release 1.0 stays signed off. Its record run r13 judged the layout of commit
`1312549` (final DEF md5 `838dd6fd`) from a clean checkout and printed
`SIGNOFF PASS` with 28 checks passed, and its release run r14 at commit
`472ced5` (tag `v1.0`) printed `SIGNOFF PASS` with 29 checks passed and the
release bars applied. See [runs/r13_record_run.rst](runs/r13_record_run.rst),
[runs/r14_release.rst](runs/r14_release.rst) and the
[release note 1.0](doc/release_1.0.rst). `make signoff` judges both
releases in one run, 1.0 first.

Not signed off by the command, or not run:

- The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views, so they are estimates.
- DRC does not cover the whole die in one run. Each sign-off DRC run judges
  71 of the die's 352 windows. On the 1.0 layout, 34 draws judged 331
  windows and the project's stand-in, the kit's deck on clips of single
  windows (`make drc-clips`), judged the other 21, all with no marker
  (runs r10 and r18). On the 1.1 layout the windows that the ECO changed and
  those that no draw had taken were judged by two draws and 46 clips, with no
  marker (run r18). The kit's deck on the whole die, `make drc-full`, did not
  finish: it stayed on the latch-up rule for over an hour (run r10). That
  rule alone, in a stricter flat form (`make drc-latchup`), judged the whole
  of both dies with no marker in under three minutes; the rest of the deck
  on the whole die (`make drc-die`) stopped on GCUT.GATE.EX.1 and had not
  finished after 2 h 30 min (run r20).
- The macros are black boxes with their LEF pins for DRC and LVS, and LVS
  traces metal to the cells' pins without extracting devices.
- The worst hold slack inside the block, +4.1 ps at FF (r19), is smaller
  than the 4 to 6 ps that the sign-off command's notes on closing report
  lost to a parent's flat timing elsewhere. The trial's stand-in parent timed
  flat kept it (+4.05 ps in the layout tool, run t05), but a parent with its
  own clock tree and extraction was not timed.
- The placement trials (t02 to t04), the DRC draws and clips (r10, r18), the
  Murphi models and the mutant proofs run outside CI and outside
  `make signoff`.

RTL freeze is declared at commit `e1bf69a`. The outline is fixed from
12,407.7 um2 of cells after scan at 52% starting utilization and 3:1: the
core is 314.010 x 104.760 um and the die 318.330 x 109.080 um (run r05),
which the locked limits hold as a goal of at most 34,724 um2. One RTL change
came after freeze, at `9805fc6`: the assertions are judged only after the
core reset has been low on three edges, for the random-start simulation of
run v03; the netlist did not change. The files in `rtl/` are still those
of release 1.0. The 1.1 change is the patch `eco/rtl.patch`, applied to a
copy in the build folder; its reason is the specification's change for
EVENTS.starved_grant and the review cases E1 to E8 of the
[design review](doc/design_review.rst). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

Known weaknesses, found by the runs and not yet answered:

- Two mutants survive, `rtl/dmc_read_lookup.sv:158` and
  `rtl/dmc_class_arbiter.sv:63`, in 1.0 and in 1.1. One loads a register of
  the read lookup in every cycle, though it is read only in the cycle after
  a pop; the other boosts class 0, whose levels stay 0 after reset. No bench
  test kills them. The proofs with the equivalence checker ended without an
  answer (run v04); with Yosys and ABC both are proved equal at the ports
  of a cut, from reset after a power-up of 0 (run v08). From a free
  power-up neither proof ended, and the mutants check still counts both
  as survivors.
- The 1.0 bench in `tb/` fails `backpressure` and `random +seed=1` under
  the four-state simulator, because its check of a held write-data beat
  compares unstrobed bytes, which read X, with `==`. The design is not at
  fault. The 1.1 bench patch compares with `===` and passes all 12 runs
  four-state; the 1.0 bench is frozen with its release (run v09).
- The review cases E5 and E6 of the 1.1 change, and four more rules of
  `starved_grant` (a class-2 grant beside a CPU read that is not starved,
  with and without a waiting display read, an event during a register-file
  reset, and the starvation counts after a core reset), were tested only
  after the release commit (runs v07 and v10): the bench at tag `v1.1`
  lacks those rounds. The rounds rest on a command being offered one edge
  after its grant, which holds with a back end that never stalls. A
  starvation count that only the core reset fails to clear cannot be seen
  at the ports.
- The block holds no spare cells, so a change after masks needs every layer;
  the integration notes give the free sites per region.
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
- The address inputs of AR and AW reach their first registers through the
  load select of a skid register, and 222 read-return data bits through one
  or two inverters, not through buffers alone; each north input still has
  one buffer at its pin (the specification's Interfaces section, run r16).
- The back-end outputs leave a parent-side minimum delay of -8.2 ps in the
  placement trials, because a stand-in register's hold time is longer than
  its abutted wire; the block's hold margin covers it (runs t02 to t04).
- The timing audits of the whole sign-off run use one thread and took 37
  minutes in r13, 65 and 72 minutes in r16 (1.0 and 1.1) and 61 and 57
  minutes in r19, beside other runs in r16 and r19, the larger part of the
  sign-off command.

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
| `make signoff` | the whole 1.0 flow and the 1.1 ECO, each judged by the sign-off command and the project's own checks |
| `make handoff RUN=name` | the hand-off folder build/handoff with every view and a manifest |
| `make pin-order` | the pin table of the pin stage, as committed in doc/pin_order.tsv |
| `make picture` | the floorplan picture of the routed layout |
| `make clock-report`, `make crossing-report` | clock insertion, skew, hold-buffer share; crossing slacks and skew tolerance |
| `make scan-shift`, `make xprop`, `make random-start` | scan flush of the routed netlist; four-state reset and random-start RTL simulations |
| `make trial` | placement trial of the hand-off folder in a stand-in parent (outside CI) |
| `make prove-mutants` | equivalence proofs of the two surviving mutants (outside CI) |
| `make prove-mutants-open`, `make prove-mutants-open-bad` | the same proofs at a cut with Yosys and ABC; the bad inputs they must reject (outside CI) |
| `make model` | the Murphi models of the write buffer (outside CI) |
| `make eco-sources`, `make eco-bench` | the 1.1 patches of `eco/` applied to a copy in build/eco/src; the bench on the patched RTL |
| `make eco-bench-four-state` | every bench run of the patched RTL again in four-state simulation |
| `make eco-finish` | the 1.1 ECO on the routed 1.0 layout: patched synthesis, plan, graft, incremental route, repair, final DEF, netlist, GDS and views |
| `make eco-project-checks` | the project's checks on the 1.1 layout, with the four-state bench, the input pin loads and the inputs' first registers |
| `make eco-handoff RUN=name`, `make eco-trial` | the 1.1 hand-off folder build/eco/handoff; its placement trial (outside CI) |
| `make compare-views` | the differences between the 1.0 and 1.1 hand-off views |
| `make view-corners`, `make eco-view-corners` | the corner order of the 1.0 and 1.1 timing views; `make view-corners-test` and `make view-corners-session` fail it on faulty views |
| `make clock-pin-transition`, `make eco-clock-pin-transition` | the worst slacks with 5 to 160 ps at the clock pins; `make clock-pin-transition-bad` fails it |
| `make leakage`, `make eco-leakage` | the leakage of the 1.0 and 1.1 layouts at SS, TT and FF |
| `make trial-flat` | the placement trial's parent timed flat with the hand-off netlist, against the model (outside CI) |
| `make eco-picture` | the 1.1 floorplan picture with the added cells ringed |
| `make drc-latchup`, `make drc-die` | the latch-up rule on the whole die, flat; the kit's deck without it on the whole die (outside CI) |
| `make changed-windows`, `make drc-clips` | the DRC windows that the ECO changed; the kit's deck on clips of chosen windows (outside CI) |
| `make pin-loads`, `make input-registers` | the largest pin capacitance of each north input group; the cells between each north input and its first registers |
| `make ci` | the test command of CI |

`scripts/drc_windows.py` reads the output folders of sign-off DRC runs with
different `--seed` values and reports which of the die's windows they judged
(run r10).

The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is the
project's sign-off and is needed for `make bench`, `make verify`,
`make eco-bench`, `make early`, `make ci` and `make signoff`. The test
command is `make ci`, which `.ci/run` starts; it runs the 1.0 checks and the
bench on the patched 1.1 RTL, two-state and four-state, and the test of
the tests of the view corner check and of the whole-die latch-up rule. From
an empty build folder and an empty home folder, `.ci/run` passed 10 of 10
steps in 17 min 07 s at commit `42a5953` on a quiet machine, in 13 min 48 s
at `256290a`, beside two whole-die DRC runs, 9 of
9 in 13 min 18 s at `0db8942`, beside the project's checks of run v11, and 8
of 8 steps in 13 min 00 s
at commit `ddb38fa` on a quiet machine, in 14 min 51 s at `788c4c0`,
beside the release run r19, and 7 of 7 in 20 min 37 s at `4d29c31`, beside
the release run r17.

`make signoff` from an empty build folder took 4 h 11 min at commit
`2da716d` (run r16) and 3 h 27 min at `784c25d` with the release bars (run
r19): the 1.0 flow, its sign-off and checks, then the ECO, its sign-off and
checks, beside other runs. `make signoff
SIGNOFF_FLAGS=--record` also writes the run's main figures to
[runs/signoff.csv](runs/signoff.csv); the sign-off command refuses
`--record` together with `--release` (run r11).

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release note 1.1](doc/release_1.1.rst)
- [Release note 1.0](doc/release_1.0.rst)
- [Runs](runs/runs.rst)

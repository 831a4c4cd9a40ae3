# Secchiara-DMC

Secchiara-DMC is the write-drain-aware QoS front end of one x16 LPDDR5X
channel, implemented flat in ASAP7 at 800 MHz with 20 register-file macros. An
AXI4 slave port (256-bit data, 64-byte bursts) sorts reads into three latency
classes by ARQOS, each queued with its own age matrix, and issues them to the
channel back end. Writes enter a 128-burst buffer in four hashed banks of
macros, where they merge, serve reads that hit a fully written burst, and leave
in drain batches between two watermarks. An AXI4-Lite port on a 400 MHz clock
holds the watermarks, thresholds and hash select. Release 1.3 mends the limit
of 15 pending forwards, the write rate when a quarter of the reads are
forwarded and the end of a forced batch at `high` = 0. Its drain data FIFO
grows to eight beats, so it is a new layout from the sources, in the outline
and with the pins of release 1.2, and it keeps the 36 spare clusters and the
hold margin of at least +6 ps at FF for the parent.

![Floorplan of secchiara_dmc 1.3](doc/layout.png)

The release 1.3 layout of run r28 is shown with the macros coloured by bank,
the cells by unit and the 3,338 cells of the spare-cell stage ringed: the 36
spare clusters (the dense rings on a grid of three rows of twelve) with their
clock buffers, and 2,330 hold buffers.

## Targets and results

The following table holds each target of the specification against the
figures of release 1.3, from its record run r28 at commit `5f04f8d`,
whose project's checks give the layout rows, and of release 1.2 from its record run r23 at
`ceb4487`. The commit of every run is listed in [runs/runs.rst](runs/runs.rst).
Figures that rest on the macro's typical-only views are estimates.

| Target | Specification | 1.3 | 1.2 | Runs |
|---|---|---|---|---|
| Setup, functional mode, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.25 ns | +69.6 ps | +40.5 ps | r28, r23 |
| Hold, both modes, SS, TT and FF | slack >= 0; goal at least +6 ps at FF | +10.4 ps (FF); goal met | +9.9 ps (FF) | r28, r23 |
| Pin-to-pin skew of `csr_clk` against `core_clk` | 20 ps either way | 47.0 ps late, 37.6 ps early tolerated | 46.1 ps late, 42.3 ps early | r28, r22 |
| Read and write throughput, bench workload | 25.6 GB/s each way | 25.6 and 25.6 GB/s | 25.6 and 25.6 GB/s | r28, r23 |
| Throughput with a read and a write offered every cycle, a quarter of reads forwarded | one beat per cycle each way | 20,000 W and 20,000 R beats in 20,000 cycles | 19,333 W and 19,977 R beats (1.1 RTL) | v13 |
| Forwarded read, AR to first R beat | at most 5 cycles | met, asserted on every forwarded read | met | r28, r23 |
| Forwards pending on one entry | fewer than 15 before a forward | 15 of 20 forwarded with a miss ahead, 16 without | 16 and 17 | v13 |
| Cells | about 50,000 planned, at most 100,000 | 74,503 synthesized, 96,169 routed | 72,550 synthesized, 92,033 routed | r28, r22 |
| Die area of the frozen outline | at most 34,724 um2; outline and pins of 1.2 | 34,723 um2; outline, ports, pins and pin order of 1.2 kept | 34,723 um2 | r28, r23 |
| Clock insertion delay, SS | at most 350 ps | 280.7 ps median, 339.9 ps latest | 278.5 ps median, 319.0 ps latest | r28, r22 |
| Skew of unscheduled flops, SS and FF | within 80 ps | 46.1 ps and 34.6 ps | 25.3 ps and 27.7 ps | r28, r22 |
| SLVT share of cells | at most 28% | 2.7% | 1.6% | r28, r22 |
| Hold buffers, share of cell area | under 10% | 4.73%: scan shift 4.21% (budget 4%), macro inputs 0.11%, ports 0.30%, other 0.11% | 4.22% | r28, r22 |
| Largest pin capacitance of a north input | at most 5 fF | 1.334 fF (`s_axi_awlen[2]`, FF) | 1.514 fF | r28, r22 |
| Spare cells | 36 complete clusters within 30 um of every cell above the macros | 900 cells and 72 ties, 26.02 um worst | 900 and 72, 25.96 um | r28, r23 |
| Power at TT, bench workload | no limit; 2 mW stated per macro | 156.8 mW (estimate) | 156.2 mW (estimate) | r28, r23 |
| Static IR drop per rail | under 3% | 0.97% VDD, 1.19% VSS (estimate) | 1.19% (estimate) | r28, r23 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1 or above, no router marker | wires on M2 to M7, none on M1 | r28, r23 |
| LVS | clean | clean (metal traced to the cells' pins) | clean | r28, r23 |
| DRC | no class of error beyond a stock block's | none in 221 of 352 windows by five sign-off draws; latch-up rule on the whole die, none | 281 changed windows, none | r28, r29, r24 |
| Scan shift through 16 chains, four-state reset, random-start RTL simulation | pass | pass (longest chain 1,342) | pass | r28, r23 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | r28, r23 |
| Line and branch coverage | 90% each | 100% and 99.7% | 100% and 99.7% | r28, r23 |
| Port budgets in a parent, from the hand-off alone | 625 ps in and 560 ps out on AXI4, 450 ps each way at the back end | met at SS and FF; models within +1.1 ps (SS) and +0.5 ps (FF) of the flat block | met at SS and FF | t08, t07 |

## Status

The state of each release is given in the following table. Each record run
ran `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
build folder, and each release run `SIGNOFF_FLAGS=--release`, which applies
the release bars.

| Release | Commit, tag | Final DEF md5 | Record run | Release run | Status |
|---|---|---|---|---|---|
| 1.3 | `5f04f8d`, not tagged | `29a1c5e6` | r28 at `5f04f8d`: `SIGNOFF PASS`, 29 checks, none open | not run | signed off by the record run; release run and tag not run |
| 1.2 | not tagged | `11981c66` | r23 at `ceb4487`: `SIGNOFF PASS`, 29 checks | not run | record run passed; replaced by 1.3 |
| 1.1 | `784c25d`, `v1.1` | `3c7e429e` | r16 at `2da716d`: `SIGNOFF PASS`, 29 checks | r19 at `784c25d`: `SIGNOFF PASS`, 30 checks | signed off |
| 1.0 | `472ced5`, `v1.0` | `838dd6fd` | r13 at `1312549`: `SIGNOFF PASS`, 28 checks | r14 at `472ced5`: `SIGNOFF PASS`, 29 checks | signed off |

The record run r28 built both layouts from an empty build folder in 8
minutes and judged release 1.3 in 49 minutes in all. It printed `SIGNOFF
PASS` with 29 checks, the outline, ports, pins and pin order of the 1.2
layout kept and the goal of +6 ps of hold met, and the project's checks
passed 12 of 12. The two record runs before it failed on the clocking of
the spare flops (runs r26 and r27). The release run with the release bars
and a tag of 1.3 were not run. The [pending list](signoff/pending) is
empty.

Releases 1.0 to 1.2 were built as the 1.0 flow and two ECO stages on its
layout, with the 1.1 change held as patches in `eco/`. The sources now hold
that change, so the 1.1 ECO stage, its patches, the path trace and the
configurations of 1.0, 1.1 and 1.2 stay in the tree but are no longer built
or judged: they run at commit `004d985`, where `make signoff` built and
judged the three releases (run r23). `make reference` rebuilds the 1.2
layout from that commit for the frozen check of 1.3.

Still open are the power and drop, which are estimates, DRC of the whole die
in one piece by the kit's whole deck, a fix in metal on the spares, which has
not been tried on a copy of the layout, and the scan-shift hold buffers over
their budget of 4%. Section 9 of the [integration notes](doc/integration.rst)
gives these and the other weaknesses, as do the release notes.

RTL freeze was declared at commit `e1bf69a`, where the outline was fixed
from 12,407.7 um2 of cells after scan at 52% starting utilization and 3:1
(run r05). Since then the RTL changed for the assertions' reset (`9805fc6`,
run v03), for the 1.1 change, held as `eco/rtl.patch` until it was folded
into the sources in `81ea64a`, and for the three faults of run v13
(`16b5f66`). An RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

## Building and testing

The make targets are listed in section 10 of the integration notes, and the
tool that runs each step in [tools/README.rst](tools/README.rst). The installed
`signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts
as signed off. It is needed for `make bench`, `make verify`, `make early`,
`make ci` and `make signoff`, which builds the release 1.3 layout and the 1.2
reference and judges release 1.3 with the project's checks beside it.

The test command is `make ci`, which `.ci/run` starts. From an empty build and
home folder, `.ci/run` passed 10 of 10 steps in 6 min 54 s at `5f04f8d`, beside the DRC draws of run r29 and the trial t08.

## Documents

[Specification](doc/specification.rst), [Interface](doc/interface.rst),
[Integration notes](doc/integration.rst),
[Design review](doc/design_review.rst), [Runs](runs/runs.rst),
[Tools](tools/README.rst), and the release notes [1.0](doc/release_1.0.rst),
[1.1](doc/release_1.1.rst), [1.2](doc/release_1.2.rst) and
[1.3](doc/release_1.3.rst).

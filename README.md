# Secchiara-DMC

Secchiara-DMC is the write-drain-aware QoS front end of one x16 LPDDR5X
channel, implemented flat in ASAP7 at 800 MHz with 20 register-file macros. An
AXI4 slave port (256-bit data, 64-byte bursts) sorts reads into three latency
classes by ARQOS, each queued with its own age matrix, and issues them to the
channel back end. Writes enter a 128-burst buffer in four hashed banks of
macros, where they merge, serve reads that hit a fully written burst, and leave
in drain batches between two watermarks. An AXI4-Lite port on a 400 MHz clock
holds the watermarks, thresholds and hash select. Release 1.1 adds EVENTS bit 4
(`starved_grant`) as an ECO on the signed-off 1.0 layout. Release 1.2, the
tape-out database, adds 36 clusters of spare cells for fixes in metal alone and
a hold margin of at least +6 ps at FF for the parent, as a second ECO on the
routed 1.1 layout.

![Floorplan of secchiara_dmc 1.2](doc/layout.png)

The release 1.2 layout of run r22 is shown with the macros coloured by bank, the
cells by unit and the 3,196 cells added to 1.1 ringed: the 36 spare clusters
(the dense rings on a grid of three rows of twelve) and 2,224 hold buffers.

## Targets and results

The following table holds each target of the specification against the figures
of the record run r16 at commit `2da716d` for 1.1, and of the record run r13 at
`1312549` for 1.0, or of its release run r14 at `472ced5` for the clock
report's rows (r13 and r14 agree). r16 also rebuilt the 1.0 layout with r13's
figures, and the release run r19 at `784c25d` gave the same figures for both.
The commit of every run is listed in [runs/runs.rst](runs/runs.rst). Figures
that rest on the macro's typical-only views are estimates. The 1.2 column
gives the figures of the 1.2 stage's own timing on the sign-off extraction and
its project checks (run r22), the DRC run r24 and the trial t07, at commits
`8ea309a` to `75fc7dd`; its sign-off figures come from the record run r23.

| Target | Specification | 1.2 | 1.1 | 1.0 | Runs |
|---|---|---|---|---|---|
| Setup, functional mode, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.25 ns | +40.5 ps (r23) | +41.7 ps | +50.6 ps | r16, r13 |
| Hold, both modes, SS, TT and FF | slack >= 0 | +9.9 ps (FF, r23); goal at least +6 ps | +4.1 ps (FF) | +4.1 ps (FF) | r16, r13 |
| Setup, scan shift at 10 ns, SS | slack >= 0 | +4,847 ps (r23) | +4,846 ps | +4,855 ps | r16, r13 |
| Pin-to-pin skew of `csr_clk` against `core_clk` | 20 ps either way | 46.1 ps late, 42.3 ps early tolerated (r22) | 34.7 ps late, 42.3 ps early tolerated | 34.7 ps late, 42.3 ps early tolerated | r16, r13 |
| Read and write throughput | 25.6 GB/s each way | 25.6 and 25.6 GB/s (r23) | 25.6 and 25.6 GB/s | 25.6 and 25.6 GB/s | r16, r13 |
| Forwarded read, AR to first R beat | at most 5 cycles | met (r23 bench) | met, asserted on every forwarded read | met | r16, r13 |
| Cells | about 50,000 planned, at most 100,000 | 92,033 routed: 900 spare cells, 72 ties and 2,224 hold buffers added to 1.1 (r22) | 72,550 synthesized, 88,837 routed | 72,033 synthesized, 88,810 routed | r16, r13 |
| Cells changed by the ECO | at most 54 added, 3 removed, 0 moved (the ECO's goals); for 1.2 at most 3,636 added, none removed or moved | 3,196 added, 0 removed, 0 moved (r22) | 30 added, 3 removed, 0 moved | \- | r15, r16 |
| Die area of the frozen outline | at most 34,724 um2 | 34,723 um2, the 1.0 outline | 34,723 um2, the 1.0 outline | 34,723 um2 (318.330 x 109.080 um) | r16, r13 |
| Clock insertion delay, SS | at most 350 ps | 278.5 ps median, 319.0 ps latest (r22) | 278.4 ps median, 317.6 ps latest | 278.4 ps median, 317.6 ps latest | r16, r14 |
| Skew of unscheduled flops, SS and FF | within 80 ps | 25.3 ps and 27.7 ps (r22) | 22.7 ps and 24.8 ps | 22.8 ps and 24.8 ps | r16, r14 |
| Macro clock pins against the register median, SS and FF | within the skew limit of 80 ps | -2.1 to +11.6 ps and +1.4 to +13.0 ps (r22) | -2.0 to +11.6 ps and +1.4 to +13.1 ps | -2.0 to +11.7 ps and +1.4 to +13.1 ps | r16, r14 |
| Scheduled offsets | within 15 ps of schedule | none scheduled (r22) | none scheduled | none scheduled | r16, r14 |
| SLVT share of cells | at most 28% | 1.6% (r22) | 1.7% | 1.7% | r16, r14 |
| Hold buffers, share of cell area | under 10% | 4.22%: macro inputs 0.17%, scan shift 3.67%, ports 0.30%, other 0.08% (r22) | 3.35%: macro inputs 0.16%, scan shift 2.86%, ports 0.26%, other 0.06% | 3.35% | r16, r14 |
| Largest pin capacitance of a north input | at most 5 fF | 1.514 fF (`be_rd_data[34]`, FF, r22) | 1.514 fF (`be_rd_data[34]`, FF) | 1.514 fF | r16 |
| Power at TT, bench workload | no limit; 2 mW stated per macro | 156.2 mW (estimate), 129.5 mW of it the macros (r23) | 156.0 mW (estimate), 129.5 mW of it the macros | 156.0 mW (estimate), 129.5 mW of it the macros | r16, r13 |
| Static IR drop per rail | under 3% | 1.18% VDD, 1.19% VSS (estimate, r23) | 1.18% VDD, 1.19% VSS (estimate) | 1.18% VDD, 1.19% VSS (estimate) | r16, r13 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, no router marker (r23) | wires on M2 to M7, none on M1, no router marker | wires on M2 to M7, none on M1, no router marker | r16, r13 |
| LVS | clean | clean (metal traced to the cells' pins, r23) | clean (metal traced to the cells' pins) | clean | r16, r13 |
| DRC | no class of error beyond a stock block's | the 281 windows that the stage changed, 157 by three draws and 124 by clips, none; latch-up rule on the whole die, none (r24) | none in the 71 windows of the run; the 39 windows that the ECO changed and the 21 that no 1.0 draw took judged by two draws and by clips, none; latch-up rule on the whole die, none | none in 331 windows over 34 draws and in the other 21 by clips; latch-up rule on the whole die, none | r16, r18, r10, r20 |
| Scan shift through 16 chains of the routed netlist, four-state reset, random-start RTL simulation | pass | scan pass (chain 0 of 156, r22); the RTL is 1.1's | pass (chain 0 of 156) | pass | r16, r13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (r23) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | r16, r13 |
| Line and branch coverage | 90% each | 100% and 99.7% (r23) | 100% and 99.7% | 100% and 99.7% | r16, r13 |
| Port budgets in a parent, from the hand-off alone | 625 ps in and 560 ps out on AXI4, 450 ps each way at the back end | met at SS and FF, same model differences; flat parent hold inside the block +9.87 ps (t07) | met at SS and FF; models within +1.1 ps (SS) and +0.5 ps (FF) of the flat block | met; the same model differences | t04, t03 |

## Status

The state of each release is given in the following table. Each sign-off run
ran `make signoff` from a clean checkout, r14, r16 and r19 with an empty build
folder, the record runs with `SIGNOFF_FLAGS=--record` and the release runs with
`SIGNOFF_FLAGS=--release`, which applies the release bars.

| Release | Commit, tag | Final DEF md5 | Record run | Release run | Status |
|---|---|---|---|---|---|
| 1.2 | pending | `11981c66` | r23 at `ceb4487`: `SIGNOFF PASS`, 29 checks, none open | not run | record run passed; release run and tag to come |
| 1.1 | `784c25d`, `v1.1` | `3c7e429e` | r16 at `2da716d`: `SIGNOFF PASS`, 29 checks, none open | r19 at `784c25d`: `SIGNOFF PASS`, 30 checks | signed off |
| 1.0 | `472ced5`, `v1.0` | `838dd6fd` | r13 at `1312549`: `SIGNOFF PASS`, 28 checks | r14 at `472ced5`: `SIGNOFF PASS`, 29 checks | signed off |

The record run r23 rebuilt the three layouts from a clean checkout of
`ceb4487`. Releases 1.0 and 1.1 printed `SIGNOFF PASS` again, with 28 and 29
checks and the recorded figures of r16, and the project's checks passed 8 of 8
on 1.0, 11 of 11 on 1.1 (with the bench rounds of runs v07 and v10 and the
checks of run v11) and 9 of 9 on 1.2. Release 1.2 printed `SIGNOFF PASS` with
29 checks, its goals met (3,196 cells added, none removed or moved, hold
+9.9 ps at FF against at least +6 ps). The release run of 1.2 and its tag are
still to come. The whole target took 5 h 29 min, over its aim of 4 hours. The [pending list](signoff/pending) is empty.

Still open are the power and drop, which are estimates, DRC of the whole die in
one piece by the kit's whole deck, two surviving mutants, and a fix in metal on
the spares, which has not been tried on a copy of the layout. Section 9 of the
[integration notes](doc/integration.rst) gives these and the other weaknesses,
with the DRC coverage of runs r10, r18, r20 and r24, as do the release notes.

RTL freeze is declared at commit `e1bf69a`, where the outline was fixed from
12,407.7 um2 of cells after scan at 52% starting utilization and 3:1 (run r05).
The one later RTL change, `9805fc6`, makes the assertions wait for the core
reset (run v03) and leaves the netlist unchanged. `rtl/` holds release 1.0, and
1.1 is the patch `eco/rtl.patch`, for the specification's change and the cases
E1 to E8 of the [design review](doc/design_review.rst). Release 1.2 changes no
RTL. An RTL change now needs
a reason from a report, a review or a failing test, named in its commit
message.

## Building and testing

The make targets are listed in section 10 of the integration notes, and the
tool that runs each step in [tools/README.rst](tools/README.rst). The installed
`signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts
as signed off. It is needed for `make bench`, `make verify`, `make eco-bench`,
`make early`, `make ci` and `make signoff`, which judges 1.0, 1.1 and 1.2
side by side.

The test command is `make ci`, which `.ci/run` starts. From an empty build and
home folder, `.ci/run` passed 11 of 11 steps in 20 min 38 s at `75fc7dd`,
beside the record run r23 and a DRC run, and 10 of 10 in 17 min 07 s at
`42a5953` on a quiet machine.

## Documents

[Specification](doc/specification.rst), [Interface](doc/interface.rst),
[Integration notes](doc/integration.rst),
[Design review](doc/design_review.rst), [Runs](runs/runs.rst),
[Tools](tools/README.rst), and the release notes [1.0](doc/release_1.0.rst),
[1.1](doc/release_1.1.rst) and [1.2](doc/release_1.2.rst).

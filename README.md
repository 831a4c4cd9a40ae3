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

![Routed layout of secchiara_dmc](doc/layout.png)

## Targets and results

The following table holds each target of the specification against the
latest figure, with the run that made it. The commit of each run is listed in
[runs/runs.rst](runs/runs.rst). Figures that rest on the register-file
macro's typical-only timing and power views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.25 ns | +95.6 ps (estimate) | r03 |
| Hold, both modes, FF | slack >= 0 | +6.1 ps (estimate) | r03 |
| Setup, scan shift at 10 ns, SS | slack >= 0 | +5,025 ps | r03 |
| Read and write throughput | 25.6 GB/s each way | 25.6 and 25.6 GB/s | v01 |
| Forwarded read, AR to first R beat | at most 5 cycles | met, asserted on every forwarded read | v01 |
| Cells | about 50,000 planned, at most 100,000 | 72,002 synthesized, 88,502 routed | r05 |
| Starting utilization | 52% | 52.0% | r05 |
| Clock insertion delay, SS | at most 350 ps | 273.1 ps median, 307.9 ps latest | r05 |
| Skew of unscheduled flops, SS and FF | within 80 ps | 21.6 ps and 18.0 ps | r05 |
| Scheduled offsets | within 15 ps of schedule | none scheduled | r05 |
| SLVT share of cells | at most 28% | 2.2% | r05 |
| Hold buffers, share of cell area | under 10% | 3.33% | r05 |
| Static IR drop per rail | under 3% | 1.25% (estimate) | r05 |
| Signal layers | M1 to M7 | M1 to M7, no router marker | r05 |
| LVS | clean | clean | r05 |
| Scan shift through 16 chains, four-state reset check | pass | pass | r05 |
| DRC | no class of error beyond a stock block's | 2 markers of V0.M1.AUX.3 (open) | r05 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | v01 |
| Line and branch coverage | 90% each | 100% and 99.7% | v01 |

## Status

The block is not signed off. One whole sign-off run (r03) judged the
first routed layout in both modes at SS, TT and FF. It passed 24 checks and
failed structure, gatesim, ir, drc and record. Structure, gatesim and ir have
fixes in the design, which the partial runs of r05 passed on the current
layout; the DRC markers and the record remain. What is still open stands in
[signoff/pending](signoff/pending), each row with its figure and cause.

RTL freeze is declared at commit `e1bf69a`. The outline is fixed from
12,407.7 um2 of cells after scan at 52% starting utilization and 3:1: the
core is 314.010 x 104.760 um and the die 318.330 x 109.080 um (run r05).
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

Known weaknesses, found by the runs and not yet answered:

- The RTL's own assertions fire at the first clock edge of a simulation that
  starts from random or all-ones state, before the reset has acted. Sign-off's
  gate-level runs use netlists without them and pass, but an RTL simulation
  from such a start cannot.
- Two mutants survive. One holds a register that only exists in the cycle
  after a pop, the other boosts class 0, whose level is always 0. Neither
  changes the ports in any test that the bench could write.
- The forwarded read meets its five-cycle bound exactly, with no cycle to
  spare, and the read throughput reaches 25.6 GB/s with no beat to spare.
- The timing audits of the whole sign-off run (clocks, sdc, constrained,
  exceptions) each took more than two hours on one thread, so a whole run
  takes about two and a half hours on this design.

## Building

The Makefile builds every result from a clean checkout. `build/` may be a
link to a folder outside the checkout.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, pins, macros, grid, scan swap and stitching, placement |
| `make gds views` | clock tree, routing, ECO, final DEF, netlist, LEF, SPEF, SDC, GDS and one Liberty view per corner |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make model` | the Murphi models of the write buffer (outside CI) |
| `make signoff` | the whole flow, the sign-off command, then the project's own checks |
| `make ci` | the test command of CI |

The tools that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is the
project's sign-off and is needed for `make bench`, `make early` and
`make signoff`. The test command is `make ci`; from an empty build folder it
took 20 min 43 s at commit `7606344` on a machine busy with other runs.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)

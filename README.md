# Suita-FPV

Suita-FPV is the four-chain STS first-path verifier of an automotive UWB angle-and-ranging
receiver. Each receive chain correlates its 499.2 Msps samples with the pulse signs of the round
over a 104-tap window, writes each segment's channel impulse response to SRAM, finds the leading
edge above the noise floor and takes the phase of the taps around it. The top buffers the signs
from the security engine, broadcasts them to the four chains, checks the angles of redundant
antenna pairs and of the four segments against calibration and geometry tables, and sends one
64-bit verdict per round to the MAC timing unit. The block is built on IHP SG13G2 with a
restricted cell list at 128 MHz, as one chain partition (`fpv_chain`) hardened once and placed
four times under the top level (`fpv_top`).

![Routed top level](doc/images/fpv_top_routed.png)

This is Release 2.1, commit c6f5ac8, a metal-only change of Release 2.0's partition. It fixes
the chains' skip flag after a missed strobe whose signs come late (F6 and F7 in the design review,
section Release 2.0 functional review): five spare cells of the partition take the new logic where
they stand, and only wires and vias on Metal1 to Metal5 changed. Every cell, its place, the base
layers, the grid and every pin are those of Release 2.0 (commit 8efcbef), which make still rebuilds
first and which the ECO starts from once its DEF sums match. The top's own layout is Release 2.0's,
a die of 6.349 mm2 at 4.4965 to 1. The integration notes list what changed for chip integration.

The release was built and signed off once from a clean checkout of commit c6f5ac8, beside the
locked limits, with an empty build folder: `make signoff` rebuilt Release 2.0 with the layout at
four threads, applied the ECO, ran the sign-off command at ten threads on both ECO configurations
and every project check, took 53 minutes and ended with exit 0, and `make handoff` then collected
47 files (run `release-2.1`, run record Release 2.1). Both ECO configurations gave `SIGNOFF
PASS`, and the audit and the floorplan, pin, layout, scan, four-state reset, flat timing, target,
equivalence, GDS cell, timing model, macro reset and strict antenna checks passed on the ECO's
layouts. `signoff/pending` lists no open item.

The table gives the specification's targets against the figures of run `release-2.1`. The ECO's
own runs are in the run record Release 2.1 metal-only ECO, and Open points sets the figures
against Release 2.0's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.8125 ns | setup slack +1.021 ns (partition), +0.686 ns (top), +0.548 ns across the hierarchy | sign-off of each level, `make flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.104 ns (partition), +0.057 ns (top), +0.057 ns across the hierarchy, all at the fast corner | sign-off of each level, `make flat` |
| Verdict latency | 600 cycles | 314 cycles | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 29,499 at synthesis of the patched RTL, 34,769 placed with 240 spares (5 of them used) | synthesis, flow's final stage |
| Top cells | about 18,000 | 11,490 at synthesis, 18,497 placed with 238 spares | synthesis, flow's final stage |
| Partition utilization | 60% | 61.61% routed | flow's final stage, floorplan check |
| Strip area | 7 mm2, goal 6.35 mm2 at 4.5 to 1 within 1% | 6.349 mm2 (5,343.16 x 1,188.30 um), 4.4965 to 1 | `make targets`, sign-off goal |
| Top channels | 25 um | 25 um | `make targets` |
| Core-clock skew across partitions and top | 0.8 ns | 0.516 ns over 22,541 registers | `make flat` |
| Clock-path transition | 0.35 ns (SDC) | 0.332 ns at the slow corner | `make flat` |
| Hold cells, one delay cell only | 2% of cell area | partition 1.555%, top 1.014%, spare delay cells included, `sg13g2_dlygate4sd2_1` the only delay cell | `make targets` |
| Scan chains | 1,500 flops | partition 983 at most, top 1,449 at most, 27 chains flushed, spare registers included | floorplan check, `make scan` |
| Static IR drop | 1.5% per level | partition 0.068%, top 0.135% | sign-off of each level, `make targets` |
| Antenna ratio, diodes alone credited | 200 | 179.9 (partition), 190.1 (top) | `make antenna` |
| DRC and LVS | clean | clean at both levels | sign-off of each level |
| Coverage, mutants | 90%, 85% | partition 100% lines, 99.69% branches, 27 of 30; top 99.88% lines, 99.45% branches, 26 of 30 | sign-off of each level |
| Timing models against the layout | 2% of the clock's period, 50 ps for shift arcs | all 12 runs passed: worst +0.051 ns against 0.160 ns (partition, `clk_rx` period, slow corner), shift arcs within 39.1 ps (partition, hold at `rb_req`, slow corner), no check on a reset pin | `make model-check` |
| Macro pins reset at a clock edge | no asynchronous reset in the fan-in of a table's or the log's enable, write, address or data pins | none at either level | `make macro-resets` |
| Merged GDS | each cell once, as its source | 207 cells (partition), 283 cells (top), none differing or repeated | `make gds-check` |
| Cell list | approved cells only | 10 netlists and DEF files of the ECO's build (synthesis of the patched RTL, the ECO and final DEF and the final netlist of each level), 0 cells off the list | `make audit` |
| Power at the workload, typical corner | none | partition 45.33 mW; top 203.28 mW, of which 181.30 mW are the four partitions at their own run's figure (estimate: SRAM access energy counted only in part) | sign-off of each level |

## Open points

Release 2.0's figures are the floors of Release 2.1. The table sets them against run
`release-2.1`. Slack is in ns, hold at the fast corner.

| Figure | Release 2.0 | Release 2.1 | Reason for a figure given back |
|---|---|---|---|
| Partition setup, hold | 1.021, 0.104 | 1.021, 0.104 | |
| Top setup, hold | 0.686, 0.057 | 0.686, 0.057 | |
| Flat setup, hold | 0.554, 0.057 | 0.548, 0.057 | The worst path and its arrival are unchanged. Its output budget counts from the register nearest the mean clock arrival, and the new wires changed the capacitance of 198 partition nets, the timeline's clock leaf among them, so another register 5 ps earlier was picked (run record Release 2.1 metal-only ECO). |
| Core-clock skew, clock-path transition | 0.516, 0.332 ns | 0.516, 0.332 ns | |
| Strict antenna worst, partition and top | 179.9, 190.1 | 179.9, 190.1 | |
| Hold cells, partition and top | 1.555%, 1.014% | 1.555%, 1.014% | |
| Verdict latency, words per cycle | 314, 1.0 | 314, 1.0 | |

These points stay open:

- Signs of a missed round that come later than one round time less about 38 cycles still leave
  the chains running on the round before's signs until software sends FLUSH, and at each edge of
  the specification's windows chains whose strobes pop a cycle apart can end a round apart
  (specification, section Missed strobe). A strobe missed a cycle before a FLUSH still loses its
  skip flag, with the rule for software in the interface.
- The equivalence tool gave no answer on the top's mutant 95 (the report unit's start segment
  held in the sent-tag logic). The open model checker stands in and proves that the mutant changes
  no partition output from reset, in functional mode. Its second bad input, an inverted tag, was
  failed with a confirmed counterexample once, but not within the committed budget, so
  `make mutant-proof-faults` fails as a listed miss (run record Mutant 95 of the top's control
  draw). The proof is not in CI or in `make signoff`.
- The top's resolved shift constraints are the same bytes whether they are resolved on the
  partition's functional or shift model, so the hand-off keeps the flow's step (run record The
  top's resolved shift constraints).
- The ECO stages' setup slack lies up to 39.8 ps under sign-off's, inside the 50 ps target, and
  the cause of the router timer's extra delay was not found (run record Flow parasitics against
  sign-off). The model check holds a clock pin's minimum pulse width and period to 50 ps in shift
  mode only where the model asks less than the layout needs.
- The edge latencies of the F6 windows were measured in debug runs that are not committed; the
  committed cases hold points on each side of each edge.

## Building and testing

You need the installed `signoff` command, the team's tools described in `tools/`, and the open
tools Yosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`. The test
command is `make ci`, which `.ci/run` runs. `make signoff` rebuilds Release 2.0's two levels from an
empty build folder, applies the metal-only ECO and writes the views of both levels around it,
runs the sign-off command on both ECO configurations and then every project check, outside CI. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off. The guide
Building Suita-FPV in `doc/` gives the make targets, the folders and what CI runs, and `runs/`
holds the run table and records.

The RTL has been frozen since commit 24ec73a. Any later RTL change names in its commit the report,
review or failing test that asks for it.

Earlier releases are rebuilt from their own commits. Check out the commit in a clean clone beside
the locked limits, leave `build/` empty and run `make signoff`. Release 2.0 is commit 8efcbef (run
record Release 2.0), whose layouts every build of Release 2.1 also makes first. Release 1.2 is commit b48c252 (run
record Release 1.2), which rebuilds Release 1.1's layouts and applies its functional ECO to them.
Release 1.1 is commit d53bf10 (run record Release 1.1) and Release 1.0.1 commit 0a529a3 (run
record Release 1.0.1). Release 1.0.1's layouts come out as recorded, but for the GDS files, which
that release wrote with time stamps.

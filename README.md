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

This is Release 2.0, commit 8efcbef, the block for the next mask set. Both levels are laid
out again from an RTL that holds the fixes of Release 1.2 and is proved equal to Release 1.2's
patched RTL (run record Release 1.2 fixes folded into the RTL), in the same outline: a die of
6.349 mm2 at 4.4965 to 1, with the top region, channels, partition places and partition pins of
Release 1.1. Each level carries a set of spare cells for metal-only changes, with the spare scan
registers on the chains. The top's `rst_rx_n` moved to the south edge beside `clk_rx` and
`rst_core_n` to the middle of the north edge beside `clk_core`, and every other signal pin stayed
where Release 1.1 put it. The flow's repair stages now read the parasitics as sign-off does, and
both levels have timing models of scan shift beside the functional ones. The integration notes
list what changed for chip integration.

The release was built and signed off once from a clean checkout of commit 8efcbef, beside the
locked limits, with an empty build folder: `make signoff` with the layout at four threads and the
sign-off runs at ten took 49 minutes and ended with exit 0, and `make handoff` then collected 47
files (run `release-2.0`, run record Release 2.0). Both levels gave `SIGNOFF PASS`, and the audit
and the floorplan, pin, layout, scan, four-state reset, flat timing, target, equivalence, GDS cell,
timing model, macro reset and strict antenna checks passed. `signoff/pending` lists no open item.

The table gives the specification's targets against the figures of run `release-2.0`. The layout
runs that led to it are in the run record Release 2.0 layout, and Open points sets the figures
against Release 1.2's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.8125 ns | setup slack +1.021 ns (partition), +0.686 ns (top), +0.554 ns across the hierarchy | sign-off of each level, `make flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.104 ns (partition), +0.057 ns (top), +0.057 ns across the hierarchy, all at the fast corner | sign-off of each level, `make flat` |
| Verdict latency | 600 cycles | 314 cycles | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 29,508 at synthesis, 34,769 placed with 240 spares | synthesis, flow's final stage |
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
| Cell list | approved cells only | 26 netlists and DEF files of synthesis, every layout stage and the hand-off, 0 cells off the list | `make audit` |
| Power at the workload, typical corner | none | partition 45.33 mW; top 203.28 mW, of which 181.30 mW are the four partitions at their own run's figure (estimate: SRAM access energy counted only in part) | sign-off of each level |

## Open points

The table holds Release 1.2's figures, which the plan of Release 2.0 set as floors, against run
`release-2.0`. Slack is in ns, hold at the fast corner. The run record Release 2.0 layout gives
the paths and runs behind each reason.

| Figure | Release 1.2 | Release 2.0 | Reason for a figure given back |
|---|---|---|---|
| Partition setup, hold | 1.070, 0.074 | 1.021, 0.104 | The worst path runs from the correlator's `odd_word` through its fan-out buffers, and its slack follows their placement. A repair margin that held 1.070 ns took the partition over the 62% utilization ceiling. |
| Top setup, hold | 0.721, 0.094 | 0.686, 0.057 | The top's repair on extracted wires now aims at 0.05 ns of hold. Release 1.2's 0.094 ns rested on an extra margin that made up for the old extraction (run record Flow parasitics against sign-off). The top's setup is set by `u_angle_checker.u_eval.step[3]` to the geometry table's address, and a repair margin that would hold 0.721 ns stopped the route stage on an overflowing edge. |
| Flat setup, hold | 0.810, 0.066 | 0.554, 0.057 | The flat worst is a functional-mode path from a chain 2 register, now the last of one of its scan chains, to the top's `scan_out[13]`. Hold is the top's, as above. |
| Core-clock skew | 0.398 ns | 0.516 ns | The tree is built afresh on the new placement, spare registers included. The latest arrival is at the APB bridge's request synchronizer, the earliest in chain 1. |
| Clock-path transition | 0.230 ns | 0.332 ns, at the top's `clkbuf_3_0_0_clk_core/A` | A long trunk wire of the new tree, under the constraints' 0.35 ns. |
| Hold cells, partition and top | 1.193%, 0.852% | 1.555%, 1.014% | The 16 spare delay cells of each level count. The partition's ECO stage, on sign-off's parasitics, adds 0.45 points of hold cells where it added 0.16. |
| Strict antenna worst, partition and top | 175.5, 189.4 | 179.9, 190.1 | The partition's worst lies within its repair target of 10% under the limit. The top's worst is a net that the flow's antenna check credits with a driver joined only on a higher metal. |
| Static drop, partition and top | 0.057%, 0.153% | 0.068%, 0.135% | The partition's rise was not traced to a cause. |

These points stay open:

- The ECO stages' setup slack lies 35.5 ps (partition) and 39.8 ps (top) under sign-off's on the
  release layout (run `corr2`), inside the 50 ps target. The router's timer adds delay at single
  gates of those paths, and the cause was not found (run record Flow parasitics against sign-off).
- No metal-only change has been made with the spares, so the procedure in the specification's
  section ECOs and spare cells has been tried only up to its dont_touch step (run record Spare
  cells of Release 2.0).
- The model check holds a clock pin's minimum pulse width and period to 50 ps in shift mode only
  where the model asks less than the layout needs. The top's resolved shift constraints still read
  the partition's functional model, which was not compared with the shift model (run record
  Shift-mode timing models).
- A strobe missed a cycle before a FLUSH reaches the chains still loses its skip flag, so chains
  whose strobes fall on both sides of the flush can end a round apart. No change inside the chains
  or the sign intake can avoid that, and the interface asks software to send no strobe word from
  the setup phase of a FLUSH write until its access ends. One of the top's surviving mutants
  changes no output, which an argument from the RTL shows, without a test (run record Release 2.0
  function).

## Building and testing

You need the installed `signoff` command, the team's tools described in `tools/`, and the open
tools Yosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`. The test
command is `make ci`, which `.ci/run` runs. `make signoff` builds both levels from an empty build
folder to GDS and hand-off views, runs the sign-off command on both and then every project check,
outside CI. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off. The guide
Building Suita-FPV in `doc/` gives the make targets, the folders and what CI runs, and `runs/`
holds the run table and records.

The RTL has been frozen since commit 24ec73a. Any later RTL change names in its commit the report,
review or failing test that asks for it.

Earlier releases are rebuilt from their own commits. Check out the commit in a clean clone beside
the locked limits, leave `build/` empty and run `make signoff`. Release 1.2 is commit b48c252 (run
record Release 1.2), which rebuilds Release 1.1's layouts and applies its functional ECO to them.
Release 1.1 is commit d53bf10 (run record Release 1.1) and Release 1.0.1 commit 0a529a3 (run
record Release 1.0.1). Release 1.0.1's layouts come out as recorded, but for the GDS files, which
that release wrote with time stamps.

# Suita-FPV

Suita-FPV is the four-chain STS first-path verifier of an automotive UWB angle-and-ranging
receiver. Each receive chain correlates its 499.2 Msps samples with the pulse signs of the round
over a 104-tap window, writes each segment's channel impulse response to SRAM, finds the leading
edge above the noise floor and takes the phase of the taps around it. The top buffers the signs
from the security engine, broadcasts them to the four chains, checks the angles of redundant
antenna pairs and of the four segments against calibration and geometry tables, and sends one
64-bit verdict per round to the MAC timing unit. The block is built on IHP SG13G2 with a
restricted cell list at 160 MHz, as one chain partition (`fpv_chain`) hardened once and placed
four times under the top level (`fpv_top`). A 128 MHz grade runs the same layout at 7.8125 ns.

![Routed top level](doc/images/fpv_top_routed.png)

This is Release 3.0, commit 1013385, the 160 MHz speed grade: a new layout of both levels from Release
2.1's RTL with the changes of the run record Release 3.0 speed grade. The sign buffers are read in
two cycles, under a multicycle path that a formal proof covers, the tables take their addresses
straight from registers, the correlator has one phase register per column, the APB answer comes one
`clk_apb` cycle earlier, and every scan chain ends beside its `scan_out` pin. The die (5,343.16 by
1,188.30 um), the partition's outline and every pin are Release 2.1's, except 12 of the top's
`scan_out` ports, which now sit over their partitions' pins. The integration notes list what
changed for chip integration, and why the 128 MHz grade needs no layout of its own.

The release was built and signed off from a clean checkout of commit 1013385, beside the locked
limits, with an empty build folder: `make signoff` rebuilt both levels with the layout at four
threads, ran the sign-off command at ten threads on both levels and every project check, and
ended with exit 0 after 66 minutes, and `make handoff` then collected 47 files (run
`release-3.0`, run record Release 3.0). Both levels gave `SIGNOFF PASS` at 6.25 ns, and the
audit (the hand-off netlists included) and the floorplan, pin, layout, scan, four-state reset,
flat timing, target, equivalence, GDS cell, timing model, macro reset, strict antenna, multicycle
proof, fault and 128 MHz power checks passed. `signoff/pending` and `tb/pending` list no open
item. A first run of the same commit stopped when the disk filled during the top's sign-off.

The table gives the specification's targets against the figures of run `release-3.0`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns | setup slack +0.076 ns (partition), +0.076 ns (top), +0.039 ns across the hierarchy (`res_data[49]`) | sign-off of each level, `make flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.065 ns (partition), +0.055 ns (top), +0.055 ns across the hierarchy, all at the fast corner | sign-off of each level, `make flat` |
| Port paths at the slow corner, setup (fast corner, hold) | 0 ns | `sts_` inputs 0.297 (0.092), `res_ready` 0.693 (0.065), `res_` outputs 0.039 (0.230), `sts_ready` 0.431 (0.389), `scan_out` 0.366 (0.189), sign broadcast's last hop 0.549 (0.545) ns, flat | `make flat` |
| Verdict latency | 600 cycles | 321 cycles, 2.006 us (314 cycles, 2.453 us at 128 MHz) | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 30,342 at synthesis, 35,437 placed with 240 spares | synthesis, flow's final stage |
| Top cells | about 18,000 | 11,675 at synthesis, 18,568 placed with 238 spares | synthesis, flow's final stage |
| Partition utilization | 60%, at most 62% | 61.54% routed | flow's final stage, floorplan check |
| Strip area | 7 mm2, goal 6.35 mm2 at 4.5 to 1 within 1% | 6.349 mm2 (5,343.16 x 1,188.30 um), 4.4965 to 1 | `make targets`, sign-off goal |
| Core-clock skew across partitions and top | 0.8 ns | 0.403 ns over 22,620 registers | `make flat` |
| Clock-path transition | 0.35 ns (SDC) | 0.281 ns at the slow corner | `make flat` |
| Hold cells, one delay cell only | 2% of cell area | partition 1.153%, top 1.388%, `sg13g2_dlygate4sd2_1` the only delay cell | `make targets` |
| Scan chains | 1,500 flops | partition 986 at most, top 1,463 at most, 27 chains shifted | floorplan check, `make scan` |
| Static IR drop | 1.5% per level | partition 0.068%, top 0.142% | sign-off of each level |
| Antenna ratio, diodes alone credited | 200 | 179.8 (partition), 196.6 (top) | `make antenna` |
| DRC and LVS | clean | clean at both levels | sign-off of each level |
| Coverage, mutants | 90%, 85% | partition 100% lines, 99.70% branches, 27 of 30; top 99.89% lines, 99.46% branches, 26 of 30 | sign-off of each level |
| Power at the workload, typical corner | none | 160 MHz: partition 49.27 mW, block 225.40 mW (the top's own part 28.33 mW); 128 MHz on the same layout: partition 45.91 mW, block 206.49 mW (top's own part 22.85 mW) | sign-off of each level, `make power-128` |

## Open points

Release 2.1's figures are its floors. The table sets them against run `release-3.0`. Slack is in
ns, hold at the fast corner.

| Figure | Release 2.1 | Release 3.0 | Reason for a figure given back |
|---|---|---|---|
| Partition setup, hold | 1.021, 0.104 | 0.076, 0.065 | The period is 1.5625 ns shorter. Hold is worst at the CIR bank's data pin (`u_banks.write_data[28]` to bank 1's `A_DIN[28]`, the macro's hold 0.359 ns), which the routed hold repair leaves at its 0.05 ns aim. |
| Top setup, hold | 0.686, 0.057 | 0.076, 0.055 | Shorter period. Hold is worst between two registers of the angle checker (`u_eval.fail_segment[1]` to `round_segment[1]`), at the repair's 0.05 ns aim. |
| Flat setup, hold | 0.548, 0.057 | 0.039, 0.055 | Shorter period; the flat worst setup is the result port's output `res_data[49]` against its 3.9 ns budget. |
| Core-clock skew, clock-path transition | 0.516, 0.332 ns | 0.403, 0.281 ns | |
| Strict antenna worst, partition and top | 179.9, 190.1 | 179.8, 196.6 | The top's worst is a hold cell of the sign intake on a net that climbs to TopMetal1 over the sign buffers (ratio 196.6 at x = 4,602.84 um). The cell is one of those that pad the intake's data registers for the flat timing. |
| Hold cells, partition and top | 1.555%, 1.014% | 1.153%, 1.388% | The top pads the sign intake's 32 data registers by 0.2 ns more, since flat timing counts the partitions' registers into the mean clock arrival of the sign inputs' budgets (run record Release 3.0 speed grade). |
| Static IR drop, partition and top | 0.068%, 0.135% | 0.068%, 0.142% | The core clock's power rises with its frequency. |
| Verdict latency, words per cycle | 314, 1.0 | 321 (2.006 us), 1.0 | The `clk_rx`-paced step of a round takes more core cycles at the shorter period; in ns the latency falls. |

These points stay open:

- New bench cases cannot be added while the bench is locked, so the surviving mutants listed in
  the Release 2.1 ECO record stay listed as they are, and the survivors of this release's draw
  (run record Release 3.0) got no new test.
- Signs of a missed round that come later than one round time less about 38 cycles still leave
  the chains running on the round before's signs until software sends FLUSH, and at each edge of
  the specification's windows chains whose strobes pop a cycle apart can end a round apart
  (specification, section Missed strobe). A strobe missed a cycle before a FLUSH still loses its
  skip flag, with the rule for software in the interface.
- The APB answer no longer comes straight from registers: `apb_pready` follows the acknowledge's
  synchronizer within the cycle, so a core reset in that cycle can withdraw it mid-cycle (the
  interface, section APB in and after reset).
- The top's mutant 95 proof (`make mutant-proof`) and its inverted-tag bad input, a listed miss
  at Release 2.1, were not run again for this release (run record Mutant 95 of the top's control
  draw).
- The top's global route leaves up to three gcell edges a track or two over the adjusted
  capacity, which detailed routing closes with no violation.
- The partition's `clk_rx` scan chain ends 780 um from its pin, since no `clk_rx` register sits
  near the north edge; its functional path to the port has slack at the 8.012 ns period.
- The checker's unit test fails on some random seeds, on Release 2.1's RTL too; it is not in CI.
- No metal fill is drawn; that is left to chip integration.

## Building and testing

You need the installed `signoff` command, the team's tools described in `tools/`, and the open
tools Yosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`. The test
command is `make ci`, which `.ci/run` runs. `make signoff` rebuilds both levels from an empty
build folder to GDS and views, runs the sign-off command on each level and then every project
check, outside CI. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off. The guide
Building Suita-FPV in `doc/` gives the make targets, the folders and what CI runs, and `runs/`
holds the run table and records.

The RTL has been frozen since commit 24ec73a. Any later RTL change names in its commit the report,
review or failing test that asks for it.

Earlier releases are rebuilt from their own commits. Check out the commit in a clean clone beside
the limits that it was signed off with, leave `build/` empty and run `make signoff`. Each release
up to 2.1 was recorded beside the locked limits alone. The lock of Release 3.0 also holds Release
2.1's testbench, which no earlier commit holds, so beside it an earlier release fails the lock
check on `tb/fpv_tb.sv` (design review, section Release 3.0 plan, S5). Release 2.1 is commit
c6f5ac8 (run record Release 2.1), which rebuilds Release 2.0's layouts and applies its metal-only
ECO. Release 2.0 is commit 8efcbef (run record Release 2.0). Release 1.2 is commit b48c252 (run
record Release 1.2), which rebuilds Release 1.1's layouts and applies its functional ECO to them.
Release 1.1 is commit d53bf10 (run record Release 1.1) and Release 1.0.1 commit 0a529a3 (run
record Release 1.0.1). Release 1.0.1's layouts come out as recorded, but for the GDS files, which
that release wrote with time stamps.

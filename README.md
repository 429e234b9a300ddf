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

This is Release 3.1, commit 8589fa8: Release 3.0's layout with a functional ECO of its top.
A core reset no longer changes an APB output between two `clk_apb` edges, since the bridge's
handshake is now cleared by `rst_apb_n` alone and the APB side learns of a core reset only through
a register on `clk_apb`. Two spare cells of the top take the new logic where they stand, and only
wires and vias changed: every cell, its place, the clock tree and every pin are Release 3.0's, and
the partition's views are Release 3.0's files. The checker's unit test, which failed on some random seeds, was
fixed in its model, and each surviving mutant got a case or a proof or is listed with its reason (run record
Release 3.1 functional ECO). Release 3.0 (commit 1013385) is the 160 MHz speed grade: a new layout
of both levels, whose die is 5,343.16 by 1,188.30 um. The integration notes list what changed for
chip integration in each release.

`rtl/`, `tb/`, `constraints/` and `flow/` hold Release 3.0, and `eco/` holds the change: patches
of the RTL, the bench and the unit test, which make applies to copies in `build/eco`, and the ECO
script on the top's routed database. `make signoff` builds Release 3.0 from the sources, checks
that its final layouts carry their recorded sums, applies the ECO and signs off the result.

The release was built and signed off from a clean checkout of commit 8589fa8, beside the locked
limits, with an empty build folder: `make signoff` rebuilt Release 3.0 with the layout at four
threads, checked its final layouts against their recorded sums, applied the ECO, ran the sign-off
command at ten threads on both ECO configurations and every project and ECO check, and ended with
exit 0 after 77 minutes, and `make handoff` then collected 47 files (run `release-3.1`, run
record Release 3.1). Both configurations gave `SIGNOFF PASS` at 6.25 ns, and the audit (the
hand-off netlists included) and the floorplan, pin, layout, scan, four-state reset, flat timing,
target, equivalence, GDS cell, timing model, macro reset, strict antenna, multicycle proof, fault,
128 MHz power and reset path checks passed, as did the ECO's own checks: the patched bench on
Release 3.0's RTL, the checker's unit test at twelve seeds, the proof of the ECO's netlist against
Release 3.0's RTL (which must fail) and the mutant proofs. `signoff/pending` lists no open item.

The table gives the specification's targets against the figures of run `release-3.1`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns | setup slack +0.076 ns (partition), +0.076 ns (top), +0.039 ns across the hierarchy (`res_data[49]`) | sign-off of each ECO configuration, `make flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.065 ns (partition), +0.055 ns (top), +0.055 ns across the hierarchy, all at the fast corner | sign-off of each ECO configuration, `make flat` |
| Port paths at the slow corner, setup (fast corner, hold) | 0 ns | `sts_` inputs 0.297 (0.092), `res_ready` 0.693 (0.065), `res_` outputs 0.039 (0.230), `sts_ready` 0.431 (0.389), `scan_out` 0.366 (0.189), sign broadcast's last hop 0.549 (0.545) ns, flat | `make flat` |
| APB outputs after `rst_core_n` or `rst_rx_n` | change only at `clk_apb` edges | no timing path from either reset to an `apb_` output; the watch and three cases of `reset_sweep_apb` pass | `make reset-paths`, bench run `reset_sweep_apb` |
| Verdict latency | 600 cycles | 321 cycles, 2.006 us (314 cycles, 2.453 us at 128 MHz) | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 30,342 at synthesis, 35,437 placed with 240 spares | synthesis, flow's final stage |
| Top cells | about 18,000 | 11,691 at synthesis, 18,568 placed with 238 spares (2 now used) | synthesis, flow's final stage |
| Partition utilization | 60%, at most 62% | 61.54% routed | flow's final stage, floorplan check |
| Strip area | 7 mm2, goal 6.35 mm2 at 4.5 to 1 within 1% | 6.349 mm2 (5,343.16 x 1,188.30 um), 4.4965 to 1 | `make targets`, sign-off goal |
| ECO size | under 1% of the top's cells and nets | 0 cells added, moved or removed, 15 of 18,018 nets rerouted | frozen check and goals of `fpv_top_eco3` |
| Core-clock skew across partitions and top | 0.8 ns | 0.403 ns over 22,620 registers | `make flat` |
| Clock-path transition | 0.35 ns (SDC) | 0.281 ns at the slow corner | `make flat` |
| Hold cells, one delay cell only | 2% of cell area | partition 1.153%, top 1.388%, `sg13g2_dlygate4sd2_1` the only delay cell | `make targets` |
| Scan chains | 1,500 flops | partition 986 at most, top 1,463 at most, 27 chains shifted | floorplan check, `make scan` |
| Static IR drop | 1.5% per level | partition 0.068%, top 0.143% | sign-off of each ECO configuration |
| Antenna ratio, diodes alone credited | 200 | 179.8 (partition), 196.6 (top) | `make antenna` |
| DRC and LVS | clean | clean at both levels | sign-off of each ECO configuration |
| Coverage, mutants | 90%, 85% | partition 100% lines, 99.70% branches, 27 of 30; top 99.89% lines, 99.46% branches, 27 of 30 | sign-off of each ECO configuration |
| Power at the workload, typical corner | none | 160 MHz: partition 49.27 mW, block 225.40 mW; 128 MHz on the same layout: partition 45.91 mW, block 206.49 mW | sign-off of each ECO configuration, `make power-128` |

## Open points

Release 3.0's figures are its floors. Slack is in ns, hold at the fast corner.

| Figure | Release 3.0 | Release 3.1 | Reason for a figure given back |
|---|---|---|---|
| Partition setup, hold | 0.076, 0.065 | 0.076, 0.065 | |
| Top setup, hold | 0.076, 0.055 | 0.076, 0.055 | |
| Flat setup, hold | 0.039, 0.055 | 0.039, 0.055 | |
| Core-clock skew, clock-path transition | 0.403, 0.281 ns | 0.403, 0.281 ns | |
| Strict antenna worst, partition and top | 179.8, 196.6 | 179.8, 196.6 | |
| Hold cells, partition and top | 1.153%, 1.388% | 1.153%, 1.388% | |
| Static IR drop, partition and top | 0.068%, 0.1425% | 0.068%, 0.1427% | The two spares now switch with the bridge's resets and `req_seen`, and the rewired nets load two reset leaves; the worst point is the same clock leaf buffer. |
| Verdict latency, words per cycle | 321, 1.0 | 321, 1.0 | |
| Power at 160 MHz, partition and block | 49.27, 225.40 mW | 49.27, 225.40 mW | |

These points stay open:

- A core reset asserts asynchronously in the core domain. If its fall lands within the capture
  window of the `clk_core` edge at which the register block ends an APB access, about a tenth of a
  nanosecond, the acknowledge and some answer bits may load while others do not, and the access
  may end normally with a mixed answer. Closing it needs the register block on a synchronous core
  reset (run record Release 3.1 functional ECO, section Open).
- Four survivors of the partition's mutant draw have no answer: 93 (its proof rests on a lemma that
  is not proved), 97 and 109 (no answer from either tool), and 99, which differs only in CIR data
  that the interface leaves undefined. The top's new mutant 107 differs only when a request
  reaches the core while the register block is busy, which no input within the interface's clocks
  brings about. The mutant proof's bad input found its counterexample in 259 s in the release run,
  but one earlier run on a machine loaded with other jobs gave no answer within its 2,400 s budget.
- Signs of a missed round that come later than one round time less about 38 cycles still leave
  the chains running on the round before's signs until software sends FLUSH, and at each edge of
  the specification's windows chains whose strobes pop a cycle apart can end a round apart
  (specification, section Missed strobe). A strobe missed a cycle before a FLUSH still loses its
  skip flag, with the rule for software in the interface.
- The top's global route leaves up to three gcell edges a track or two over the adjusted
  capacity, which detailed routing closes with no violation.
- The partition's `clk_rx` scan chain ends 780 um from its pin, since no `clk_rx` register sits
  near the north edge; its functional path to the port has slack at the 8.012 ns period.
- No metal fill is drawn; that is left to chip integration.

## Building and testing

You need the installed `signoff` command, the team's tools described in `tools/`, and the open
tools Yosys, SymbiYosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.
The test command is `make ci`, which `.ci/run` runs. `make signoff` rebuilds Release 3.0 from an
empty build folder to GDS and views, applies the ECO of Release 3.1, runs the sign-off command on
both ECO configurations (`signoff/fpv_chain_eco3.toml` and `signoff/fpv_top_eco3.toml`) and then
every project check, outside CI. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off. The guide
Building Suita-FPV in `doc/` gives the make targets, the folders and what CI runs, and `runs/`
holds the run table and records.

The RTL has been frozen since commit 24ec73a. Any later RTL change names in its commit the report,
review or failing test that asks for it, and since Release 3.0 every change is a patch in `eco/`.

Earlier releases are rebuilt from their own commits. Check out the commit in a clean clone beside
the limits that it was signed off with, leave `build/` empty and run `make signoff`. The lock now
holds the two limits files alone, so every release passes the lock check when rebuilt from its own
commit. Release 3.0 was recorded beside a lock that also held the bench of the time, which the lock
no longer holds. Release 3.0 is commit 1013385 (run record Release 3.0). Release 2.1 is commit
c6f5ac8 (run record Release 2.1), which rebuilds Release 2.0's layouts and applies its metal-only
ECO. Release 2.0 is commit 8efcbef (run record Release 2.0). Release 1.2 is commit b48c252 (run
record Release 1.2), which rebuilds Release 1.1's layouts and applies its functional ECO to them.
Release 1.1 is commit d53bf10 (run record Release 1.1) and Release 1.0.1 commit 0a529a3 (run
record Release 1.0.1). Release 1.0.1's layouts come out as recorded, but for the GDS files, which
that release wrote with time stamps.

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

This is Release 4.1.1, whose RTL, constraints and flow are those of commit 9357801: a new layout of
both levels in Release 4.0's die and pin places, from Release 4.1's RTL and constraints. In the
partition's flow, placement now starts without the buffers that synthesis put inside the partition,
the scan enable tree ends in leaves of drive 1, and each CIR bank's clock pin has a buffer of its
own at its tap. The partition then places within the floorplan check's band around its placed
target, and the layouts pass the flat timing across the hierarchy, which Release 4.1's did not (run
record Release 4.1.1). Release 4.1 mended the round timeline at a FLUSH: a FLUSH now ends the
takeover time of each chain's last strobe, so the first strobe after it starts the round at its
queue head, where Release 4.0 could leave every later round on another round's signs until the next
FLUSH (run record Release 4.1). Release 4.0 brought the pairing of strobes with rounds by order and
by time, CIR_ROUND's round count and resets that reach the FIFO read side and the APB bridge
through synchronizers. The integration notes list what changed for chip integration in each
release.

The ECO of Release 3.1 stays in `eco/` with its sign-off configurations, outside the build and CI.
It runs at commit 8589fa8, which rebuilds Release 3.0 and applies it.

`make signoff` builds both levels from an empty build folder to GDS and views, runs the sign-off
command on `signoff/fpv_chain.toml` and `signoff/fpv_top.toml` and then every project check. For
this release it ran once from a clean clone of commit 9357801 beside the locked limits, with an
empty build folder (run `so44`). Both sign-off runs gave `SIGNOFF PASS` at 6.25 ns (30 checks
passed in the partition's run and 31 in the top's) on layouts whose final DEF files are the same
bytes as those of trial `t44-f1`, and every project check passed, flat timing and the floorplan
check included. Release 4.1.1 is signed off; `signoff/pending` lists nothing.

The table gives the specification's targets against the figures of run `so44`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns | setup slack +0.071 ns (partition), +0.143 ns (top), +0.036 ns across the hierarchy | sign-off of each level, `make flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.103 ns (partition), +0.084 ns (top), +0.084 ns across the hierarchy, all in shift mode at the fast corner | sign-off of each level, `make flat` |
| Port paths at the slow corner, setup (fast corner, hold) | 0 ns | `sts_` inputs 0.321 (0.171), `res_ready` 0.292 (0.179), `res_` outputs 0.129 (0.148), `sts_ready` 0.288 (0.376), `scan_out` 0.597 (0.154), sign broadcast's last hop 0.206 (0.525) ns, flat | `make flat` |
| A lost word, a sample reset, a stray strobe, strobes before ENABLE or late signs | at most the round hit and the next lost, every later round its own | the six filed cases and three more pass, and fail on Release 3.1's timeline | bench run `sign_flow`, `make project-faults` |
| A FLUSH after a stray strobe or a stopped round | the next round taken with its own signs | `pairing_flush_after_stray` and `pairing_flush_after_stop` pass, and fail on Release 4.0's timeline | bench run `sign_flow`, `make project-faults` |
| Reset assertion between clock edges | none reaches a register that the reset keeps | none at either level | `make reset-assertion` |
| APB outputs after `rst_core_n` or `rst_rx_n` | change only at `clk_apb` edges | no timing path from either reset to an `apb_` output; the watch and three cases of `reset_sweep_apb` pass | `make reset-paths`, bench run `reset_sweep_apb` |
| Verdict latency | 600 cycles | 321 cycles, 2.006 us | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 30,644 at synthesis, 35,709 placed with 240 spares | synthesis, flow's final stage |
| Top cells | about 18,000 | 11,700 at synthesis, 18,210 placed with 238 spares | synthesis, flow's final stage |
| Partition utilization | 60%, at most 62% | 59.71% placed (within 2 points of the placed target of 57.8%), 61.82% routed | floorplan check, flow's final stage |
| Strip area | 7 mm2, goal 6.35 mm2 at 4.5 to 1 within 1% | 6.349 mm2 (5,343.16 x 1,188.30 um), 4.4965 to 1 | `make targets`, sign-off goal |
| Core-clock skew across partitions and top | 0.8 ns | 0.238 ns over 22,714 registers | `make flat` |
| Clock-path transition | 0.35 ns (SDC) | 0.234 ns at the slow corner | `make flat` |
| Hold cells, one delay cell only | 2% of cell area | partition 1.169%, top 1.022%, `sg13g2_dlygate4sd2_1` the only delay cell | `make targets` |
| Scan chains | 1,500 flops | 27 chains shifted, the longest 1,464 | `make scan` |
| Static IR drop | 1.5% per level | partition 0.055%, top 0.180% | sign-off of each level |
| Antenna ratio, diodes alone credited | 200 | 179.8 (partition), 181.1 (top) | `make antenna` |
| DRC and LVS | clean | clean at both levels | sign-off of each level |
| Coverage, mutants | 90%, 85% | partition 100% lines, 99.72% branches, 26 of 30 and 14 of 20 mutants; top 99.89% lines, 99.49% branches, 27 of 30 and 19 of 20 | sign-off of each level |
| Power at the workload, typical corner | none | 160 MHz: partition 49.59 mW, block 225.98 mW; 128 MHz on the same layout: partition 46.15 mW, block 220.63 mW | sign-off of each level, `make power-128` |

## Open points

Release 4.0's figures are its floors. Slack is in ns, hold at the fast corner.

| Figure | Release 4.0 | Release 4.1.1 | Reason for a figure given back |
|---|---|---|---|
| Partition setup, hold | 0.060, 0.093 | 0.071, 0.103 | |
| Top setup, hold | 0.036, 0.090 | 0.143, 0.084 | A new layout of the top. The worst hold path runs from `scan_in[26]`, the `clk_apb` chain's scan input, into the APB slave's `answer_rdata[25]`, in shift mode. |
| Flat setup, hold | 0.010, 0.040 | 0.036, 0.084 | |
| Core-clock skew, clock-path transition | 0.553, 0.302 ns | 0.238, 0.234 ns | |
| Strict antenna worst, partition and top | 176.9, 192.1 | 179.8, 181.1 | A new partition layout; within 200. |
| Partition utilization, routed | 62.08% | 61.82% | |
| Verdict latency, words per cycle | 321, 1.0 | 321, 1.0 | |
| Static IR drop, partition and top | 0.081%, 0.158% | 0.055%, 0.180% | A new layout of the top, whose VSS rail now drops most; within 1.5%. |
| Hold cells, partition and top | 1.284%, 1.072% | 1.169%, 1.022% | |
| Power at 160 MHz, partition and block | 50.23, 228.57 mW | 49.59, 225.98 mW | |

These points stay open:

- The flat timing's timer adds a delay for gate inputs that switch together, which the sign-off
  command's timer does not. In these layouts it adds 0.041 ns to one of the four copies of the
  partition's worst path (chain 1, 0.036 ns, where the three others read 0.077 ns), and in Release
  4.1's it added 0.10 ns to chain 2's copy alone. Why one copy gets it and the others do not is not
  known; the run record Release 4.1.1 gives the probes.
- The partition's scan enable tree ends in leaves of drive 1. The slowest leaf load's edge is
  1.11 ns at the slow corner, within the cells' limit; both modes hold the scan enable, so no check
  times its change.
- The pairing rules hold within the bounds that the interface states (sections Samples and Signs).
  Outside them the ports cannot tell some inputs apart: a stray strobe far from any round, or
  followed by a round time of words, looks like a real round or one with late signs; a sample
  reset long enough to cover two strobes loses both; and signs later than the bound, or the first
  round after a core reset with late signs, leave later rounds on another round's signs until a
  FLUSH. No case tests the bounds for long resets, far strays or ENABLE set again during a round.
- A FLUSH that falls between the strobes of one round, which reach the chains through their own
  FIFO crossings, leaves the chains a round apart until the next FLUSH; the interface asks that
  strobes stay away from the FLUSH write.
- Three survivors of the partition's mutant draw lie in the round timeline and have no case or
  proof yet: 20 (the timer's own copy of the end of the takeover time stuck at 0), 91 (the timer's
  start value 9 for 1, which ends the takeover time 8 cycles early) and 98 (the expiry one word
  late). Of the other survivors, five of the partition's and all four of the top's are proved to
  change no output (`make pair-proofs`, `make survivor-proofs`), and two of the partition's are
  listed as before: `readback_bank` never reset (102) differs only in CIR data that the interface
  leaves undefined, and the bank enable stuck at 1 (100) has no answer from its pair proof.
- The first-mark rule (no claim before the first mark after a core reset) has no case that fails
  without it: a timeline with `marked` stuck at 1 passed Release 4.0's bench, and no case since
  tests that rule.
- One bench fault entry is a listed miss: `chain_rx_reset_keeps_takeover` is no longer caught by
  `f8_gap_first_word_seg1`, whose FLUSH now ends the takeover as its sample reset does, so
  `tb/run_faults.sh` reports one miss. The same fault is caught by `pairing_rx_reset_after_stop`.
- In the one `clk_rx` cycle in which a sample reset asserts, the FIFO's write slot drops to zero
  while writing is switched off, and a glitch could touch slot 0 then; no check covers it.
- The partition's `clk_rx` scan chain ends 780 um from its pin, since no `clk_rx` register sits
  near the north edge; its functional path to the port has slack at the 8.012 ns period.
- The top's global route may leave up to eight gcell edges over the adjusted capacity (two in this
  layout), and the partition's up to three (none in this layout), which detailed routing closes
  with no violation.
- No metal fill is drawn; that is left to chip integration.

## Building and testing

You need the installed `signoff` command, the team's tools described in `tools/`, and the open
tools Yosys, SymbiYosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.
The test command is `make ci`, which `.ci/run` runs. `make signoff` builds both levels from an
empty build folder to GDS and views, runs the sign-off command on `signoff/fpv_chain.toml` and
`signoff/fpv_top.toml` and then every project check, outside CI. A release is signed off only
when one `make signoff` run from a clean checkout gives `SIGNOFF PASS` at every level and every
project check in it passes. The guide Building Suita-FPV in `doc/` gives the make targets,
the folders and what CI runs, and `runs/` holds the run table and records.

The RTL has been frozen since commit 24ec73a. Any later RTL change names in its commit the report,
review or failing test that asks for it.

Earlier releases are rebuilt from their own commits. Check out the commit in a clean clone beside
the limits that it was signed off with, leave `build/` empty and run `make signoff`. The lock now
holds the two limits files alone, so every release passes the lock check when rebuilt from its own
commit. Release 4.1 is commit eef65fb (run record Release 4.1); it is not signed off, since its
`make signoff` failed the flat timing and the floorplan check. Release 4.0 is commit c85c4db (run
record Release 4.0). Release 3.1 is commit 8589fa8 (run record Release 3.1), which rebuilds Release
3.0's layouts and applies its functional ECO. Release 3.0 was recorded beside a lock that also held
the bench of the time, which the lock no longer holds. Release 3.0 is commit 1013385 (run record
Release 3.0). Release 2.1 is commit c6f5ac8 (run record Release 2.1), which rebuilds Release 2.0's
layouts and applies its metal-only ECO. Release 2.0 is commit 8efcbef (run record Release 2.0).
Release 1.2 is commit b48c252 (run record Release 1.2), which rebuilds Release 1.1's layouts and
applies its functional ECO to them. Release 1.1 is commit d53bf10 (run record Release 1.1) and
Release 1.0.1 commit 0a529a3 (run record Release 1.0.1). Release 1.0.1's layouts come out as
recorded, but for the GDS files, which that release wrote with time stamps.

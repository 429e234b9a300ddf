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

![Placed top level](doc/images/fpv_top_placed.png)

The design is **not signed off**. The table gives the specification's targets against what was
measured, with the run that measured each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.8125 ns | partition routed setup WNS +0.233 ns | sign-off run `so_chain_full` at commit c4cb0de |
| Hold, slow and fast | 0 ns | partition func mode met, shift mode -0.92 ns at input ports | sign-off run `so_chain_full` |
| Verdict latency | 600 cycles | 314 cycles | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0000 | bench run `fullrate` |
| Partition cells | about 29,000 | 29,391 at synthesis | `runs/trial-synthesis.rst` |
| Top cells | about 18,000 | 10,873 at synthesis | `runs/trial-synthesis.rst` |
| Partition utilization | 60% | 59.94% routed | run `chain-route-b` (`runs/runs.rst`) |
| Strip area | 7 mm2 | 6.63 mm2 (5,463 x 1,214 um) | `runs/outline.rst` |
| Top channels | 25 um | 25 um | `make targets` (channels) |
| Hold cells | 2% of cell area | partition 0.45% | run `chain-route-b` |
| Scan chains | 1,500 flops | partition 978 at most, top 1,375 at most | `make scan` |
| Static IR drop | 1.5% per level | not measured yet | |
| Core-clock skew across levels | 0.8 ns | not measured yet (top not routed) | |
| Partition DRC and LVS | clean | clean | sign-off run `so_chain_full` |

What is open stands in `signoff/pending`, each row with its figure.

## Building

You need the installed `signoff` command (the project's sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, and the open tools
Yosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci` (run by `.ci/run`). It runs these steps, side by side where they
do not depend on each other, and prints the time of each:

- `signoff run --only lock,design,bench,mutants,coverage` at both levels,
- synthesis and the layout of both levels at full size, through detailed routing, ECO and GDS,
- `signoff run --early` on each placed level,
- the layout check of each routed level,
- the equivalence proof of each level's routed netlist against its RTL,
- the audit, the floorplan checks and the layout check's bad inputs.

A run in a clean clone took 22 minutes. The layout of both levels through GDS took about five of
them, and the top's mutant runs took the longest.

The layout check (`scripts/check_layout.py`) reads the files that the final stage writes. It fails
on an unconstrained endpoint in any mode, a constraint that names nothing, an illegal macro or
cell placement, a supply pin off its net or a supply net in pieces, a net or pin that no wire
reaches, a router violation, and negative setup or hold slack at any corner and mode. It also
fails when one of its reports is missing or cannot be read. A known miss is listed in
`signoff/pending` with its figure under the key `LEVEL_layout_KIND`, where the kind is one of
`unconstrained`, `unmatched`, `macros`, `placement`, `supply`, `unrouted`, `drc` and `slack` (for
example `fpv_top_layout_slack`). A listed kind that passes must be removed.

| Target | What it builds or checks |
|---|---|
| `make kit` | restricted cell views in `build/kit` from the installed kit, checked against `kit/approved_cells.txt` |
| `make synth` | netlists of both levels |
| `make place` | both levels through placement |
| `make gds`, `make abstract` | both levels routed, with ECO, to GDS, and the partition's abstract and timing views |
| `make bench` | every testbench run in both simulators |
| `make audit` | every synthesized netlist and every placed and final DEF against the approved cell list |
| `make check` | the audit and the floorplan checks |
| `make check-layout` | the routed layout of each level against the faults that CI stops on |
| `make check-faults` | the layout check on each bad input in `tests/cases/layout`, which must give its own verdict |
| `make scan`, `make xprop` | scan shift through every chain, four-state reset simulation |
| `make targets`, `make flat` | targets that sign-off does not measure, timing across the hierarchy |
| `make eqcheck` | the last netlist of each level against its RTL |
| `make handoff` | GDS, netlist, SPEF of each corner and SDC of each mode of both levels, with the partition's LEF and Liberty, in `build/handoff` |
| `make signoff` | every level from a clean build to GDS, a whole `signoff run` at each level, then the audit and the floorplan, layout, scan, reset, target, flat timing and equivalence checks, outside CI |

`build/` is not committed. Make it a link to a folder of your own before the first build if you
want the results kept elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`common`, `chain`, `top`) |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `tools/` | everything that names the team's tools, with their versions |
| `kit/`, `scripts/` | approved cell list, setup script and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tests/` | unit testbenches, check inputs (`tests/cases`) and deliberate faults (`tests/faults`) |

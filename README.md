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

This is Release 1.2, commit b48c252. It is a functional ECO of Release 1.1 (commit d53bf10): five
faults that a review of the released RTL found (F1 to F5 in the design review, section Release
1.2 functional ECO) are fixed in the RTL (F1 to F3) or in the specification and interface (F4,
F5), and the RTL fixes are made on Release 1.1's routed layouts, with 3 cells added in the
partition and 7 in the top, and no cell moved. The outline, the pins, the clock entry and both
abstracts are those of Release 1.1. One `make signoff` from a clean checkout of that commit
rebuilt Release 1.1, applied both ECOs, gave `SIGNOFF PASS` for both ECO configurations
(`signoff/fpv_chain_eco1.toml`, `signoff/fpv_top_eco1.toml`), and every project check passed on
the ECO'd layouts (the audit, the floorplan, layout, scan, four-state reset, target, flat timing,
equivalence, GDS cell, timing model, macro reset and strict antenna checks). The design is signed
off, and `signoff/pending` lists no open item. The table gives the specification's targets
against that run's figures. The run and its hand-off sums are in the run record Release 1.2, and
the ECO, with its figures against Release 1.1, in the run record Release 1.2 functional ECO.

The ECO keeps Release 1.1's RTL, testbench, constraints and layout scripts as they are. Each RTL
fix and each new testbench case is a patch in `eco/`, which `make eco-sources` applies to copies
in `build/eco`. `make eco` then runs `eco/fpv_chain.tcl` and `eco/fpv_top.tcl` on the routed
databases that `make gds` builds from the frozen sources, and the flow's own later stages write
the ECO'd GDS, netlists, parasitics and views in `build/eco`. `make eco-handoff` collects them in
`build/eco/handoff`.

Release 1.1 is commit d53bf10 (run record Release 1.1). This commit still builds its databases
unchanged: `make gds` gives its final DEF files with the sums of that release, and `make
signoff` prints them before the ECO. To rebuild Release 1.1 with its own sign-off, check out that
commit in a clean clone beside the locked limits, leave `build/` empty and run `make signoff`.
Release 1.0.1 is commit 0a529a3 (run record Release 1.0.1), rebuilt the same way from its commit.
Its layouts come out as recorded there, but for the GDS files, which that release wrote with time
stamps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.8125 ns | setup slack +1.070 ns (partition), +0.721 ns (top), +0.810 ns across the hierarchy | sign-off of each ECO configuration, `make eco-flat` |
| Hold, slow and fast corners, both modes | 0 ns | +0.074 ns (partition), +0.094 ns (top), +0.066 ns across the hierarchy, all at the fast corner | sign-off of each ECO configuration, `make eco-flat` |
| Verdict latency | 600 cycles | 314 cycles | bench run `workload` |
| Words per core cycle and chain | 0.99 | 1.0 | bench run `fullrate` |
| Partition cells | about 29,000 | 29,508 at synthesis of the patched RTL, 34,656 placed (34,653 of Release 1.1 and 3 of the ECO) | sign-off of `fpv_chain_eco1` |
| Top cells | about 18,000 | 11,479 at synthesis of the patched RTL, 17,298 placed (17,291 of Release 1.1 and 7 of the ECO) | sign-off of `fpv_top_eco1` |
| Partition utilization | 60% | 61.58% routed | flow's final stage of `release-1.1` |
| Strip area | 7 mm2, goal 6.35 mm2 at 4.5 to 1 within 1% | 6.349 mm2 (5,343.16 x 1,188.30 um), 4.4965 to 1 | `make eco-targets`, sign-off goal |
| Top channels | 25 um | 25 um | `make eco-targets` |
| Core-clock skew across partitions and top | 0.8 ns | 0.398 ns over 22,502 registers | `make eco-flat` |
| Clock-path transition | 0.35 ns (SDC) | 0.230 ns at the slow corner | `make eco-flat` |
| Hold cells, one delay cell only | 2% of cell area | partition 1.193%, top 0.852%, `sg13g2_dlygate4sd2_1` the only delay cell | `make eco-targets` |
| Scan chains | 1,500 flops | partition 981 at most, top 1,445 at most, 27 chains flushed | `make eco-scan` |
| Static IR drop | 1.5% per level | partition 0.057%, top 0.153% | sign-off of each ECO configuration, `make eco-targets` |
| Antenna ratio, diodes alone credited | 200 | 175.5 (partition), 189.4 (top) | `make eco-antenna` |
| DRC and LVS | clean | clean at both levels | sign-off of each ECO configuration |
| Coverage, mutants | 90%, 85% | partition 100% lines, 99.69% branches, 27 of 30; top 99.88% lines, 99.45% branches, 26 of 30, on the patched RTL | sign-off of each ECO configuration |
| Timing models against the layout | 2% of the clock's period | worst +0.047 ns against 0.160 ns, +0.048 ns against 0.625 ns, over both levels and three corners, no check on a reset pin | `make eco-model-check` |
| Macro pins reset at a clock edge | no asynchronous reset in the fan-in of a table's or the log's enable, write, address or data pins | none at either level (Release 1.1: the six `round_cal_sel` registers) | `make eco-macro-resets` |
| Merged GDS | each cell once, as its source | 207 cells (partition), 282 cells (top), none differing or repeated | `make eco-gds-check` |
| Cell list | approved cells only | 14 netlists and DEF files of the patched synthesis, the ECO and final stages and the hand-off, 0 cells off the list | `make eco-check` |
| Power at the workload, typical corner | none | partition 45.86 mW; top 206.05 mW, of which 183.46 mW are the four partitions at their own run's figure (estimate: SRAM access energy counted only in part) | sign-off of each ECO configuration |

Open points of Release 1.2, none of them a sign-off item: the F1 fix closes the split between a
strobe in the flush cycle and one in the cycle after, but a strobe missed a cycle before the flush
still loses its skip flag to the flush, so the interface asks you to write FLUSH away from the
strobes; one of the top's surviving mutants is new and has no test; the flat hold slack and the
core-clock skew moved by 3 ps and 1 ps through the input budgets' reference register and one
clock arrival; and the drop of the top's strict antenna worst from 195.0 to 189.4 was not traced
(run record Release 1.2 functional ECO).

Each level's Liberty model indexes its output arcs by the load outside the block, gives its
clock pins' minimum pulse width the reconvergence credit that sign-off takes, and carries no check
on the reset pins, whose bound the integration notes give (section Clocks and resets). `make
model-check` holds every arc of both levels' models within 2% of its clock's period of the layout's
timing at the slow, typical and fast corner (run record Timing models of both levels). Each cell of
the merged GDS is defined once, with its source's shapes (run record Merged GDS cells). Metal fill
is left to chip level (see the integration notes, section Metal fill and density).

## RTL freeze

The RTL is frozen as of commit 24ec73a. The outline of Release 1.1 keeps the partition's core
area at 60% utilization on 2,711 sites by 245 rows, a partition of 1,307.04 x 932.76 um. Four of
them in a row with three 25 um channels and two 20 um margins make a die 5,343.16 um wide, and the
20 um south margin, the partition and a top region of 235.54 um make it 1,188.30 um high,
6.349 mm2 at 4.4965 to 1 (the Suita-FPV specification, section Cells and outline). Releases 1.0
and 1.0.1 used a partition of 1,337 x 914 um and a die of 5,463 x 1,214 um (run record Partition
outline). After freeze an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Building

You need the installed `signoff` command (the project's sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools described in `tools/`, and the open tools
Yosys, OpenROAD, Verilator and KLayout with IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`. Only a `signoff run`
that ends in `SIGNOFF PASS` counts as signed off.

The test command is `make ci` (run by `.ci/run`). It runs these steps, side by side where they
do not depend on each other, and prints the time of each:

- `make eco-sources`, which applies the ECO's patches to copies of the RTL, testbench and model,
- `signoff run --only lock,design,bench,mutants,coverage` on both ECO configurations,
- synthesis and the layout of Release 1.1 at both levels at full size, through detailed routing,
  ECO and GDS,
- `signoff run --early` on each placed level,
- the layout check of each routed level,
- the equivalence proof of each level's routed netlist against its RTL,
- the ECO stage of both levels (`make eco`) and the proof of each ECO'd netlist against the
  patched RTL,
- the audit, the floorplan checks and the layout check's bad inputs,
- the GDS cell check of both levels and its bad inputs.

Release 1.1's RTL and testbench are locked, so CI does not run the bench and mutants of its own
configurations (`signoff/fpv_chain.toml`, `signoff/fpv_top.toml`) again. A run in a clean clone
with an empty home took 15 minutes (run ci12b, on commit 9d779bd), most of it in the top's
mutant runs.

The layout check (`scripts/check_layout.py`) reads the files that the final stage writes. It fails
on an unconstrained endpoint in any mode, a constraint that names nothing, an illegal macro or
cell placement, a supply pin off its net or a supply net in pieces, a net or pin that no wire
reaches, a router violation, and negative setup or hold slack at any corner and mode. It also
fails when one of its reports is missing or cannot be read. A known miss is listed in
`signoff/pending` with its figure under the key `LEVEL_layout_KIND`, where the kind is one of
`unconstrained`, `unmatched`, `macros`, `placement`, `supply`, `unrouted`, `drc` and `slack` (for
example `fpv_top_layout_slack`). A listed kind that passes must be removed.

The strict antenna check (`make antenna`, `scripts/antenna_strict.sh`) runs the kit's antenna
deck on each level's GDS, edited at run time so that a net is protected at a metal only by a diode
or a driver that joins it at or below that metal. The kit's own deck credits a driver that only a
higher metal joins, and can pass nets that cross a partition's edge. The check prints the worst
ratios with their cells and nets. A gate at or over the limit of 200 (20 for the via rules) fails,
unless its ratio is at most 1.1 times the limit and its cell is named in the row
`LEVEL_antenna` of `signoff/pending` (for example `fpv_top_antenna u_chain0/hold7163 ...`).
A missing GDS or report, or a report that cannot be read, fails.

| Target | What it builds or checks |
|---|---|
| `make kit` | restricted cell views in `build/kit` from the installed kit, checked against `kit/approved_cells.txt` |
| `make synth` | netlists of both levels |
| `make place` | both levels through placement |
| `make gds`, `make abstract` | both levels routed, with ECO, to GDS, and the partition's abstract and timing views |
| `make bench` | every testbench run in both simulators |
| `make audit` | every netlist and DEF that synthesis and each layout stage write at both levels, and the hand-off netlists once `make handoff` has run, against the approved cell list |
| `make audit-faults` | the audit on banned cells, a drive-1 clock buffer, an ECO delay cell off the list, and a stage DEF or hand-off netlist taken away |
| `make check` | the audit and the floorplan checks |
| `make check-layout` | the routed layout of each level against the faults that CI stops on |
| `make check-faults` | the layout check on each bad input in `tests/cases/layout`, which must give its own verdict |
| `make model-check` | each level's Liberty model at the slow, typical and fast corner against the open timer's timing of its layout (setup, hold, clock to output at the load outside the block, insertion delay, minimum pulse width, minimum period), every arc within 2% of its clock's period, and no check on a reset pin |
| `make model-check-faults` | the model check on copies of a model that `scripts/model_cases.py` writes from the cases in `tests/cases/model` (an arc moved, a group dropped, a check added to a reset pin), each of which must fail for its own reason |
| `make gds-check` | every cell of each level's merged GDS against its source cell in the DEF or the GDS files that the merge read, by layer and datatype, shapes and instances, with no shape or instance repeated beyond its source |
| `make gds-check-faults` | the GDS cell check on the layouts that `tests/cases/gds/gds_cases.py` writes in `build/gds_cases` (a kit cell with a shape repeated, moved or lost, a repeated instance, a wrongly renamed cell, an unplaced cell, a missing or unreadable file), each of which must fail with its own message, and on two clean merges, which must pass |
| `make power-table` | each level's power at the workload by group (internal, switching, leakage) and the macro group by instance, from the sign-off runs in `build/signoff` |
| `make power-table-faults` | the power table on its bad inputs in `tests/cases/power` (no power check, an unreadable row), each of which must fail with its own message |
| `make scan`, `make xprop` | scan shift through every chain, four-state reset simulation |
| `make targets`, `make flat` | targets that sign-off does not measure, timing across the hierarchy with the clock-tree slew against the SDC's clock-path limit |
| `make flat-faults` | the flat timing on its bad inputs in `tests/cases/targets` |
| `make antenna` | the strict antenna check of each level's GDS, outside CI |
| `make antenna-faults` | the strict antenna check on the layouts and reports in `tests/cases/antenna` |
| `make equivalence` | the last netlist of each level against its RTL |
| `make handoff` | GDS, LEF, netlist with and without supply pins, Liberty and SPEF of each corner, and SDC of each mode as committed and resolved at each corner, of both levels, with the setup script, its approved cell list and a table of the views, in `build/handoff` |
| `make eco-sources` | copies of `rtl/`, `tb/` and `model/` in `build/eco` with the patches of `eco/` applied |
| `make eco` | the functional ECO of both levels on Release 1.1's routed databases, then the flow's final, GDS, abstract, timing model and constraint stages in `build/eco`; it checks that both abstracts are unchanged |
| `make eco-handoff`, `make eco-images` | the hand-off views of the ECO'd levels in `build/eco/handoff`, and the routed pictures drawn from their DEF files |
| `make eco-CHECK`, `make eco-checks` | one project check, or all of them, on the ECO'd layouts (CHECK is `check`, `check-layout`, `scan`, `xprop`, `flat`, `targets`, `equivalence`, `gds-check`, `model-check`, `macro-resets` or `antenna`) |
| `make eco-equivalence-fpv_chain`, `make eco-equivalence-fpv_top` | each ECO'd netlist against the patched RTL |
| `make eco-bench`, `make eco-bench-release` | the patched testbench on the patched RTL, and on Release 1.1's RTL, where the cases of the RTL fixes must fail and those of the text fixes must pass |
| `make eco-bench-faults` | the patched testbench on broken copies of the patched RTL in `tests/cases/eco`, each of which a case must catch |
| `make eco-liberty-changes` | each ECO'd level's timing model against Release 1.1's, table by table |
| `make macro-resets`, `make macro-resets-faults` | every asynchronously reset register in the fan-in of a macro's enable, write, address or data pins at each level, which the specification's section Memories allows only for the CIR banks and sign buffers, and the check's bad inputs in `tests/cases/macro_resets` |
| `make signoff` | Release 1.1 from a clean build to GDS with its DEF sums, the ECO of both levels and its hand-off, a whole `signoff run` of each ECO configuration, then the audit and the floorplan, layout, scan, reset, target, flat timing, equivalence, GDS cell, timing model, macro reset and strict antenna checks on the ECO'd layouts, outside CI; `SIGNOFF_THREADS` sets the sign-off runs' threads, while the layout keeps `THREADS` (4), on which its result depends |

`build/` is not committed. Make it a link to a folder of your own before the first build if you
want the results kept elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`common`, `chain`, `top`) |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO stages |
| `eco/` | the functional ECO: RTL and testbench patches, the ECO scripts of both levels and their make rules |
| `designs/` | design descriptions of the partition and of the patched copy (the top's own is `design.json`) |
| `tools/` | everything that names the team's tools, with their versions |
| `kit/`, `scripts/` | approved cell list, setup script and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `tests/` | unit testbenches, check inputs (`tests/cases`) and deliberate faults (`tests/faults`) |

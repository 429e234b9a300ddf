Release 1.1
===========

Release 1.1 is commit d53bf10. It moves both levels to a smaller outline at 4.5 to 1: a die of
5,343.16 x 1,188.30 um (6.349 mm2) with four partitions of 1,307.04 x 932.76 um, against
5,463 x 1,214 um (6.632 mm2) and 1,337 x 914 um in Release 1.0.1. The top's macro row ends over
chain 3 with the sign buffers at its east end, and the top region is 235.54 um high instead of
280 um. The RTL and the testbench are those of Release 1.0.1. The floorplan is derived in the
Suita-FPV specification, section Floorplan, and its layout runs are in the run record Release 1.1
outline.

It was built and signed off once from a clean checkout of that commit, beside the locked limits
and testbench, with an empty ``build/``, by ``make signoff`` with the layout at the default of four
threads and the sign-off runs at ten (``SIGNOFF_THREADS=10``). That target rebuilt both levels
from the RTL to GDS, built the hand-off (``make handoff``), ran the sign-off command on each
level, ran the strict antenna check beside them, and then ran the project's own checks. It ended
with exit 0 after 58 minutes 44 seconds, from 11:53 to 12:52 on 2026-12-25.

Layouts
-------

The final DEF files of both levels, and the partition's GDS, were the same bytes as those of the
scratch build that the record Release 1.1 outline measured (top DEF ``fd36514f...``, partition
DEF ``6dad6b06...``, partition GDS ``a50d8e5d...``).

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: both levels and every check passed

Not applicable means that the configuration lists nothing for the check (no frozen design, no
rebuilt view, no listed fault). The partition's ``levels`` check applies only at the top. The
``lock`` check passed at both levels, and the ``record`` check passed at both against the figures
that runs ``so-chain-d`` and ``so-top-rec`` wrote to ``runs/signoff.csv`` (run record Release 1.1
outline).

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Setup slack, slow corner               1.070 ns             0.721 ns
Hold slack, worst corner and mode      0.074 ns (fast)      0.094 ns (fast)
Cells at synthesis, placed             29,548, 34,653       11,497, 17,291
Die                                    1,307.04 x 932.76    5,343.16 x 1,188.30
                                       um, 1.219 mm2        um, 6.349 mm2
Static drop, VDD and VSS               0.057%, 0.048%       0.120%, 0.153%
Power at the workload                  45.86 mW             206.05 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.69%         99.88%, 99.45%
Mutants caught                         90.0% (27 of 30)     86.7% (26 of 30)
=====================================  ===================  ===================

Project checks
--------------

============================  ======  ==============================================================
Check                         Result  Figures
============================  ======  ==============================================================
``make check`` (audit)        PASS    26 netlists and DEF files, hand-off netlists included, 0 cells
                                      off the approved list
``make check`` (floorplan)    PASS    pins, macros, layers, scan chains as the settings ask
``make check-layout``         PASS    both levels, 0 router violations, 0 unrouted nets (flow's
                                      slack 1.068 and 0.724 ns setup, 0.075 and 0.094 ns hold)
``make scan``                 PASS    27 chains flushed (6 in the partition alone), longest 1,445
``make xprop``                PASS    no control output unknown after each reset alone and all
``make flat``                 PASS    setup 0.810 ns, hold 0.069 ns (fast), core-clock skew
                                      0.397 ns over 22,502 registers, worst clock-path slew
                                      0.230 ns against 0.35 ns
``make targets``              PASS    hold cells 1.193% and 0.852%, channels 20 and 25 um, die
                                      6.349 mm2 (goal 6.35, limit 7), aspect 4.4965 to 1 (4.455
                                      to 4.545), TopMetal2 lines 4 um at most, drop 0.177% (VDD)
                                      and 0.201% (VSS) of the 3% rail over both levels
``make equivalence``          PASS    both routed netlists equivalent to the RTL
``make gds-check``            PASS    207 cells (partition) and 282 cells (top), none differing
                                      from its source or holding repeated shapes
``make model-check``          PASS    both levels at slow, typical and fast, every arc within 2% of
                                      its clock's period; worst +0.039 ns against 0.156 ns
                                      (partition hold at ``rb_req``, slow) and +0.048 ns against
                                      0.625 ns (top ``clk_apb`` minimum period, slow); no check
                                      on a reset pin
``make antenna``              PASS    worst ratio 175.5 (partition, ``hold7107`` on
                                      ``scan_in[1]``) and 195.0 (top,
                                      ``u_streamer.capture0[24]``), limit 200
============================  ======  ==============================================================

The flat check lists ``port_diode_51`` among the clock tree's gate pins: one of the ECO's diodes
at the input ports sits on a clock port's net, whose database type is not clock, and the check
reads its slew (0.058 ns) like any pin of the tree.

Before and after
----------------

The figures that the release was to hold, against Release 1.0.1 (run ``release-1.0.1``):

===================================  ===============  ===============  =====================================
Figure                               Release 1.0.1    Release 1.1      Note
===================================  ===============  ===============  =====================================
Die area                             6.632 mm2        6.349 mm2        goal 6.35 mm2
Aspect ratio                         4.50 to 1        4.4965 to 1      within 1% of 4.5
Top region                           280 um           235.54 um
Partition setup slack                0.866 ns         1.070 ns
Partition hold slack                 0.055 ns         0.074 ns
Top setup slack                      0.157 ns         0.721 ns
Top hold slack (fast)                0.068 ns         0.094 ns
Flat setup slack                     0.135 ns         0.810 ns
Flat hold slack                      0.054 ns         0.069 ns
Core-clock skew, slow                0.334 ns         0.397 ns         given back, see below
Strict antenna, partition            178.9            175.5
Strict antenna, top                  195.8            195.0
Hold cells, partition                1.227%           1.193%
Hold cells, top                      0.813%           0.852%           given back, see below
Static drop, top (worst rail)        0.199%           0.153%
Power at the workload, top           201.7 mW         206.05 mW        four partitions at 45.86 mW
===================================  ===============  ===============  =====================================

Two figures are given back. The core-clock skew across the hierarchy rose by 63 ps, against a
limit of 0.8 ns, with the latest register in the fenced units 2.67 mm west of the clock pin and
the earliest in chain 2; the cause was not traced further, and the narrower fence that would
have brought the fenced registers nearer the clock pin did not route (run record Release 1.1
outline). The top's hold cells rose from 0.813% to 0.852% of its cell area, against a limit of 2%,
because its ECO now pads hold to 0.07 ns. That gave the top its 0.094 ns of hold slack at
sign-off, where a margin of 0.03 ns had left 0.038 ns in the flow's final timing of this floorplan
(run ``r11-top-k``).

Power
-----

The sign-off command's ``power`` check gives each level's power on its final netlist with the
typical corner's extracted parasitics, in mode ``func``, at the activity of the testbench run
``workload`` (run record Power at the workload). ``make power-table`` gave these groups on this
run:

============================  ==========  ==========  ==========  ==========
Group, mW                     Internal    Switching   Leakage     Total
============================  ==========  ==========  ==========  ==========
``fpv_chain`` clock           4.152       4.749       0.001       8.901
``fpv_chain`` sequential      22.927      0.668       0.004       23.598
``fpv_chain`` combinational   4.451       8.826       0.004       13.280
``fpv_chain`` macro (banks)   0.083       0.000       0.000       0.084
``fpv_chain`` total           31.613      14.242      0.009       45.864
``fpv_top`` clock             3.065       4.484       0.000       7.548
``fpv_top`` sequential        14.730      0.020       0.002       14.752
``fpv_top`` combinational     0.110       0.172       0.002       0.283
``fpv_top`` macro             126.461     56.969      0.035       183.464
``fpv_top`` total             144.365     61.643      0.039       206.047
============================  ==========  ==========  ==========  ==========

The top's macro group holds the four partitions, each counted at its own run's 45.86 mW
(183.455 mW together), and the top's five SRAMs at 0.010 mW together. The top's own logic and
SRAMs take 22.59 mW. The partitions' figure rests on one partition's gate-level run at the top's
workload, taken for all four copies. The SRAM figures rest on the kit's SRAM Liberty models,
whose access energy the power analysis counts only in part, so they are estimates (run record
Power at the workload). Against Release 1.0.1 the partition draws 0.91 mW more, mostly in its
combinational group (0.78 mW), and the top's own part 0.70 mW more, mostly in its clock group
(0.69 mW).

Not run
-------

The release run does not include CI (run ``ci9`` on the same commit in a clean clone, with an
empty home folder: 24 steps passed, 0 failed, in 16 minutes 47 seconds) or the bad-input targets (``check-faults``, ``audit-faults``,
``flat-faults``, ``antenna-faults``, ``gds-check-faults``, ``model-check-faults`` and
``power-table-faults``). CI runs ``check-faults`` and ``gds-check-faults``. The bad outlines of
``make targets`` (``die_ratio`` and ``die_area``) were run by ``tests/faults/run_dft_faults.sh``
when they were added, and each failed for its own reason. No whole sign-off run of the top's
final layout came before this run: ``so-top-rec`` ran only the checks whose figures are recorded.
The model check compares the functional mode alone, since no model is written for shift. The
strict antenna check runs on the routed GDS only, so the over-macro diodes were judged by it after
routing and not after global routing.

Hand-off
--------

``build/handoff`` held 41 files. Their SHA-256 sums follow, as its ``SHA256SUMS`` gave them. Both
levels' GDS files are written without time stamps, so a rebuild gives the same sums.

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
README.md                            d325f8b39a5171d41d34ada05f234e0699ee976205b83cd8b7dab081089b1be9
approved_cells.txt                   a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120
fpv_chain.func.sdc                   d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d
fpv_chain.gds                        a50d8e5d84503c25f62f3165c9b94c81b469cb5d0bfa2b433ab8c0ae5a240844
fpv_chain.lef                        9673d01ee1251bd3587e0e43682f9ef952de51bf828fd16d3c864f409cc92822
fpv_chain.shift.sdc                  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79
fpv_chain.v                          fa12c8c15c9f639371c31298c7887275e3fa192e9800c0731f66ca481957596c
fpv_chain_fast_1p32V_m40C.lib        06e614aea118faafbd346f2c4c9fba55fcc0ecc542517991080f62f90bbf1f60
fpv_chain_fast_1p32V_m40C.spef       ba8b84ae14c701a15e634de68c6938fdb0d70bd11e24ef5e02544827c2782ee4
fpv_chain_func_fast_1p32V_m40C.sdc   fc412301e9caf2c621308c2e5b26f72a3139c48fdb5c3dc79ccea843cb46a903
fpv_chain_func_slow_1p08V_125C.sdc   a4e9e79eef62bf010a6d25ff3e5c31a0ca3ef6de7f77e9ec21c17e418832810e
fpv_chain_func_typ_1p20V_25C.sdc     4e25b4c2748281832c280efa91bf3e2dd0a07ba5d6598515332bef9b7a64d250
fpv_chain_pg.v                       9bfdab089544d2ee20b4af174410bef811fde8367ea1bd69f6132c2e510c8b13
fpv_chain_shift_fast_1p32V_m40C.sdc  13e8d51bcb092323267749547b90aed0ab8d851a6d04c7faab7021ef529ca374
fpv_chain_shift_slow_1p08V_125C.sdc  61e3f4e00540afd91bc6cbee2447a828ba8e67c6834caf6d03131df04bc489e5
fpv_chain_shift_typ_1p20V_25C.sdc    26e2e9ba67ba7aa8e111516bb5ab6cb65a1215725773b5465506b0199aa6c92d
fpv_chain_slow_1p08V_125C.lib        e290d86b0fa44ce41790c789ad912c88909469dbe491c0bddca681ab67afccb6
fpv_chain_slow_1p08V_125C.spef       bbdf027af1354d26b4bbc7dda2f6a7a5c42473d898a1b022622828606cbab754
fpv_chain_typ_1p20V_25C.lib          8ed1427ed0b7a0bcfced94ad547b5c022c89cc3e8ccd75a49a4feeff3c84ebfc
fpv_chain_typ_1p20V_25C.spef         21f3be9f54d2e28f01db5514db41f97131132db995e9eb62a08f3c2b9aae3e15
fpv_top.func.sdc                     265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873
fpv_top.gds                          96b00196d962edc49f9429d679c69ab8eae3d31fd774ee5d6c4671b02928aeba
fpv_top.lef                          30b0478b118bced4e39c92658a6c3f0108ecf350db6179687ad0347e691d9b2d
fpv_top.shift.sdc                    a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0
fpv_top.v                            bcc8361aed3e23c6e9b1f04b4c8664b7a53d037b2f6d7297a9cd06008004556f
fpv_top_fast_1p32V_m40C.lib          7c2d93b867cdda5b6150040312f096680af3f1b80ecf17f1cdf669aed8c22652
fpv_top_fast_1p32V_m40C.spef         1ab1843718f9ca5f5a03eaaf4ce15dc4a0b9038416a2ad070134b13f4c6ebfcf
fpv_top_func_fast_1p32V_m40C.sdc     c49c38928f09c012d3f9c1640511c4df4e77fb05616eb6c334e0b21d399f1894
fpv_top_func_slow_1p08V_125C.sdc     9fb6504325875bc67b849fe247febfdf88b6e3bf93494890999bce838901cc5d
fpv_top_func_typ_1p20V_25C.sdc       24b665c50fbd18acbed6b81ac181a2106f3b0a6b26e83e61280e005cc3039b6d
fpv_top_pg.v                         4f865f093cf1500fef17b659923673a615ef4a390200375ea2dff6a03d57ab3a
fpv_top_shift_fast_1p32V_m40C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_slow_1p08V_125C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_typ_1p20V_25C.sdc      99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_slow_1p08V_125C.lib          afd4f259f5bea0e6b00f6781a8b17315388a00f5575338806fadcc75b00fda02
fpv_top_slow_1p08V_125C.spef         25636fcdf61e94dfbf2307f59d25f21de41dfd30cc87709d8843fd2261f2a111
fpv_top_typ_1p20V_25C.lib            ec0ec8ca799cf72b6f10b225511598d89859b60b4bf321a49c1f06782bb7c7ee
fpv_top_typ_1p20V_25C.spef           c0efd84e438e1c139aa9ba1e7d16581b5a78cdf038d9b4c78847b4dd16119055
setup_kit.py                         4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652
views.rst                            728ce7f1f77817341820353cceac49565bc1f33bdbe1c6dda128c9461d7cda99
===================================  ================================================================

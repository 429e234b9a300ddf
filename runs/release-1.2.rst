Release 1.2
===========

Release 1.2 is commit b48c252. It is Release 1.1 (commit d53bf10) with the functional ECO of
the run record Release 1.2 functional ECO: three cells added in the partition and seven in the
top, on Release 1.1's routed databases, with the same outline, pins, clock entry and abstracts.

It was built and signed off once from a clean checkout of that commit, beside the locked limits
and testbench, with an empty ``build/``, by ``make signoff`` with the layout at the default of four
threads and the sign-off runs at ten (``SIGNOFF_THREADS=10``). That target rebuilt Release 1.1
from the RTL to GDS, printed its final DEF sums, applied the patches and both ECOs, built the
ECO's hand-off (``make eco-handoff``), ran the sign-off command on each ECO configuration, ran the
strict antenna check beside them, and then ran the project's own checks on the ECO'd layouts. It
ended with exit 0 after 53 minutes 26 seconds, from 16:36 to 17:30 on 2026-12-25.

Layouts
-------

The rebuilt Release 1.1 layouts had the sums of that release (run record Release 1.1, section
Layouts)::

  6dad6b06c42051244bc897b8541b4dc2977b687781956c4998bc9584d49f8a6a  build/fpv_chain/final.def
  fd36514f7669962467ae104762009107ae97520ffb133a118c770267279bec46  build/fpv_top/final.def

The ECO'd final DEF files were the same bytes as those of the scratch build that the record
Release 1.2 functional ECO measured, and as those of CI run ``ci12`` (partition DEF
``5b581817...``, top DEF ``b0d0c919...``). Both abstracts came out as the bytes of Release 1.1's.

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fpv_top_eco1: 32 passed; not applicable: rebuilt, faults
  signoff: both ECO configurations and every check passed

Not applicable means that the configuration lists nothing for the check (no rebuilt view, no
listed fault), and the partition's ``levels`` check applies only at the top. The ``lock`` check
passed at both levels, the ``record`` check passed at both against the figures that runs
``so-eco-chain-rec`` and ``so-eco-top-rec`` wrote to ``runs/signoff.csv``, and the top's
``levels`` check read the partition's run of the same GDS. The ``frozen`` check found no change
of ports, pins, pin order, outline, clock tree or placement at either level.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain_eco1       fpv_top_eco1
=====================================  ===================  ===================
Setup slack, slow corner               1.070 ns             0.721 ns
Hold slack, worst corner and mode      0.074 ns (fast)      0.094 ns (fast)
Cells at synthesis of the patched      29,508, 34,656       11,479, 17,298
RTL, placed
Cells added, removed, resized, moved   3, 0, 0, 0           7, 0, 0, 0
Nets rerouted                          11 (goal under 348)  30 (goal under 169)
Static drop, VDD and VSS               0.057%, 0.048%       0.120%, 0.153%
Power at the workload                  45.86 mW             206.05 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.69%         99.88%, 99.45%
Mutants caught                         90.0% (27 of 30)     86.7% (26 of 30)
=====================================  ===================  ===================

Project checks
--------------

Each check ran as ``make eco-CHECK``, on the layouts in ``build/eco``.

============================  ======  ==============================================================
Check                         Result  Figures
============================  ======  ==============================================================
``check`` (audit)             PASS    14 netlists and DEF files (the patched synthesis, the ECO and
                                      final stages and the hand-off netlists), 0 cells off the
                                      approved list
``check`` (floorplan)         PASS    pins, macros, layers, scan chains as the settings ask, on the
                                      final DEF files
``check-layout``              PASS    both levels, 0 router violations, 0 unrouted nets (flow's
                                      slack 1.068 and 0.724 ns setup, 0.075 and 0.094 ns hold)
``scan``                      PASS    27 chains flushed (6 in the partition alone), longest 1,445
``xprop``                     PASS    no control output unknown after each reset alone and all,
                                      on the patched RTL
``flat``                      PASS    setup 0.810 ns, hold 0.066 ns (fast), core-clock skew
                                      0.398 ns over 22,502 registers, worst clock-path slew
                                      0.230 ns against 0.35 ns
``targets``                   PASS    hold cells 1.193% and 0.852%, channels 20 and 25 um, die
                                      6.349 mm2 at 4.4965 to 1, TopMetal2 lines 4 um at most, drop
                                      0.177% (VDD) and 0.201% (VSS) of the 3% rail over both levels
``equivalence``               PASS    both ECO'd routed netlists equivalent to the patched RTL
``gds-check``                 PASS    207 cells (partition) and 282 cells (top), none differing
                                      from its source or holding repeated shapes
``model-check``               PASS    both levels at slow, typical and fast, every arc within 2% of
                                      its clock's period; worst +0.047 ns against 0.160 ns
                                      (partition ``clk_rx`` minimum period, slow) and +0.048 ns
                                      against 0.625 ns (top ``clk_apb`` minimum period, slow), as
                                      in Release 1.1; no check on a reset pin
``macro-resets``              PASS    no asynchronously reset register in the fan-in of the tables'
                                      or the log's pins; the CIR banks' and sign buffers' drivers
                                      listed as exempt
``antenna``                   PASS    worst ratio 175.5 (partition) and 189.4 (top), limit 200
============================  ======  ==============================================================

Before and after
----------------

The figures that the release was to hold, against Release 1.1 (run ``release-1.1``). The record
Release 1.2 functional ECO gives the reasons for the three that moved the wrong way.

===================================  ===============  ===============  =====================================
Figure                               Release 1.1      Release 1.2      Note
===================================  ===============  ===============  =====================================
Partition setup slack                1.0696 ns        1.0696 ns
Partition hold slack                 0.0743 ns        0.0743 ns
Top setup slack                      0.7215 ns        0.7212 ns        0.3 ps, input port budget
Top hold slack (fast)                0.0941 ns        0.0941 ns
Flat setup slack                     0.810 ns         0.810 ns
Flat hold slack                      0.069 ns         0.066 ns         3 ps, input port budget
Core-clock skew, slow                0.397 ns         0.398 ns         1 ps, latest arrival
Strict antenna, partition            175.5            175.5
Strict antenna, top                  195.0            189.4
Hold cells, partition                1.193%           1.193%
Hold cells, top                      0.852%           0.852%
Power at the workload, top           206.05 mW        206.05 mW
===================================  ===============  ===============  =====================================

Not run
-------

The release run does not include CI (run ``ci12b`` on commit 9d779bd, which builds what b48c252
builds, in a clean clone with an empty home folder: 28 steps passed, 0 failed, in 15 minutes 7
seconds),
the bad-input targets (``check-faults``, ``audit-faults``, ``flat-faults``, ``antenna-faults``,
``gds-check-faults``, ``model-check-faults``, ``power-table-faults``, ``macro-resets-faults``) or
the bench targets of the ECO (``eco-bench``, ``eco-bench-release``, ``eco-bench-faults``), whose
runs the record Release 1.2 functional ECO gives. It does not sign off Release 1.1's own
configurations again, since their RTL, testbench and layouts are unchanged and the rebuilt DEF
files have their sums. The model check compares the functional mode alone, since no model is
written for shift.

Hand-off
--------

``build/eco/handoff`` held 41 files. Their SHA-256 sums follow, as its ``SHA256SUMS`` gave them.

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
README.md                            244a7a68de0b85d9c6936bca9487b718a10b0749e17b88bfca17822bc543253e
approved_cells.txt                   a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120
fpv_chain.func.sdc                   d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d
fpv_chain.gds                        e10afb6c98c1c47560f71fa63ea519be046e35089125107c36d2bfd8248c094e
fpv_chain.lef                        9673d01ee1251bd3587e0e43682f9ef952de51bf828fd16d3c864f409cc92822
fpv_chain.shift.sdc                  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79
fpv_chain.v                          07bb1da665b392ad191d97a7edf19b875613fb29e401514907f075b16590f385
fpv_chain_fast_1p32V_m40C.lib        e8951bcac4315c191abe9bd59aa2a92b72b8822e387516cbbd5321dfd8b12ca8
fpv_chain_fast_1p32V_m40C.spef       067406fc9775d38eda7c1ab06a23a02bebfc6f03f2c884a1b75234f00c16aec1
fpv_chain_func_fast_1p32V_m40C.sdc   e9cb58fcaeb2636f15794841ee225705c64b36d0dbdf28c287f80eff0e1a66cb
fpv_chain_func_slow_1p08V_125C.sdc   fa885b4b527c5124fb0fd6d60973d528502fef062698bba0ea5a85d71ae74071
fpv_chain_func_typ_1p20V_25C.sdc     02e195ef8cdb508c6244ae4c604d9d2127474ead9a66c4f7030516d884d46d7b
fpv_chain_pg.v                       d32534e6ad2608bf6fb72be28f9233819d8d9cf18ace0e99da48b9f221687a1a
fpv_chain_shift_fast_1p32V_m40C.sdc  3eee1204e9a2184883f289db2a30bb7979fa14ed717cfa25d71013183870615a
fpv_chain_shift_slow_1p08V_125C.sdc  af98690a95151d134b62d1c8bbe4c7cdae3e17c9be244c627f339eb6e5d04bee
fpv_chain_shift_typ_1p20V_25C.sdc    4e5a9c3ce514bd987d07dc0a47bedc12c97b572644f3d21dd583ac948ccfd856
fpv_chain_slow_1p08V_125C.lib        07fb4394deefc528eb1f14e73d3821694c925c2eddc836c677a3858741885383
fpv_chain_slow_1p08V_125C.spef       84c932da6a612a11f30da18fbc5e3d7030a3726164f6290f48ce3eb75e726284
fpv_chain_typ_1p20V_25C.lib          59f4183372d37643e6d16d4dee83496ee58d0120e67e02b86c57ef5754e7c467
fpv_chain_typ_1p20V_25C.spef         aef092f01e56f99745531d420f727e0fd415f0e05363dd52ae143c610f7069e4
fpv_top.func.sdc                     265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873
fpv_top.gds                          312a53cd8ae0fca66f475c0c52af4c0e5df955fcb53e00caaa6a369d8864f2f6
fpv_top.lef                          30b0478b118bced4e39c92658a6c3f0108ecf350db6179687ad0347e691d9b2d
fpv_top.shift.sdc                    a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0
fpv_top.v                            69d5191344049b31db88a654aae9ad72c7f9569d219b6d694aa8d0da2cdd3996
fpv_top_fast_1p32V_m40C.lib          897defd414f884440f8988dcebf545b40a6095ac2cc0c062673451ac78c23496
fpv_top_fast_1p32V_m40C.spef         6d9981fb6d2864b9f039f6d7edd03400039c5ee54363239555dffa11f1ab1e86
fpv_top_func_fast_1p32V_m40C.sdc     2552ed277b41a4fc5b5eaeb7940e0dd208a6dfff624005ab5a1eb95a8201a22a
fpv_top_func_slow_1p08V_125C.sdc     19f6a2afc404d56ec44deb3d93d6372963de6d6ad582ce9ca5ca71f621674d6b
fpv_top_func_typ_1p20V_25C.sdc       1e8cacf2031cbda78730e1db311b0928137f2532fa88647a4c04de7b0f3d49bf
fpv_top_pg.v                         3b3ef5192a56b2573fad154eec7e6f0b9bf4b678cbbdaa6299fb90c5a8f6ab33
fpv_top_shift_fast_1p32V_m40C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_slow_1p08V_125C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_typ_1p20V_25C.sdc      99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_slow_1p08V_125C.lib          3a23351d0ffd9aac89ff1bea065f3231ae7a5d5d73b184a36c6a50cd284fd134
fpv_top_slow_1p08V_125C.spef         9d38f7e20dcb8c169ff5100feeb7be1e35adc3321beb6a25d1328601bdfeb60d
fpv_top_typ_1p20V_25C.lib            5827e3dfb927945c56adc7c2141bcc7b450171332b33272d2aa1e27417698ba0
fpv_top_typ_1p20V_25C.spef           6ce5f2f1249994833c81185d37d8189cf77af9cef683ac3afa67dacf5fedc801
setup_kit.py                         4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652
views.rst                            728ce7f1f77817341820353cceac49565bc1f33bdbe1c6dda128c9461d7cda99
===================================  ================================================================

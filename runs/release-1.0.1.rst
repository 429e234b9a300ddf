Release 1.0.1
=============

Release 1.0.1 is commit 0a529a3. It corrects the views that chip integration reads from Release
1.0: the timing models of both levels (record Timing models of both levels) and the top's merged
GDS (record Merged GDS cells). It also moves the bench work folders under ``build/`` and adds the
model check and the GDS cell check to ``make signoff``. The RTL and the constraints are those of
Release 1.0.

It was built and signed off once from a clean checkout of that commit, with an empty ``build/``,
by ``make signoff`` at the default of four threads. That target rebuilt both levels from the RTL
to GDS, built the hand-off (``make handoff``), ran the sign-off command on each level, ran the
strict antenna check beside them, and then ran the project's own checks. It ended with exit 0
after 86 minutes 49 seconds, from 05:39 to 07:06 on 2026-12-25. The clone stood beside
the project's locked limits, so the ``lock`` check ran at both levels.

Layouts
-------

The partition's final DEF matched Release 1.0's byte for byte. The top's did not, because the
top's synthesis reads the partition's slow timing model, whose output arcs now come later by the
partition's own wire on each output. The top's netlist changed in ``u_angle_checker``, and the
layout followed it. A model with only the reset checks removed gave the Release 1.0 netlist
exactly, so the re-indexed output tables alone caused the change (record Timing models of both
levels). Both final DEF files also matched the ones of the scratch builds that the records of this
release measured.

============================  ===========  =============
Top, flow's final stage       Release 1.0  Release 1.0.1
============================  ===========  =============
Cells placed                  17,396       16,822
Hold cells, share of area     1.279%       0.813%
Setup slack, slow             0.554 ns     0.142 ns
Hold slack, fast              0.019 ns     0.064 ns
Global route over capacity    1 edge       none
============================  ===========  =============

The worst setup path of the top now runs from ``u_streamer.sq_nff[0]`` to the far partition,
``u_chain3``, through six buffers that timing repair strung on it.

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: both levels and every check passed

Not applicable means that the configuration lists nothing for the check (no frozen design, no
rebuilt view, no listed fault). The partition's ``levels`` check applies only at the top. The top's
recorded slack in ``runs/signoff.csv`` was renewed from run ``rel101-a`` (below) before this run.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Setup slack, slow corner               0.866 ns             0.157 ns
Hold slack, worst corner and mode      0.055 ns (fast)      0.068 ns (fast)
Cells at synthesis, placed             29,548, 34,679       11,507, 16,822
Static drop (worst rail)               0.062%               0.199%
Power at the workload                  45.0 mW              201.7 mW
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
``make check-layout``         PASS    both levels, 0 router violations, 0 unrouted nets
``make scan``                 PASS    27 chains flushed (6 in the partition alone), longest 1,445
``make xprop``                PASS    no control output unknown after each reset alone and all
``make flat``                 PASS    setup 0.135 ns, hold 0.054 ns, core-clock skew 0.334 ns,
                                      worst clock-path slew 0.206 ns against 0.35 ns
``make targets``              PASS    hold cells 1.227% and 0.813%, channels 25 um, strip
                                      6.632 mm2, TopMetal2 spacing, chains, drop 0.061% + 0.199%
``make equivalence``          PASS    both routed netlists equivalent to the RTL
``make gds-check``            PASS    206 cells (partition) and 279 cells (top), none differing
                                      from its source or holding repeated shapes
``make model-check``          PASS    both levels at slow, typical and fast, worst difference
                                      +0.059 ns (partition ``clk_core`` pulse width, typical)
                                      against 0.156 ns, no check on a reset pin
``make antenna``              PASS    worst ratio 178.9 (partition) and 195.8 (top, on
                                      ``u_intake.u_sign_buf1.u_macro`` address pins), limit 200
============================  ======  ==============================================================

Runs before this one
--------------------

Run ``dry-1.0.1`` signed off both levels of the scratch build of the final layouts, the top
beside the partition. The partition passed. The top's crossings check failed on the two entries
for the resets that enter the partitions, which the corrected partition model no longer clocks,
and those entries were dropped. Its DRC ran out of memory, because the partition's own run had not
yet passed, so the top's DRC took the partition in flat, and the run was stopped.

Run ``rel101-a`` was a whole ``make signoff`` from a clean clone of commit 6ee926e, placed where no
locked limits stood beside it. The partition passed, and the top failed one check alone,
``record``: its setup slack of 0.157 ns stood more than 2% of the period from the 0.568 ns recorded
for Release 1.0. That run also left the ``lock`` check not applicable at both levels, for want of
the locked limits. Every project check passed in it, with the figures of this release. ``signoff
--only slack --record`` on its layout renewed the recorded slack, and this release was built from a
clone beside the locked limits.

Not run
-------

The release run does not include CI (run ``ci8`` on the same commit in a clean clone, with an
empty home folder: 24 steps passed, 0 failed, in 18 minutes 27 seconds) or the bad-input targets
(``check-faults``, ``audit-faults``, ``flat-faults``, ``antenna-faults``, ``gds-check-faults`` and
``model-check-faults``). CI runs ``check-faults`` and ``gds-check-faults``, and the records Timing
models of both levels and Merged GDS cells give the runs of the other two new ones. No whole
sign-off run was recorded with ``--record`` at this commit: ``runs/signoff.csv`` holds the
partition's figures of ``closure-f`` and the top's of ``closure-f`` with its slack renewed from
``rel101-a``, and the ``record`` check passed on both against this run. The model check compares
the functional mode alone, since no model is written for shift.

Hand-off
--------

``build/handoff`` held 41 files. Their SHA-256 sums follow, as its ``SHA256SUMS`` gave them.
The GDS files carry the time they were written, so a rebuild gives the same layout under other
sums.

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
README.md                            900691f33f3a20f7b137eb5c0bc57d65d4e4d9876fb219648919abef43700d39
approved_cells.txt                   a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120
fpv_chain.func.sdc                   d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d
fpv_chain.gds                        af013eba4f82ea8673edb9808883a76255c79c31d36ed1cfbdff8b7bc8453a02
fpv_chain.lef                        83204c0761e6984ab98b0bfbc67e9b61aaf6a9eb0ebe9f7365d9c259ad88efed
fpv_chain.shift.sdc                  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79
fpv_chain.v                          50f3c78233f5591f1e00b4924e4dd77e84c4423c4e441c6e64e48b5b59aea949
fpv_chain_fast_1p32V_m40C.lib        c0e73bf4eb3625b0b0e4b5ba2513ed63bb71ff9ddf9ad77848889166c5ec7a01
fpv_chain_fast_1p32V_m40C.spef       4b44f37579bb09d89e6b7d9bc4614d025c46f40b0fa073a2aca5b37839656921
fpv_chain_func_fast_1p32V_m40C.sdc   cab60ae210b8652bd467dc300b442db94824db2fd05d90b33af3f26cdbeab25b
fpv_chain_func_slow_1p08V_125C.sdc   95b8f53753fc03344f88279f93f2fdc71fca921ac188bde976ecd68df3b7aaa3
fpv_chain_func_typ_1p20V_25C.sdc     a4ae44c646c3ae467d1537a53cf6b7f5cea868fc5a9f7df316a8dae47eb69351
fpv_chain_pg.v                       633dd4d2ef8222ed36efceb8f5066aa35321ab9a31a414714f13e3cfed4e4d8c
fpv_chain_shift_fast_1p32V_m40C.sdc  474b99011ffb4e6a7dc919c0c2c4f73effa0796ee5b4cb893b88bd78bd4da5a7
fpv_chain_shift_slow_1p08V_125C.sdc  fd25943cc9e4df0d2b23c69666a6a5cf99bf9f349f875e7c448d82541ef3e5f6
fpv_chain_shift_typ_1p20V_25C.sdc    868944790be472c818810671c83741e146c9c8320623b0e7f5d4582b98e147d8
fpv_chain_slow_1p08V_125C.lib        0073dca2792ec7b76f6d02661578458ba6b0b1622d446b771c0a6584aa2bd436
fpv_chain_slow_1p08V_125C.spef       087f59e5e7ae34abe81d1afa72f0ddfd2dd76fae47c04929e4c5c8642fa8ab65
fpv_chain_typ_1p20V_25C.lib          d3a921f9a48cb046944d7e138f64256e83bbaea8a9fd386f65ef6b30e0f98d7b
fpv_chain_typ_1p20V_25C.spef         181b423edffb006274c50805d94dbe6965ef4667a2f241e02a72acbb6abc585c
fpv_top.func.sdc                     265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873
fpv_top.gds                          6fd6919726e8729e0fe4eb152e2b099dcbc3db314f160d093708ba8ae4d5e527
fpv_top.lef                          9afb1f024a016df0ed81e228c57e4982e48da1405cd99e63934396e093d1af11
fpv_top.shift.sdc                    a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0
fpv_top.v                            9030cc202f9d59a2be814c0bec9425e284750ace2a7a7a9966ca2a12798ede5d
fpv_top_fast_1p32V_m40C.lib          7b252eb1088dc577746d977afb6a956f8d8dfb82f8717f227172226ed0a0d92d
fpv_top_fast_1p32V_m40C.spef         a9faf78f11ad5e44957fb7146a552c65503e830c57e8fd26016f8fe491c7df35
fpv_top_func_fast_1p32V_m40C.sdc     34cfbf8e956bc52b16df4b184f35eae3594b132bb122712d7296b8d22a1e68c2
fpv_top_func_slow_1p08V_125C.sdc     271bc2563994d8e8ff56fcaf398bc58d6e3d51012fcaffd4616d67a23d10c668
fpv_top_func_typ_1p20V_25C.sdc       4fa4f506727548903ea28d40db5243f19ad32e5efc8fd59434fc8eae49a57900
fpv_top_pg.v                         5ece3d8bd31fb36a93ad52d6295646c74068d5b75f7beb545fbe09f141b90317
fpv_top_shift_fast_1p32V_m40C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_slow_1p08V_125C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_typ_1p20V_25C.sdc      99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_slow_1p08V_125C.lib          de790aeb5c42ffd3cb8f0ccb025fd9f3e2affa71fb2474b0bc8ea1060b384a1b
fpv_top_slow_1p08V_125C.spef         1903899659ac2eec5a003d61efc9c03338b8e034d8e4f6c72fbdfcbd8c00cf00
fpv_top_typ_1p20V_25C.lib            1b9fe04ba448165a3e42b87a815fdda146501ea3f1b268a3e6af4b057bdd2f4e
fpv_top_typ_1p20V_25C.spef           0fb00b854d25df01acbe2790d30cae2600ac1afc16f024bad711c2089538953a
setup_kit.py                         4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652
views.rst                            728ce7f1f77817341820353cceac49565bc1f33bdbe1c6dda128c9461d7cda99
===================================  ================================================================

Release 1.0
===========

Release 1.0 is commit c74a95d. It was built and signed off once from a clean checkout of that
commit, with an empty ``build/``, by ``make signoff`` at the default of four threads. That target
rebuilt both levels from the RTL to GDS, built the hand-off (``make handoff``), ran the sign-off
command on each level, ran the strict antenna check beside them, and then ran the project's own
checks. It ended with exit 0 after 96 minutes 22 seconds, from 22:22 to 23:58 on 2026-12-24.
The layouts are the ones of run ``closure-f``: both final DEF files matched that run's byte for
byte.

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: both levels and every check passed

Not applicable means that the configuration lists nothing for the check (no frozen design, no
rebuilt view, no listed fault). The partition's ``levels`` check applies only at the top, and the
run was made without ``--record``.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Setup slack, slow corner               0.866 ns             0.568 ns
Hold slack, worst corner and mode      0.055 ns (fast)      0.013 ns (fast)
Cells at synthesis, placed             29,548, 34,679       11,507, 17,396
Static drop (worst rail)               0.062%               0.164%
Power at the workload                  45.0 mW              201.9 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.69%         99.88%, 99.45%
Mutants caught                         90.0% (27 of 30)     86.7% (26 of 30)
=====================================  ===================  ===================

The top's power includes 179.8 mW in its macro group at the workload's activity.

.. note::

   Corrected. This sentence first gave the 179.8 mW as the power of the SRAM macros. The macro
   group holds the four partition instances, each counted with the partition's own sign-off
   figure (44.95 mW), and the top's five SRAMs, which took 0.01 mW in Release 1.0.1. See the run
   record Power at the workload.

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
``make flat``                 PASS    setup 0.550 ns, hold 0.019 ns, core-clock skew 0.333 ns,
                                      worst clock-path slew 0.247 ns against 0.35 ns
``make targets``              PASS    hold cells 1.227% and 1.279%, channels 25 um, strip
                                      6.632 mm2, TopMetal2 spacing, chains, drop 0.061% + 0.164%
``make equivalence``          PASS    both routed netlists equivalent to the RTL
``make antenna``              PASS    worst ratio 178.9 (partition, 648 s) and 194.6 (top, on
                                      ``rst_core_n`` at ``input54``, 960 s), limit 200
============================  ======  ==============================================================

Not run
-------

The release run does not include CI (run ``ci6`` on the same commit in a clean clone, with an
empty home folder: 22 steps passed, 0 failed, in 20 minutes 48 seconds), the bad-input targets
(``check-faults``, ``audit-faults``, ``flat-faults``, ``antenna-faults``), or the comparison of
the top's timing model with its layout (record Top timing model against the layout), which fails
on output arcs and reset arcs as that record explains. No whole sign-off run was recorded with
``--record`` at this commit. The figures recorded in ``runs/signoff.csv`` come from the whole runs
of ``closure-f``, which read the same layouts.

Hand-off
--------

``build/handoff`` held 41 files. The SHA-256 sums of the release's files follow, as its
``SHA256SUMS`` gave them. The GDS files carry the time they were written, so a rebuild gives the
same layout under other sums.

===================================  ================================================================
File                                 SHA-256
===================================  ================================================================
README.md                            995df520ef7f74ee1cb3fdfe4b0cc15a280212b8225a6afbd6ac766541c5aec9
approved_cells.txt                   a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120
fpv_chain.func.sdc                   d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d
fpv_chain.gds                        cb84b42b061048d85b2aad05d8a2ba5415170e0e2d83e727b46011dbe7d8e227
fpv_chain.lef                        83204c0761e6984ab98b0bfbc67e9b61aaf6a9eb0ebe9f7365d9c259ad88efed
fpv_chain.shift.sdc                  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79
fpv_chain.v                          50f3c78233f5591f1e00b4924e4dd77e84c4423c4e441c6e64e48b5b59aea949
fpv_chain_fast_1p32V_m40C.lib        8dd0912aa9325c5b468bd8f3349bbcafd4e939f31003c87f3ae78d7739fb5cc3
fpv_chain_fast_1p32V_m40C.spef       7be6c4d2de1eabc737805e1ae5cda636803644bdf821ec59ebfc7aa757631631
fpv_chain_func_fast_1p32V_m40C.sdc   cab60ae210b8652bd467dc300b442db94824db2fd05d90b33af3f26cdbeab25b
fpv_chain_func_slow_1p08V_125C.sdc   95b8f53753fc03344f88279f93f2fdc71fca921ac188bde976ecd68df3b7aaa3
fpv_chain_func_typ_1p20V_25C.sdc     a4ae44c646c3ae467d1537a53cf6b7f5cea868fc5a9f7df316a8dae47eb69351
fpv_chain_pg.v                       633dd4d2ef8222ed36efceb8f5066aa35321ab9a31a414714f13e3cfed4e4d8c
fpv_chain_shift_fast_1p32V_m40C.sdc  474b99011ffb4e6a7dc919c0c2c4f73effa0796ee5b4cb893b88bd78bd4da5a7
fpv_chain_shift_slow_1p08V_125C.sdc  fd25943cc9e4df0d2b23c69666a6a5cf99bf9f349f875e7c448d82541ef3e5f6
fpv_chain_shift_typ_1p20V_25C.sdc    868944790be472c818810671c83741e146c9c8320623b0e7f5d4582b98e147d8
fpv_chain_slow_1p08V_125C.lib        f6179258d99bcae33b791b2bd0fd2bc93a3f74cfa195002ef5dedd1cb2d2868a
fpv_chain_slow_1p08V_125C.spef       ac83cc70af99a9a39424be98c54c2eb468d921cae07c2df1b5330265776bca2b
fpv_chain_typ_1p20V_25C.lib          5768bdce8f04eff68540d2cad7ee6bed203337bd6746624bb0ae1ad5df16dd50
fpv_chain_typ_1p20V_25C.spef         2c8243cc7256863a4198e247019175762719bc71258ea71bf6db1074337df1c7
fpv_top.func.sdc                     265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873
fpv_top.gds                          c91f74eb699f30bec724c43dcc5d0ae6d348a2f1d3f7d8a267583dddfd41924f
fpv_top.lef                          f712e8ccaf91f42e196f6db4b309cdfca3aeb09a5001e435de654421ad45d04e
fpv_top.shift.sdc                    a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0
fpv_top.v                            2ecd1565de3bfcfe5ac8c23ed4ee6a8022ecaecf72738d4c4fa6b170a4018ed8
fpv_top_fast_1p32V_m40C.lib          ea395678fc8dd26b2ebafc09464900711b364a896487998313a0149ccc454009
fpv_top_fast_1p32V_m40C.spef         b6f505503a44e527a0bd3a18cf6db4bd7cd879e2dd08e944201a31c636a459be
fpv_top_func_fast_1p32V_m40C.sdc     91ebfe91aa396ce224579c46e86e80e73e90ba4c91ae4a4ecba984e3da909c31
fpv_top_func_slow_1p08V_125C.sdc     ff328162e95f25b288215cef34315cd83819989defb600550c5824557c13ec7a
fpv_top_func_typ_1p20V_25C.sdc       df315128bdc058aff8a09452d5b4a307a55b4ed5bac730bdd6b5f3469bd6c92f
fpv_top_pg.v                         6d20cedc5607857e0e7e8cc82fe4c1f507f946e9954b2b5036b14defba94ae6e
fpv_top_shift_fast_1p32V_m40C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_slow_1p08V_125C.sdc    99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_shift_typ_1p20V_25C.sdc      99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e
fpv_top_slow_1p08V_125C.lib          012285a1a5fcb55569f04415012b446a02ed63a1762d96a0284791c0f4c8db1f
fpv_top_slow_1p08V_125C.spef         d96f11eaa6aa35e857cbae910627b2cc6afb2cddef8e9810c93767eafa6abb3e
fpv_top_typ_1p20V_25C.lib            60dc79960863084676f66b6f6a33894b2e4e8a88a20725a692a3b044676a8da5
fpv_top_typ_1p20V_25C.spef           1c74e5ea2e91f23ce9d4ec8ca18c6fd3e555490d7913a650a8a82bbdc8d31dde
setup_kit.py                         4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652
views.rst                            728ce7f1f77817341820353cceac49565bc1f33bdbe1c6dda128c9461d7cda99
===================================  ================================================================

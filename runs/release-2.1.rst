Release 2.1
===========

Release 2.1 is commit c6f5ac8. It is a metal-only change of Release 2.0's partition that fixes the
skip flag's count rule (F6 and F7), with F8 fixed in the text, and it closes two open points of
Release 2.0: mutant 95 and the top's resolved shift constraints. The run records Release 2.1
metal-only ECO, Mutant 95 of the top's control draw and The top's resolved shift constraints give
the work behind it.

It was built and signed off once from a clean checkout of that commit beside the locked limits,
with an empty ``build/``, by ``make signoff`` with the layout at the default of four threads and
the sign-off runs at ten (``SIGNOFF_THREADS=10``), and ``make handoff`` followed. ``make signoff``
rebuilt Release 2.0's two levels from the RTL to GDS and views, checked their final DEF sums,
applied the ECO (the partition's LEF pin check, ``lef-pins: PASS``, runs within it) and wrote both levels' views around it, ran the sign-off command on both ECO
configurations, ran the strict antenna check beside them, and then ran the project's own checks
on the ECO's layouts. It ended with exit 0 after 53 minutes 20 seconds, from 01:53 to 02:47 on
2026-12-26.

Layouts
-------

Release 2.0's rebuilt final DEF files carried its recorded sums, and the ECO's top DEF is the same
file again. The ECO's partition DEF is the same bytes as that of run ``eco21-b``::

  59791e4d8992265e6c772b33f251fba99010795bc3074afccb11738cdf8eb705  build/fpv_chain/final.def
  14d59b6dbe413db9e3d0b7d94d40b181d891017616adc54df8d5bf7eb20a0137  build/fpv_top/final.def
  2fc7677e9c9323778a88f8461ba60d65e530b81b0cdd1bd5d16550b8d7607543  build/eco/fpv_chain/final.def
  14d59b6dbe413db9e3d0b7d94d40b181d891017616adc54df8d5bf7eb20a0137  build/eco/fpv_top/final.def

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain_eco2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fpv_top_eco2: 32 passed; not applicable: rebuilt, faults
  signoff: both ECO configurations and every check passed

The ``lock`` check passed at both levels, the ``record`` check at both (17 of 17 items) against
the figures of runs ``eco21-chain`` and ``eco21-top`` in ``runs/signoff.csv``, and ``levels`` at
the top read the partition's run of the same GDS. The ``frozen`` checks passed (9 of 9 items in
the partition, 8 of 8 at the top), and the goals gave 0 cells added, 0 moved and 16 nets rerouted
in the partition (goal 348) and 0, 0 and 0 at the top.

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain_eco2       fpv_top_eco2
=====================================  ===================  ===================
Setup slack, slow corner               1.021 ns             0.686 ns
Hold slack, worst corner and mode      0.104 ns (fast)      0.057 ns (fast)
Cells at synthesis (patched RTL)       29,499               11,490
Cells added, moved, nets rerouted      0, 0, 16             0, 0, 0
Static drop, worst rail                0.068%               0.135%
Power at the workload                  45.33 mW             203.28 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.69%         99.88%, 99.45%
Mutants caught                         90.0%                86.7%
Verdict latency, words per cycle       314 cycles, 1.0      314 cycles, 1.0
=====================================  ===================  ===================

Project checks
--------------

Every check ran on the ECO's build, ``build/eco``, as ``make eco-CHECK``.

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
``check`` (audit)      PASS    10 netlists and DEF files (synthesis of the patched RTL, the ECO and
                               final DEF and the final netlist of each level), 0 cells off the
                               approved list; the hand-off netlists were not read by this run
``check`` (floorplan)  PASS    pins, macros, layers, scan chains and the spare set (count and reach
                               over the whole placed set); 179 of the partition's 184 spare gates
                               and registers and all 183 of the top's still unused
``pins``               PASS    184 partition pins and 445 top pins as in their tables
``check-layout``       PASS    both levels, 0 router violations, 0 unrouted nets
``scan``               PASS    27 chains flushed (6 in the partition alone), longest 1,449
``xprop``              PASS    no control output unknown after reset, on the patched RTL
``flat``               PASS    setup 0.548 ns, hold 0.057 ns (fast), core-clock skew 0.516 ns over
                               22,541 registers, worst clock-path slew 0.332 ns against 0.35 ns
``targets``            PASS    hold cells 1.555% and 1.014%, channels, TopMetal2 widths, chains,
                               drop of each level under 1.5%, skew
``equivalence``        PASS    both final netlists equivalent to the patched RTL (5 s and 1 s)
``gds-check``          PASS    207 cells (partition) and 283 cells (top), none differing from its
                               source or holding repeated shapes
``model-check``        PASS    12 runs, both levels, three corners, both modes; worst +0.051 ns
                               against 0.160 ns (partition ``clk_rx`` period, slow), shift arcs
                               within 39.1 ps (partition hold at ``rb_req``, slow)
``macro-resets``       PASS    2 macros in the partition and 5 at the top, no asynchronous reset in
                               their fan-in
``antenna``            PASS    worst ratio 179.9 (partition) and 190.1 (top), limit 200
=====================  ======  ======================================================================

Before and after
----------------

Against Release 2.0, every floor was held but flat setup, 0.554 to 0.548 ns: the worst flat path
and its arrival are unchanged, and its output budget now counts from another reference register,
5 ps earlier (run record Release 2.1 metal-only ECO, section Against Release 2.0).

Not run
-------

The release run does not include CI. Run ``ci22`` (commit 7d12e32, in a clean clone with an empty
home folder) passed 33 steps and failed ``eco_frozen``: with ``--only frozen,goals`` the goals lack
the bench's and the layout's figures. ``make eco-frozen`` now runs the frozen check alone, and run
``ci23`` on commit 0ad5869 passed all 34 steps in 17 minutes. Nor does it include the ECO's bench targets
(``eco-bench``, ``eco-bench-release``, ``eco-bench-faults``, runs ``eco21-bench-a`` to ``-c``),
``eco-nets``, ``eco-equivalence-release`` (both run in CI) or ``eco-insertion``, the bad-input targets, or the mutant proof (``make mutant-proof``, whose fault rule is a
listed miss), whose runs their records give. Release 2.0 was not signed off again; its layouts
were rebuilt with their sums. Earlier releases were not rebuilt.

Hand-off
--------

``make handoff`` wrote 47 files to ``build/handoff``. Their SHA-256 sums follow, as its
``SHA256SUMS`` gave them. ``README.md`` is the release commit's, so the hand-off of a later commit
differs in that file alone.

::

  2c75a3072ff59f9c7eb7e9892a65386e297958d05fba14aa3bee7daebed55246  README.md
  a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120  approved_cells.txt
  d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d  fpv_chain.func.sdc
  08cbc9a36ffdaa1b4cad3d1fc1a85615f7208a37167c783a6590120be71ebaa2  fpv_chain.gds
  67500e0cda46d8eae1c564ef8ff59e7a297161fd592e61d235f582aff4d18961  fpv_chain.lef
  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79  fpv_chain.shift.sdc
  387c180380536d3f0175d8748db7e7089086bc427efbee5423c8cb24c6020f3f  fpv_chain.v
  eadd3f738f1bc0dd1d8b66062bf9d03ac2d1bec5e92fb502812335099e144d6d  fpv_chain_fast_1p32V_m40C.lib
  5836bfde80b644608aefa365d2150ecc7cfebd06c0f0351802e00f6b87225254  fpv_chain_fast_1p32V_m40C.spef
  cc3725d77a936c5d25fd246cfce968dc27c54c0f0bde82b77fa231f776976269  fpv_chain_func_fast_1p32V_m40C.sdc
  7dfcfe88481f0a8564ebef34b43f86052b5c756d3ee52373fd3f6798607de9e0  fpv_chain_func_slow_1p08V_125C.sdc
  488e9843aaec9ee1a2382416c3d104ceb7ab8cc70bbce046332dfee189c6325d  fpv_chain_func_typ_1p20V_25C.sdc
  b9deb085d786d61bc0c4ec3dbbe73e3b4093cd3636f1004189899e737f7ab5c1  fpv_chain_pg.v
  14ec81a7e2a9380ab32763a24131cf2681da94ea6cabec15f2a871a02b713978  fpv_chain_shift_fast_1p32V_m40C.lib
  3c3361a1768eadc5568cf5f3052f52ca57c4b96c0dc7efd568b01103e7ca84cb  fpv_chain_shift_fast_1p32V_m40C.sdc
  41021d80565925e2dd6d421aff8aa5823255918d6315f6eb611207b272c4fc7b  fpv_chain_shift_slow_1p08V_125C.lib
  a46639b5d8bef46fb2d4d3d05e3ed4ad3bc5227c9db02cdce13da5c655f21216  fpv_chain_shift_slow_1p08V_125C.sdc
  f918e11860e6620727d8a3bd6db47a03bb814cdca4b359e4197ab3bc9a9da1a2  fpv_chain_shift_typ_1p20V_25C.lib
  d6da3779958e9300765358910ea6ba03258fff081031680c6aca819006b97bc3  fpv_chain_shift_typ_1p20V_25C.sdc
  845db3bd26bead8f59fc16f0d637672e8d1f21aee6a200248c01f4a0a445ea99  fpv_chain_slow_1p08V_125C.lib
  630dc7f1e521e6bf38346960a81e5f059ee0d666dd5a4280831dc10510e04d8f  fpv_chain_slow_1p08V_125C.spef
  f27283e4a4c9ce1b473575c28743c8765adc8a1012886d454cfd8dee058e3f89  fpv_chain_typ_1p20V_25C.lib
  b816dbedf6f88924c180236202adfcf0ce3fb6391ef7870b1b1a28f690b639db  fpv_chain_typ_1p20V_25C.spef
  265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873  fpv_top.func.sdc
  a2555a9ddddf705d19b1dee33a0e04bebb6d49070926c1a2f3ba6853854e29cb  fpv_top.gds
  adb2fb960b312d97feb13cc9edfb064eab26a2427c41560532f69b3d796f04e4  fpv_top.lef
  a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0  fpv_top.shift.sdc
  72d9e3ab9915d47235f21ec05d7465c6d1eccbdff65f5eeb761a28ee98476c2f  fpv_top.v
  70137ff1f086f7d5028054a8bd2c6ea9cfd9f9e30052854f0dcdb1065cf9c78a  fpv_top_fast_1p32V_m40C.lib
  ff95233a8efeb7c75d157750b8d50c8efb4ed25560dbab032de3c2201454f5da  fpv_top_fast_1p32V_m40C.spef
  aec0ecc2da438f0f9937629e2aac050ec49fadb7c70e8d4c04ac3740d78eaac7  fpv_top_func_fast_1p32V_m40C.sdc
  6b6ba4bcb82a73f323f4ee2754ff8334e3fe1c82178bdcff0d0577ecbfb460af  fpv_top_func_slow_1p08V_125C.sdc
  c2e33132a4fcfda504e47862a700ae60856a7b87f39a8be0a7a0fba4cd1af860  fpv_top_func_typ_1p20V_25C.sdc
  b897f1df790696192f51cbc555da42ac8a33b35c980d4e9823ba425502ac8456  fpv_top_pg.v
  86912d1aefe8474c19bc71fb8bc6cb2fcb7b8599e3931069e77e9078e5aeff1e  fpv_top_shift_fast_1p32V_m40C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_fast_1p32V_m40C.sdc
  a096b0d0d6d0184909afc0b604b2e0565734265f046d2017e607ffdb020271a1  fpv_top_shift_slow_1p08V_125C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_slow_1p08V_125C.sdc
  aae5162754376c6e5c29f33b50ff28bb69ef437db573b073c097bca2333008e2  fpv_top_shift_typ_1p20V_25C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_typ_1p20V_25C.sdc
  3fa140d4bdd4aa5281183f0ed00a9c334d69e3c615aa8ce7544aeb05adb468dd  fpv_top_slow_1p08V_125C.lib
  9dee770e67640dbc96e24ef7dbdf45d617abca0ecde5abef9f16d80f7dc58382  fpv_top_slow_1p08V_125C.spef
  b85a2757d48593d964f08765cacdace0a4e458405bca159cefb7930e1127b6bb  fpv_top_typ_1p20V_25C.lib
  88f309bcbc3e2d8911930717dfa5b0d21c781d1b5a3e1d89157f2ed49d3a0730  fpv_top_typ_1p20V_25C.spef
  4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652  setup_kit.py
  7457d05573c595fb9649cf8cd865261c8455ebed8ecb950cb008b0b86912b334  views.rst

Release 2.0
===========

Release 2.0 is commit 8efcbef. It is a new layout of both levels from the RTL with Release 1.2's
fixes folded in, in Release 1.1's outline, with spare cells at both levels, the top's two resets
moved, the repair stages on sign-off's parasitics and timing models of scan shift. The run records
Release 1.2 fixes folded into the RTL, Release 2.0 function, Flow parasitics against sign-off,
Spare cells of Release 2.0, Shift-mode timing models and Release 2.0 layout give the work behind
it.

It was built and signed off once from a clean checkout of that commit beside the locked limits,
with an empty ``build/``, by ``make signoff`` with the layout at the default of four threads and
the sign-off runs at ten (``SIGNOFF_THREADS=10``), and ``make handoff`` followed. ``make signoff``
built both levels from the RTL to GDS and views, ran the sign-off command on each level, ran the
strict antenna check beside them, and then ran the project's own checks. It ended with exit 0
after 49 minutes 19 seconds, from 21:28 to 22:18 on 2026-12-25.

Layouts
-------

The final DEF files were the same bytes as those of the build that runs ``r20-record-chain`` and
``r20-record-top`` signed off, and as those of CI run ``ci20``::

  59791e4d8992265e6c772b33f251fba99010795bc3074afccb11738cdf8eb705  build/fpv_chain/final.def
  14d59b6dbe413db9e3d0b7d94d40b181d891017616adc54df8d5bf7eb20a0137  build/fpv_top/final.def

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: both levels and every check passed

Not applicable means that the configuration lists nothing for the check (no frozen start, no
rebuilt view, no listed fault), and ``levels`` applies only at the top, where it read the
partition's run of the same GDS. The ``lock`` check passed at both levels against the two locked
limits files, and the ``record`` check passed at both (17 of 17 items) against the figures that
runs ``r20-record-chain`` and ``r20-record-top`` wrote to ``runs/signoff.csv``. The top's shift mode
was timed with the partition's shift model at three corners of its own (``shift_slow_1p08V_125C``,
``shift_typ_1p20V_25C``, ``shift_fast_1p32V_m40C``).

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Setup slack, slow corner               1.021 ns             0.686 ns
Hold slack, worst corner and mode      0.104 ns (fast)      0.057 ns (fast)
Cells at synthesis, placed             29,508, 34,769       11,490, 18,497
Spare cells                            240                  238
Static drop, VDD and VSS               0.068%, 0.061%       0.118%, 0.135%
Power at the workload                  45.33 mW             203.28 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.69%         99.88%, 99.45%
Mutants caught                         90.0% (27 of 30)     86.7% (26 of 30)
Verdict latency, words per cycle       314 cycles, 1.0      314 cycles, 1.0
=====================================  ===================  ===================

Project checks
--------------

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
``check`` (audit)      PASS    26 netlists and DEF files (synthesis, every layout stage, the hand-off
                               netlists), 0 cells off the approved list, the spares counted in
                               every file from placement on
``check`` (floorplan)  PASS    pins, macros, layers, scan chains and the spare set (count per cell
                               and reach) as the settings and the specification ask
``pins``               PASS    184 partition pins and 445 top pins as in their tables, the top's
                               two resets placed beside their clocks
``check-layout``       PASS    both levels, 0 router violations, 0 unrouted nets
``scan``               PASS    27 chains flushed (6 in the partition alone), longest 1,449
``xprop``              PASS    no control output unknown after each reset alone and all
``flat``               PASS    setup 0.554 ns, hold 0.057 ns (fast), core-clock skew 0.516 ns over
                               22,541 registers, worst clock-path slew 0.332 ns against 0.35 ns;
                               longest reset legs 4.060 ns (``rst_core_n``) and 2.273 ns
                               (``rst_rx_n``) against 6.0 ns
``targets``            PASS    hold cells 1.555% and 1.014%, channels, die 6.349 mm2 at 4.4965 to 1,
                               TopMetal2 widths, drop of each level under 1.5%
``equivalence``        PASS    both routed netlists equivalent to the RTL
``gds-check``          PASS    207 cells (partition) and 283 cells (top), none differing from its
                               source or holding repeated shapes
``model-check``        PASS    12 runs, both levels, three corners, both modes; functional arcs
                               within 2% of the period (worst +0.051 ns against 0.160 ns, partition
                               ``clk_rx`` period, slow), shift arcs within 50 ps (worst 39.1 ps,
                               partition hold at ``rb_req``, slow); no check on a reset pin
``macro-resets``       PASS    no asynchronously reset register in the fan-in of the tables' or the
                               log's pins; the CIR banks' and sign buffers' drivers exempt
``antenna``            PASS    worst ratio 179.9 (partition) and 190.1 (top), limit 200
=====================  ======  ======================================================================

Before and after
----------------

The run record Release 2.0 layout sets each of Release 1.2's figures against this layout and gives
the reason for each figure given back. In short, partition hold and the top's drop were held, and
partition setup (1.070 to 1.021 ns), top setup (0.721 to 0.686 ns), top hold (0.094 to 0.057 ns),
flat setup and hold (0.810 and 0.066 to 0.554 and 0.057 ns), skew (0.398 to 0.516 ns), clock-path
slew (0.230 to 0.332 ns), strict antenna (175.5 and 189.4 to 179.9 and 190.1), hold cells (1.193%
and 0.852% to 1.555% and 1.014%) and the partition's drop (0.057% to 0.068%) were given back, each
inside its limit.

Not run
-------

The release run does not include CI (run ``ci20`` on commit 3258ef3, which builds the same layouts
as 8efcbef, in a clean clone with an empty home folder: 26 steps passed, 0 failed, in 14 minutes
55 seconds, and run ``ci21`` on commit e1c7088, which adds the release's documents: 26 steps
passed, 0 failed, in 14 minutes 35 seconds), the bad-input targets (``check-faults``, ``audit-faults``, ``flat-faults``,
``antenna-faults``, ``gds-check-faults``, ``model-check-faults``, ``power-table-faults``,
``macro-resets-faults``, ``pins-faults``), the bench's fault runs (``tb/run_faults.sh``) or the
RTL proof against Release 1.2 (``make equivalence-rtl``), whose runs their records give. The
typical corner is timed by sign-off but was not compared in the correlation tables. No metal-only
change was made with the spares.

Earlier releases were not signed off again. Clean clones of b48c252 (Release 1.2) and d53bf10
(Release 1.1) beside the present lock passed ``signoff lock`` (2 of 2 locked files equal), and
``make gds`` in the clone of b48c252 rebuilt Release 1.1's final DEF files with the sums of that
release, ``6dad6b06...`` and ``fd36514f...`` (run ``r12-rebuild``).

Hand-off
--------

``make handoff`` wrote 47 files to ``build/handoff``. Their SHA-256 sums follow, as its
``SHA256SUMS`` gave them. ``README.md`` is the release commit's, which still described Release
1.2, so the hand-off of a later commit differs from this one in that file alone.

::

  90538ee8e91520640bcc001c2f02da1934393102c8a7d34d814f3c9bf0cbdd17  README.md
  a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120  approved_cells.txt
  d59f03babc2a02c93935b94166d34fea50806276453dfa7b4373429ae509121d  fpv_chain.func.sdc
  7c5035713ddd992a8b84642ca57f9c2ff065ec3d2739869c6ef146ef0cd21033  fpv_chain.gds
  67500e0cda46d8eae1c564ef8ff59e7a297161fd592e61d235f582aff4d18961  fpv_chain.lef
  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79  fpv_chain.shift.sdc
  7a6435d7964a23ab13f2ad53a36eeb954efb6e5700ac2535739170cf4dff1977  fpv_chain.v
  3d85e5b210540b709ccbbe0bfea346dff8522f58d8167a48c77ae224acf17957  fpv_chain_fast_1p32V_m40C.lib
  7c644d9faa11f6eab84a7fe7804a89484b0a4deae1ce7fe3e8898e318a500beb  fpv_chain_fast_1p32V_m40C.spef
  35b669ca2d07fc5ee14fff3a41ca69b93bd439d699c628545bfac03a9d041c73  fpv_chain_func_fast_1p32V_m40C.sdc
  9dd84a483d14f10a758f249e37a9b21b4e881bd54deba54cb47cf9a4b8c85fd2  fpv_chain_func_slow_1p08V_125C.sdc
  488e9843aaec9ee1a2382416c3d104ceb7ab8cc70bbce046332dfee189c6325d  fpv_chain_func_typ_1p20V_25C.sdc
  1c9217fbf12ab5ee6dd6961cdc560117fe7c1058e9af36bf5f601d93da52ad79  fpv_chain_pg.v
  3c193cad1b7260920ecf7c3a83fdccbd333d4db9376384675667eec5eb95fdbb  fpv_chain_shift_fast_1p32V_m40C.lib
  3aebfe7329ecac3e64b9681044b6a7107d32bab284e6eb45ed264af504dff066  fpv_chain_shift_fast_1p32V_m40C.sdc
  80a616937e2bc44b5f0b23c3f0e160e17ae7fb90c66d42b5c43257f67d71f93d  fpv_chain_shift_slow_1p08V_125C.lib
  54bb234291006dc5b2fedd9a960092a75703a31e27901a0f11e2a890b93bfdda  fpv_chain_shift_slow_1p08V_125C.sdc
  3c1c18b51aba8a714242da3405b015dd07b1556d6f82c2c9fc36c0ddec2f345c  fpv_chain_shift_typ_1p20V_25C.lib
  d6da3779958e9300765358910ea6ba03258fff081031680c6aca819006b97bc3  fpv_chain_shift_typ_1p20V_25C.sdc
  6e1ca1945ad3f46a15107366ea3fb21f40bb03be626933bbbd2107f3e1ed4756  fpv_chain_slow_1p08V_125C.lib
  6316b5dc9039ec5506002b81bf92fcd37c2ca0066f3fe0e769672f8028429e42  fpv_chain_slow_1p08V_125C.spef
  509fca371ee7bc481a3a72fa01494ef9741de3891e8808f93920663c3301b481  fpv_chain_typ_1p20V_25C.lib
  aa9384fd8b412239f99a7dfba20b8cf517121d5e8402cc6c1ae88d34c0a4d1a7  fpv_chain_typ_1p20V_25C.spef
  265bdfb2fab953a9dd697dea95f5ca14d362cd684f0b0217233a9018ab7d9873  fpv_top.func.sdc
  9fa61b5c758af3d72d54acc1a4aae2ae34789dc73505e63150b83e7296e2cb33  fpv_top.gds
  adb2fb960b312d97feb13cc9edfb064eab26a2427c41560532f69b3d796f04e4  fpv_top.lef
  a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0  fpv_top.shift.sdc
  72d9e3ab9915d47235f21ec05d7465c6d1eccbdff65f5eeb761a28ee98476c2f  fpv_top.v
  a34dad911529e57837d2cb8625784cbbb3ad64d63791723c19e2e4d99f5c9ed8  fpv_top_fast_1p32V_m40C.lib
  2dda850f5b63d3fdc1dee5006005f217e2a024c006053315a82aa76b1ea08384  fpv_top_fast_1p32V_m40C.spef
  aec0ecc2da438f0f9937629e2aac050ec49fadb7c70e8d4c04ac3740d78eaac7  fpv_top_func_fast_1p32V_m40C.sdc
  6b6ba4bcb82a73f323f4ee2754ff8334e3fe1c82178bdcff0d0577ecbfb460af  fpv_top_func_slow_1p08V_125C.sdc
  c2e33132a4fcfda504e47862a700ae60856a7b87f39a8be0a7a0fba4cd1af860  fpv_top_func_typ_1p20V_25C.sdc
  b897f1df790696192f51cbc555da42ac8a33b35c980d4e9823ba425502ac8456  fpv_top_pg.v
  6a28c7fa7540e320dee3de8ed63f3732c9c00351152dbfb635452b30f0c141b3  fpv_top_shift_fast_1p32V_m40C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_fast_1p32V_m40C.sdc
  6710baeb3076df429bb57b736179fcae90798ed9965edf0f61dc57a1f3244659  fpv_top_shift_slow_1p08V_125C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_slow_1p08V_125C.sdc
  a97e49e33740ef6909534fba9b1c1711f908058e2f559ee8a276ea75e0a2cd0f  fpv_top_shift_typ_1p20V_25C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_typ_1p20V_25C.sdc
  55a400e05833b0c924965803f286ca7b415f857e67104efb998cd3654b78fa7a  fpv_top_slow_1p08V_125C.lib
  f04b6339fe3c4dcb6f937c4d011831799a052160eb0b00ab4013de3a1f6cf50d  fpv_top_slow_1p08V_125C.spef
  5b68db85a3619a2a635725209d7504b795bdbc5ad4e1f043c44210d0dc3e909a  fpv_top_typ_1p20V_25C.lib
  7c5f1dee1b59b309180159a37ffe397d010b456c2dbec262e9c635bd1b0adc82  fpv_top_typ_1p20V_25C.spef
  4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652  setup_kit.py
  7457d05573c595fb9649cf8cd865261c8455ebed8ecb950cb008b0b86912b334  views.rst

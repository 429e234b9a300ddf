Release 3.0
===========

Release 3.0 is commit 1013385, the 160 MHz speed grade of Suita-FPV: a new layout of both levels
in Release 2.1's die and partition outline, from Release 2.1's RTL with the changes of the run
record Release 3.0 speed grade. The 128 MHz grade runs the same layout at 7.8125 ns.

It was built and signed off from a clean checkout of that commit beside the locked limits, with
an empty ``build/``, by ``make signoff`` with the layout at the default of four threads and the
sign-off runs at ten (``SIGNOFF_THREADS=10``), and ``make handoff`` followed. ``make signoff``
rebuilt both levels from the RTL to GDS and views, wrote the hand-off, ran the sign-off command on
each level, ran the strict antenna check beside them, and then ran the project's own checks. It
ended with exit 0 after 66 minutes 36 seconds, from 08:02 to 09:09 on 2026-12-26.

A first run of the same commit (``release-3.0-a``, from 07:25) stopped being a run of record when
the disk filled during the top's sign-off: every timing session of the top exited with no output
("openroad exited with 1: no output"), after the partition had given ``SIGNOFF PASS`` with 30
checks passed. Old build folders (about 60 GB) were removed and the run was started again from
an empty build folder. The figures below are the second run's.

Layouts
-------

The final DEF files are the same bytes as those of the layout runs behind the grade record
(``g30-chain-b`` and ``g30-top-h``) and of the first run::

  32f11686fce4c49efb4403a0800a9d4e3f4b41161530f43834a1a0ae284047b7  build/fpv_chain/final.def
  50181f1e5c710a5f9794377d723e6b224faabf16c5e38773c32a1a3f35935e7a  build/fpv_top/final.def

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff: both levels and every check passed

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Core period                            6.25 ns              6.25 ns
Setup slack, slow corner               0.076 ns             0.076 ns
Hold slack, worst corner and mode      0.065 ns (fast)      0.055 ns (fast)
Cells at synthesis                     30,342               11,675
Static drop, worst rail                0.068%               0.142%
Power at the workload, 160 MHz         49.27 mW             225.40 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.70%         99.89%, 99.46%
Mutants caught (all, control)          27 of 30, 15 of 20   26 of 30, 18 of 20
Verdict latency, words per cycle       321 cycles, 1.0      321 cycles, 1.0
=====================================  ===================  ===================


The ``lock`` check passed at both levels, the ``record`` check at both (17 of 17 items in the
partition, 18 of 18 at the top) against the figures of runs ``so-chain-30-record`` and
``so-top-30-record`` in ``runs/signoff.csv``, ``levels`` at the top read the partition's run of
the same GDS, and the goals held the core period at 6.25 ns and the die areas.

Power
-----

``make power-128`` ran one power-only sign-off run for each level on the same layouts, with the
workload at 7.8125 ns from a copy of the design file and the constraints' core period set to
match. The top's runs count each partition at the figure of the partition's own run at 160 MHz
(``macro_power_mw`` 197.07 mW for the four), so the block's total at 128 MHz is the top's own part
plus four times the partition's 128 MHz figure, summed here.

=======================  ==========  ==========  =========================
Power (typical corner)   160 MHz     128 MHz     Release 2.1, 128 MHz
=======================  ==========  ==========  =========================
Partition                49.27 mW    45.91 mW    45.33 mW
Partition clock tree     9.15 mW     8.38 mW
Partition registers      26.04 mW    24.11 mW
Partition logic          13.96 mW    13.33 mW
Top's own part           28.33 mW    22.85 mW    21.98 mW
Top's clock tree         9.47 mW     7.64 mW
Block                    225.40 mW   206.49 mW   203.28 mW
=======================  ==========  ==========  =========================

The workload's activity follows the sample clock, which both grades share, so the power rises
less than the core clock's frequency: the clock trees and registers take most of the rise.

Project checks
--------------

=======================  ======  ======================================================================
Check                    Result  Figures
=======================  ======  ======================================================================
``check`` (audit)        PASS    26 netlists and DEF files, the four hand-off netlists among them
                                 (``fpv_chain.v``, ``fpv_top.v`` and both supply netlists), 0 cells off
                                 the approved list
``check`` (floorplan)    PASS    pins, macros, layers, scan chains, utilization and the spare set
``pins``                 PASS    184 partition pins and 445 top pins as in their tables, the two
                                 resets left out as moved in Release 2.0
``check-layout``         PASS    both levels, 0 router violations, 0 unrouted nets
``scan``                 PASS    27 chains shifted (6 in the partition alone)
``xprop``                PASS    no control output unknown after reset
``flat``                 PASS    setup 0.039 ns (slow, ``res_data[49]``), hold 0.055 ns (fast),
                                 core-clock skew 0.403 ns over 22,620 registers, worst clock-path
                                 slew 0.281 ns against 0.35 ns; port groups and the sign broadcast
                                 below
``targets``              PASS    hold cells 1.153% and 1.388%, channels, chains, drop, skew
``equivalence``          PASS    both final netlists equivalent to the RTL (6 s and 1 s)
``gds-check``            PASS    205 cells (partition) and 278 cells (top), none differing from
                                 its source or holding repeated shapes
``model-check``          PASS    12 runs, both levels, three corners, both modes
``macro-resets``         PASS    2 macros in the partition and 5 at the top
``multicycle-proof``     PASS    8 assertions proved by PDR in 35 s
proof's bad inputs       PASS    all three bad copies fail with a counterexample
                                 (``make multicycle-proof-faults``)
``project-faults``       PASS    ``chain_exempt_cleared_late`` caught by ``f6_exempt_flush_edge``
``power-128``            PASS    partition 45.91 mW, top 219.91 mW (with the partitions at 160 MHz)
``antenna``              PASS    worst ratio 179.8 (partition) and 196.6 (top), limit 200
=======================  ======  ======================================================================

Port paths across the hierarchy, from ``make flat`` (slack in ns, setup at the slow corner and hold
at the fast one):

=========================  =======  =====  ===================================================
Path                       Setup    Hold   Worst setup path
=========================  =======  =====  ===================================================
``sts_`` inputs            0.297    0.092  ``sts_data[21]`` to ``u_intake.write_data[21]``
``res_ready``              0.693    0.065  ``res_ready`` to ``u_result.res_data[46]``
``res_`` outputs           0.039    0.230  ``u_result.res_data[49]`` to ``res_data[49]``
``sts_ready``              0.431    0.389  ``u_intake.sts_ready`` to ``sts_ready``
``scan_out``               0.366    0.189  ``u_chain1/u_report.rpt_data[6]`` to ``scan_out[10]``
sign broadcast, last hop   0.549    0.545  ``u_streamer.sq_nff[2]`` to ``u_chain0/u_queue.pending_nff[2]``
=========================  =======  =====  ===================================================

Floors
------

Against Release 2.1, skew (0.516 to 0.403 ns), clock-path slew (0.332 to 0.281 ns), the
partition's hold cells (1.555% to 1.153%), drop (0.068%) and antenna ratio (179.9 to 179.8) are
held. Setup slack is smaller at the shorter period. Given back, with the reasons of the run record
Release 3.0 speed grade: partition hold 0.104 to 0.065 ns (the CIR bank's data pin, at the routed
repair's 0.05 ns aim), top hold 0.057 to 0.055 ns (a register pair in the angle checker at that
aim), flat hold 0.057 to 0.055 ns (the same path), the top's hold cells 1.014% to 1.388% and its
strict antenna ratio 190.1 to 196.6 (the 0.2 ns margin on the sign intake's data registers for
the flat timing), and the top's drop 0.135% to 0.142% (the core clock's power).

Not run
-------

The release run does not include CI. Run ``ci30`` (commit 89644c1) lost its partition coverage
build to the memory killer while two sign-off runs ran beside it. Run ``ci31`` on commit 5e904df
(the release commit and records), alone in a clean clone with an empty home folder, passed all 29
steps in 17 minutes 44 seconds: the bench, mutants and coverage of both levels at 6.25 ns, the
flow of both levels through detailed routing with early sign-off, the equivalence of the last
netlists, the layout, floorplan, pin, audit and GDS checks, the multicycle proof with its bad
inputs and the project's own fault run. Nor does it include the bench in the team's simulator at
7.8125 ns (run ``bench128-30``), the mutant proof of the top's mutant 95, the bad-input targets
other than those above, or a rebuild of Release 2.1 or earlier.

Hand-off
--------

``make handoff`` wrote 47 files to ``build/handoff``. Their SHA-256 sums follow, as its
``SHA256SUMS`` gave them. ``README.md`` is the release commit's, so the hand-off of a later commit
differs in that file alone.

::

  144be55a9f154b11f6fd8befc1cc58a6c15799625aa0ded2e630e1f10bc93721  README.md
  a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120  approved_cells.txt
  3f8e986f6dbfa36699f4c1eb770c194427d59314acefed311861fbca5ac0dfe1  fpv_chain.func.sdc
  d9d85acdda1bd445d6cc451629ebab7ba2a2e8a636f88861ec48342bc15e0a86  fpv_chain.gds
  66f27a1994da8871c97206d935d3c87e0a045e99cccbbc97a3a31c6d35874c0a  fpv_chain.lef
  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79  fpv_chain.shift.sdc
  9a98d264502a6bb60a7d2a1712fa5c14ebb80e7b6ca0b100502b1533330af965  fpv_chain.v
  0af5ac2c3aed5cce93db2495f8bdb26e20a214a22aed51c0ece1e5ccfcac5123  fpv_chain_fast_1p32V_m40C.lib
  76fc3be7c5df1af34630d749badf7ac50bf45d6ca03bb30380b45ef2d717e155  fpv_chain_fast_1p32V_m40C.spef
  e0f0c40b85c8e704720ce9783d8e0a7f600e6788234c6968f597bbeda9b8cf48  fpv_chain_func_fast_1p32V_m40C.sdc
  b317a86f3f7ec6a65b35783418fccb5978ce6998b3f0ad85b99f1e15237d0d4c  fpv_chain_func_slow_1p08V_125C.sdc
  710508fac02f0c0f6d953485aa9f133c58d861605523b2f97e7bead5194decb4  fpv_chain_func_typ_1p20V_25C.sdc
  9c02d2b63d871d04e567bd4a40cd24a7b47b7b2660c1568a6bf285b39d7335d2  fpv_chain_pg.v
  3cbf810b625a30845c229e4088232916bb5a8626857e4ac80b5c15aa2192de8c  fpv_chain_shift_fast_1p32V_m40C.lib
  e8b5f7ba39514861bfbe841aae0fefc91f8b79b0751ebcce76ef009e551c7b31  fpv_chain_shift_fast_1p32V_m40C.sdc
  584061f0e1a82909a1657fc3f336adfb2f3479549050a78e62e09286afc13d81  fpv_chain_shift_slow_1p08V_125C.lib
  b74bb19c9ddb68a22ca464d869ad63806bb80752cec36c9eea91f911dbace6ad  fpv_chain_shift_slow_1p08V_125C.sdc
  180f974290fd942a32f0ed0de753c0d906fb01e8ad2066c5c2b4501ec794ec60  fpv_chain_shift_typ_1p20V_25C.lib
  0b5e2099f12850ff6f429382e58ea008c2519793b60f2382a7eb1123d77981d1  fpv_chain_shift_typ_1p20V_25C.sdc
  7543b7058ddc9cce891672e908439afb46229c03a7bf6106a230defcabe1df53  fpv_chain_slow_1p08V_125C.lib
  3c140b71a0931ab56bb6d5ef6358328dd7e26f8f8033ac3b376721e8a217749e  fpv_chain_slow_1p08V_125C.spef
  b2711c9c6466544f59fdba98cf46b65956e1f6b4c109f21a7e82ef3fb1e7944d  fpv_chain_typ_1p20V_25C.lib
  b9176f6a136dfebe1b878181d19fd1bae0c2492af086e49488966a7ddcef8e28  fpv_chain_typ_1p20V_25C.spef
  4faa4962e3c21fd4183c3c9f5f4e7c8b86cffd433f126f5b43f88a716655f751  fpv_top.func.sdc
  7fa5f6bb9397cba561fb3cfc32d2ccbde29911f359e447019127b8a091ac80e5  fpv_top.gds
  673676f5cef7b733adc239464d0dc46825fd0e964ba5affacb51a1a9690365f9  fpv_top.lef
  a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0  fpv_top.shift.sdc
  8b703471d02343ad58f666e0bafd820db8deee5209cc41b2194c4c5982597113  fpv_top.v
  746edbdd7774957c42d5ad3b0849d92e1519b4db7eedd6fde7ca2c805641f217  fpv_top_fast_1p32V_m40C.lib
  761e6658a5440a0ae7fe9c475055e9f5ea63b41effacb30c6635561d20a59820  fpv_top_fast_1p32V_m40C.spef
  fa5f05f0427fd886374f14c105939171ba4a7493b42a580e2bdfa54ba4036de4  fpv_top_func_fast_1p32V_m40C.sdc
  6bb3e18f46bfa6dafe8987b6a90af88615be22dbf271b120db420102a7bf1bab  fpv_top_func_slow_1p08V_125C.sdc
  53a4adf7a42785e0d2377a4c88b7524308f52cffff3140afd10befd2ca90765b  fpv_top_func_typ_1p20V_25C.sdc
  d8b34e8f2551561002b6b0b74204f19f829a18a22dd5f76e3d2d8ebea99c7f5d  fpv_top_pg.v
  eb67f9cfbaca0f3c7aa8669a18d61232c433cdc8f510d54a973e9bba2f587a6a  fpv_top_shift_fast_1p32V_m40C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_fast_1p32V_m40C.sdc
  858e661c44f02b3c2111d050e8214f2f65aee5b54fdce8da0774d67eda57fa2a  fpv_top_shift_slow_1p08V_125C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_slow_1p08V_125C.sdc
  1333cc79876b09eaf35131a8cd1e51be86a2e02604f420902d63c4aa6acd1810  fpv_top_shift_typ_1p20V_25C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_typ_1p20V_25C.sdc
  4423bde8abc96f985c4121c05d354579141be07981bbd73929a4afc36e55c7bf  fpv_top_slow_1p08V_125C.lib
  a9938c7005503fde47f316f5b9268b52acd0e843ef67ea51816f9a6c7dfdb3ed  fpv_top_slow_1p08V_125C.spef
  51b34d9328e1796a13e4dad58c79b33cd6756c6fc5b6b06ee0173d52ed14e7a7  fpv_top_typ_1p20V_25C.lib
  4641af76e3229573b017680cd15592b1995e4e16f5776754c6cc33072503ede3  fpv_top_typ_1p20V_25C.spef
  4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652  setup_kit.py
  7457d05573c595fb9649cf8cd865261c8455ebed8ecb950cb008b0b86912b334  views.rst

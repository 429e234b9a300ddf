Release 3.1
===========

Release 3.1 is commit 8589fa8: Release 3.0's layout with a functional ECO of its top, which keeps
every APB output still between ``clk_apb`` edges when a core or sample reset falls (run record
Release 3.1 functional ECO). The partition is Release 3.0's.

It was built and signed off from a clean checkout of that commit beside the locked limits, with
an empty ``build/`` and an empty home folder, by ``make signoff`` with the layout at the default
of four threads and the sign-off runs at ten (``SIGNOFF_THREADS=10``), and ``make handoff``
followed. ``make signoff`` rebuilt Release 3.0 from the RTL to GDS and views, checked its final
layouts against their recorded sums, applied the ECO's patches, ran the ECO of the top and the
top's later stages, wrote the hand-off, ran the sign-off command on both ECO configurations with
the strict antenna check and the mutant proofs beside them, and then ran the project's checks on
the ECO's layouts and the ECO's own checks. It ended with exit 0 after 76 minutes 45 seconds, from 14:33
to 15:50 on 2026-12-26.

A first run (``release-3.1-a``, commit c92c33e, 13:09 to 14:30, exit 0 after 80 minutes 34
seconds) gave the same verdicts and figures, but its audit of the ECO's build read 10 files and
none of the hand-off netlists, since the ECO's checks looked for the hand-off in the ECO's own
build folder. Commit 8589fa8 names the release's hand-off folder to those checks and adds an
audit of Release 3.0's stages in the main build folder. Nothing else changed between the two
commits, and the run was repeated from an empty build folder.

Layouts
-------

Release 3.0's final DEF files came out with their recorded sums, and the ECO's::

  32f11686fce4c49efb4403a0800a9d4e3f4b41161530f43834a1a0ae284047b7  build/fpv_chain/final.def
  50181f1e5c710a5f9794377d723e6b224faabf16c5e38773c32a1a3f35935e7a  build/fpv_top/final.def
  d555c98d24c6fe2fa9b2cef908320fc46905d801586805517623c25cf97b9b67  build/eco/fpv_top/final.def

Verdicts
--------

From the log of ``make signoff``::

  SIGNOFF PASS fpv_chain_eco3: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fpv_top_eco3: 32 passed; not applicable: rebuilt, faults
  signoff: both ECO configurations and every check passed

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain_eco3       fpv_top_eco3
=====================================  ===================  ===================
Core period                            6.25 ns              6.25 ns
Setup slack, slow corner               0.076 ns             0.076 ns
Hold slack, worst corner and mode      0.065 ns (fast)      0.055 ns (fast)
Cells at synthesis                     30,342               11,691
Cells placed                           35,437               18,568
Static drop, worst rail                0.068%               0.143%
Power at the workload, 160 MHz         49.26 mW             225.40 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.70%         99.89%, 99.46%
Mutants caught (all, control)          27 of 30, 15 of 20   27 of 30, 17 of 20
Verdict latency, words per cycle       321 cycles, 1.0      321 cycles, 1.0
Frozen: cells added, moved, removed    0, 0, 0              0, 0, 0
Frozen: nets rerouted                  0                    15
=====================================  ===================  ===================

The ``lock`` check passed at both levels (0 of the 2 locked files missing or changed), the
``record`` check against the figures of the runs ``eco31-chain-a``, ``eco31-top-a``,
``eco31-chain-fn`` and ``eco31-top-fn`` in ``runs/signoff.csv``, ``levels`` at the top read the
partition's run, and the goals held the core period at 6.25 ns, the die areas, no moved cell, and
cells added and nets rerouted under 1% of the top's 18,568 cells and 18,018 nets (0 and 15). The
frozen check kept the partition's ports, pins, pin order, outline, placement, base layers, clock
tree and netlist, and the top's the same but the netlist, against Release 3.0's databases.

Project checks
--------------

=========================  ======  ======================================================================
Check                      Result  Figures
=========================  ======  ======================================================================
``check`` (audit, ECO)     PASS    14 files: the synthesized, ECO and final netlists and DEF files of
                                   both levels in ``build/eco`` and the four hand-off netlists, 0 cells
                                   off the approved list
``audit`` (Release 3.0)    PASS    26 files: every stage of both levels that the ECO starts from, and
                                   the four hand-off netlists
``check`` (floorplan)      PASS    the final DEF files: pins, macros, layers, scan chains, utilization
                                   and the spare set (181 of the top's 183 spares unused)
``pins``                   PASS    184 partition pins and 445 top pins as in their tables
``check-layout``           PASS    both levels, 0 router violations, 0 unrouted nets
``scan``                   PASS    27 chains shifted (6 in the partition alone)
``xprop``                  PASS    no control output unknown after any reset, the patched RTL
``flat``                   PASS    setup 0.039 ns (``res_data[49]``), hold 0.055 ns, skew 0.403 ns,
                                   clock-path slew 0.281 ns, port paths as in Release 3.0
``targets``                PASS    hold cells 1.153% and 1.388%, channels, chains, drop, skew
``equivalence``            PASS    both final netlists equivalent to the patched RTL
``gds-check``              PASS    205 cells (partition) and 278 cells (top)
``model-check``            PASS    12 runs, both levels, three corners, both modes
``macro-resets``           PASS    2 macros in the partition and 5 at the top
``multicycle-proof``       PASS    8 assertions by PDR in 43 s, and its three bad copies fail
``project-faults``         PASS    4 broken copies of the patched RTL, each failing its case
``power-128``              PASS    partition 45.91 mW, top 219.91 mW (partitions at 160 MHz)
``reset-paths``            PASS    no path from ``rst_core_n`` or ``rst_rx_n`` to an ``apb_`` output
``antenna``                PASS    worst ratio 179.8 (partition) and 196.6 (top), limit 200
``eco-bench-release``      PASS    on Release 3.0's RTL ``p1_core_reset_phases`` fails, the other two
                                   cases pass
``eco-unit``               PASS    seeds 1 to 12, and ``eco-unit-faults`` catches 7 of 7 faults
``eco-nets``               PASS    15 nets changed, 13 touched and 2 beyond (``_0027_``, ``net2316``)
equivalence, release       PASS    the ECO's netlist against Release 3.0's RTL is not equivalent, as it
                                   must be (``make eco-equivalence-release``)
``reset-paths-faults``     PASS    Release 3.0's netlist: ``rst_core_n`` reaches ``apb_pready`` and
                                   ``apb_pslverr``
``mutant-proof``           PASS    step 1: 295 of 295 equal; step 2 passed after 318 s
``mutant-proof-faults``    PASS    both mutants fail at their steps, the inverted tag with a
                                   counterexample of 3,251 cycles after 821 s
``survivor-proofs``        PASS    4 of 4 proved, and 5 of 5 bad mutants fail
``pair-proofs``            PASS    5 of 5 proved, and 5 of 5 bad copies fail
=========================  ======  ======================================================================

Power
-----

``make power-128`` gave 45.91 mW for the partition and 219.91 mW for the top with its partitions
counted at their 160 MHz figure, so the block draws 206.49 mW at 128 MHz, as in Release 3.0. At
160 MHz the block draws 225.40 mW, 0.4 uW more than Release 3.0 (225.3981 against 225.3985 mW).

Floors
------

Release 3.0's figures are held: partition setup 0.076 and hold 0.065 ns, top setup 0.076 and hold
0.055 ns (0.076292 against 0.076293 and 0.054829 against 0.054818 ns), flat setup 0.039 and hold
0.055 ns, skew 0.403 ns, clock slew 0.281 ns, strict antenna 179.8 and 196.6, hold cells 1.153%
and 1.388%, the partition's drop 0.068%, latency 321 cycles, 1.0 words per cycle and power 49.27
and 225.40 mW at 160 MHz. The top's drop is given back by 0.0002 points, 0.14267% against
0.14250%, at the same clock leaf buffer (``clkbuf_leaf_200_clk_core``): the two spares now switch
with the bridge's resets and ``req_seen``'s next state, and the rewired nets add load to two
reset leaves.

Not run
-------

The release run does not include CI, which ran as ``ci32`` (commit 607a3b9, the ECO without the
partition's pair proofs) in a clean clone with an empty home folder: 42 steps passed in 19 minutes
9 seconds. It does not include ``make pair-proofs-open`` (the proofs of partition mutants 93, 97
and 109, which give no answer), a rebuild of Release 3.0 or earlier from their own commits, or
the bench at 7.8125 ns in the other simulator.

Hand-off
--------

``make handoff`` wrote 47 files to ``build/handoff``. Their SHA-256 sums follow, as its
``SHA256SUMS`` gave them. ``README.md`` is the release commit's, so the hand-off of a later commit
differs in that file alone. The partition's files are Release 3.0's but for the date line of its
SPEF files.

::

  472597af0ecdcd13bd6152fe3c43e76b8aa504295263c3560e6776f59f63c295  README.md
  a8e02ec73b2a0788e641cb056598d134078ef6cfc41aecf4c355f23b61030120  approved_cells.txt
  3f8e986f6dbfa36699f4c1eb770c194427d59314acefed311861fbca5ac0dfe1  fpv_chain.func.sdc
  d9d85acdda1bd445d6cc451629ebab7ba2a2e8a636f88861ec48342bc15e0a86  fpv_chain.gds
  66f27a1994da8871c97206d935d3c87e0a045e99cccbbc97a3a31c6d35874c0a  fpv_chain.lef
  ca45ab97b8dcb0309054d8814b25a6a2a2afb22a0268a713a2e8a704b6d24f79  fpv_chain.shift.sdc
  9a98d264502a6bb60a7d2a1712fa5c14ebb80e7b6ca0b100502b1533330af965  fpv_chain.v
  0af5ac2c3aed5cce93db2495f8bdb26e20a214a22aed51c0ece1e5ccfcac5123  fpv_chain_fast_1p32V_m40C.lib
  28e419a187a913b25e344b35716335719ed2e54ed596f8257652ae8e796304ea  fpv_chain_fast_1p32V_m40C.spef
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
  4b1d447795a85c108800f340dcb5f2e98c71c4693a780112d04e7d262a78b25e  fpv_chain_slow_1p08V_125C.spef
  b2711c9c6466544f59fdba98cf46b65956e1f6b4c109f21a7e82ef3fb1e7944d  fpv_chain_typ_1p20V_25C.lib
  a281eba7ff8717c4236682894d76198963c467a5c42a09c6267ac41d7c3a9c9b  fpv_chain_typ_1p20V_25C.spef
  4faa4962e3c21fd4183c3c9f5f4e7c8b86cffd433f126f5b43f88a716655f751  fpv_top.func.sdc
  fa1e7b761de9a11c66e2cab36bcbf9075fb3d6afaab736f66ee28295aa5a8d2d  fpv_top.gds
  673676f5cef7b733adc239464d0dc46825fd0e964ba5affacb51a1a9690365f9  fpv_top.lef
  a5046b44122515be5fa3321e4303aed9cc4847a695bacc824c847be837bb13d0  fpv_top.shift.sdc
  af41194be56e04e07026f88f3d524b457b33a88577ac13a475cc5220680121bb  fpv_top.v
  01a2c67d5c526a18960885981b8aab84679639da277f2c09df1dce815041d2c2  fpv_top_fast_1p32V_m40C.lib
  dd9a94d1e9a5bdb4571adb4d4e74245dd025bacf9e9a718960669490e92b5032  fpv_top_fast_1p32V_m40C.spef
  d7e8b2195ac88ac504d415082f0fd65d5afff67080e64560f73a62d18a1ef4fe  fpv_top_func_fast_1p32V_m40C.sdc
  28720e35ae45c7da6e193f4ca04872d9645f2279b8805076bb20749338bbe61f  fpv_top_func_slow_1p08V_125C.sdc
  1acd41ae9acc604dfe1ddd42dcf595a81d56b9461e7f94000272f7002c018e48  fpv_top_func_typ_1p20V_25C.sdc
  90f30bbac50839aa6358a00486ee43ee02ffb20167895d4fe509fcb65ff9cf28  fpv_top_pg.v
  e45575340dc724cbb2a15dbd65ffad164d535b31e0ecaed54fbef15f7c34690a  fpv_top_shift_fast_1p32V_m40C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_fast_1p32V_m40C.sdc
  8de7547796086e370261d3ddac012174e86ece2cd5c18dbdc286a038935bf006  fpv_top_shift_slow_1p08V_125C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_slow_1p08V_125C.sdc
  1769da1f2cf4fc77a0f6e0e0ca0095dd7963d3d96a5a5566bbc90ec43d90277d  fpv_top_shift_typ_1p20V_25C.lib
  99e99a9d7639a46b1cb619bb649d3508af8adba14e21b51aa60981723592425e  fpv_top_shift_typ_1p20V_25C.sdc
  6b93914a2d4aef1328bc0b7111b72d93765c2e94c82d064398f19b6be886bb20  fpv_top_slow_1p08V_125C.lib
  04fbde891cf2e4ab257180b9e2140e77884b88ecc2b1f2962e5e9d16825092d0  fpv_top_slow_1p08V_125C.spef
  c4433e2ffb75274486f9b23a80e172d412f98ba4b9177171a19c5fea2dd20049  fpv_top_typ_1p20V_25C.lib
  b33ff5d7388ecd113b05d88507bb3bd2f19e44d131330193e10a776ff91867f3  fpv_top_typ_1p20V_25C.spef
  4dd4af297272a5f67737bcc2fb78aa5af0d1bc3c8e440c5d770f3bf885223652  setup_kit.py
  7457d05573c595fb9649cf8cd865261c8455ebed8ecb950cb008b0b86912b334  views.rst

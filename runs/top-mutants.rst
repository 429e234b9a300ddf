Top mutants
===========

The top's whole sign-off run of the frozen RTL (``freeze.rst``) caught 25 of the 30 mutants that
the command draws over all modules, one short of its bar of 26. The draw and the RTL stay as they
are, so the survivors were answered with the testbench alone.

Phase of tap e
--------------

Mutant 18 loses bit 3 of the y shift amount in the CORDIC of ``u_chain3``, so steps 8 to 13 shift
y by 0 to 5 instead of 8 to 13. The error changes the 12-bit phase of about one tap in a thousand
(968 of the 982,081 taps with I and Q up to 495, from ``tests/faults/cordic_shift_taps.py``), and
by 1 to 3 units only. The phase reaches the verdict through the geometry table, which looks the
angle up by bits 11:4 of the phase difference, so a random round also needs the difference within
3 units of a bin edge. Of chain 3's phases, only that of tap e enters the checks, through pairs 1
and 3.

The run ``mismatch`` now ends with one directed round at segment length 1, whose taps are placed
exactly. Tap e is at I 3, Q 309 in segments 0 and 2 and at I 310, Q 2 in segments 1 and 3, where the
fault moves the phase by +3 and -3, except that chains 2 and 3 take I 4, Q 309 and I 309, Q 3 in
segments 2 and 3. These have the same phases, and the fault leaves them alone. Every chain thus has
the same phase at tap e, and the round's calibration entries put pairs 0 and 3 on the lowest unit
of their geometry bins and pairs 1 and 2 on the highest, with TOL_PAIR and TOL_SEG at 0. A phase
error of 1 to 15 units, either way, in some chains of a segment but not in all then moves one pair
of a compared couple into the next bin, and the round ends with PAIR_MISMATCH instead of ACCEPT.
The fault in one chain shows in segments 0 and 1, and the same fault in all four chains shows in
segment 2 as an error of chains 0 and 1 alone. Before the round runs, the testbench checks with the
model that every move of 1 or 3 units of some but not all chains in a segment changes the verdict.
``+test=phase_bins`` runs the round alone.

The round was seen to pass on the RTL and to fail, in the simulator, on a copy in which only
``u_chain3`` has the fault:

::

    BENCH FAIL 289676.8 ns: round 17 verdict 0x0000000000001102 (PAIR_MISMATCH chain 0 segment 0
      round 17 fp 0 az 0 el 0), model 0xe6a00bf32d001100 (ACCEPT chain 0 segment 0 round 17 fp 45
      az 3059 el -6496)

The fault in every chain is ``tests/faults/chain_cordic_y_shift_bit3.patch``, which
``tb/run_faults.sh`` expects ``phase_bins`` to fail. It fails there in segment 2:

::

    BENCH FAIL 78120.0 ns: round 0 verdict 0xe6a00bf32d000082 (PAIR_MISMATCH chain 0 segment 2
      round 0 fp 45 az 3059 el -6496), model 0xe6a00bf32d000000 (ACCEPT chain 0 segment 0 round 0
      fp 45 az 3059 el -6496)

With the calibration entry of pair 0 moved one unit off its bin edge, the testbench's own check
fails before the round is sent.

Sign-off
--------

Run ``so_top_mut`` (``signoff run signoff/fpv_top.toml --only bench,mutants,coverage``, 17
minutes with four threads):

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row fpv_top:mutants:all: remove the row

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The only failure is the pending row for the top's mutants, under which nothing fails any more, so
that row is removed.

============================== ================== ==================
Figure                         before              ``so_top_mut``
============================== ================== ==================
mutants caught, all            25 of 30            26 of 30
mutants caught, control        17 of 20            17 of 20
mutant 18 caught by            none                ``mismatch``
lines and branches covered     99.88%, 99.45%      99.88%, 99.45%
simulated time of mismatch     288 us              301 us
bench runs on the RTL          11.8 s              14.3 s
============================== ================== ==================

The figures before come from the top's last whole sign-off run before this change, on the same
RTL (``freeze.rst``), and the simulated time from that run's build of the bench. The round adds
13 us to ``mismatch``, about 4%. The bench times are the command's sum over the 12 runs, and the
later run shared the machine with other jobs. Both stay under the 40 s that the command aims at.

Survivors
---------

Each of the four survivors was applied by hand to a copy of the RTL, those of the partition in
every chain, and every testbench run passed on it in the simulator, ``reset_alone`` and
``reset_sweep_apb`` also from a random start state. These runs already hold each reset alone in
mid-traffic and an access or transfer from the first cycle after it. No port can tell three of
the mutants from the RTL in functional mode, and the fourth stays inside a window that the
interface leaves open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test fails
   * - 9: ``u_chain2.u_queue.pending_nf`` never reset
     - It is read only when a mark is at the head of the queue. Every such mark was pushed after
       the last core reset, and its push loads the register.
   * - 15: ``u_streamer.s2_valid`` never reset
     - The top's reset synchronizer keeps the streamer in reset for at least two core edges after
       ``rst_core_n`` rises, and at each of them the register loads ``s1_valid``, which the reset
       holds at 0.
   * - 23: write-pointer synchronizer stage 1 of Gray bit 2 in ``u_chain1``'s FIFO, never reset
     - Either reset clears the write pointer at once, and the read side stays in reset for at
       least two core edges, at which stage 1 loads 0. The bit rises again only at the fourth
       word written, after the read side has left reset.
   * - 19: ``u_apb_bridge.u_rst_link_apb.stage1`` stuck at 1
     - The bridge's APB side leaves reset one ``clk_apb`` edge sooner. In ``reset_sweep_apb`` the
       first write answered normally starts 117.4 ns after the core reset ends, against 140.8 ns
       without the fault. Both lie inside the release window of the Suita-FPV interface, section
       APB in and after reset (6 ``clk_apb`` and 3 ``clk_core`` cycles, 211 ns), and an access
       from the first APB cycle after the reset still ends with ``apb_pslverr``.

Mutants 15 and 23 would show only with ``test_mode`` at 1, which bypasses the reset synchronizers,
and a reset pulse that starts and ends between two clock edges. Functional mode holds
``test_mode`` at 0, and no run tries it.

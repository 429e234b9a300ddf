Release 4.0
===========

Release 4.0 is a new layout of both levels of Suita-FPV in Release 3.1's die, outline and pin
places, from RTL that holds Release 3.1's fix of the APB bridge and the fixes of the run record
Release 4.0 function. The layouts come from the flow at its default of four threads (run ``l40``,
run record Release 4.0 layout), from the sources of commit 06d31bb. Later commits change
documents, records, the project's check scripts' defaults and the constraints' comments only.

How it was signed off
---------------------

The sign-off command ran on each level in the build folder of ``l40``: ``so40-chain`` (partition,
``-j 12``) and then ``so40-top`` (top, after the partition's whole run had passed, as the top's
``levels`` and LVS checks need). The partition's figures had been recorded by ``so40-chain-a``,
whose ``gatesim`` check stopped when the machine ran out of memory during a compile (the run's
other 28 checks passed), so ``so40-chain`` ran again in full against those figures; the top's
figures were recorded by ``so40-top`` itself. The project's checks ran on the same layouts in
the build of CI's clean clone (``ci40``, commit 362eec0), whose final DEF files are the same bytes
as those of ``l40``::

  1a13a7ceecd15595209fc4ec2731f11f047651cf3c870edf48931330346469fd  build/fpv_chain/final.def
  bb054fea3a82acd616462039ddace19b4c580906959ca65a2b713d1c4d4e1db9  build/fpv_top/final.def

No ``make signoff`` ran from a clean checkout for this release: with the two levels' sign-off runs
taking over an hour each on the loaded machine, it did not fit the session. CI of the landed
commit rebuilds both levels from a clean clone.

Verdicts
--------

::

  SIGNOFF PASS fpv_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fpv_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ===================  ===================
Figure (sign-off command)              fpv_chain            fpv_top
=====================================  ===================  ===================
Core period                            6.25 ns              6.25 ns
Setup slack, slow corner               0.060 ns             0.036 ns
Hold slack, worst corner and mode      0.093 ns (fast)      0.090 ns (fast)
Cells at synthesis                     30,566               11,686
Static drop, worst rail                0.081%               0.158%
Power at the workload, 160 MHz         50.23 mW             228.57 mW
Power at the workload, 128 MHz         46.79 mW             223.22 mW
DRC violations, LVS                    0, clean             0, clean
Line and branch coverage               100%, 99.72%         99.89%, 99.49%
Mutants caught (all, control)          26 of 30, 14 of 20   27 of 30, 19 of 20
Verdict latency, words per cycle       321 cycles, 1.0      321 cycles, 1.0
=====================================  ===================  ===================

The partition's ``record`` check passed 17 of 17 items against the figures of ``so40-chain-a``;
the top's run wrote its 16 figures to ``runs/signoff.csv``. The top's ``levels`` check read the
partition's run of the same GDS.

Project checks
--------------

All on the layouts of ``l40`` (build of ``ci40``, or of ``l40`` for the strict antenna check):

=========================  =======  ==============================================================
Check                      Verdict  Figure
=========================  =======  ==============================================================
``check`` (audit,          PASS     audit 26 files; placed utilization 59.65% within 2 points of
floorplan)                          57.8%; spare set, pins, macros, layers, scan chains
``pins``                   PASS     every signal pin on its table
``check-layout``           PASS     no router violation, no unrouted net, at both levels
``scan``                   PASS     27 chains shifted, the longest 1,464
``xprop``                  PASS     no control output unknown after reset
``flat``                   PASS     setup 0.010 ns, hold 0.040 ns, skew 0.553 ns, clock slew 0.302 ns
``equivalence``            PASS     last netlist of each level against the RTL
``gds-check``              PASS     every cell of both merged GDS files against its source
``model-check``            PASS     12 runs, both modes
``macro-resets``           PASS
``reset-assertion``        PASS     on the final netlists of both levels; ``reset-assertion-faults``
                                    fails on Release 3.1's FIFO read side, as it must
``unit-checker``           PASS     12 seeds; ``unit-checker-faults`` catches every broken checker
``antenna`` (strict)       PASS     worst ratio 176.9 (partition), 192.1 (top)
``targets``                PASS     hold cells 1.284% and 1.072%, die 6.349 mm2 at 4.4965 to 1,
                                    drops within 1.5% (50 items)
``power-128``              PASS     46.79 mW and 223.22 mW at 7.8125 ns
=========================  =======  ==============================================================

CI (``ci40``, commit 362eec0, clean clone, empty home) passed 38 steps, among them the layouts of
both levels with early sign-off, layout checks, equivalence and GDS, the multicycle proof, the
project faults (every pairing case and the CIR case fail on Release 3.1's copies), the checker's
unit test at four seeds, the survivor and pair proofs with their bad inputs, and the reset path and
reset assertion checks with their bad inputs. Its two function sign-off steps (design, bench,
mutants and coverage of each level) were stopped unfinished to free memory for the sign-off runs of
record, which ran the same checks on the same sources.

Surviving mutants
-----------------

The partition's draw (``so40-chain``) caught 26 of 30 mutants over all modules and 14 of 20 in
control logic, the bars exactly. Its survivors:

=====  =========================================================  ===================================
No.    Mutant                                                     Answer
=====  =========================================================  ===================================
5      ``u_banks.rb_reading`` never reset                         proved to change no output
                                                                  (``make pair-proofs``, m5)
6      column 6's ``active`` stuck at 1 in its even gate's        proved (m6)
       enable
7      ``u_queue.pop`` stuck at 1 in ``accept``                   proved (m8, same patch)
94     the pending registers' load condition inverted             proved with the pending lemma (m93)
103    ``u_correlator.dump_count`` never reset                    proved (m101)
101    ``u_banks.readback_bank`` never reset                      listed: it differs only in CIR data
                                                                  that the interface leaves undefined
99     ``u_banks.u_bank0.en`` stuck at 1                          listed: its pair proof gives no
                                                                  answer in 600 s (m97)
20     the end of the takeover time stuck at 0 in the timer's     listed: the timer goes on counting
       own logic                                                  one cycle after the takeover time
                                                                  ends, and the next cycle clears it,
                                                                  since neither the takeover nor the
                                                                  expiry then runs; no proof was run
91     bit 3 of the timer's start value inverted (9 for 1)        listed: the takeover time ends 8
                                                                  cycles early, and no case puts a
                                                                  strobe within those 8 cycles
97     the expiry's ``timer[7:0] == 0`` inverted                  listed: the round is consumed one
                                                                  word later, and no case sees a word
=====  =========================================================  ===================================

The three survivors of the new timeline (20, 91 and 97) have no case or proof yet.

The top's draw (``so40-top``) left four survivors, each proved to change nothing that the design
reads by ``make survivor-proofs``: 10 (a chain's ``pending_nf`` never reset), 16 (the streamer's
``s2_valid`` never reset), 23 (bit 2 of a FIFO's write pointer synchronizer never reset) and 100
(the first path's step select inverted in the angle checker).

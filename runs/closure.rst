Closure on the frozen RTL
=========================

These runs rebuilt both levels from the frozen RTL after four changes to the flow: every SDC
limits clock-path transition to 0.35 ns, each level is extracted at each corner's own RC for its
final timing and its views, the top keeps rows over the whole core under hard blockages in the
channels and margins, and the partitions' pins keep their antenna protection. The RTL and both
synthesized netlists of the partition are the same as in run ``chain-route-d``. The top's netlist
changed slightly, because the partition's new timing view feeds its synthesis.

Runs
----

``closure-a``
  The partition routed clean (setup 0.891 ns, hold 0.057 ns) with 455 more cells than
  ``chain-route-d``. Its tree had changed: the tree builder now aimed its leaves at a slew taken
  from the SDC's new clock-path limit (185 ps) instead of the cells' own (92.5 ps). The top
  stopped at global route with four gcell edges over capacity, along the south edge of the west
  fence and in the channel between the fence and the result log. The fence's cells filled 86% of
  it.

``closure-b``
  The fence was lowered 30 um into the band below it. The top routed with no overflow, but flat
  timing failed: core-clock skew 0.794 ns at the slow corner (limit 0.8 ns, 0.324 ns in
  ``top-route-c``) and ten clock pins over the 0.35 ns limit, the worst the result log's clock pin
  at 0.547 ns. Both trees had the wide leaves of ``closure-a``.

``closure-c``
  Both trees were built for 0.1 ns at the registers (``configure_cts_characterization
  -max_slew``). Skew fell to 0.498 ns, but the result log's clock pin still saw 0.457 ns: it hung
  on a tap 410 um away.

``closure-d``
  A tap radius of 300 um found no tap near the right arrival for two memories, which were then
  clocked 1.1 and 1.5 ns ahead of their read registers. The run was stopped there.

``closure-e``
  With the 800 um radius back, each memory clock pin more than 100 um from its tap got its own
  ``sg13g2_buf_8`` at the tap (four of five). The top's last global route then left one gcell
  edge one track over the adjusted capacity, at the ``clk_core`` pin of ``u_chain2``, where the
  partition's abstract leaves the edge four tracks. The router reported free tracks on it.

``closure-f``
  The top's last global route may now exceed the layers' reserve on two gcell edges at most,
  with detailed routing as the judge. Both levels routed with no router violation and no
  antenna fault, and flat timing passed.

Figures
-------

===========  =========  =========  =============  ===========  ===========  ====================
Run          Level      Setup WNS  Hold WNS       Flat skew    Clock slew   Result
===========  =========  =========  =============  ===========  ===========  ====================
closure-a    partition  0.891      0.057          -            -            routed
closure-a    top        -          -              -            -            4 edges over
closure-b    top        0.751      0.050          0.794        0.547        flat FAIL (slew)
closure-c    partition  0.859      0.054          -            -            routed
closure-c    top        0.549      0.047          0.498        0.457        flat FAIL (slew)
closure-d    top        -          -              -            -            stopped
closure-e    top        -          -              -            -            1 edge over
closure-f    top        0.554      0.019          0.333        0.247        flat PASS
===========  =========  =========  =============  ===========  ===========  ====================

Slack is the flow's final figure in ns, setup at the slow corner and hold the worst corner and
mode. Skew and clock slew are flat timing's figures at the slow corner. The partition of
``closure-c`` is the one that ``closure-d`` to ``closure-f`` read.

From ``flat_timing_func_slow.txt`` of ``closure-f``::

  flat timing: core-clock skew 0.333 ns over 22502 registers, limit 0.8 ns (0.590 ns from the earliest early to the latest late arrival)
  flat timing: clock slew worst 0.247 ns (rise) at clkbuf_leaf_0_clk_core/A over 33242 clock-tree pins, 0 over the SDC's limits (...)

The partition of ``closure-f`` has 34,679 cells at 61.09% utilization and 1.23% hold cells. The
top has 17,396 cells and 1.28% hold cells.

Sign-off
--------

Whole sign-off runs of ``closure-f`` (recorded in ``runs/signoff.csv``)::

  SIGNOFF PASS fpv_chain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN fpv_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The partition's setup slack was 0.866 ns and its hold slack 0.055 ns, the top's 0.568 and
0.013 ns. The command's placement check passed on the top (3 of 3 items), so its row left the open
items. The top stayed open on 25 of 30 mutants, which the phase round of record Top mutants then
raised to 26. The sign-off's extraction gave the partition 232.7 pF of wire at the slow corner and
182.8 pF at the fast one, against 231.2 and 181.6 pF in the flow's own corner files.

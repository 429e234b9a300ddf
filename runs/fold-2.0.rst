Release 1.2 fixes folded into the RTL
=====================================

Release 1.2 carried its three RTL fixes and four testbench cases as patches, which ``make
eco-sources`` applied to copies of ``rtl/`` and ``tb/`` under ``build/eco``. For Release 2.0 the
patches are applied to ``rtl/`` and ``tb/`` themselves (commit 6c6637e), and nothing else changed
in that commit. This record shows that the folded sources are the ones that Release 1.2 signed
off.

Testbench and RTL as files
--------------------------

Run ``fold-files`` built the patched copies from a clean checkout of b48c252 with ``make
eco-sources`` and compared them with the folded folders. Apart from the stamp file ``applied``
that the make rule writes, every file is byte-equal::

  $ diff -r --exclude applied tb build/eco/tb && diff -r --exclude applied rtl build/eco/rtl && echo EQUAL
  EQUAL
  $ sha256sum tb/fpv_tb.sv
  910b5171ca83055d5d14bde3a17a966851d667b6b690a35569e2f4fa0e9f6af4  tb/fpv_tb.sv

The sums of all 33 files under ``rtl/`` and ``tb/`` were compared as one list and matched.

RTL by proof
------------

``make equivalence-rtl REF_RTL_DIR=...`` synthesizes the RTL of ``rtl/`` in a scratch build and
proves that netlist against the reference RTL at each level, with scan held off and the
partition a black box at the top, as the netlist proofs of the flow do. Run ``fold-proof`` took
the patched copy of b48c252 as the reference:

====== ====================================================== ===========
Level  Outcome                                                Time
====== ====================================================== ===========
chain  equivalent, 2 memory boxes compared at their pins      4 s
top    equivalent, 9 boxes (memories, partitions) at pins     1 s
====== ====================================================== ===========

The same target was run once against Release 1.1's RTL (d53bf10) as a bad reference (run
``fold-proof-bad``). It failed at both levels, the partition as not equivalent after 17 s and the
top as undecided after 316 s, because F3 changes how ``round_cal_sel`` leaves power-up, which the
proof finds only from some power-up state. An undecided proof fails the target, as it must.

What followed
-------------

The ECO configurations, their designs, ``eco/`` and its make and CI rules then left the
repository. The ECO's database procedures stay in ``flow/common/eco_procs.tcl`` for the next
metal-only change. The two broken copies of the RTL that showed that the F4 and F5 cases can fail
now run with the bench's other fault runs (``tb/run_faults.sh``). Release 1.2 is still built from
its own commit, as the README says.

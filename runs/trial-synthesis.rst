Trial synthesis and the window length
=====================================

The window length ``TAPS`` moves the partition's size most, so it was set once from the first
synthesis of the full design. The rule is to take the value from 32 to 128 (in steps of 8) whose
partition count lies nearest the planned 29,000 cells.

Run
---

Both levels were synthesized by ``make synth`` against the restricted slow Liberty, with register
names kept and no clock gating beyond the instantiated gates. The partition was synthesized again
for each candidate value with ``make synth-fpv_chain CHAIN_PARAMETERS=TAPS=N``, each in a build
folder of its own. Counts are standard cells from ``build/fpv_chain/synth/counts.txt``, macros
left out.

============ ============ ===========================
TAPS         Cells        Distance from 29,000
============ ============ ===========================
128          34,327       +5,327
120          32,853       +3,853
112          31,099       +2,099
104          29,391       +391
96           27,824       -1,176
88           26,022       -2,978
============ ============ ===========================

At 128 taps the correlator held 26,954 cells, 79% of the partition. The other units were the first
path (2,218), the sample FIFO (1,981), the CORDIC (1,018), the sign queue (668), the bank control
(571), the report unit (399) and the round timeline (322).

Decision
--------

``TAPS`` is 104, the default parameter value of ``fpv_chain``. The partition then synthesizes to
29,391 cells and 483,164 um2 of cell area besides its two CIR banks.

The top synthesizes to 10,873 cells against the planned 18,000: angle checker 4,366, registers
2,933, result unit 1,831, sign streamer 577, sign intake 409, APB slave 304, bridge 302 and the
top's own logic 151. The plan's figure had room for logic that the design does not need, and no
logic is added to reach it. The whole block then holds about 128,400 cells at synthesis
(4 x 29,391 + 10,873), against the specification's 134,000 as placed.

The locked sign-off limits give 58,000 cells for the partition and 36,000 for the top. They are
ceilings at twice each level's estimate, because synthesis settings alone can move a count by
about half. They are not the planned sizes, which stay the specification's 29,000 and 18,000, and
this record compares the counts with those.

Unchecked
---------

The counts come from synthesis alone. Placed counts, with scan flops, clock trees and repair
buffers, are in the run record Partition outline and the run table.

Runs
====

Each row is one layout run that decided something. Slack is at the slow corner for setup and the
worse of slow and fast for hold, in ns, on placement estimates unless the stage says otherwise.
Overflow is the share of the die above the global router's capacity, DRC the router's violation
count, and area the die in mm2.

================= ========================= ======= ======= ========= ========= ===== =======
Run               Stage reached             WNS     TNS     Hold WNS  Overflow  DRC   Area
================= ========================= ======= ======= ========= ========= ===== =======
outline-plan      fpv_chain clock tree      1.002   0.000   0.051     not run   -     1.385
outline-1297      fpv_chain clock tree      0.891   0.000   0.050     not run   -     1.223
================= ========================= ======= ======= ========= ========= ===== =======

Records: ``outline.rst`` (both outline runs).

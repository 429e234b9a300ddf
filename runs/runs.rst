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
outline-1337      fpv_chain placement       0.624   0.000   -0.453    not run   -     1.222
top-plan-215      fpv_top global route      -0.942  -35.202 -0.580    13.8%     -     6.972
top-plan-280      fpv_top global route      -0.080  -0.741  -0.515    3.1%      -     7.336
top-west-215      fpv_top global route      0.284   0.000   -0.252    4.3%      -     6.972
top-west-280      fpv_top global route      -0.603  -0.603  -0.469    0.0%      -     7.336
top-1337          fpv_top global route      0.431   0.000   -0.465    0.0%      -     6.632
chain-route-a     fpv_chain routed, GDS     0.812   0.000   0.015     0.0%      0     1.222
chain-route-b     fpv_chain routed, GDS     0.247   0.000   0.052     0.0%      0     1.222
top-route-a       fpv_top routed, GDS       0.202   0.000   0.048     0.0%      0     6.632
chain-route-c     fpv_chain routed, GDS     0.617   0.000   0.087     0.0%      0     1.222
top-route-b       fpv_top routed, GDS       0.875   0.000   0.062     0.0%      0     6.632
chain-route-d     fpv_chain routed, GDS     0.685   0.000   0.089     0.0%      0     1.222
top-route-c       fpv_top routed, GDS       0.825   0.000   0.035     0.0%      0     6.632
================= ========================= ======= ======= ========= ========= ===== =======

Records: ``outline.rst`` (outline runs), ``top-routability.rst`` (top runs, placed slack before
the clock tree), ``chain-route.rst`` (partition routing, extracted slack), ``top-route.rst``,
``route-b.rst`` (hold budgets at the partition pins), ``freeze.rst`` (the frozen RTL to GDS and
the whole sign-off runs), ``top-mutants.rst`` (the top's surviving mutants).

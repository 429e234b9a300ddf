Runs
====

Each row is one run that decided something, and the last column names the run record that holds
its reports, diagnosis and fix. Slack is in ns, setup at the slow corner and hold the worst of
every corner and mode that the run timed. Layout rows give the flow's slack, on placement
estimates before routing and on extracted wires after it. Sign-off rows give the sign-off
command's slack, and flat rows the timing across the hierarchy. Overflow is the share of the die
above the global router's capacity. DRC is the router's violation count in a layout row and the
kit's deck in a sign-off row. Area is the die in mm2. A dash marks a figure that the run does not
make.

=========================== ========================== ======= ======= ========= ========= ===== ======= ===================================
Run                         Stage reached              WNS     TNS     Hold WNS  Overflow  DRC   Area    Record
=========================== ========================== ======= ======= ========= ========= ===== ======= ===================================
trial-synthesis             fpv_chain synthesis,       -       -       -         -         -     -       Trial synthesis and the window
                            TAPS 88 to 128                                                               length
outline-plan                fpv_chain clock tree       1.002   0.000   0.051     not run   -     1.385   Partition outline
outline-1297                fpv_chain clock tree       0.891   0.000   0.050     not run   -     1.223   Partition outline
outline-1337                fpv_chain placement        0.624   0.000   -0.453    not run   -     1.222   Partition outline
top-plan-215                fpv_top global route       -0.942  -35.202 -0.580    13.8%     -     6.972   Top routability
top-plan-280                fpv_top global route       -0.080  -0.741  -0.515    3.1%      -     7.336   Top routability
top-west-215                fpv_top global route       0.284   0.000   -0.252    4.3%      -     6.972   Top routability
top-west-280                fpv_top global route       -0.603  -0.603  -0.469    0.0%      -     7.336   Top routability
top-1337                    fpv_top global route       0.431   0.000   -0.465    0.0%      -     6.632   Top routability
chain-route-a               fpv_chain routed, GDS      0.812   0.000   0.015     0.0%      0     1.222   Partition routing
chain-route-a sign-off      fpv_chain sign-off, FAIL   0.736   0.000   -1.011    -         -     1.222   Partition routing
chain-route-b               fpv_chain routed, GDS      0.247   0.000   0.052     0.0%      0     1.222   Partition routing
chain-route-b sign-off      fpv_chain sign-off, FAIL   0.233   0.000   -0.920    -         0     1.222   Partition routing
top-route-a                 fpv_top routed, GDS        0.202   0.000   0.048     0.0%      0     6.632   Top routing
chain-route-c               fpv_chain routed, GDS      0.617   0.000   0.087     0.0%      0     1.222   Hold budgets at the partition pins
chain-route-c sign-off      fpv_chain sign-off, FAIL   0.510   0.000   0.058     -         0     1.222   Hold budgets at the partition pins
top-route-b                 fpv_top routed, GDS        0.875   0.000   0.062     0.0%      0     6.632   Hold budgets at the partition pins
top-route-b flat            flat timing, PASS          0.617   0.000   0.060     -         -     6.632   Hold budgets at the partition pins
top-route-b sign-off        fpv_top sign-off, FAIL     0.720   0.000   0.050     -         56    6.632   Hold budgets at the partition pins
chain-route-d               fpv_chain routed, GDS      0.685   0.000   0.089     0.0%      0     1.222   Frozen RTL to GDS and sign-off
top-route-c                 fpv_top routed, GDS        0.844   0.000   0.042     0.0%      0     6.632   Frozen RTL to GDS and sign-off
top-route-c flat            flat timing, PASS          0.685   0.000   0.042     -         -     6.632   Frozen RTL to GDS and sign-off
chain-route-d sign-off      fpv_chain sign-off, PASS   0.601   0.000   0.050     -         0     1.222   Frozen RTL to GDS and sign-off
top-route-c sign-off        fpv_top sign-off, OPEN     0.247   0.000   0.025     -         0     6.632   Frozen RTL to GDS and sign-off
closure-a                   fpv_chain routed, GDS      0.891   0.000   0.057     0.0%      0     1.222   Closure on the frozen RTL
closure-a                   fpv_top global route, stop -       -       -         0.4%      -     6.632   Closure on the frozen RTL
closure-b                   fpv_top routed, GDS        0.751   0.000   0.050     0.0%      0     6.632   Closure on the frozen RTL
closure-b flat              flat timing, FAIL          0.745   0.000   0.050     -         -     6.632   Closure on the frozen RTL
closure-c                   fpv_chain routed, GDS      0.859   0.000   0.054     0.0%      0     1.222   Closure on the frozen RTL
closure-c                   fpv_top routed, GDS        0.549   0.000   0.047     0.0%      0     6.632   Closure on the frozen RTL
closure-c flat              flat timing, FAIL          0.545   0.000   0.047     -         -     6.632   Closure on the frozen RTL
closure-d                   fpv_top global route, stop -       -       -         0.3%      -     6.632   Closure on the frozen RTL
closure-e                   fpv_top global route, stop -       -       -         0.3%      -     6.632   Closure on the frozen RTL
closure-f                   fpv_top routed, GDS        0.554   0.000   0.019     0.0%      0     6.632   Closure on the frozen RTL
closure-f flat              flat timing, PASS          0.550   0.000   0.019     -         -     6.632   Closure on the frozen RTL
so_top_mut                  fpv_top mutants, PASS      -       -       -         -         -     6.632   Top mutants
top-model                   fpv_top model check, FAIL  -       -       -         -         -     6.632   Top timing model against the layout
closure-f sign-off          fpv_chain sign-off, PASS   0.866   0.000   0.055     -         0     1.222   Closure on the frozen RTL
closure-f sign-off          fpv_top sign-off, OPEN     0.568   0.000   0.013     -         0     6.632   Closure on the frozen RTL
release-1.0                 fpv_chain sign-off, PASS   0.866   0.000   0.055     -         0     1.222   Release 1.0
release-1.0                 fpv_top sign-off, PASS     0.568   0.000   0.013     -         0     6.632   Release 1.0
release-1.0 flat            flat timing, PASS          0.550   0.000   0.019     -         -     6.632   Release 1.0
model-before                both levels model check,   -       -       -         -         -     -       Timing models of both levels
                            FAIL
gds-before                  fpv_top GDS check,         -       -       -         -         -     6.632   Merged GDS cells
                            FAIL
gds-after                   both levels GDS check,     -       -       -         -         -     6.632   Merged GDS cells
                            PASS
model-after-release-layout  fpv_top model check, PASS  -       -       -         -         -     6.632   Timing models of both levels
so_slack_newmodel           fpv_top slack, PASS        0.568   0.000   0.013     -         -     6.632   Timing models of both levels
top-1.0.1                   fpv_top routed, GDS        0.142   0.000   0.064     0.0%      0     6.632   Timing models of both levels
top-1.0.1 flat              flat timing, PASS          0.135   0.000   0.054     -         -     6.632   Timing models of both levels
model-after                 both levels model check,   -       -       -         -         -     -       Timing models of both levels
                            PASS
dry-1.0.1                   fpv_chain sign-off, PASS   0.866   0.000   0.055     -         0     1.222   Release 1.0.1
dry-1.0.1                   fpv_top sign-off, stopped  -       -       -         -         -     6.632   Release 1.0.1
rel101-a                    fpv_chain sign-off, PASS   0.866   0.000   0.055     -         0     1.222   Release 1.0.1
rel101-a                    fpv_top sign-off, FAIL     0.157   0.000   0.068     -         0     6.632   Release 1.0.1
release-1.0.1               fpv_chain sign-off, PASS   0.866   0.000   0.055     -         0     1.222   Release 1.0.1
release-1.0.1               fpv_top sign-off, PASS     0.157   0.000   0.068     -         0     6.632   Release 1.0.1
release-1.0.1 flat          flat timing, PASS          0.135   0.000   0.054     -         -     6.632   Release 1.0.1
r11-chain-a                 fpv_chain routed, GDS      0.743   0.000   0.055     0.0%      0     1.218   Release 1.1 outline
r11-chain-b                 fpv_chain routed, GDS      1.068   0.000   0.041     0.0%      0     1.219   Release 1.1 outline
so-chain-b                  fpv_chain sign-off, FAIL   1.070   0.000   0.046     -         0     1.219   Release 1.1 outline
r11-chain-c                 fpv_chain routed           1.068   0.000   0.096     0.0%      0     1.219   Release 1.1 outline
r11-chain-d                 fpv_chain routed, GDS      1.068   0.000   0.075     0.0%      0     1.219   Release 1.1 outline
r11-chain-e                 fpv_chain routed           0.494   0.000   0.078     0.0%      0     1.219   Release 1.1 outline
r11-top-a                   fpv_top global route       0.533   -       -         33 edges  -     6.349   Release 1.1 outline
r11-top-b                   fpv_top global route       -1.016  -       -         21 edges  -     6.349   Release 1.1 outline
r11-top-c                   fpv_top global route       0.097   -       -         39 edges  -     6.349   Release 1.1 outline
r11-top-d                   fpv_top global route       0.533   -       -         13 edges  -     6.349   Release 1.1 outline
r11-top-e                   fpv_top global route       0.533   -       -         4 edges   -     6.349   Release 1.1 outline
r11-top-f                   fpv_top global route       -       -       -         6 edges   -     6.349   Release 1.1 outline
r11-top-g                   fpv_top routed, GDS        -0.063  -0.075  0.049     0.0%      0     6.349   Release 1.1 outline
r11-top-h                   fpv_top routed, GDS        0.595   0.000   0.048     2 edges   0     6.349   Release 1.1 outline
r11-top-i                   fpv_top global route       0.530   -       -         3 edges   -     6.349   Release 1.1 outline
r11-top-j                   fpv_top global route       -       -       -         7 edges   -     6.349   Release 1.1 outline
r11-top-k                   fpv_top routed, GDS        0.730   0.000   0.038     0.0%      0     6.349   Release 1.1 outline
r11-top-l                   fpv_top routed, GDS        0.730   0.000   0.082     0.0%      0     6.349   Release 1.1 outline
r11-top-m                   fpv_top routed, GDS        0.730   0.000   0.074     0.0%      0     6.349   Release 1.1 outline
r11-top-n                   fpv_top routed, GDS        0.794   0.000   0.081     1 edge    0     6.349   Release 1.1 outline
r11-top-o                   fpv_top global route       -       -       -         3 edges   -     6.349   Release 1.1 outline
r11-top-p                   fpv_top routed, GDS        0.738   0.000   0.081     0.0%      0     6.349   Release 1.1 outline
so-top-a                    fpv_top sign-off, FAIL     0.736   0.000   0.072     -         -     6.349   Release 1.1 outline
r11-top-s3                  fpv_top routed, GDS        -0.519  -       0.094     0.0%      0     6.349   Release 1.1 outline
r11-top-s4                  fpv_top routed, GDS        0.740   0.000   0.094     0.0%      0     6.349   Release 1.1 outline
so-top-el                   fpv_top slack and          0.737   0.000   0.094     -         -     6.349   Release 1.1 outline
                            electrical, PASS
r11-top-s4 flat             flat timing, PASS          0.810   0.000   0.069     -         -     6.349   Release 1.1 outline
r11-top-q                   fpv_top global route       0.188   -       -         3 edges   -     6.349   Release 1.1 outline
so-chain-d                  fpv_chain sign-off, PASS   1.070   0.000   0.074     -         0     1.219   Release 1.1 outline
so-top-b                    fpv_top sign-off, stopped  -       -       -         -         -     6.349   Release 1.1 outline
so-chain-e                  fpv_chain sign-off, PASS   1.070   0.000   0.074     -         0     1.219   Release 1.1 outline
so-top-rec                  fpv_top sign-off figures,  0.721   0.000   0.094     -         -     6.349   Release 1.1 outline
                            PARTIAL
release-1.1                 fpv_chain sign-off, PASS   1.070   0.000   0.074     -         0     1.219   Release 1.1
release-1.1                 fpv_top sign-off, PASS     0.721   0.000   0.094     -         0     6.349   Release 1.1
release-1.1 flat            flat timing, PASS          0.810   0.000   0.069     -         -     6.349   Release 1.1
ci9                         CI, PASS                   -       -       -         -         -     6.349   Release 1.1
eco12-chain-a               fpv_chain ECO, GDS         1.116   0.000   0.100     -         0     1.219   Release 1.2 functional ECO
eco12-chain-a sign-off      fpv_chain_eco1 partial     0.963   0.000   0.074     -         -     1.219   Release 1.2 functional ECO
eco12-chain-b sign-off      fpv_chain_eco1 partial     1.013   0.000   0.074     -         0     1.219   Release 1.2 functional ECO
eco12-chain-c               fpv_chain ECO, GDS         1.116   0.000   0.100     -         0     1.219   Release 1.2 functional ECO
eco12-top                   fpv_top ECO, GDS           0.799   0.000   0.096     -         0     6.349   Release 1.2 functional ECO
so-eco-chain-rec            fpv_chain_eco1 sign-off,   1.070   0.000   0.074     -         0     1.219   Release 1.2 functional ECO
                            PASS
so-eco-top-rec              fpv_top_eco1 sign-off,     0.721   0.000   0.094     -         0     6.349   Release 1.2 functional ECO
                            PASS
eco12 flat                  flat timing, PASS          0.810   0.000   0.066     -         -     6.349   Release 1.2 functional ECO
ci12                        CI, PASS                   -       -       -         -         -     6.349   Release 1.2 functional ECO
release-1.2                 fpv_chain_eco1 sign-off,   1.070   0.000   0.074     -         0     1.219   Release 1.2
                            PASS
release-1.2                 fpv_top_eco1 sign-off,     0.721   0.000   0.094     -         0     6.349   Release 1.2
                            PASS
release-1.2 flat            flat timing, PASS          0.810   0.000   0.066     -         -     6.349   Release 1.2
ci12b                       CI, PASS                   -       -       -         -         -     6.349   Release 1.2
fold-files                  RTL and bench, EQUAL       -       -       -         -         -     -       Release 1.2 fixes folded into
                                                                                                         the RTL
fold-proof                  RTL proofs, PASS           -       -       -         -         -     -       Release 1.2 fixes folded into
                                                                                                         the RTL
fold-proof-bad              RTL proofs, FAIL           -       -       -         -         -     -       Release 1.2 fixes folded into
                                                                                                         the RTL
corr-diag                   fpv_top slew diagnosis     -       -       -         -         -     6.349   Flow parasitics against sign-off
corr-a                      fpv_top ECO stage          0.106   0.000   0.068     -         -     6.349   Flow parasitics against sign-off
corr-a sign-off             fpv_top timing, PARTIAL    0.152   0.000   0.063     -         -     6.349   Flow parasitics against sign-off
corr-b                      fpv_chain ECO stage        -       -       0.103     -         -     1.219   Flow parasitics against sign-off
corr-c                      fpv_chain ECO stage        0.304   0.000   0.104     -         0     1.219   Flow parasitics against sign-off
corr-c                      fpv_top ECO stage          0.263   0.000   0.052     1 edge    0     6.349   Flow parasitics against sign-off
corr-c sign-off             fpv_chain timing, PARTIAL  0.347   0.000   0.104     -         -     1.219   Flow parasitics against sign-off
corr-c sign-off             fpv_top timing, PARTIAL    0.264   0.000   0.053     -         -     6.349   Flow parasitics against sign-off
model-base                  fpv_top route stage, stop  -       -       -         2 edges   -     6.349   Shift-mode timing models
model-a                     both levels model check,   -       -       -         -         -     -       Shift-mode timing models
                            FAIL
model-b                     both levels model check,   -       -       -         -         -     -       Shift-mode timing models
                            PASS
model-c                     model check faults, PASS   -       -       -         -         -     -       Shift-mode timing models
model-d                     model check faults, PASS   -       -       -         -         -     -       Shift-mode timing models
model_chain                 fpv_chain timing, PARTIAL  -       -       -         -         -     1.219   Shift-mode timing models
model_top                   fpv_top timing, FAIL       -       -       -         -         -     6.349   Shift-mode timing models
model_top_funcview          fpv_top timing, FAIL       -       -       -         -         -     6.349   Shift-mode timing models
model_top_power             fpv_top power, PARTIAL     -       -       -         -         -     6.349   Shift-mode timing models
model-e                     both levels model check,   -       -       -         -         -     -       Shift-mode timing models
                            PASS
r20-layout-a                fpv_top global route, stop -       -       -         2 edges   -     6.349   Release 2.0 layout
r20-top-a                   fpv_top global route, stop -       -       -         3 edges   -     6.349   Release 2.0 layout
r20-top-c                   fpv_top global route, stop -       -       -         3 edges   -     6.349   Release 2.0 layout
r20-top-b                   fpv_top routed             0.671   -       -         0.0%      0     6.349   Release 2.0 layout
r20-base                    fpv_chain routed, final    0.815   0.000   0.079     -         -     1.219   Release 2.0 layout
r20-base                    fpv_top routed, final      0.714   0.000   0.082     -         -     6.349   Release 2.0 layout
r20-base flat               flat timing                0.714   0.000   0.079     -         -     6.349   Release 2.0 layout
r20-chain-m                 fpv_chain routed, final    1.414   0.000   0.069     -         -     1.219   Release 2.0 layout
r20-chain-n                 fpv_chain routed, final    0.764   0.000   0.079     -         -     1.219   Release 2.0 layout
spare-a                     fpv_chain sign-off,        0.816   0.000   0.074     -         -     1.219   Spare cells of Release 2.0
                            PARTIAL
spare-base                  fpv_top route stage, stop  -       -       -         3 edges   -     6.349   Spare cells of Release 2.0
spare-c                     fpv_chain sign-off,        1.021   0.000   -         -         -     1.219   Spare cells of Release 2.0
                            PARTIAL
spare-c                     fpv_top sign-off, FAIL     -       -       -         -         -     6.349   Spare cells of Release 2.0
r20-merge-a                 fpv_chain routed, final    0.817   0.000   0.099     -         -     1.219   Release 2.0 layout
r20-merge-a                 fpv_top routed, final      0.376   0.000   0.052     -         -     6.349   Release 2.0 layout
spare-base2                 fpv_chain sign-off,        0.818   0.000   0.099     -         -     1.219   Spare cells of Release 2.0
                            PARTIAL
spare-base2                 fpv_top sign-off, PARTIAL  0.295   0.000   0.054     -         -     6.349   Spare cells of Release 2.0
spare-base2 flat            flat timing                0.455   0.000   0.052     -         -     6.349   Spare cells of Release 2.0
spare-d                     fpv_chain sign-off,        1.021   0.000   0.104     -         -     1.219   Spare cells of Release 2.0
                            PARTIAL
spare-d                     fpv_top route stage, stop  -       -       -         3 edges   -     6.349   Spare cells of Release 2.0
spare-e                     fpv_top sign-off, PARTIAL  0.217   0.000   0.072     1 edge    0     6.349   Spare cells of Release 2.0
spare-e flat                flat timing, PASS          0.216   0.000   0.067     -         -     6.349   Spare cells of Release 2.0
r20-top-e                   fpv_top routed, final      0.487   0.000   0.053     -         -     6.349   Release 2.0 layout
r20-top-f                   fpv_top route stage, stop  -       -       -         -         -     6.349   Release 2.0 layout
r20-top-g                   fpv_top final, no change   -       -       -         -         -     6.349   Release 2.0 layout
spare-f                     fpv_top final, as spare-e  -       -       -         1 edge    0     6.349   Spare cells of Release 2.0
r20-top-h                   fpv_top route stage, stop  -       -       -         1 edge    -     6.349   Release 2.0 layout
r20-top-i                   fpv_top route stage, stop  -       -       -         -         -     6.349   Release 2.0 layout
r20-top-j                   fpv_top global route       -       -       -         0.0%      -     6.349   Release 2.0 layout
func-a                      bench, PASS                -       -       -         -         -     -       Release 2.0 function
func-b                      bench faults, FAIL         -       -       -         -         -     -       Release 2.0 function
func-b2                     bench faults, PASS         -       -       -         -         -     -       Release 2.0 function
func-c                      fpv_chain function,        -       -       -         -         -     -       Release 2.0 function
                            PARTIAL
func-d                      fpv_top function, PARTIAL  -       -       -         -         -     -       Release 2.0 function
func-e                      four-state reset, PASS     -       -       -         -         -     -       Release 2.0 function
func-f                      bench in Verilator, PASS   -       -       -         -         -     -       Release 2.0 function
r20-flat-before             Release 1.2 flat, resets   0.810   0.000   0.066     -         -     6.349   Release 2.0 layout
r20-top-k                   fpv_top route stage, stop  -       -       -         1 edge    -     6.349   Release 2.0 layout
r20-top-l                   fpv_top route stage, stop  -       -       -         1 edge    -     6.349   Release 2.0 layout
r20-record-chain            fpv_chain sign-off, PASS   1.021   0.000   0.104     -         0     1.219   Release 2.0 layout
r20-record-top              fpv_top sign-off, PASS     0.686   0.000   0.057     -         0     6.349   Release 2.0 layout
corr2                       both levels correlation    -       -       -         -         -     -       Flow parasitics against sign-off
ci20                        CI, PASS                   -       -       -         -         -     6.349   Release 2.0
ci21                        CI, PASS                   -       -       -         -         -     6.349   Release 2.0
release-2.0                 fpv_chain sign-off, PASS   1.021   0.000   0.104     -         0     1.219   Release 2.0
release-2.0                 fpv_top sign-off, PASS     0.686   0.000   0.057     0.0%      0     6.349   Release 2.0
release-2.0 flat            flat timing, PASS          0.554   0.000   0.057     -         -     6.349   Release 2.0
r12-rebuild                 lock and make gds at       -       -       -         -         -     6.349   Release 2.0
                            b48c252, sums equal
m95-eq-a                    fpv_chain mutant proof,    -       -       -         -         -     -       Mutant 95 of the top's control draw
                            no answer
m95-eq-b                    fpv_chain mutant proof,    -       -       -         -         -     -       Mutant 95 of the top's control draw
                            no answer
m95-eq-c                    fpv_chain mutant proof,    -       -       -         -         -     -       Mutant 95 of the top's control draw
                            no answer
m95-eq-fault                mutant proof fault, PASS   -       -       -         -         -     -       Mutant 95 of the top's control draw
m95-proof                   fpv_chain mutant proof,    -       -       -         -         -     -       Mutant 95 of the top's control draw
                            PASS
m95-proof-faults            mutant proof faults, FAIL  -       -       -         -         -     -       Mutant 95 of the top's control draw
shift-sdc-func              fpv_top resolved shift SDC -       -       -         -         -     6.349   The top's resolved shift constraints
shift-sdc-shift             fpv_top resolved shift SDC -       -       -         -         -     6.349   The top's resolved shift constraints
eco21-a                     fpv_chain metal-only ECO,  0.986   0.000   0.104     -         0     1.219   Release 2.1 metal-only ECO
                            flat FAIL (tie net)
eco21-b                     fpv_chain metal-only ECO   0.986   0.000   0.104     -         0     1.219   Release 2.1 metal-only ECO
eco21-bench-b               Release 2.0 RTL, F6 and F7 -       -       -         -         -     -       Release 2.1 metal-only ECO
                            cases FAIL as they must
eco21-bench-c               fault copy caught          -       -       -         -         -     -       Release 2.1 metal-only ECO
eco21-chain                 fpv_chain sign-off, PASS   1.021   0.000   0.104     -         0     1.219   Release 2.1 metal-only ECO
eco21-top                   fpv_top sign-off, PASS     0.686   0.000   0.057     -         0     6.349   Release 2.1 metal-only ECO
eco21-b flat                flat timing, PASS          0.548   0.000   0.057     -         -     6.349   Release 2.1 metal-only ECO
release-2.1                 fpv_chain sign-off, PASS   1.021   0.000   0.104     -         0     1.219   Release 2.1
release-2.1                 fpv_top sign-off, PASS     0.686   0.000   0.057     -         0     6.349   Release 2.1
release-2.1 flat            flat timing, PASS          0.548   0.000   0.057     -         -     6.349   Release 2.1
ci22                        CI, FAIL (eco_frozen)      -       -       -         -         -     6.349   Release 2.1
ci23                        CI, PASS                   -       -       -         -         -     6.349   Release 2.1
fold-3.0-files              RTL and bench, EQUAL       -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
fold-3.0-proof              RTL proofs, PASS           -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-base                    fpv_chain routed           0.104   -       -         -         -     1.219   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-base                    fpv_top global route       -1.032  -       -         2 edges   -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-chain-a                 fpv_chain global route     0.023   -       -         1 edge    -     1.219   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-chain-b                 fpv_chain routed, final    0.063   -       0.065     -         0     1.219   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
so-chain-30a                fpv_chain sign-off, FAIL   -       -       -         -         -     1.219   Release 3.0 speed grade: RTL
                            (bench, coverage)                                                            changes and placed trials
g30-top-a                   fpv_top clock tree, stop   -       -       -         -         -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-b                   fpv_top global route       0.233   -       -         1 edge    -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-c                   fpv_top global route       -       -       -         3 edges   -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-d                   fpv_top global route       -       -       -         2 edges   -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-e                   fpv_top routed, final      0.076   -       0.055     -         0     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-e flat              flat timing, FAIL (hold)   0.056   -       -0.051    -         -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-f flat              flat timing                -       -       0.002     -         -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
g30-top-g flat              flat timing, hold cells    -       -       0.055     -         -     6.349   Release 3.0 speed grade: RTL
                            over 2%                                                                      changes and placed trials
g30-top-h                   fpv_top routed, flat       0.055   0.000   0.055     2 edges   0     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
bench-top-30                bench at 6.25 ns, PASS     -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
func-chain-30               fpv_chain function, PASS   -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
func-top-30                 fpv_top function, PASS     -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
so-chain-30b                fpv_chain sign-off, FAIL   0.076   0.000   0.065     -         0     1.219   Release 3.0 speed grade: RTL
                            (record)                                                                     changes and placed trials
so-top-30a                  fpv_top sign-off, FAIL     0.076   0.000   0.055     -         0     6.349   Release 3.0 speed grade: RTL
                            (levels, record)                                                             changes and placed trials
flat-30                     flat timing, PASS          0.039   0.000   0.055     -         -     6.349   Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
bench128-30                 bench at 7.8125 ns, PASS   -       -       -         -         -     -       Release 3.0 speed grade: RTL
                                                                                                         changes and placed trials
so-chain-30-record          fpv_chain sign-off, PASS   0.076   0.000   0.065     -         0     1.219   Release 3.0 speed grade: RTL
                            (recording)                                                                  changes and placed trials
so-top-30-record            fpv_top sign-off, PASS     0.076   0.000   0.055     -         0     6.349   Release 3.0 speed grade: RTL
                            (recording)                                                                  changes and placed trials
ci30                        CI, FAIL (coverage build   -       -       -         -         -     6.349   Release 3.0
                            killed, memory)
release-3.0-a               fpv_top sign-off, ERROR    -       -       -         -         -     6.349   Release 3.0
                            (disk full)
release-3.0                 fpv_chain sign-off, PASS   0.076   0.000   0.065     -         0     1.219   Release 3.0
release-3.0                 fpv_top sign-off, PASS     0.076   0.000   0.055     -         0     6.349   Release 3.0
release-3.0 flat            flat timing, PASS          0.039   0.000   0.055     -         -     6.349   Release 3.0
ci31                        CI, PASS (29 steps,        -       -       -         -         -     6.349   Release 3.0
                            18 min)
eco31-a                     fpv_top ECO, proof FAIL    -       -       -         -         0     6.349   Release 3.1 functional ECO
                            (stale patched copies)
eco31-b                     fpv_top ECO, routed, GDS   0.660   -       0.350     -         0     6.349   Release 3.1 functional ECO
                            (through the two spares)
eco31-chain-a               fpv_chain sign-off,        0.076   0.000   0.065     -         0     1.219   Release 3.1 functional ECO
                            PARTIAL (layout groups)
eco31-top-a                 fpv_top sign-off, PARTIAL  0.076   0.000   0.055     -         0     6.349   Release 3.1 functional ECO
                            (layout groups)
eco31-chain-fn              fpv_chain sign-off,        -       -       -         -         -     1.219   Release 3.1 functional ECO
                            PARTIAL (function groups)
eco31-top-fn                fpv_top sign-off, PARTIAL  -       -       -         -         -     6.349   Release 3.1 functional ECO
                            (function groups)
ci32                        CI, PASS (42 steps,        -       -       -         -         -     6.349   Release 3.1 functional ECO
                            19 min)
release-3.1-a               fpv_top_eco3 sign-off,     0.076   0.000   0.055     -         0     6.349   Release 3.1
                            PASS (audit without the
                            hand-off netlists)
release-3.1                 fpv_chain_eco3 sign-off,   0.076   0.000   0.065     -         0     1.219   Release 3.1
                            PASS
release-3.1                 fpv_top_eco3 sign-off,     0.076   0.000   0.055     -         0     6.349   Release 3.1
                            PASS
release-3.1 flat            flat timing, PASS          0.039   0.000   0.055     -         -     6.349   Release 3.1
t40-a                       fpv_chain routed (eight    0.069   0.000   -         0.0%      0     1.219   Release 4.0 layout
                            threads), 62.17%
t40-b                       fpv_chain routed (eight    0.086   0.000   -         0.0%      0     1.219   Release 4.0 layout
                            threads), 62.01%
t40-c                       fpv_chain global route,    -       -       -         2 edges   -     1.219   Release 4.0 layout
                            stopped on overflow
t40-d                       fpv_chain routed (eight    0.057   0.000   0.100     3 edges   0     1.219   Release 4.0 layout
                            threads), 62.02%
t40-e                       fpv_chain routed (eight    0.051   0.000   0.099     0.0%      0     1.219   Release 4.0 layout
                            threads), 62.09%
t40-f                       fpv_chain routed (eight    0.059   0.000   0.098     0.0%      0     1.219   Release 4.0 layout
                            threads), 61.45%
l40                         fpv_chain routed, GDS,     0.060   0.000   0.095     0.0%      0     1.219   Release 4.0 layout
                            views, 62.08%
l40                         fpv_top routed, GDS        0.105   0.000   0.091     0.0%      0     6.349   Release 4.0 layout
pf40                        project faults, PASS       -       -       -         -         -     -       Release 4.0 function
                            (0 missed)
faults40                    bench faults, PASS (0      -       -       -         -         -     -       Release 4.0 function
                            missed)
tb40-d                      bench, every run PASS      -       -       -         -         -     -       Release 4.0 function
                            (team's simulator)
so40-chain-a                fpv_chain sign-off, FAIL   0.060   0.000   0.093     -         0     1.219   Release 4.0
                            (gatesim out of memory),
                            figures recorded
ci40                        CI, 38 steps PASS, two     -       -       -         -         -     6.349   Release 4.0
                            function steps stopped
so40-chain                  fpv_chain sign-off, PASS   0.060   0.000   0.093     -         0     1.219   Release 4.0
so40-top                    fpv_top sign-off, PASS     0.036   0.000   0.090     -         0     6.349   Release 4.0
l40 flat                    flat timing, PASS          0.010   0.000   0.040     -         -     6.349   Release 4.0
t41-a                       fpv_top routed, GDS (copy  0.108   0.000   0.062     7 edges   0     6.349   Release 4.1
                            of l41's build, tolerance
                            8)
t41-b                       fpv_top global route,      -       -       -         5 edges   -     6.349   Release 4.1
                            stopped on overflow
                            (Metal2 at 0.05)
l41                         fpv_chain routed, GDS,     0.066   0.000   0.099     0.0%      0     1.219   Release 4.1
                            views, 62.26%
l41                         fpv_top routed, GDS        0.108   0.000   0.062     7 edges   0     6.349   Release 4.1
rec41-chain                 fpv_chain sign-off,        0.071   0.000   0.099     -         0     1.219   Release 4.1
                            PARTIAL (no function
                            checks), figures recorded
rec41-top                   fpv_top sign-off, FAIL     0.108   0.000   0.062     -         0     6.349   Release 4.1
                            (goals without bench
                            figures), figures recorded
fn41-chain                  fpv_chain bench, FAIL (one -       -       -         -         -     -       Release 4.1
                            sign_flow case in
                            Verilator)
faults41                    bench faults, 1 missed     -       -       -         -         -     -       Release 4.1
                            (listed)
so41                        fpv_chain sign-off, PASS   0.071   0.000   0.099     -         0     1.219   Release 4.1
so41                        fpv_top sign-off, PASS     0.108   0.000   0.062     -         0     6.349   Release 4.1
so41 flat                   flat timing, FAIL          -0.031  -0.058  0.062     -         -     6.349   Release 4.1
p44-joint                   flat timing probes on      0.070   -       -         -         -     6.349   Release 4.1.1
                            so41's layouts
t44-a                       fpv_chain global route,    -6.988  -       -         -         -     1.219   Release 4.1.1
                            stopped (shift setup -6.99
                            ns)
t44-c                       fpv_chain placement,       -0.917  -171.3  -0.636    not run   -     1.219   Release 4.1.1
                            60.01%
t44-d                       fpv_chain placement,       -0.702  -9.927  -0.503    not run   -     1.219   Release 4.1.1
                            60.25%
t44-e                       fpv_chain routed, GDS,     0.055   0.000   0.103     1 edge    0     1.219   Release 4.1.1
                            59.79% placed, 61.81%
t44-f                       fpv_chain routed, GDS,     0.077   0.000   0.099     0.0%      0     1.219   Release 4.1.1
                            59.71% placed, 61.79%
t44-f1                      fpv_chain routed, GDS,     0.069   0.000   0.103     0.0%      0     1.219   Release 4.1.1
                            views, 59.71% placed,
                            61.82%
t44-f1                      fpv_top routed, GDS        0.140   0.000   0.084     2 edges   0     6.349   Release 4.1.1
t44-f1 flat                 flat timing, PASS          0.036   0.000   0.084     -         -     6.349   Release 4.1.1
rec44-chain                 fpv_chain sign-off,        0.071   0.000   0.103     -         0     1.219   Release 4.1.1
                            PARTIAL (no function
                            checks), figures recorded
rec44-top                   fpv_top sign-off, FAIL     0.143   0.000   0.084     -         8192  6.349   Release 4.1.1
                            (partition not yet signed
                            off, goals without bench
                            figures), figures recorded
rec44-top-power             fpv_top power, recorded    -       -       -         -         -     6.349   Release 4.1.1
early44                     early sign-off of both     -       -       -         -         -     -       Release 4.1.1
                            placed DEFs, PARTIAL (3
                            passed each)
so44                        fpv_chain sign-off, PASS   0.071   0.000   0.103     -         0     1.219   Release 4.1.1
so44                        fpv_top sign-off, PASS     0.143   0.000   0.084     -         0     6.349   Release 4.1.1
so44 flat                   flat timing, PASS          0.036   0.000   0.084     -         -     6.349   Release 4.1.1
ci44                        CI, 38 steps PASS          -       -       -         -         -     6.349   Release 4.1.1
=========================== ========================== ======= ======= ========= ========= ===== ======= ===================================

The rows of the Release 1.1 outline give the global route's overflow as a count of gcell edges
over the adjusted capacity, since every such route had free tracks on each of them; 0.0% means no
edge over. Runs that stopped at global routing give their placed setup slack.

The trial syntheses are timed by no layout. Their counts decided the window length, 104 taps,
and stand in their record. The record of the sign-off of ``chain-route-a`` gives its timing and
its placement, macro, grid, routing and antenna checks, and no DRC count. The top's
sign-off runs read each partition through its timing view, so their slack is an estimate, and
the flat rows time the same layouts with the partitions' own netlists and parasitics.

The rows of Release 2.0 give a dash also for a figure that the run's record does not give. The
layout rows of ``corr-a`` to ``corr-c`` give the ECO stage's slack, which the correlation compares
with sign-off's, and the edge counts of the top's route stage are those over the adjusted capacity
that the stage stopped on or was let through with. Sign-off rows marked PARTIAL ran only the groups that their record
names.

The rows of Release 3.0 are timed at the 6.25 ns core period. A layout row gives the slack of the
last stage that the run timed, placement, clock tree or routing, except the top of ``g30-base``,
which gives its placed slack, and its overflow counts edges over the adjusted capacity. The rows
``g30-top-f flat`` and ``g30-top-g flat`` give only the flat hold, the one figure that their
margin was meant to move.

The layout row of ``eco31-b`` gives the slack of the paths through the ECO's two spare cells, the
only paths that it changed, at the slow corner for setup and the fast corner for hold.

Every record in this folder but one is named in the table: Trial synthesis and the window length,
Partition outline, Top routability, Partition routing, Top routing, Hold budgets at the partition
pins, Frozen RTL to GDS and sign-off, Closure on the frozen RTL, Top mutants, Top timing model
against the layout, Release 1.0, Timing models of both levels, Merged GDS cells, Release 1.0.1,
Release 1.1 outline, Release 1.1, Release 1.2 functional ECO, Release 1.2, Release 1.2 fixes
folded into the RTL, Flow parasitics against sign-off, Shift-mode timing models, Spare cells of
Release 2.0, Release 2.0 layout, Release 2.0 function, Release 2.0, Mutant 95 of the top's control draw,
The top's resolved shift constraints, Release 2.1 metal-only ECO, Release 2.1, Release 3.0 speed grade: RTL changes
and placed trials, Release 3.0, Release 3.1 functional ECO, Release 3.1, Release 4.0 function, Release 4.0 layout, Release 4.0 and Release 4.1. The record Power at the workload reads
the sign-off output of ``release-1.0.1`` and made no run, so it has no row.

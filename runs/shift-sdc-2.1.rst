The top's resolved shift constraints
=====================================

The resolved constraints of each level are written by the open timer from the final layout, one
file per mode and corner (``views/fpv_top_shift_CORNER.sdc`` at the top). At the top that session
reads the partition through its functional timing model in both modes, where the top's shift
sign-off and its shift model read the partition's shift model. This run resolved the top's shift
constraints of Release 2.0 a second time with the partition's shift model in place of the
functional one, and compared the files.

Runs
----

Both runs read Release 2.0's top layout, extracted wires and partition views from its complete
build, unchanged, and wrote into a scratch folder of this build. Run ``shift-sdc-func`` is the
flow's own session. Run ``shift-sdc-shift`` is the same session with a partition folder in which
``fpv_chain_CORNER.lib`` is a link to ``fpv_chain_shift_CORNER.lib``, so that the script of
``flow/`` runs unchanged and reads the shift model::

  LEVEL=fpv_top LEVEL_BUILD=<top folder> KIT_DIR=build/kit THREADS=1 \
    SDC=constraints/fpv_top.func.sdc SHIFT_SDC=constraints/fpv_top.shift.sdc \
    PARTITION_BUILD=<func or shift partition folder> MODE=shift CORNER=<slow, typ or fast> \
    openroad -exit -no_init flow/common/resolved_sdc.tcl

Each of the six sessions ended with exit 0 in about 4 s.

Result
------

The six files are byte-equal, 1,092 lines each with SHA-256 ``99e99a9d7639…``, and equal to
Release 2.0's own three files. No line or value changes at any corner. The file does not change
from corner to corner either. It holds the top's clocks, uncertainties, derates, transition limit,
case values, port delays, drive, load and the bridge and reset exceptions, each against top-level
ports and clocks only. None of them names a partition pin or takes a value from a timing model,
so the model that the session reads cannot reach the file.

=======  ============================  ============================  ============
Corner   Functional model, lines and   Shift model, lines and        Lines that
         SHA-256                       SHA-256                       differ
=======  ============================  ============================  ============
slow     1,092, ``99e99a9d7639``       1,092, ``99e99a9d7639``       0
typ      1,092, ``99e99a9d7639``       1,092, ``99e99a9d7639``       0
fast     1,092, ``99e99a9d7639``       1,092, ``99e99a9d7639``       0
=======  ============================  ============================  ============

The session's own timing does differ. To show that each run really read its model, the same
session was followed by a few timing reports (``report_worst_slack`` and ``report_checks
-through [get_pins u_chain*/scan_in*]``, minimum and maximum). With the functional model the 24
``scan_in`` pins of the four partitions have no check ("No paths found"), because that model holds
them at 0. With the shift model every corner gives setup and hold at those pins (slack in ns):

=======  ===========================  ===========================  ===================
Corner   Setup, clk_core / clk_rx     Hold, clk_core / clk_rx      Worst of the design,
                                                                   setup / hold
=======  ===========================  ===========================  ===================
slow     25.3156 / 27.6096            1.9550 / 0.9090              4.3227 / 0.2822
typ      27.1021 / 28.4906            1.1437 / 0.5147              4.9662 / 0.1567
fast     28.0742 / 28.9732            0.7098 / 0.2993              5.3097 / 0.0570
=======  ===========================  ===========================  ===================

The worst slack of the design is the same with either model, because the worst shift paths lie
in the top's own logic. These checks are not part of the resolved file. They are timed by the
top's shift sign-off and the top's shift model, which already read the partition's shift model.

Hand-off
--------

The hand-off does not need the shift model in this step, because the file it writes is the same
with either model. No variant step was written, and the flow's rules for
``fpv_top_shift_%.sdc`` can stay as they are for Release 2.1. Their prerequisite on
``fpv_chain_%.lib`` is then the functional model, which is what the session reads.

Not checked
-----------

Only the top's shift files were resolved again. The partition's shift files read no partition
model, and the top's functional files read the functional model, as they should. The resolved
files were compared as text, and no sign-off run was made on them.

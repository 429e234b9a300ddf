# Top level sign-off, functional ECO of Release 3.0 (Release 3.1)
include = "signoff/fpv_top.limits.toml"
design = "$design"

[files]
synth = "build/eco/fpv_top/synth/fpv_top.v"
def = "build/eco/fpv_top/final.def"
gds = "build/eco/fpv_top/final.gds"

# The ECO starts from Release 3.0's routed top, rebuilt with its recorded DEF sum, and rewires the
# APB bridge's resets with two spare cells where they stand. The start is that layout as a database
# of the open tools, because its final DEF is the file that the ECO rewrites.
[frozen]
start = "build/fpv_top/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "functional ECO of Release 3.0's top on its spare cells"

# No cell is moved. Cells added and nets rerouted stay under 1% of the top's 18,570 cells and
# 18,018 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 185

[[goal]]
figure = "nets_rerouted"
max = 180

# Restricted cell views, derived by scripts/setup_kit.py
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Shift corners: the same cells and extraction, with the partition's shift view
[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpv_top.func.sdc"]
vars = { core_period = "$core_period" }
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/fpv_top.shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

# Sign buffers, tables, result log and the CIR banks inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Receive chain partition, placed four times
[[macro]]
name = "fpv_chain"
lef = "build/eco/fpv_chain/views/fpv_chain.lef"
gds = "build/eco/fpv_chain/final.gds"
lib = { slow_1p08V_125C = "build/eco/fpv_chain/views/fpv_chain_slow_1p08V_125C.lib", typ_1p20V_25C = "build/eco/fpv_chain/views/fpv_chain_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/eco/fpv_chain/views/fpv_chain_fast_1p32V_m40C.lib", shift_slow_1p08V_125C = "build/eco/fpv_chain/views/fpv_chain_shift_slow_1p08V_125C.lib", shift_typ_1p20V_25C = "build/eco/fpv_chain/views/fpv_chain_shift_typ_1p20V_25C.lib", shift_fast_1p32V_m40C = "build/eco/fpv_chain/views/fpv_chain_shift_fast_1p32V_m40C.lib" }

# APB bridge crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_apb_bridge.u_core.ack_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_bridge.u_core.rsp_rdata", "u_apb_bridge.u_core.rsp_err"]
reason = "request and answer words, held until the other side has taken them behind its synchronized toggle"

# Resets
# The partition's model carries no check on its reset pins, so the resets that enter the
# partitions cross no clock here. Each partition releases them through its own synchronizers,
# which its own sign-off checks.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, released through the top's reset synchronizers of each clock"

# rst_rx_n reaches only the partitions, so it has no entry here
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; the RTL ties scan_out low"

# Power at the functional typical corner, since the shift corners take the same roles
[power]
mode = "func"
corner = "typ_1p20V_25C"

# Die goal of the next outline
[[goal]]
figure = "die_area_um2"
max = 6350000

# The 160 MHz grade: the core clock's period, which the limits allow up to 7.8125 ns
[[goal]]
figure = "period_clk_core_ns"
max = 6.25

# The design file and the core clock's period, which the 128 MHz grade's power run replaces
[vars]
design = "designs/fpv_top_eco3.json"
core_period = "6.25"

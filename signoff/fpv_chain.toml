# Chain partition sign-off
include = "signoff/fpv_chain.limits.toml"
design = "$design"

[files]
synth = "build/fpv_chain/synth/fpv_chain.v"
def = "build/fpv_chain/final.def"
gds = "build/fpv_chain/final.gds"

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpv_chain.func.sdc"]
vars = { core_period = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/fpv_chain.shift.sdc"]

# CIR banks
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets, cut from the top's and derived in the partition's functional constraints
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["sq_*", "rb_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sample FIFO crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_*"]
reason = "FIFO words and their flags, read only below the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the synchronizers of the clocks that it clears. rst_core_n asserts at once on the core logic and, with rst_rx_n, on the sample FIFO's write side. rst_rx_n reaches clk_core only through the data pin of a two-flop synchronizer, so that the FIFO's read side is cleared at a clk_core edge and no core register that the sample reset keeps sees its assertion between edges (make reset-assertion)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; the RTL ties scan_out low"

# The 160 MHz grade: the core clock's period, which the limits allow up to 7.8125 ns
[[goal]]
figure = "period_clk_core_ns"
max = 6.25

# The design file and the core clock's period, which the 128 MHz grade's power run replaces
[vars]
design = "designs/fpv_chain.json"
core_period = "6.25"

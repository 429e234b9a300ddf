tests/unit/top/tb_apb_path.sv
rtl/top/fpv_apb_slave.v
rtl/top/fpv_apb_bridge.v
rtl/top/fpv_apb_core.v
rtl/top/fpv_regs.v
rtl/common/fpv_reset_sync.v
rtl/common/fpv_sync_bit.v

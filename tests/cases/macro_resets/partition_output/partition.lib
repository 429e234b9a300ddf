library (fpv_chain_slow_1p08V_125C) {
  time_unit : "1ns";
  type ("rpt_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  cell ("fpv_chain") {
    pin ("clk_core") {
      direction : input;
      clock : true;
    }
    pin ("rst_core_n") {
      direction : input;
    }
    pin ("rpt_valid") {
      direction : output;
    }
    bus ("rpt_data") {
      bus_type : "rpt_data";
      direction : output;
    }
  }
}

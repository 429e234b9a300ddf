# Clocks without a clock-path slew limit

create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_rx -period 8.012 [get_ports clk_rx]
create_clock -name clk_apb -period 31.25 [get_ports clk_apb]

# 60 ps is far below the launch register's clock-to-output and six inverters
create_clock -name clk_core -period 60 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports d]
set_output_delay 0 -clock clk_core [get_ports q]

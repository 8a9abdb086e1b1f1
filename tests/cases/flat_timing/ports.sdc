# The register paths meet 1 ns easily, but q is left 10 ps after the capture register's clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay 30 -clock clk_core [get_ports d]
set_output_delay 990 -clock clk_core [get_ports q]

# outputs without delays and a port that does not exist
create_clock -name core_clk -period 1017.25 [get_pins u_pll/CLKOUT]
set_input_delay -clock core_clk 460 [get_ports desc_bogus*]

# Small clocked layout constraints

create_clock -name core_clk -period 943 [get_ports core_clk]
set_input_delay 377 -clock core_clk [get_ports {data_in gate_enable}]
set_output_delay 377 -clock core_clk [get_ports {data_out sram_out[*]}]

# Small layout with budgets on a variable

# Clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# Port budgets
# The inputs are named through a variable, which a reader of the text cannot resolve to ports.
set inputs [get_ports {data_in gate_enable}]
set_input_delay 377 -clock core_clk -max $inputs
set_input_delay 0 -clock core_clk -min $inputs
set_output_delay 377 -clock core_clk -max [get_ports {data_out}]
set_output_delay 0 -clock core_clk -min [get_ports {data_out}]

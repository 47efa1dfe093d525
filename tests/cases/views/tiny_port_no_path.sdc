# Small layout with a dead budget

# Clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# Port budgets
set_input_delay 377 -clock core_clk -max [get_ports {data_in gate_enable}]
set_input_delay 0 -clock core_clk -min [get_ports {data_in gate_enable}]
set_output_delay 377 -clock core_clk -max [get_ports {data_out}]
set_output_delay 0 -clock core_clk -min [get_ports {data_out}]

# Cut gate_enable
# gate_enable keeps its budget while every path from it is false, so the port slack table has nothing to give for it.
set_false_path -from [get_ports gate_enable]

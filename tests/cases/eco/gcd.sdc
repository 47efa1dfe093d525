# gcd test clock

create_clock -name core_clock -period 1000 [get_ports clk]
set_clock_uncertainty -hold 25 [get_clocks core_clock]

set_input_delay -max 80 -clock core_clock [all_inputs -no_clocks]
set_input_delay -min 0 -clock core_clock [all_inputs -no_clocks]
set_output_delay -max 80 -clock core_clock [all_outputs]
set_output_delay -min 0 -clock core_clock [all_outputs]

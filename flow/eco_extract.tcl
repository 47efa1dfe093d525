# Routed parasitics for the ECO

# Check the input
set input_odb $::env(MDE_ECO_INPUT)/5_route.odb
foreach path [list $input_odb $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "ECO input $path is missing"
  }
}

# Extract the routed wires
read_db $input_odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_input.spef

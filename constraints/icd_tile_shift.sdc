# icd_tile, scan shift mode (times in ps, capacitances in fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held high while shifting, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# As in functional mode: a buffer of the top drives every input, and each output drives
# about 10 fF.
set core_inputs [get_ports {ctl_rst ctl_adv cr_data[*] cr_first cr_last cr_pad lt_we lt_addr[*] lt_data[*]}]
set llr_outputs [get_ports {llr_data[*] llr_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The outside gets 6 ns on both sides, so the tile keeps 4 ns from pin to register and
# from register to pin. A chain from one tile's scan_out to the next tile's scan_in then
# leaves 2 ns for the top's wiring, and so does a chain from the top's scan_in port,
# whose own budget is 4 ns, into a tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Core pipeline and level-table broadcast
set_input_delay {*}$outside -max 6000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# LLR outputs
# The output registers still launch on every shift clock.
set_output_delay {*}$outside -max 6000 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

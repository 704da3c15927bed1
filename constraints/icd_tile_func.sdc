# icd_tile, functional mode (times in ps, capacitances in fF)

# clk_core
# The speed grade gives clk_core's period in CLK_CORE_PERIOD; 900 MHz by default.
set core_period 1111
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan enable is held low in functional mode, so the scan multiplexers pass D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# A buffer of the top drives every input, the clock pin included: a repeater of the
# channel wiring or a leaf of the top's tree. Every output drives about 50 um of channel
# wire and the next repeater's input, about 10 fF.
set core_inputs [get_ports {ctl_rst ctl_adv cr_data[*] cr_first cr_last cr_pad lt_we lt_addr[*] lt_data[*]}]
set llr_outputs [get_ports {llr_data[*] llr_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The top's wiring between its registers and the tile's pins takes 60 % of the period
# on both sides, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set top_share [expr {(6 * $core_period + 9) / 10}]

# Core pipeline and level-table broadcast
set_input_delay {*}$outside -max $top_share $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# LLR outputs
set_output_delay {*}$outside -max $top_share $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# Scan chains
# The chains begin and end on functional registers, so their pins keep the functional
# budget.
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

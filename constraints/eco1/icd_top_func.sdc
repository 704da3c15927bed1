# icd_top functional mode (ps, fF), with ECO 1

# Clocks
# The speed grade gives clk_core's period in CLK_CORE_PERIOD; 900 MHz by default.
set core_period 1111
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift is off in this mode, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sr_ready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 8 [get_ports {llr_valid llr_data[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Soft reads (clk_core)
set soft_read_in [get_ports {sr_valid sr_data[*]}]
set_input_delay {*}$core_edge -max 440 $soft_read_in
set_input_delay {*}$core_edge -min 0 $soft_read_in
set_output_delay {*}$core_edge -max 440 [get_ports sr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports sr_ready]

# LLRs (clk_core)
set_input_delay {*}$core_edge -max 550 [get_ports llr_ready]
set_input_delay {*}$core_edge -min 0 [get_ports llr_ready]
set llr_out [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_edge -max 550 $llr_out
set_output_delay {*}$core_edge -min 0 $llr_out

# Register port (clk_cfg)
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_edge -max 1500 $register_in
set_input_delay {*}$cfg_edge -min 0 $register_in
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -max 1500 $register_out
set_output_delay {*}$cfg_edge -min 0 $register_out

# Test ports
# Chains 0 to 206 shift on clk_core and chain 207 on clk_cfg. The core chains' ports
# keep 40 % of the period outside.
set cfg_chain 207
set scan_share [expr {(4 * $core_period + 9) / 10}]
set core_scan_in [list [get_ports scan_en]]
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $scan_share $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_share $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$cfg_edge -max 1600 [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_edge -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_edge -max 1600 [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_edge -min 0 [get_ports "scan_out\[$cfg_chain\]"]

# Resets
# Each reset pin is asynchronous. It enters its domain through a two-flop synchroniser, behind which
# every flop resets synchronously, and it clears its domain's up flag (u_reset.core_up, u_reset.cfg_up)
# directly. Its paths keep only a bound on their length, counted from the pin, which bounds recovery
# at the up flags too, and no hold or removal check. At the synchroniser the second stage resolves a
# late sample. At an up flag, after a reset that its synchroniser samples, the clear is released while
# D is still 0, because the domain stays in reset for at least two more edges, so a release close to
# an edge leaves the flag at 0 either way. After a low pulse too short to be sampled, D is 1, and a
# release close to an edge can only keep the flag low for one more cycle or not, as a slightly longer
# or shorter pulse would. The flag reaches the other domain only through a two-flop synchroniser.
# The delay of 0 at the pin, with no reference pin, starts the count at the pin itself.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Crossings between clk_core and clk_cfg
# The clocks are asynchronous. Requests and acknowledges pass two-flop synchronisers, and the address
# and data they qualify are held stable meanwhile, so every crossing path keeps a bound of one
# clk_core period on its length and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# icd_top scan shift mode (ps, fF), with ECO 1

# Clocks
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Every scan mux passes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sr_ready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 8 [get_ports {llr_valid llr_data[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Core ports and scan chains 0 to 206 (clk_core)
set cfg_chain 207
set core_in [get_ports {sr_valid sr_data[*] llr_ready scan_en}]
set core_out [get_ports {sr_ready llr_valid llr_data[*]}]
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Register port and scan chain 207 (clk_cfg)
set cfg_in [get_ports [list cfg_req cfg_we cfg_addr[*] cfg_wdata[*] "scan_in\[$cfg_chain\]"]]
set cfg_out [get_ports [list cfg_ack cfg_rdata[*] "scan_out\[$cfg_chain\]"]]
set_input_delay {*}$cfg_edge -max 4000 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 4000 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# Resets
# The bound on resets and crossings is the functional clk_core period, which the speed
# grade gives in CLK_CORE_PERIOD; 900 MHz by default.
set core_period 1111
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
}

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
# The clocks stay asynchronous in this mode and no chain crosses between them. Functional crossing
# paths keep the same bound of one clk_core period as in functional mode and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

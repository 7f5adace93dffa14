# Luganville-DPD functional mode, times in ps and loads in fF

# Clock
set period 813.8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# The layout flow sets SCAN_FREE, so that repair also sees the shift paths
# and fixes hold on them before sign-off reads each mode on its own.
if {![info exists ::env(SCAN_FREE)] || !$::env(SCAN_FREE)} {
  # Shift is the other mode, so scan_en is held low here.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples and packets from the crest-factor block
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max 330 $samples
set_input_delay {*}$outside -min 0 $samples

# Observation receiver
set observation [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$outside -max 370 $observation
set_input_delay {*}$outside -min 0 $observation

# Status
set_input_delay {*}$outside -max 330 [get_ports sts_ready]
set_input_delay {*}$outside -min 0 [get_ports sts_ready]
set status [get_ports {sts_valid sts_data[*]}]
set_output_delay {*}$outside -max 330 $status
set_output_delay {*}$outside -min 0 $status

# Branch outputs and TX-enable to the DAC interface blocks
set branches [get_ports {main_valid main_i[*] main_q[*] peak_valid peak_i[*] peak_q[*] tx_en}]
set_output_delay {*}$outside -max 410 $branches
set_output_delay {*}$outside -min 0 $branches

# Scan ports, a fifth of the period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.2 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.2 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n has no fixed phase and feeds only the first stage of its
# synchronizer. It gets an input delay like the scan ports, so that its path
# is timed at all, and one period bounds its wire.
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer settles whatever the phase, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

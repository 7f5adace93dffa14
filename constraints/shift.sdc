# Luganville-DPD scan shift mode, times in ps and loads in fF

# Clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Every data port, a fifth of the period
set inputs [get_ports {smp_valid smp_i[*] smp_q[*] obs_valid obs_i[*] obs_q[*] sts_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.2 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max [expr {0.2 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n has no fixed phase and feeds only the first stage of its
# synchronizer. It gets an input delay like the scan ports, so that its path
# is timed at all, and one period bounds its wire.
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer settles whatever the phase, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

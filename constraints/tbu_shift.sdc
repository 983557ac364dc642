# Top constraints, scan shift mode

# Shift clock on the core clock port, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift clock on the APB clock port, 100 MHz, asynchronous to the core clock port
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan enable on: shift mode
set_case_analysis 1 [get_ports scan_en]
# Hold the test reset bypass on: shift mode
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan ports: the last chain holds the pclk flops, all others the clk flops
set pclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs [get_ports -filter "direction == input" {prim_* replay* m_axi_* scan_en test_mode}]
set core_outputs [get_ports -filter "direction == output" {prim_* replay* m_axi_*}]
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

# Ports of the core domain, 20% of the period each way
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB port and the pclk scan chain, 20% of the period each way against pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
lappend apb_inputs [get_ports "scan_in\[$pclk_chain\]"]
lappend apb_outputs [get_ports "scan_out\[$pclk_chain\]"]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets: each is timed from its own domain's clock, so that the bounds below apply
set core_resets [get_ports {rst_n por_n}]
set apb_reset [get_ports presetn]
set_input_delay {*}$core_outside 0 $core_resets
set_input_delay {*}$apb_outside 0 $apb_reset

# Bound the core resets to 20% of the period: they are asynchronous to the shift clock
set_max_delay -ignore_clock_latency 2000 -from $core_resets
# Check no hold on the core resets: asynchronous inputs
set_false_path -hold -from $core_resets

# Bound the APB reset to 20% of the period: it is asynchronous to the shift clock
set_max_delay -ignore_clock_latency 2000 -from $apb_reset
# Check no hold on the APB reset: asynchronous input
set_false_path -hold -from $apb_reset

# Clock crossings
# Bound core-to-APB paths to one period: the shift clocks on the two ports are asynchronous
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# Check no hold from clk to pclk: the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound APB-to-core paths to one period: the shift clocks on the two ports are asynchronous
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# Check no hold from pclk to clk: the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Top constraints, functional mode

# Core clock, 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz, asynchronous to the core clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan enable off: functional mode
set_case_analysis 0 [get_ports scan_en]
# Hold the test reset bypass off: functional mode
set_case_analysis 0 [get_ports test_mode]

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

# Primitive port, 360 ps each way
set prim_inputs [get_ports -filter "direction == input" prim_*]
set prim_outputs [get_ports -filter "direction == output" prim_*]
set_input_delay {*}$core_outside -max 360 $prim_inputs
set_input_delay {*}$core_outside -min 0 $prim_inputs
set_output_delay {*}$core_outside -max 360 $prim_outputs
set_output_delay {*}$core_outside -min 0 $prim_outputs

# Replay ports, 410 ps each way
set replay_inputs [get_ports -filter "direction == input" replay*]
set replay_outputs [get_ports -filter "direction == output" replay*]
set_input_delay {*}$core_outside -max 410 $replay_inputs
set_input_delay {*}$core_outside -min 0 $replay_inputs
set_output_delay {*}$core_outside -max 410 $replay_outputs
set_output_delay {*}$core_outside -min 0 $replay_outputs

# AXI manager port, 500 ps each way
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 500 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 500 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# APB port, 5 ns each way against pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The discard flag of the broadcast record into every slice, bc_data[289].
# The base slice does not read it, so its timing view has no check at that
# pin, and the other broadcast bits are timed by that view alone. Stepping B's
# slice reads the flag beside bit 288, and its top is the base top changed in
# metal alone, where no cell may be sized. So the base top times the flag at
# every slice pin against the slice's own input budget: the slice takes its
# inputs 364 ps after the mean clock arrival at its registers, to which the
# top's clock balance brings the mean arrival at the top's registers, and
# leaves the remaining 545 ps of the period to its own logic.
set slice_flag_pins [get_pins -of_objects [get_cells -filter "ref_name == tbu_slice" *] -filter "name == bc_data\[289\]"]
set_output_delay {*}$core_outside -max 545 $slice_flag_pins
set_output_delay {*}$core_outside -min 0 $slice_flag_pins

# Scan ports: the last chain holds the pclk flops, all others the clk flops
set pclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_input [get_ports "scan_in\[$pclk_chain\]"]
set apb_scan_output [get_ports "scan_out\[$pclk_chain\]"]

# Scan ports of clk, 40% of the period each way
set_input_delay {*}$core_outside -max 364 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 364 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Time no setup from the scan inputs: with scan_en at 0 every scan flop takes D, so their data reach no register in this mode
set_false_path -setup -from [get_ports {scan_in[*]}]
# Time no setup to the scan outputs: they carry the chains' data in shift mode only
set_false_path -setup -to [get_ports {scan_out[*]}]

# Scan ports of pclk, 5 ns each way as the APB port
set_input_delay {*}$apb_outside -max 5000 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 5000 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# Resets: each is timed from its own domain's clock, so that the bounds below apply
set core_resets [get_ports {rst_n por_n}]
set apb_reset [get_ports presetn]
set_input_delay {*}$core_outside 0 $core_resets
set_input_delay {*}$apb_outside 0 $apb_reset

# Bound the core resets to one core period: they are asynchronous and enter through synchronizers
set_max_delay -ignore_clock_latency 909 -from $core_resets
# Check no hold on the core resets: asynchronous inputs
set_false_path -hold -from $core_resets

# Bound the APB reset to one core period: it is asynchronous and enters both domains through synchronizers
set_max_delay -ignore_clock_latency 909 -from $apb_reset
# Check no hold on the APB reset: asynchronous input
set_false_path -hold -from $apb_reset

# Clock crossings
# Bound core-to-APB paths to one core period: status and done events cross through synchronizers
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
# Check no hold from clk to pclk: the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound APB-to-core paths to one core period: commands cross through a synchronizer, and configuration is held stable until the synchronized command captures it
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
# Check no hold from pclk to clk: the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

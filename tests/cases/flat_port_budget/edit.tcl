# Flat timing fault: an AXI input budget over the specification's

# Give the AXI read-data inputs 520 ps of the period outside the unit instead of 500 ps
set_input_delay {*}[at_mean_arrival clk] -max 520 [get_ports m_axi_rdata*]
puts "AXI read-data inputs set to 520 ps outside the unit"

# Top power grid

# Connect the supply pins of every cell and slice
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channel grid: M1 followpins and M2 rails, M5 and M6 straps, and
# M7 straps over the whole die; supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps at the widest width the layer allows, every 5.4 um: at 10.8 um the
# top's static drop was 1.26% against its 1.0%
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6-M7 cuts 80 nm apart (48 nm between cuts): the default arrays
# stand 34 nm apart and break the deck's 45 nm V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Slice grid: the M7 straps join each slice's M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tbu_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

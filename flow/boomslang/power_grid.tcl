# Top level power grid

source flow/load.tcl

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the spine and the south band, straps over the whole die, pins on M9
# The rails join the M7 straps by stacked vias, so that the spine keeps M4 and
# M6 for its east-west signals. From V6 up the deck wants wider cut spacing
# than the default arrays give.
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 {*}$strap_m7
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions, joined from the M7 straps to their M6 pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# Check that every supply pin reaches the grid
check_supplies

save_stage

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the partition's supply pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the stock pitch feeds the data macros' M4 bars, which keeps the
# slice's static drop inside its 0.8% share (0.96% at 5.4 um, 0.57% at 2.7 um)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: the core's M5 straps cross the macros' M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The tag SRAM's current reaches the core straps along its thin M4 bars, up to
# 1.4 um of them, which dropped 0.85% there against the slice's 0.8% share. It
# gets M5 straps of its own at a third of the core pitch.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

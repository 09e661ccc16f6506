add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells as in the lane, then the supply mesh on M7 to M9 with the
# bumps on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry only supply: at a 5.4 um pitch a 16 um bump pad covers
# three straps of its rail, and the SRAMs' current spreads over more of them
# (at 21.6 um the drop at an SRAM was 41 mV, mostly in M9 and M8)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins meet the M7 straps that pass over them
define_pdn_grid -name lanes -macro -cells xtc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams: each draws its 6 mW through a column 8.4 um wide, so M5 and M7
# straps stand denser over it than in the core, joined to the core's M6
# straps; M6 keeps the core's pitch, since the buses cross the SRAM band on
# M6 (denser M6 there overflowed global routing, top-5)
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}

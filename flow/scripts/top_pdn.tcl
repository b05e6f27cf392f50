# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and M6 and M7 straps over the whole die with pins on M7.
# M6 runs parallel to the rails, so M5 straps between the macros join them.
# The straps of each rail stand 2.7 um apart on M6 and M7: at 5.4 and 10.8 um
# the middle of the die, with the SRAMs' 42 mW, dropped 8% (run 11), and the
# rows in the channel under the snapshot banks saw no M6 strap of VDD.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 vias stand closer than the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: their M5 supply straps are reached from the M6 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cre_chan -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: wide M5 straps across their M4 supply pins, joined to M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.408 -spacing 0.072 -pitch 2.976 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

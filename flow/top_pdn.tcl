# Top power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails with M5 and M6 straps feed the port column and the east strip. M7
# crosses the partitions, and M8 and M9 carry the supply down from the bumps.
# The vias above M6 get a cut pitch, because pdngen's default arrays break
# the deck's cut spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
# The drop analysis feeds each partition's current into its M6 pins at one
# column, so narrow M7 straps stand every 2.7 um to keep the M6 run to them
# short. A pair blocks about 26 of every 84 M7 tracks, where the 0.544 um
# straps every 5.4 um that they replace blocked 21.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
# M8 and M9 carry power alone, so their straps are 1.7 um wide, 1.0 um apart
# as the deck asks beside straps over 1 um wide. The VSS bumps stand about
# 20 um from the partitions' centre column and the VDD bumps about 3 um, so
# M8 has two VSS straps for each VDD strap.
add_pdn_stripe -grid core -layer M8 -nets {VSS VSS VDD} -width 1.7 -spacing 1.0 -pitch 8.1 -offset 3.3
# At a 5.4 um pitch each 16 um bump pad covers three M9 straps of its rail.
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 3.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Join their M6 supply pins from the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcc_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

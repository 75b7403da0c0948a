source $::env(PROJECT_DIR)/flow/scripts/load.tcl

load_database 2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# An M8 and M9 mesh carries the supply from the bumps (about 40 um apart) across the die,
# its VSS and VDD strap pairs 10 um apart: fed from 16 um pads on a 40 um array, the top's
# drop at SS was 4.49% of 0.63 V with the pairs 20 um apart and 2.34% at 10 um, with the
# top's 2.5% (scripts/top_grid_probe.tcl, runs/27).
# The bands and channels get rails and M5 to M7 straps for the top's own cells. Vias above
# M6 take a wider cut pitch, since pdngen's default arrays break the via spacing rules.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps. M7 straps over the partition land on
# them and rise to the M8 mesh, at four times the density of the top's own M7 (2.7 um
# pitch): the analyzer joins a partition to each of its straps at one contact in the
# middle, whose current reaches the top's M7 through the nearest vias. At 10.8 um the top's
# drop at SS was 17.8 mV on VDD and at 5.4 um 14.2 mV (runs/26); fed from bumps with the
# mesh above at 10 um, 2.34% of 0.63 V at 5.4 um and 1.90% at 2.7 um (runs/27).
define_pdn_grid -name partitions -macro -cells {cre_leaf cre_spine} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen

write_stage 3_pdn

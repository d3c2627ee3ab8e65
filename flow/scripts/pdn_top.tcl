# Top power grid

set block [ord::get_db_block]

# Join the partitions' supply to VDDX and every other cell to VDD, with one VSS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tce_part"} {
    add_global_connection -net VDDX -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDX

# Build the top's rails and M5 straps, and a mesh on M8 and M9 that carries
# VDD and VSS for the top's cells and VDDX for the partitions below it
define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -nets {VSS VDD VDDX}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -nets {VSS VDD VDDX}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 pins to the mesh through M7 straps over it. The
# via arrays between M6 and M7 need the wider cut pitch of the rules.
define_pdn_grid -name partitions -macro -cells {tce_part} -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 1.0 -nets {VDDX VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

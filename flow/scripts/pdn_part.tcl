# Partition power grid

# Join every supply pin to the partition's own rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6. The grid ends on M6,
# whose straps become the partition's supply pins.
define_pdn_grid -name core -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2

# Lay the M6 pin rows 0.416 um wide every 2.7 um. The top's drop analysis
# draws the partition's current at the middle of each row, so the rows carry
# it sideways from the top's straps. Rows of 0.288 um every 5.4 um left the
# top's VDDX at 1.95%; these take about a third of the partition's M6 tracks.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the register files' M4 rails with M5 pairs of their own at 1.08 um,
# which the core's M6 straps cross. Seven pairs span 6 x 1.08 + 0.312 um, so
# an offset of 0.784 um centres them on the 8.36 um macro and keeps them clear
# of its pin edge.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains {CORE} \
  -halo {0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.784 \
  -number_of_straps 7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

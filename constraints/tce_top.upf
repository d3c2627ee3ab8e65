# Tile copy engine power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDX -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDDX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDDX -ports VDDX
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDDX -function {power VDDX} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_PART -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary SS_VDDX}

# Power states
# The board switches VDDX, so the die has no power switch.
add_port_state VDD -state {ON 0.7}
add_port_state VDDX -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_TCE -supplies {VDD VDDX VSS}
add_pst_state RUN -pst PST_TCE -state {ON ON GND}
add_pst_state VDDX_OFF -pst PST_TCE -state {ON OFF GND}

# Clamp the shared-memory ports to 0
# Each port's clamps follow their own copy of the sequencer's clamp register.
set_isolation ISO_SMEM0 -domain PD_PART -location parent -applies_to outputs \
  -elements {u_part0/smem_valid u_part0/smem_group u_part0/smem_row u_part0/smem_data u_part0/smem_strb} \
  -clamp_value 0 -isolation_signal {port_clamp_n[0]} -isolation_sense low -isolation_supply SS_VDD
set_isolation ISO_SMEM1 -domain PD_PART -location parent -applies_to outputs \
  -elements {u_part1/smem_valid u_part1/smem_group u_part1/smem_row u_part1/smem_data u_part1/smem_strb} \
  -clamp_value 0 -isolation_signal {port_clamp_n[1]} -isolation_sense low -isolation_supply SS_VDD
set_isolation ISO_SMEM2 -domain PD_PART -location parent -applies_to outputs \
  -elements {u_part2/smem_valid u_part2/smem_group u_part2/smem_row u_part2/smem_data u_part2/smem_strb} \
  -clamp_value 0 -isolation_signal {port_clamp_n[2]} -isolation_sense low -isolation_supply SS_VDD
set_isolation ISO_SMEM3 -domain PD_PART -location parent -applies_to outputs \
  -elements {u_part3/smem_valid u_part3/smem_group u_part3/smem_row u_part3/smem_data u_part3/smem_strb} \
  -clamp_value 0 -isolation_signal {port_clamp_n[3]} -isolation_sense low -isolation_supply SS_VDD

# Clamp the commits, credits, test status and scan outputs to 0
set_isolation ISO_REPORT -domain PD_PART -location parent -applies_to outputs \
  -elements {
    u_part0/cmt_valid u_part0/cmt_bar u_part0/cmt_bytes u_part0/cmt_err u_part0/crd_valid u_part0/bist_done u_part0/scan_out
    u_part1/cmt_valid u_part1/cmt_bar u_part1/cmt_bytes u_part1/cmt_err u_part1/crd_valid u_part1/bist_done u_part1/scan_out
    u_part2/cmt_valid u_part2/cmt_bar u_part2/cmt_bytes u_part2/cmt_err u_part2/crd_valid u_part2/bist_done u_part2/scan_out
    u_part3/cmt_valid u_part3/cmt_bar u_part3/cmt_bytes u_part3/cmt_err u_part3/crd_valid u_part3/bist_done u_part3/scan_out
  } \
  -clamp_value 0 -isolation_signal clamp_n -isolation_sense low -isolation_supply SS_VDD

# Clamp the memory test result to fail
set_isolation ISO_FAIL -domain PD_PART -location parent -applies_to outputs \
  -elements {u_part0/bist_fail u_part1/bist_fail u_part2/bist_fail u_part3/bist_fail} \
  -clamp_value 1 -isolation_signal clamp -isolation_sense high -isolation_supply SS_VDD

# Name the clamp cells
# The RTL instantiates every clamp through tce_iso_and and tce_iso_or in u_iso,
# so these lines are informational: they name the cells that the flow may size
# or swap in threshold, and no tool inserts a clamp from them.
use_interface_cell ISO_AND_CELLS -domain PD_PART -strategy {ISO_SMEM0 ISO_SMEM1 ISO_SMEM2 ISO_SMEM3 ISO_REPORT} \
  -lib_cells {
    AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
    AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
    AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
  }
use_interface_cell ISO_OR_CELLS -domain PD_PART -strategy {ISO_FAIL} \
  -lib_cells {
    OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_R OR2x6_ASAP7_75t_R
    OR2x2_ASAP7_75t_L OR2x4_ASAP7_75t_L OR2x6_ASAP7_75t_L
    OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL
  }

# Leave out level shifters
# VDD and VDDX are at one voltage in every state.
set_level_shifter LS_NONE -domain PD_PART -applies_to both -no_shift

# No register of either domain is retained. The partition reset clears the
# partitions' registers at every power-up.

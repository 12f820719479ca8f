# Power intent of inlist_filter

upf_version 2.1

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_TABLE -elements {u_table}

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}

# The chip power manager switches VDD_SW outside the block, so the block has no power switch
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TABLE -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}

create_pst table_power -supplies {VDD VDD_SW VSS}
add_pst_state table_on -pst table_power -state {ON ON ON}
add_pst_state table_off -pst table_power -state {ON OFF ON}

# Isolation
# Every output of u_table passes a clamp that the RTL instantiates in the always-on top: AND
# cells (iso_and, off value 0) and OR cells (iso_or, off value 1). Each enable is a register
# copy of the sequencer's isolation request, gated off while scan_mode is 1. The scan chain ends
# pass AND gates with scan_mode instead (scan_gate), which clamp them whenever scan_mode is 0;
# pwr_req is 1 in scan mode, so the table is on whenever they pass. The strategies describe
# these cells, so no tool may add isolation of its own.
set_isolation iso_ingress -domain PD_TABLE -applies_to outputs -location parent \
  -elements {u_table/lane_credit u_table/load_ready u_table/status_valid u_table/status_count \
             u_table/status_failed u_table/status_index} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_ingress -isolation_sense high
use_interface_cell iso_ingress_cells -strategy iso_ingress -domain PD_TABLE \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R}

set_isolation iso_egress -domain PD_TABLE -applies_to outputs -location parent \
  -elements {u_table/out_valid u_table/out_data u_table/out_bitmap u_table/out_last} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_egress -isolation_sense high
use_interface_cell iso_egress_cells -strategy iso_egress -domain PD_TABLE \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R}

set_isolation iso_bist -domain PD_TABLE -applies_to outputs -location parent \
  -elements {u_table/bist_done u_table/bist_fail} \
  -clamp_value 1 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_left -isolation_sense high
use_interface_cell iso_bist_cells -strategy iso_bist -domain PD_TABLE \
  -lib_cells {OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_R OR2x6_ASAP7_75t_R}

set_isolation iso_scan -domain PD_TABLE -applies_to outputs -location parent \
  -elements {u_table/scan_out} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal scan_mode -isolation_sense low
use_interface_cell iso_scan_cells -strategy iso_scan -domain PD_TABLE \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of u_table need no clamp: the always-on side drives them and the table ignores them while off
set_isolation table_inputs -domain PD_TABLE -applies_to inputs -no_isolation

# The drop's gates on release 5.2's spares, written for timing: the west row-sync term comes from
# the release's buffered copies of the west port register's bits at the east edge, and joins each
# intercepted register's output in an A21OI, last.
# SIGNAL: pin:INSTANCE/PIN of the final netlist, gate:NAME, or equal:REGISTER, the nearest release
# net proved equal to that register's output.

# row-sync with row start and swath start in the west port register, from the release's own
# buffered copies of its two bits where they reach the east edge
gate west_start and2 spare_c15_r2_and2_0 A=pin:remap14038/Y B=pin:rebuffer5714/Y

# not the chain head and armed; not the chain head and the first beat of a swath's first row
gate head_low inv spare_c16_r2_inv_1 A=equal:u_control.u_regfile.cfg_chain_head
gate armed_term and2 spare_c16_r2_and2_0 A=gate:head_low B=pin:u_cascade.armed$_DFFE_PP0P_/Q
gate first_term nor2 spare_c15_r2_nor2_0 A=equal:u_control.u_regfile.cfg_chain_head B=pin:u_diff_output._365_/Y

# each register's output with the drop: !(armed_term * west + !register + first_term)
gate kept0_low inv spare_c15_r2_inv_0 A=pin:u_cascade.kept[0]$_DFF_PP0_/Q
gate kept0_off or2 spare_c15_r2_or2_0 A=gate:kept0_low B=gate:first_term
gate kept0_now a21oi spare_c15_r2_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:kept0_off
gate kept1_low inv spare_c16_r2_inv_0 A=pin:u_cascade.kept[1]$_DFF_PP0_/Q
gate kept1_off or2 spare_c16_r2_or2_0 A=gate:kept1_low B=gate:first_term
gate kept1_now a21oi spare_c16_r2_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:kept1_off
gate held_low inv spare_c15_r1_inv_0 A=pin:u_cascade.held_valid$_DFFE_PP0P_/Q
gate held_off or2 spare_c15_r1_or2_0 A=gate:held_low B=gate:first_term
gate held_now a21oi spare_c15_r1_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:held_off

intercept u_cascade.kept[0] kept0_now
intercept u_cascade.kept[1] kept1_now
intercept u_cascade.held_valid held_now

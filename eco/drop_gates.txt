# The drop's gates on release 5.2's spares, written for timing. The drop is formed near the east
# edge from the release's own copies of its sources, and joins each term of the cascade where it
# acts last: the kept counter's and the held flag's next states, the hold and its complement, the
# kept counts left after a match, and the judgement, match and overflow where the gates, the east
# count's valid and STATUS.chain read them. join NET GATE [LOAD ...] moves every load of a
# release net, or those listed, to a gate's output.
# SIGNAL: pin:INSTANCE/PIN of the final netlist or gate:NAME.

# the drop, low while it acts: !(armed * !head * west start + !head * first beat of a first row),
# in four copies, one for each group of spares that it feeds
gate west_start and2 spare_c14_r2_and2_0 A=pin:remap14038/Y B=pin:rebuffer5714/Y
gate armed_term and2 spare_c12_r2_and2_0 A=pin:_5558_/Y B=pin:u_cascade.armed$_DFFE_PP0P_/Q
gate head_or_later nand2 spare_c12_r2_nand2_0 A=pin:_5558_/Y B=pin:u_row_sequencer.row_swath_first$_DFF_PP0_/Q
gate first_term nor2 spare_c13_r2_nor2_0 A=pin:_5787_/X B=gate:head_or_later
gate keep_a a21oi spare_c16_r2_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:first_term
gate keep_b a21oi spare_c16_r3_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:first_term
gate keep_c a21oi spare_c16_r1_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:first_term
gate keep_d a21oi spare_c15_r2_a21oi_0 A1=gate:armed_term A2=gate:west_start B1=gate:first_term
gate drop inv spare_c16_r2_inv_0 A=gate:keep_a
gate arrival inv spare_c16_r2_inv_1 A=pin:_5560_/Y

# next states of the kept counter and the held flag
gate kept0_next mux2 spare_c16_r2_mux2_0 A0=pin:_5824_/X A1=pin:u_cascade._291_/X S=gate:keep_a
gate kept1_next and2 spare_c15_r2_and2_0 A=pin:u_cascade._295_/Y B=gate:keep_d
gate held_next mux2 spare_c16_r3_mux2_0 A0=gate:arrival A1=pin:u_cascade._300_/Y S=gate:keep_b
join u_cascade._143_ kept0_next
join u_cascade._147_ kept1_next
join u_cascade._152_ held_next

# the hold, which clears the held count's age, and its complement, which opens the held count's
# gate; the held flag's own next state reads release 5.2's hold, since the drop overrides it
gate hold mux2 spare_c16_r1_mux2_0 A0=gate:arrival A1=pin:u_cascade._158_/Y S=gate:keep_c
join u_cascade._010_ hold u_cascade._283_/B u_cascade._285_/B u_cascade._289_/B
gate hold_low mux2 spare_c15_r2_mux2_0 A0=pin:_5560_/Y A1=pin:u_cascade._159_/Y S=gate:keep_d
join u_cascade._011_ hold_low u_cascade._160_/B u_cascade._287_/A

# the age counter's gate reads the held flag
gate held_age and2 spare_c15_r1_and2_0 A=pin:u_cascade.held_valid$_DFFE_PP0P_/Q B=gate:keep_c
join _3515_ held_age u_cascade.u_age_gate._02_/A

# the kept counts left after a match, which the oldest count's select and the newest count's
# gate read
gate remaining and2 spare_c16_r2_and2_0 A=pin:u_cascade._209_/X B=gate:keep_a
join u_cascade._061_ remaining

# the match and overflow at the oldest count's gate
gate no_overflow or2 spare_c16_r2_or2_0 A=pin:_5825_/Y B=gate:drop
join _3827_ no_overflow
gate no_match nand2 spare_c16_r2_nand2_0 A=pin:_5820_/Y B=gate:keep_a
join net7341 no_match u_cascade.u_oldest_gate._02_/D

# the judgement where the east count's valid and gate and STATUS.chain read it
gate judge and2 spare_c16_r1_and2_0 A=pin:_5570_/Y B=gate:keep_c
join _3572_ judge u_cascade._157_/A u_control.u_regfile._2234_/B1

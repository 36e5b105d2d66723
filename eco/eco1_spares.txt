# release 1.4: DROP_COUNT and ERROR_COUNT hold at 0xFFFF
#
# each counter's event register feeds the incrementer through its QN, and the
# counter bits are read by their QN, so the saturated state is the NOR of the
# sixteen QNs: per counter, a NOR4 and two NOR2 in each of two clusters, a NAND4
# and an inverter to join the halves, an inverter for the event, and a NAND2
# that gives the incrementer the event's QN forced high once the counter is
# full
#
# lines: a spare cell, then PIN=NET for each pin that it uses; a net given as
# INSTANCE/PIN is the net on that pin in release 1.3, any other name is a new
# net; "move NET NEW" moves every load of NET to NEW but scan inputs and the
# spares that this file connects to NET

# drop counter: bits 0 to 7 and the event in spare_2_1, bits 8 to 15 in spare_3_0
move u_ring_node/evt_drop_q$_SDFF_PP0_/QN eco1_drop_event_n
spare_2_1_inv_0 A=u_ring_node/evt_drop_q$_SDFF_PP0_/QN Y=eco1_drop_event
spare_2_1_nor4_0 A=u_ring_node/drop_count[0]$_SDFF_PP0_/QN B=u_ring_node/drop_count[1]$_SDFF_PP0_/QN C=u_ring_node/drop_count[2]$_SDFF_PP0_/QN D=u_ring_node/drop_count[3]$_SDFF_PP0_/QN Y=eco1_drop_ones_0_3
spare_2_1_nor2_0 A=u_ring_node/drop_count[4]$_SDFF_PP0_/QN B=u_ring_node/drop_count[5]$_SDFF_PP0_/QN Y=eco1_drop_ones_4_5
spare_2_1_nor2_1 A=u_ring_node/drop_count[6]$_SDFF_PP0_/QN B=u_ring_node/drop_count[7]$_SDFF_PP0_/QN Y=eco1_drop_ones_6_7
spare_3_0_nor4_0 A=u_ring_node/drop_count[8]$_SDFF_PP0_/QN B=u_ring_node/drop_count[9]$_SDFF_PP0_/QN C=u_ring_node/drop_count[10]$_SDFF_PP0_/QN D=u_ring_node/drop_count[11]$_SDFF_PP0_/QN Y=eco1_drop_ones_8_11
spare_3_0_nor2_0 A=u_ring_node/drop_count[12]$_SDFF_PP0_/QN B=u_ring_node/drop_count[13]$_SDFF_PP0_/QN Y=eco1_drop_ones_12_13
spare_3_0_nor2_1 A=u_ring_node/drop_count[14]$_SDFF_PP0_/QN B=u_ring_node/drop_count[15]$_SDFF_PP0_/QN Y=eco1_drop_ones_14_15
spare_3_0_nand4_0 A=eco1_drop_ones_8_11 B=eco1_drop_ones_12_13 C=eco1_drop_ones_14_15 D=eco1_drop_ones_14_15 Y=eco1_drop_not_ones_8_15
spare_3_0_inv_0 A=eco1_drop_not_ones_8_15 Y=eco1_drop_ones_8_15
spare_2_1_nand4_0 A=eco1_drop_ones_0_3 B=eco1_drop_ones_4_5 C=eco1_drop_ones_6_7 D=eco1_drop_ones_8_15 Y=eco1_drop_not_full
spare_2_1_nand2_0 A=eco1_drop_event B=eco1_drop_not_full Y=eco1_drop_event_n

# error counter: bits 0 to 7 and the event in spare_1_0, bits 8 to 15 in spare_2_0
move u_ring_node/evt_error_q$_SDFF_PP0_/QN eco1_error_event_n
spare_1_0_inv_0 A=u_ring_node/evt_error_q$_SDFF_PP0_/QN Y=eco1_error_event
spare_1_0_nor4_0 A=u_ring_node/error_count[0]$_SDFF_PP0_/QN B=u_ring_node/error_count[1]$_SDFF_PP0_/QN C=u_ring_node/error_count[2]$_SDFF_PP0_/QN D=u_ring_node/error_count[3]$_SDFF_PP0_/QN Y=eco1_error_ones_0_3
spare_1_0_nor2_0 A=u_ring_node/error_count[4]$_SDFF_PP0_/QN B=u_ring_node/error_count[5]$_SDFF_PP0_/QN Y=eco1_error_ones_4_5
spare_1_0_nor2_1 A=u_ring_node/error_count[6]$_SDFF_PP0_/QN B=u_ring_node/error_count[7]$_SDFF_PP0_/QN Y=eco1_error_ones_6_7
spare_2_0_nor4_0 A=u_ring_node/error_count[8]$_SDFF_PP0_/QN B=u_ring_node/error_count[9]$_SDFF_PP0_/QN C=u_ring_node/error_count[10]$_SDFF_PP0_/QN D=u_ring_node/error_count[11]$_SDFF_PP0_/QN Y=eco1_error_ones_8_11
spare_2_0_nor2_0 A=u_ring_node/error_count[12]$_SDFF_PP0_/QN B=u_ring_node/error_count[13]$_SDFF_PP0_/QN Y=eco1_error_ones_12_13
spare_2_0_nor2_1 A=u_ring_node/error_count[14]$_SDFF_PP0_/QN B=u_ring_node/error_count[15]$_SDFF_PP0_/QN Y=eco1_error_ones_14_15
spare_2_0_nand4_0 A=eco1_error_ones_8_11 B=eco1_error_ones_12_13 C=eco1_error_ones_14_15 D=eco1_error_ones_14_15 Y=eco1_error_not_ones_8_15
spare_2_0_inv_0 A=eco1_error_not_ones_8_15 Y=eco1_error_ones_8_15
spare_1_0_nand4_0 A=eco1_error_ones_0_3 B=eco1_error_ones_4_5 C=eco1_error_ones_6_7 D=eco1_error_ones_8_15 Y=eco1_error_not_full
spare_1_0_nand2_0 A=eco1_error_event B=eco1_error_not_full Y=eco1_error_event_n

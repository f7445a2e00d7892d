# ============================================================================
# bin_slice_patch.tcl  Test change list of the slice's layout ECO
# ============================================================================

# Twenty-four registers on the unread state bits, twelve in the input
# register's gated branch and twelve beside the clip stage; a gate on the D
# path of range_test and of one test slot; one repair buffer taken out.

# Input register branch
eco_net_add {u_in.mode_next[0]}
eco_inst_add {u_in.mode_gate[0]} AND2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[0]} A [eco_port_net {bcast_state[251]}]
eco_connect {u_in.mode_gate[0]} B net220
eco_connect {u_in.mode_gate[0]} Y {u_in.mode_next[0]}
eco_flop_add {u_in.input_mode[0]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[0]$_DFF_P_} D {u_in.mode_next[0]}
eco_net_add {u_in.input_mode[0]}
eco_connect {u_in.input_mode[0]$_DFF_P_} QN {u_in.input_mode[0]}

eco_net_add {u_in.mode_next[1]}
eco_inst_add {u_in.mode_gate[1]} NAND2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[1]} A [eco_port_net {bcast_state[252]}]
eco_connect {u_in.mode_gate[1]} B net221
eco_connect {u_in.mode_gate[1]} Y {u_in.mode_next[1]}
eco_flop_add {u_in.input_mode[1]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[1]$_DFF_P_} D {u_in.mode_next[1]}
eco_net_add {u_in.input_mode[1]}
eco_connect {u_in.input_mode[1]$_DFF_P_} QN {u_in.input_mode[1]}

eco_net_add {u_in.mode_next[2]}
eco_inst_add {u_in.mode_gate[2]} OR2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[2]} A [eco_port_net {bcast_state[253]}]
eco_connect {u_in.mode_gate[2]} B net6013
eco_connect {u_in.mode_gate[2]} Y {u_in.mode_next[2]}
eco_flop_add {u_in.input_mode[2]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[2]$_DFF_P_} D {u_in.mode_next[2]}
eco_net_add {u_in.input_mode[2]}
eco_connect {u_in.input_mode[2]$_DFF_P_} QN {u_in.input_mode[2]}

eco_net_add {u_in.mode_next[3]}
eco_inst_add {u_in.mode_gate[3]} NOR2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[3]} A [eco_port_net {bcast_state[254]}]
eco_connect {u_in.mode_gate[3]} B net223
eco_connect {u_in.mode_gate[3]} Y {u_in.mode_next[3]}
eco_flop_add {u_in.input_mode[3]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[3]$_DFF_P_} D {u_in.mode_next[3]}
eco_net_add {u_in.input_mode[3]}
eco_connect {u_in.input_mode[3]$_DFF_P_} QN {u_in.input_mode[3]}

eco_net_add {u_in.mode_next[4]}
eco_inst_add {u_in.mode_gate[4]} AND2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[4]} A [eco_port_net {bcast_state[255]}]
eco_connect {u_in.mode_gate[4]} B net220
eco_connect {u_in.mode_gate[4]} Y {u_in.mode_next[4]}
eco_flop_add {u_in.input_mode[4]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[4]$_DFF_P_} D {u_in.mode_next[4]}
eco_net_add {u_in.input_mode[4]}
eco_connect {u_in.input_mode[4]$_DFF_P_} QN {u_in.input_mode[4]}

eco_net_add {u_in.mode_next[5]}
eco_inst_add {u_in.mode_gate[5]} NAND2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[5]} A [eco_port_net {bcast_state[251]}]
eco_connect {u_in.mode_gate[5]} B net221
eco_connect {u_in.mode_gate[5]} Y {u_in.mode_next[5]}
eco_flop_add {u_in.input_mode[5]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[5]$_DFF_P_} D {u_in.mode_next[5]}
eco_net_add {u_in.input_mode[5]}
eco_connect {u_in.input_mode[5]$_DFF_P_} QN {u_in.input_mode[5]}

eco_net_add {u_in.mode_next[6]}
eco_inst_add {u_in.mode_gate[6]} OR2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[6]} A [eco_port_net {bcast_state[252]}]
eco_connect {u_in.mode_gate[6]} B net6013
eco_connect {u_in.mode_gate[6]} Y {u_in.mode_next[6]}
eco_flop_add {u_in.input_mode[6]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[6]$_DFF_P_} D {u_in.mode_next[6]}
eco_net_add {u_in.input_mode[6]}
eco_connect {u_in.input_mode[6]$_DFF_P_} QN {u_in.input_mode[6]}

eco_net_add {u_in.mode_next[7]}
eco_inst_add {u_in.mode_gate[7]} NOR2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[7]} A [eco_port_net {bcast_state[253]}]
eco_connect {u_in.mode_gate[7]} B net223
eco_connect {u_in.mode_gate[7]} Y {u_in.mode_next[7]}
eco_flop_add {u_in.input_mode[7]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[7]$_DFF_P_} D {u_in.mode_next[7]}
eco_net_add {u_in.input_mode[7]}
eco_connect {u_in.input_mode[7]$_DFF_P_} QN {u_in.input_mode[7]}

eco_net_add {u_in.mode_next[8]}
eco_inst_add {u_in.mode_gate[8]} AND2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[8]} A [eco_port_net {bcast_state[254]}]
eco_connect {u_in.mode_gate[8]} B net220
eco_connect {u_in.mode_gate[8]} Y {u_in.mode_next[8]}
eco_flop_add {u_in.input_mode[8]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[8]$_DFF_P_} D {u_in.mode_next[8]}
eco_net_add {u_in.input_mode[8]}
eco_connect {u_in.input_mode[8]$_DFF_P_} QN {u_in.input_mode[8]}

eco_net_add {u_in.mode_next[9]}
eco_inst_add {u_in.mode_gate[9]} NAND2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[9]} A [eco_port_net {bcast_state[255]}]
eco_connect {u_in.mode_gate[9]} B net221
eco_connect {u_in.mode_gate[9]} Y {u_in.mode_next[9]}
eco_flop_add {u_in.input_mode[9]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[9]$_DFF_P_} D {u_in.mode_next[9]}
eco_net_add {u_in.input_mode[9]}
eco_connect {u_in.input_mode[9]$_DFF_P_} QN {u_in.input_mode[9]}

eco_net_add {u_in.mode_next[10]}
eco_inst_add {u_in.mode_gate[10]} OR2x2_ASAP7_75t_R
eco_connect {u_in.mode_gate[10]} A [eco_port_net {bcast_state[251]}]
eco_connect {u_in.mode_gate[10]} B net6013
eco_connect {u_in.mode_gate[10]} Y {u_in.mode_next[10]}
eco_flop_add {u_in.input_mode[10]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[10]$_DFF_P_} D {u_in.mode_next[10]}
eco_net_add {u_in.input_mode[10]}
eco_connect {u_in.input_mode[10]$_DFF_P_} QN {u_in.input_mode[10]}

eco_net_add {u_in.mode_next[11]}
eco_inst_add {u_in.mode_gate[11]} NOR2x1_ASAP7_75t_R
eco_connect {u_in.mode_gate[11]} A [eco_port_net {bcast_state[252]}]
eco_connect {u_in.mode_gate[11]} B net223
eco_connect {u_in.mode_gate[11]} Y {u_in.mode_next[11]}
eco_flop_add {u_in.input_mode[11]$_DFF_P_} SDFHx1_ASAP7_75t_L {u_in.input_word[243]$_DFF_P_}
eco_connect {u_in.input_mode[11]$_DFF_P_} D {u_in.mode_next[11]}
eco_net_add {u_in.input_mode[11]}
eco_connect {u_in.input_mode[11]$_DFF_P_} QN {u_in.input_mode[11]}

# Clip stage
eco_net_add {u_footprint.clip_mode_next[0]}
eco_inst_add {u_footprint.clip_mode_gate[0]} NAND2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[0]} A [eco_port_net {bcast_state[253]}]
eco_connect {u_footprint.clip_mode_gate[0]} B _04652_
eco_connect {u_footprint.clip_mode_gate[0]} Y {u_footprint.clip_mode_next[0]}
eco_flop_add {u_footprint.clip_mode[0]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[0]$_DFFE_PP_} D {u_footprint.clip_mode_next[0]}
eco_net_add {u_footprint.clip_mode[0]}
eco_connect {u_footprint.clip_mode[0]$_DFFE_PP_} QN {u_footprint.clip_mode[0]}

eco_net_add {u_footprint.clip_mode_next[1]}
eco_inst_add {u_footprint.clip_mode_gate[1]} OR2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[1]} A [eco_port_net {bcast_state[254]}]
eco_connect {u_footprint.clip_mode_gate[1]} B _04651_
eco_connect {u_footprint.clip_mode_gate[1]} Y {u_footprint.clip_mode_next[1]}
eco_flop_add {u_footprint.clip_mode[1]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[1]$_DFFE_PP_} D {u_footprint.clip_mode_next[1]}
eco_net_add {u_footprint.clip_mode[1]}
eco_connect {u_footprint.clip_mode[1]$_DFFE_PP_} QN {u_footprint.clip_mode[1]}

eco_net_add {u_footprint.clip_mode_next[2]}
eco_inst_add {u_footprint.clip_mode_gate[2]} NOR2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[2]} A [eco_port_net {bcast_state[255]}]
eco_connect {u_footprint.clip_mode_gate[2]} B _04650_
eco_connect {u_footprint.clip_mode_gate[2]} Y {u_footprint.clip_mode_next[2]}
eco_flop_add {u_footprint.clip_mode[2]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[2]$_DFFE_PP_} D {u_footprint.clip_mode_next[2]}
eco_net_add {u_footprint.clip_mode[2]}
eco_connect {u_footprint.clip_mode[2]$_DFFE_PP_} QN {u_footprint.clip_mode[2]}

eco_net_add {u_footprint.clip_mode_next[3]}
eco_inst_add {u_footprint.clip_mode_gate[3]} AND2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[3]} A [eco_port_net {bcast_state[251]}]
eco_connect {u_footprint.clip_mode_gate[3]} B _04649_
eco_connect {u_footprint.clip_mode_gate[3]} Y {u_footprint.clip_mode_next[3]}
eco_flop_add {u_footprint.clip_mode[3]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[3]$_DFFE_PP_} D {u_footprint.clip_mode_next[3]}
eco_net_add {u_footprint.clip_mode[3]}
eco_connect {u_footprint.clip_mode[3]$_DFFE_PP_} QN {u_footprint.clip_mode[3]}

eco_net_add {u_footprint.clip_mode_next[4]}
eco_inst_add {u_footprint.clip_mode_gate[4]} NAND2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[4]} A [eco_port_net {bcast_state[252]}]
eco_connect {u_footprint.clip_mode_gate[4]} B _04745_
eco_connect {u_footprint.clip_mode_gate[4]} Y {u_footprint.clip_mode_next[4]}
eco_flop_add {u_footprint.clip_mode[4]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[4]$_DFFE_PP_} D {u_footprint.clip_mode_next[4]}
eco_net_add {u_footprint.clip_mode[4]}
eco_connect {u_footprint.clip_mode[4]$_DFFE_PP_} QN {u_footprint.clip_mode[4]}

eco_net_add {u_footprint.clip_mode_next[5]}
eco_inst_add {u_footprint.clip_mode_gate[5]} OR2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[5]} A [eco_port_net {bcast_state[253]}]
eco_connect {u_footprint.clip_mode_gate[5]} B _04628_
eco_connect {u_footprint.clip_mode_gate[5]} Y {u_footprint.clip_mode_next[5]}
eco_flop_add {u_footprint.clip_mode[5]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[5]$_DFFE_PP_} D {u_footprint.clip_mode_next[5]}
eco_net_add {u_footprint.clip_mode[5]}
eco_connect {u_footprint.clip_mode[5]$_DFFE_PP_} QN {u_footprint.clip_mode[5]}

eco_net_add {u_footprint.clip_mode_next[6]}
eco_inst_add {u_footprint.clip_mode_gate[6]} NOR2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[6]} A [eco_port_net {bcast_state[254]}]
eco_connect {u_footprint.clip_mode_gate[6]} B _04627_
eco_connect {u_footprint.clip_mode_gate[6]} Y {u_footprint.clip_mode_next[6]}
eco_flop_add {u_footprint.clip_mode[6]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[6]$_DFFE_PP_} D {u_footprint.clip_mode_next[6]}
eco_net_add {u_footprint.clip_mode[6]}
eco_connect {u_footprint.clip_mode[6]$_DFFE_PP_} QN {u_footprint.clip_mode[6]}

eco_net_add {u_footprint.clip_mode_next[7]}
eco_inst_add {u_footprint.clip_mode_gate[7]} AND2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[7]} A [eco_port_net {bcast_state[255]}]
eco_connect {u_footprint.clip_mode_gate[7]} B _04626_
eco_connect {u_footprint.clip_mode_gate[7]} Y {u_footprint.clip_mode_next[7]}
eco_flop_add {u_footprint.clip_mode[7]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[7]$_DFFE_PP_} D {u_footprint.clip_mode_next[7]}
eco_net_add {u_footprint.clip_mode[7]}
eco_connect {u_footprint.clip_mode[7]$_DFFE_PP_} QN {u_footprint.clip_mode[7]}

eco_net_add {u_footprint.clip_mode_next[8]}
eco_inst_add {u_footprint.clip_mode_gate[8]} NAND2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[8]} A [eco_port_net {bcast_state[251]}]
eco_connect {u_footprint.clip_mode_gate[8]} B _04625_
eco_connect {u_footprint.clip_mode_gate[8]} Y {u_footprint.clip_mode_next[8]}
eco_flop_add {u_footprint.clip_mode[8]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[8]$_DFFE_PP_} D {u_footprint.clip_mode_next[8]}
eco_net_add {u_footprint.clip_mode[8]}
eco_connect {u_footprint.clip_mode[8]$_DFFE_PP_} QN {u_footprint.clip_mode[8]}

eco_net_add {u_footprint.clip_mode_next[9]}
eco_inst_add {u_footprint.clip_mode_gate[9]} OR2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[9]} A [eco_port_net {bcast_state[252]}]
eco_connect {u_footprint.clip_mode_gate[9]} B _04722_
eco_connect {u_footprint.clip_mode_gate[9]} Y {u_footprint.clip_mode_next[9]}
eco_flop_add {u_footprint.clip_mode[9]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[9]$_DFFE_PP_} D {u_footprint.clip_mode_next[9]}
eco_net_add {u_footprint.clip_mode[9]}
eco_connect {u_footprint.clip_mode[9]$_DFFE_PP_} QN {u_footprint.clip_mode[9]}

eco_net_add {u_footprint.clip_mode_next[10]}
eco_inst_add {u_footprint.clip_mode_gate[10]} NOR2x1_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[10]} A [eco_port_net {bcast_state[253]}]
eco_connect {u_footprint.clip_mode_gate[10]} B _04542_
eco_connect {u_footprint.clip_mode_gate[10]} Y {u_footprint.clip_mode_next[10]}
eco_flop_add {u_footprint.clip_mode[10]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[10]$_DFFE_PP_} D {u_footprint.clip_mode_next[10]}
eco_net_add {u_footprint.clip_mode[10]}
eco_connect {u_footprint.clip_mode[10]$_DFFE_PP_} QN {u_footprint.clip_mode[10]}

eco_net_add {u_footprint.clip_mode_next[11]}
eco_inst_add {u_footprint.clip_mode_gate[11]} AND2x2_ASAP7_75t_R
eco_connect {u_footprint.clip_mode_gate[11]} A [eco_port_net {bcast_state[254]}]
eco_connect {u_footprint.clip_mode_gate[11]} B _04642_
eco_connect {u_footprint.clip_mode_gate[11]} Y {u_footprint.clip_mode_next[11]}
eco_flop_add {u_footprint.clip_mode[11]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_footprint.clip_enable[0]$_DFFE_PP_}
eco_connect {u_footprint.clip_mode[11]$_DFFE_PP_} D {u_footprint.clip_mode_next[11]}
eco_net_add {u_footprint.clip_mode[11]}
eco_connect {u_footprint.clip_mode[11]$_DFFE_PP_} QN {u_footprint.clip_mode[11]}

# range_test takes a mode bit on its D path
eco_net_add u_footprint.range_test_next
eco_inst_add u_footprint.range_test_gate AND2x2_ASAP7_75t_R
eco_connect u_footprint.range_test_gate A _06615_
eco_connect u_footprint.range_test_gate B {u_footprint.clip_mode[0]}
eco_connect u_footprint.range_test_gate Y u_footprint.range_test_next
eco_connect {u_footprint.range_test$_DFFE_PP_} D u_footprint.range_test_next

# So does test slot 2, through a NOR2 beside the tile test's spares
eco_net_add {u_tile_test.slot_valid_next[2]}
eco_inst_add {u_tile_test.slot_valid_gate[2]} NOR2x1_ASAP7_75t_R
eco_connect {u_tile_test.slot_valid_gate[2]} A _05039_
eco_connect {u_tile_test.slot_valid_gate[2]} B {u_footprint.clip_mode[1]}
eco_connect {u_tile_test.slot_valid_gate[2]} Y {u_tile_test.slot_valid_next[2]}
eco_connect {u_tile_test.test_slot_valid[2]$_DFFE_PN_} D {u_tile_test.slot_valid_next[2]}

# A repair buffer goes; its loads take its input net
eco_connect _28910_ A _09429_
eco_connect _28905_ B _09429_
eco_connect _28898_ C _09429_
eco_inst_remove place3456

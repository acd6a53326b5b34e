# Nets that each port of the ECO logic joins, by a pin of a register
# An input joins the net on the pin as the layout has it before the ECO. An
# output takes the pin off its net and drives it. Registers are named as in
# the RTL, and QN is the inverted output of the kit's scan flop.
# port                          pin
rst                             u_rst_clk.u_sync.stage2/QN
v0_valid_n                      u_vtx_in.v0_valid/QN
v0_cfg_n                        u_vtx_in.v0_cfg/QN
v0_open_n                       u_vtx_in.v0_open/QN
v0_opcode_n[3:0]                u_vtx_in.v0_data[95:92]/QN
v0_small_n                      u_vtx_in.v0_data[3]/QN
small_n                         u_vtx_in.small_cull/QN
small_next                      u_vtx_in.small_cull/D
open_pointer_n[1:0]             u_batch.open_pointer[1:0]/QN
slot_small_n[3:0]               u_batch.small_cull[3:0]/QN
slot_small_next[3:0]            u_batch.small_cull[3:0]/D
operand0_n[47:0]                u_cull.operand0[47:0]/QN
operand1_n[47:0]                u_cull.operand1[47:0]/QN
operand2_n[47:0]                u_cull.operand2[47:0]/QN
min_x_past_center               u_cull.t3_min_x_past_center/D
max_x_before_center             u_cull.t3_max_x_before_center/D
min_y_past_center               u_cull.t3_min_y_past_center/D
max_y_before_center             u_cull.t3_max_y_before_center/D
t3_slot_n[1:0]                  u_cull.t3_tag[22:21]/QN
t3_min_x_n[15:0]                u_cull.t3_min_x[23:8]/QN
t3_max_x_n[15:0]                u_cull.t3_max_x[23:8]/QN
t3_min_y_n[15:0]                u_cull.t3_min_y[23:8]/QN
t3_max_y_n[15:0]                u_cull.t3_max_y[23:8]/QN
t3_min_x_past_center_n          u_cull.t3_min_x_past_center/QN
t3_max_x_before_center_n        u_cull.t3_max_x_before_center/QN
t3_min_y_past_center_n          u_cull.t3_min_y_past_center/QN
t3_max_y_before_center_n        u_cull.t3_max_y_before_center/QN
empty                           u_cull.t4_empty/D
t4_miss                         u_cull.t5_miss/D
t4_empty_n                      u_cull.t4_empty/QN
t5_miss_next                    u_cull.t5_miss/D

# Registers that the ECO adds, each placed beside a register of the released
# layout whose clock net and scan enable it joins
# register                      beside
u_vtx_in.small_cull             u_vtx_in.raster[2]
u_batch.small_cull[0]           u_batch.raster[2]
u_batch.small_cull[1]           u_batch.raster[5]
u_batch.small_cull[2]           u_batch.raster[8]
u_batch.small_cull[3]           u_batch.raster[11]
u_cull.t3_min_x_past_center     u_cull.t3_min_x[8]
u_cull.t3_max_x_before_center   u_cull.t3_max_x[8]
u_cull.t3_min_y_past_center     u_cull.t3_min_y[8]
u_cull.t3_max_y_before_center   u_cull.t3_max_y[8]
u_cull.t4_empty                 u_cull.t4_miss

# Stepping-B change at register level

# The discard flag travels beside the depth-test flag through every stage, so
# each new register copies the next-state logic of the depth-test register of
# its stage, reading the discard registers where that reads the depth-test
# ones, and the broadcast port's discard bit where that reads its depth-test
# bit. Pairs are depth-test register, then discard register.
set change_copies {
  bc_data_q[288]$_DFF_P_               bc_data_q[289]$_DFF_P_
  u_bc_fifo.entry[0][264]$_DFFE_PP_    u_bc_fifo.entry[0][265]$_DFFE_PP_
  u_bc_fifo.entry[1][264]$_DFFE_PP_    u_bc_fifo.entry[1][265]$_DFFE_PP_
  u_bc_fifo.entry[2][264]$_DFFE_PP_    u_bc_fifo.entry[2][265]$_DFFE_PP_
  u_bc_fifo.entry[3][264]$_DFFE_PP_    u_bc_fifo.entry[3][265]$_DFFE_PP_
  u_walker.depth_test$_DFFE_PP_        u_walker.discard$_DFFE_PP_
  u_walker.queue[0][0]$_DFFE_PP_       u_walker.queue[0][70]$_DFFE_PP_
  u_walker.queue[1][0]$_DFFE_PP_       u_walker.queue[1][70]$_DFFE_PP_
  u_walker.queue[2][0]$_DFFE_PP_       u_walker.queue[2][70]$_DFFE_PP_
  u_walker.queue[3][0]$_DFFE_PP_       u_walker.queue[3][70]$_DFFE_PP_
  u_zstate.capture_depth_test$_DFF_P_  u_zstate.capture_discard$_DFF_P_
  u_zstate.update_depth_test$_DFF_P_   u_zstate.update_discard$_DFF_P_
}
set change_ports {
  bc_data[288] bc_data[289]
}

# The occluder update reads the depth-test flag of the update stage only
# where the discard flag of that stage is clear
set change_gated {u_zstate.update_depth_test$_DFF_P_ u_zstate.update_discard$_DFF_P_}

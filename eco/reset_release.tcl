# GATES
# Register, kind of gate, and the reset copy that it takes. A valid takes
# D & source, where source is the inverse of the registered core reset or
# the configuration reset pin. A ready, whose D is rst_n & room, takes
# D | (rst & rst_n), which is rst_n & (rst | room).
set patch_gates {
  result0.buffer.out_valid$_SDFF_PP0_     valid  rst_copy_n
  result1.buffer.out_valid$_SDFF_PP0_     valid  rst_copy_n
  dispatch.buffer.out_valid$_SDFF_PP0_    valid  rst_copy_n
  drain.drain_valid$_SDFF_PP0_            valid  rst_copy_n
  violation_check.flush_valid$_SDFF_PP0_  valid  rst_copy_n
  search0.ld_ready$_SDFF_PP0_             ready  {}
  search1.ld_ready$_SDFF_PP0_             ready  {}
  dispatch.disp_ready$_SDFF_PP0_          ready  {}
  config_registers.axi_bvalid$_DFF_P_     valid  cfg_rst_n
  config_registers.axi_rvalid$_DFF_P_     valid  cfg_rst_n
}

set patch_cells {
  valid AND2x2_ASAP7_75t_L
  ready AO21x1_ASAP7_75t_L
}

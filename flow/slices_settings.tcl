# bit slices
# names are registers of the flat netlist, which keeps one name for each register's output net, so a
# register can go by a reader's port (the state bank carries lane 0's input names)
# a name ending in [] takes every bit in index order, * matches any text, %L stands for the lane,
# and -from keeps the bits whose data comes through logic from registers of that name

# spacing
set slice_row_step 2
set slice_max_row_step 4
set slice_gap_sites 4
set slice_density 0.6

# read registers, bit i under pin A_DOUT[i] of the macro, in the rows nearest its pins
set slice_read_groups {
  input_a      u_input_buffer.u_buffer_a.u_macro       u_input_buffer.buffer_a_read_data[]
  input_b      u_input_buffer.u_buffer_b.u_macro       u_input_buffer.buffer_b_read_data[]
  point_bank0  u_survivor_store.u_point_bank0.u_macro  u_survivor_store.point_read_bank0[]
  point_bank1  u_survivor_store.u_point_bank1.u_macro  u_survivor_store.point_read_bank1[]
  pred_bank0   u_survivor_store.u_pred_bank0.u_macro   u_survivor_store.pred_read_bank0[]
  pred_bank1   u_survivor_store.u_pred_bank1.u_macro   u_survivor_store.pred_read_bank1[]
  margin_bank0 u_survivor_store.u_margin_bank0.u_macro u_survivor_store.margin_read_bank0[]
  margin_bank1 u_survivor_store.u_margin_bank1.u_macro u_survivor_store.margin_read_bank1[]
}

# state bank, one column a state with its metric nearest the middle of the band and its history beyond,
# each state on the side of the lane whose first stage reads it
set slice_state_bits 18
set slice_state_metric {
  u_trellis.gen_lane[0].u_lane.reachable_metric[]
  u_trellis.gen_lane[0].u_lane.state_metric[]
}
set slice_state_history {
  u_trellis.gen_lane[0].u_lane.reachable_history[]
  u_trellis.gen_lane[0].u_lane.state_history[]
}
set slice_lane_first_stage {u_trellis.gen_lane[%L].u_lane.stage0_*}

# lane pipeline, one entry a stage in the order of the data flow
set slice_lane_stages {
  stage0 {
    u_trellis.gen_lane[%L].u_lane.stage0_metric[]
    u_trellis.gen_lane[%L].u_lane.gen_residual[0].gen_tap[*].symbol_*[]
  }
  stage1 {
    u_trellis.gen_lane[%L].u_lane.stage1_residual_re[]
    u_trellis.gen_lane[%L].u_lane.stage1_residual_im[]
    u_trellis.gen_lane[%L].u_lane.stage1_metric[]
    u_trellis.gen_lane[%L].u_lane.stage1_history[]
  }
  stage2 {
    u_trellis.gen_lane[%L].u_lane.stage2_combined_re[]
    u_trellis.gen_lane[%L].u_lane.stage2_combined_im[]
    u_trellis.gen_lane[%L].u_lane.stage2_energy[]
    u_trellis.gen_lane[%L].u_lane.stage2_metric[]
    u_trellis.gen_lane[%L].u_lane.stage2_history[]
  }
  stage3 {
    u_trellis.gen_lane[%L].u_lane.stage3_combined_re[]
    u_trellis.gen_lane[%L].u_lane.stage3_combined_im[]
    u_trellis.gen_lane[%L].u_lane.stage3_energy[]
    u_trellis.gen_lane[%L].u_lane.stage3_metric[]
    u_trellis.gen_lane[%L].u_lane.stage3_history[]
  }
  stage4 {
    u_trellis.gen_lane[%L].u_lane.gen_metric[0].u_metric.combined_re[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[0].u_metric.combined_im[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[0].u_metric.energy_residual[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[*].u_metric.point_re[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[*].u_metric.point_im[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[*].u_metric.magnitude_*[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[*].u_metric.energy_select[]
    u_trellis.gen_lane[%L].u_lane.gen_metric[*].u_metric.point_energy[]
    u_trellis.gen_lane[%L].u_lane.stage4_metric[]
    u_trellis.gen_lane[%L].u_lane.stage4_history[]
  }
  stage5 {
    u_trellis.gen_lane[%L].u_lane.stage5_branch_metric[]
    u_trellis.gen_lane[%L].u_lane.stage5_point[]
    u_trellis.gen_lane[%L].u_lane.stage5_saturated[]
    u_trellis.gen_lane[%L].u_lane.stage5_metric[]
    u_trellis.gen_lane[%L].u_lane.stage5_history[]
  }
  stage6 {
    {u_trellis.candidate[] -from u_trellis.gen_lane[%L].u_lane.stage5_*}
    u_trellis.gen_lane[%L].lane_point[]
    u_trellis.gen_lane[%L].u_lane.history[]
  }
}

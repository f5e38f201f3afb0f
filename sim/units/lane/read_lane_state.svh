// ============================================================================
// read_lane_state.svh
// LANE_STATE read through the lane register chain
// ============================================================================

task automatic read_lane_state(input int lane, output logic [1:0] answer_status, output logic [11:0] answer_data);
    chain_slot_t slot;
    slot              = '0;
    slot.request      = 1'b1;
    slot.tag          = 4'd9;
    slot.request_lane = 4'(lane % SIDE_LANES);

    @(negedge core_clk);
    chain_in       = slot;
    chain_in_valid = 1'b1;
    while (!chain_in_ready) @(negedge core_clk);
    @(negedge core_clk);
    chain_in_valid = 1'b0;
    chain_in       = '0;
    while (!(chain_out_valid && chain_out.request && chain_out.tag == 4'd9)) @(negedge core_clk);
    check(chain_out.answered, "LANE_STATE request answered by the lane");
    answer_status = chain_out.status;
    answer_data   = chain_out.data;
endtask

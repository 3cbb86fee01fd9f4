  // strengthening for the engine read
  logic same_host_read;

  assign same_host_read = u_regs_rtl.addr_q[5] ? `SAME_SWITCH(u_bank1.u_ram.rd_out)
                                               : `SAME_SWITCH(u_bank0.u_ram.rd_out);

  always_comb begin
    // start of the run
    assert (first == !inputs_valid);
    if (first) assert (in_reset && reset_cycles == 4'd0 && !settled);
    if (!settled) assert (same_regs && same_control && same_datapath && same_read);
    if (inputs_valid) begin
      // reset and register bus
      if (!first && in_reset) assert (clock_on);
      if (!settled) assert (in_reset && reset_cycles == (first ? 4'd0 : 4'd1));
      if (!first) assert (fields_before == {u_regs_rtl.addr_q, u_regs_rtl.write_q, u_regs_rtl.wdata_q});
      if (!first && u_regs_rtl.req_q) assert (req_before);
      if (!first && u_regs_rtl.req_q && !reg_ack[0]) assert (!ack_before);
      if (!first && reg_ack[0] && !ack_before) assert (req_before);
      if (!first && req_before && !u_regs_rtl.req_q) assert (!reg_ack[0]);
      if (settled && u_regs_rtl.step != 2'd0) assert (u_regs_rtl.req_q && !reg_ack[0] && !ack_before && clock_on);
      // the pair
      assert (same_regs);
      assert (same_control);
      if (settled && u_switch_rtl.stage_enable) assert (u_switch_mutant.stage_enable);
      if (settled && u_switch_rtl.data_valid) assert (u_switch_rtl.loading_now && u_switch_rtl.count != 4'd0 && u_switch_rtl.count <= 4'd8);
      if (settled && u_switch_rtl.load_valid) assert (u_switch_rtl.loading_now && u_switch_rtl.count >= 4'd2 && u_switch_rtl.count <= 4'd9);
      if (u_switch_rtl.data_valid) assert (same_read);
      if (u_switch_rtl.restoring && u_switch_rtl.beat == 2'd1) assert (same_read);
      if (settled && u_switch_rtl.data_valid) assert (u_switch_rtl.stage_enable);
      if (settled && u_switch_rtl.restoring && u_switch_rtl.beat == 2'd1) assert (u_switch_rtl.stage_enable);
      if (u_switch_rtl.restoring && u_switch_rtl.beat == 2'd2) assert (same_stage);
      if (u_switch_rtl.load_valid) assert (same_stage);
      if (settled && u_regs_rtl.is_set && u_regs_rtl.step == 2'd1) assert (same_host_read);
    end
  end

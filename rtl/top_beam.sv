module top_beam (
  input  logic        dpd_clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [2:0]  beam_chain,
  input  logic [9:0]  beam_dir,
  input  logic        beam_strobe,
  input  logic [7:0]  beam_busy,
  output logic [7:0]  beam_switch,
  output logic [79:0] switch_dir
);

  logic        entry_valid;
  logic [2:0]  entry_chain;
  logic [9:0]  entry_dir;
  logic        strobe_q;
  logic        strobe_delayed;
  logic [7:0]  pending_valid;
  logic [79:0] pending_dir;
  logic [7:0]  issue_valid;
  logic [79:0] issue_dir;
  logic [7:0]  raise;

  // buffer at the west pins. its head moves to the pending slot in every cycle,
  // so it never holds a second entry. beam_ready is a copy of the port reset
  // register, and the reset alone keeps out a transfer offered before it is 1.
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      entry_valid <= beam_valid;
      strobe_q <= beam_strobe;
    end
  end

  always_ff @(posedge dpd_clk) begin
    entry_chain <= beam_chain;
    entry_dir <= beam_dir;
  end

  // strobe delayed by the buffer transit
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      strobe_delayed <= 1'b0;
    end else begin
      strobe_delayed <= strobe_q;
    end
  end

  assign raise = issue_valid & ~beam_switch & ~beam_busy;

  // pending slot, issue slot and switch level of each chain
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      issue_valid <= '0;
      beam_switch <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (entry_valid && entry_chain == 3'(c)) begin
          pending_valid[c] <= 1'b1;
        end else if (strobe_delayed) begin
          pending_valid[c] <= 1'b0;
        end

        if (strobe_delayed && pending_valid[c]) begin
          issue_valid[c] <= 1'b1;
        end else if (raise[c]) begin
          issue_valid[c] <= 1'b0;
        end

        if (raise[c]) begin
          beam_switch[c] <= 1'b1;
        end else if (beam_busy[c]) begin
          beam_switch[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge dpd_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (entry_valid && entry_chain == 3'(c)) begin
        pending_dir[10 * c +: 10] <= entry_dir;
      end
      if (strobe_delayed && pending_valid[c]) begin
        issue_dir[10 * c +: 10] <= pending_dir[10 * c +: 10];
      end
      if (raise[c]) begin
        switch_dir[10 * c +: 10] <= issue_dir[10 * c +: 10];
      end
    end
  end

endmodule

module dpd_clock_enable (
  input  logic       clk,
  input  logic       rst_q,
  input  logic       tdd_q,
  input  logic       req_q,
  input  logic       ack_q,
  input  logic       switch_q,
  input  logic       busy,
  input  logic       capture_active,
  input  logic       in_valid_q,
  input  logic [7:0] delay,
  input  logic       scan_en,
  output logic       clock_on,
  output logic       gated_clk
);

  logic [2:0] hold;
  logic       tdd_previous;
  logic [8:0] drain;
  logic       tdd_fall;

  assign tdd_fall = tdd_previous & !tdd_q;

  // reset hold
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold <= 3'd4;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // drain after the last sample or the end of the slot
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tdd_previous <= 1'b0;
      drain <= 9'd0;
    end else begin
      tdd_previous <= tdd_q;
      if (in_valid_q || tdd_fall) begin
        drain <= {1'b0, delay} + 9'd32;
      end else if (drain != 9'd0) begin
        drain <= drain - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    clock_on <= !rst_q | (hold != 3'd0) | tdd_q | req_q | ack_q | switch_q | busy | capture_active | (drain != 9'd0);
  end

  dpd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule

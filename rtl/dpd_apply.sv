module dpd_apply
  import dpd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   in_valid,
  input  logic [SAMPLE_WIDTH-1:0]                in_i,
  input  logic [SAMPLE_WIDTH-1:0]                in_q,
  output logic                                   in_valid_q,

  output logic [2*SAMPLE_WIDTH-1:0]              history_sample,

  output logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]     apply_bin,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0]   apply_lo,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0]   apply_hi,

  output logic                                   out_valid,
  output logic [SAMPLE_WIDTH-1:0]                out_i,
  output logic [SAMPLE_WIDTH-1:0]                out_q
);

  logic [8:1]                   valid;
  logic [SAMPLE_WIDTH-1:0]      in_i_q;
  logic [SAMPLE_WIDTH-1:0]      in_q_q;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r1;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r2;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r3;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r4;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r5;
  logic [2*SAMPLE_WIDTH-1:0]    sample_r6 [NUM_TAPS];
  logic [BIN_WIDTH-1:0]         bin_r3 [NUM_TAPS];
  logic [FRACTION_WIDTH-1:0]    fraction_r3 [NUM_TAPS];
  logic signed [30:0]           product_re [NUM_TAPS];
  logic signed [30:0]           product_im [NUM_TAPS];
  logic signed [31:0]           total_re;
  logic signed [31:0]           total_im;
  logic signed [19:0]           rounded_re;
  logic signed [19:0]           rounded_im;

  // R1 input register and valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_i_q <= in_i;
    in_q_q <= in_q;
  end

  assign in_valid_q = valid[1];
  assign sample_r1 = valid[1] ? {in_q_q, in_i_q} : '0;

  // R2, R3 amplitude
  dpd_amplitude u_amplitude (
    .clk      (clk),
    .sample_i (sample_r1[15:0]),
    .sample_q (sample_r1[31:16]),
    .bin      (bin_r3[0]),
    .fraction (fraction_r3[0])
  );

  always_ff @(posedge clk) begin
    sample_r2 <= sample_r1;
    sample_r3 <= sample_r2;
    sample_r4 <= sample_r3;
    sample_r5 <= sample_r4;
    sample_r6[0] <= sample_r5;
  end

  assign history_sample = sample_r2;

  // older taps take the registers of the cycle before
  for (genvar k = 1; k < NUM_TAPS; k++) begin : g_delay
    always_ff @(posedge clk) begin
      bin_r3[k] <= bin_r3[k-1];
      fraction_r3[k] <= fraction_r3[k-1];
      sample_r6[k] <= sample_r6[k-1];
    end
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic [ENTRY_WIDTH-1:0]    lo_r4;
    logic [ENTRY_WIDTH-1:0]    hi_r4;
    logic [FRACTION_WIDTH-1:0] fraction_r4;
    logic signed [14:0]        difference_i;
    logic signed [14:0]        difference_q;
    logic signed [13:0]        base_i_r5;
    logic signed [13:0]        base_q_r5;
    logic signed [13:0]        step_i_r5;
    logic signed [13:0]        step_q_r5;
    logic signed [13:0]        gain_i_r6;
    logic signed [13:0]        gain_q_r6;
    logic signed [15:0]        x_i;
    logic signed [15:0]        x_q;
    logic signed [6:0]         gain_i_high;
    logic signed [6:0]         gain_q_high;
    logic signed [7:0]         gain_i_low;
    logic signed [7:0]         gain_q_low;
    logic signed [22:0]        ii_high_r7;
    logic signed [22:0]        ii_low_r7;
    logic signed [22:0]        qq_high_r7;
    logic signed [22:0]        qq_low_r7;
    logic signed [22:0]        iq_high_r7;
    logic signed [22:0]        iq_low_r7;
    logic signed [22:0]        qi_high_r7;
    logic signed [22:0]        qi_low_r7;
    logic signed [30:0]        re_high;
    logic signed [30:0]        im_high;

    // R4 table read
    assign apply_bin[k] = bin_r3[k];

    always_ff @(posedge clk) begin
      lo_r4 <= apply_lo[k];
      hi_r4 <= apply_hi[k];
      fraction_r4 <= fraction_r3[k];
    end

    // R5 fraction times slope
    // Only bits 21:8 of the product are kept. The shift by 8 drops the low
    // bits, and the interpolated gain is exact in 14 bits, so the top bit
    // is never needed.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [22:0] slope_i;
    logic signed [22:0] slope_q;
    // verilator lint_on UNUSEDSIGNAL

    assign difference_i = 15'(signed'(hi_r4[13:0])) - 15'(signed'(lo_r4[13:0]));
    assign difference_q = 15'(signed'(hi_r4[27:14])) - 15'(signed'(lo_r4[27:14]));
    assign slope_i = signed'({1'b0, fraction_r4}) * difference_i;
    assign slope_q = signed'({1'b0, fraction_r4}) * difference_q;

    always_ff @(posedge clk) begin
      base_i_r5 <= lo_r4[13:0];
      base_q_r5 <= lo_r4[27:14];
      step_i_r5 <= slope_i[21:8];
      step_q_r5 <= slope_q[21:8];
    end

    // R6 interpolated gain
    always_ff @(posedge clk) begin
      gain_i_r6 <= base_i_r5 + step_i_r5;
      gain_q_r6 <= base_q_r5 + step_q_r5;
    end

    // R7 partial products, gain split at bit 7
    assign x_i = sample_r6[k][15:0];
    assign x_q = sample_r6[k][31:16];
    assign gain_i_high = gain_i_r6[13:7];
    assign gain_q_high = gain_q_r6[13:7];
    assign gain_i_low = {1'b0, gain_i_r6[6:0]};
    assign gain_q_low = {1'b0, gain_q_r6[6:0]};

    always_ff @(posedge clk) begin
      ii_high_r7 <= x_i * gain_i_high;
      ii_low_r7 <= x_i * gain_i_low;
      qq_high_r7 <= x_q * gain_q_high;
      qq_low_r7 <= x_q * gain_q_low;
      iq_high_r7 <= x_i * gain_q_high;
      iq_low_r7 <= x_i * gain_q_low;
      qi_high_r7 <= x_q * gain_i_high;
      qi_low_r7 <= x_q * gain_i_low;
    end

    // R8 complex product
    assign re_high = 31'(ii_high_r7) - 31'(qq_high_r7);
    assign im_high = 31'(iq_high_r7) + 31'(qi_high_r7);

    always_ff @(posedge clk) begin
      product_re[k] <= (re_high <<< 7) + 31'(ii_low_r7) - 31'(qq_low_r7);
      product_im[k] <= (im_high <<< 7) + 31'(iq_low_r7) + 31'(qi_low_r7);
    end
  end

  // R9 tap sum, round, saturate
  always_comb begin
    total_re = 32'sd2048;
    total_im = 32'sd2048;
    for (int k = 0; k < NUM_TAPS; k++) begin
      total_re = total_re + 32'(product_re[k]);
      total_im = total_im + 32'(product_im[k]);
    end
  end

  assign rounded_re = total_re[31:12];
  assign rounded_im = total_im[31:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !valid[8]) begin
      out_i <= '0;
    end else if (rounded_re > 20'sd32767) begin
      out_i <= 16'h7fff;
    end else if (rounded_re < -20'sd32768) begin
      out_i <= 16'h8000;
    end else begin
      out_i <= rounded_re[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !valid[8]) begin
      out_q <= '0;
    end else if (rounded_im > 20'sd32767) begin
      out_q <= 16'h7fff;
    end else if (rounded_im < -20'sd32768) begin
      out_q <= 16'h8000;
    end else begin
      out_q <= rounded_im[15:0];
    end
  end

endmodule

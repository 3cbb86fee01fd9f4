module dpd_adapt
  import dpd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   fb_valid,
  input  logic [FB_WIDTH-1:0]                    fb_i,
  input  logic [FB_WIDTH-1:0]                    fb_q,

  input  logic [2*SAMPLE_WIDTH-1:0]              history_sample,

  input  logic [DELAY_WIDTH-1:0]                 delay,
  input  logic [MU_WIDTH-1:0]                    mu,
  input  logic                                   adapt_en,
  input  logic                                   clear,

  output logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]     ahead_bin,
  output logic [NUM_TAPS-1:0][3:0]               ahead_forward,
  output logic                                   update_valid,
  output logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]     update_bin,
  output logic [NUM_TAPS-1:0]                    update_hi_en,
  output logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0]   update_delta_lo,
  output logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0]   update_delta_hi,

  output logic [2*SAMPLE_WIDTH-1:0]              capture_history,
  output logic [2*FB_WIDTH-1:0]                  capture_feedback
);

  logic [HISTORY_POINTER_WIDTH-1:0] write_pointer;
  logic [HISTORY_POINTER_WIDTH-1:0] read_pointer;
  logic                             read_half;
  logic [HISTORY_DATA_WIDTH-1:0]    read_data;
  logic [AGE_WIDTH-1:0]             age;
  logic [AGE_WIDTH-1:0]             age_next;
  logic                             fresh;
  logic [2*SAMPLE_WIDTH-1:0]        history_read;
  logic [2*SAMPLE_WIDTH-1:0]        history_delayed;
  logic [LFSR_WIDTH-1:0]            lfsr;
  logic [LFSR_WIDTH-1:0]            dither_mask;
  logic [2*FB_WIDTH-1:0]            feedback_f1;
  logic signed [16:0]               error_i_f2;
  logic signed [16:0]               error_q_f2;
  logic [6:1]                       valid;
  logic [MU_WIDTH-1:0]              mu_f1;
  logic [MU_WIDTH-1:0]              mu_f2;
  logic [MU_WIDTH-1:0]              mu_f3;
  logic [MU_WIDTH-1:0]              mu_f4;
  logic [MU_WIDTH-1:0]              mu_f5;
  logic [2*SAMPLE_WIDTH-1:0]        sample_f1 [NUM_TAPS];
  logic [BIN_WIDTH-1:0]             bin_f1 [NUM_TAPS];
  logic [FRACTION_WIDTH-1:0]        fraction_f1 [NUM_TAPS];

  // history write, every clocked cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // history read
  // The word is read one cycle before the cycle that the freshness rule
  // names, at one sample less of offset, and the selected half is
  // registered. This keeps the register file's access time out of the
  // squares stage. The address is the same unless DELAY was written in
  // that cycle, and then the sample is not fresh anyway.
  assign read_pointer = write_pointer - delay - HISTORY_POINTER_WIDTH'(HISTORY_READ_OFFSET - 1);

  always_ff @(posedge clk) begin
    read_half <= read_pointer[0];
  end

  dpd_regfile_128x64 u_history (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_pointer[HISTORY_POINTER_WIDTH-1:1]),
    .write_mask    (write_pointer[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}}),
    .write_data    ({history_sample, history_sample}),
    .read_enable   (1'b1),
    .read_address  (read_pointer[HISTORY_POINTER_WIDTH-1:1]),
    .read_data     (read_data)
  );

  // freshness
  // The word read in the cycle before is the one that the freshness rule
  // names for this cycle, so it is judged with the age register of this
  // cycle. A clear (reset included) zeroes the age at its end, so the
  // write pointer's value in reset never matters.
  always_comb begin
    if (clear) begin
      age_next = '0;
    end else if (age == '1) begin
      age_next = age;
    end else begin
      age_next = age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    age <= age_next;
  end

  assign fresh = 9'(age) >= 9'(delay) + 9'(HISTORY_READ_OFFSET);

  always_ff @(posedge clk) begin
    if (!fresh) begin
      history_read <= '0;
    end else if (read_half) begin
      history_read <= read_data[63:32];
    end else begin
      history_read <= read_data[31:0];
    end
  end

  // history amplitude, aligned with F1
  dpd_amplitude u_amplitude (
    .clk      (clk),
    .sample_i (history_read[15:0]),
    .sample_q (history_read[31:16]),
    .bin      (bin_f1[0]),
    .fraction (fraction_f1[0])
  );

  always_ff @(posedge clk) begin
    history_delayed <= history_read;
    sample_f1[0] <= history_delayed;
  end

  // older taps take the registers of the cycle before
  for (genvar k = 1; k < NUM_TAPS; k++) begin : g_delay
    always_ff @(posedge clk) begin
      sample_f1[k] <= sample_f1[k-1];
      bin_f1[k] <= bin_f1[k-1];
      fraction_f1[k] <= fraction_f1[k-1];
    end
  end

  // F1 feedback register
  always_ff @(posedge clk) begin
    feedback_f1 <= {fb_q, fb_i};
    mu_f1 <= mu;
  end

  assign capture_history = sample_f1[0];
  assign capture_feedback = feedback_f1;

  // valid bits, emptied by a clear
  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], fb_valid && adapt_en};
    end
  end

  always_ff @(posedge clk) begin
    mu_f2 <= mu_f1;
    mu_f3 <= mu_f2;
    mu_f4 <= mu_f3;
    mu_f5 <= mu_f4;
  end

  // F2 error
  always_ff @(posedge clk) begin
    error_i_f2 <= 17'(signed'(sample_f1[0][15:0])) - 17'(signed'({feedback_f1[13:0], 2'b00}));
    error_q_f2 <= 17'(signed'(sample_f1[0][31:16])) - 17'(signed'({feedback_f1[27:14], 2'b00}));
  end

  // dither source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (valid[5]) begin
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  end

  for (genvar j = 0; j < LFSR_WIDTH; j++) begin : g_mask
    if (j < STEP_BASE) begin : g_low
      assign dither_mask[j] = 1'b1;
    end else begin : g_high
      assign dither_mask[j] = 5'(mu_f5) > 5'(j - STEP_BASE);
    end
  end

  assign update_valid = valid[6] && !clear;

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic [2*SAMPLE_WIDTH-1:0] sample_f2;
    logic [BIN_WIDTH-1:0]      bin_f2;
    logic [BIN_WIDTH-1:0]      bin_f3;
    logic [BIN_WIDTH-1:0]      bin_f4;
    logic [BIN_WIDTH-1:0]      bin_f5;
    logic [BIN_WIDTH-1:0]      bin_f6;
    logic [FRACTION_WIDTH-1:0] fraction_f2;
    logic [FRACTION_WIDTH-1:0] fraction_f3;
    logic [FRACTION_WIDTH-1:0] fraction_f4;
    logic [8:0]                weight_f4;
    logic signed [7:0]         x_i_high;
    logic signed [7:0]         x_q_high;
    logic signed [8:0]         x_i_low;
    logic signed [8:0]         x_q_low;
    logic signed [24:0]        ii_high_f3;
    logic signed [24:0]        ii_low_f3;
    logic signed [24:0]        qq_high_f3;
    logic signed [24:0]        qq_low_f3;
    logic signed [24:0]        qi_high_f3;
    logic signed [24:0]        qi_low_f3;
    logic signed [24:0]        iq_high_f3;
    logic signed [24:0]        iq_low_f3;
    logic signed [33:0]        p_re_high;
    logic signed [33:0]        p_im_high;
    logic signed [23:0]        q_re_f4;
    logic signed [23:0]        q_im_f4;
    logic signed [32:0]        part_f5 [4];
    logic [3:0]                forward_f5;
    logic signed [13:0]        delta_f6 [4];
    logic                      hi_en_f6;

    // P.re and P.im below bit 10 only carry into Q
    // verilator lint_off UNUSEDSIGNAL
    logic signed [33:0]        p_re;
    logic signed [33:0]        p_im;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
      sample_f2 <= sample_f1[k];
      bin_f2 <= bin_f1[k];
      fraction_f2 <= fraction_f1[k];
    end

    // F3 partial products of e times conj(x), x split at bit 8
    assign x_i_high = sample_f2[15:8];
    assign x_q_high = sample_f2[31:24];
    assign x_i_low = {1'b0, sample_f2[7:0]};
    assign x_q_low = {1'b0, sample_f2[23:16]};

    always_ff @(posedge clk) begin
      ii_high_f3 <= error_i_f2 * x_i_high;
      ii_low_f3 <= error_i_f2 * x_i_low;
      qq_high_f3 <= error_q_f2 * x_q_high;
      qq_low_f3 <= error_q_f2 * x_q_low;
      qi_high_f3 <= error_q_f2 * x_i_high;
      qi_low_f3 <= error_q_f2 * x_i_low;
      iq_high_f3 <= error_i_f2 * x_q_high;
      iq_low_f3 <= error_i_f2 * x_q_low;
      bin_f3 <= bin_f2;
      fraction_f3 <= fraction_f2;
    end

    // F4 Q = P >>> 10
    assign p_re_high = 34'(ii_high_f3) + 34'(qq_high_f3);
    assign p_im_high = 34'(qi_high_f3) - 34'(iq_high_f3);
    assign p_re = (p_re_high <<< 8) + 34'(ii_low_f3) + 34'(qq_low_f3);
    assign p_im = (p_im_high <<< 8) + 34'(qi_low_f3) - 34'(iq_low_f3);

    always_ff @(posedge clk) begin
      q_re_f4 <= p_re[33:10];
      q_im_f4 <= p_im[33:10];
      bin_f4 <= bin_f3;
      fraction_f4 <= fraction_f3;
      weight_f4 <= 9'd256 - 9'(fraction_f3);
    end

    // F5 split by fraction
    always_ff @(posedge clk) begin
      part_f5[0] <= q_re_f4 * signed'({1'b0, weight_f4});
      part_f5[1] <= q_im_f4 * signed'({1'b0, weight_f4});
      part_f5[2] <= q_re_f4 * signed'({1'b0, fraction_f4});
      part_f5[3] <= q_im_f4 * signed'({1'b0, fraction_f4});
      bin_f5 <= bin_f4;
    end

    // forwarding selects for the read ahead, one cycle early
    // [0] b from b, [1] b from b + 1, [2] b + 1 from b, [3] b + 1 from b + 1
    always_ff @(posedge clk) begin
      forward_f5[0] <= valid[5] && (bin_f4 == bin_f5);
      forward_f5[1] <= valid[5] && (bin_f5 != 4'hf) && (bin_f4 == bin_f5 + 1'b1);
      forward_f5[2] <= valid[5] && (bin_f4 + 1'b1 == bin_f5);
      forward_f5[3] <= valid[5] && (bin_f5 != 4'hf) && (bin_f4 == bin_f5);
    end

    assign ahead_bin[k] = bin_f5;
    assign ahead_forward[k] = forward_f5;

    // F6 dither, step size, clamp
    // lanes: 0 A.I, 1 A.Q, 2 B.I, 3 B.Q
    for (genvar m = 0; m < 4; m++) begin : g_lane
      localparam int ROTATION = 3 * (4 * k + m);

      logic [LFSR_WIDTH-1:0] rotated;
      logic [LFSR_WIDTH-1:0] dither;
      logic signed [17:0]    scaled;

      // the step size shift drops bits 15:0 in every case
      // verilator lint_off UNUSEDSIGNAL
      logic signed [33:0]    dithered;
      // verilator lint_on UNUSEDSIGNAL

      assign rotated = LFSR_WIDTH'({lfsr, lfsr} >> (LFSR_WIDTH - ROTATION));
      assign dither = rotated & dither_mask;
      assign dithered = 34'(part_f5[m]) + 34'(dither);
      assign scaled = signed'(dithered[33:16]) >>> mu_f5;

      always_ff @(posedge clk) begin
        if (scaled > 18'sd8191) begin
          delta_f6[m] <= 14'sd8191;
        end else if (scaled < -18'sd8192) begin
          delta_f6[m] <= -14'sd8192;
        end else begin
          delta_f6[m] <= scaled[13:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      bin_f6 <= bin_f5;
      hi_en_f6 <= bin_f5 != 4'hf;
    end

    assign update_bin[k] = bin_f6;
    assign update_hi_en[k] = hi_en_f6;
    assign update_delta_lo[k] = {delta_f6[1], delta_f6[0]};
    assign update_delta_hi[k] = {delta_f6[3], delta_f6[2]};
  end

endmodule

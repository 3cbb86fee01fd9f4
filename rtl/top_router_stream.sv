module top_router_stream (
  input  logic        dpd_clk,
  input  logic        rst_n,
  input  logic        fb_valid,
  input  logic [13:0] fb_i,
  input  logic [13:0] fb_q,
  input  logic [47:0] coef,
  input  logic [23:0] gain,
  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  logic               valid_in;
  logic signed [13:0] pin_i;
  logic signed [13:0] pin_q;
  logic signed [13:0] tap_i [4];
  logic signed [13:0] tap_q [4];
  logic signed [13:0] history_i [3];
  logic signed [13:0] history_q [3];
  logic signed [11:0] coefficient [4];
  logic signed [18:0] fir_high_i [4];
  logic signed [18:0] fir_high_q [4];
  logic signed [19:0] fir_low_i [4];
  logic signed [19:0] fir_low_q [4];
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [13:0] filtered_i;
  logic signed [13:0] filtered_q;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic signed [18:0] gain_high [4];
  logic signed [19:0] gain_low [4];
  logic signed [26:0] gain_product [4];
  logic signed [26:0] rotated_i;
  logic signed [26:0] rotated_q;
  logic [3:0]         valid;

  function automatic logic signed [13:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd8191) begin
      saturate = 14'sd8191;
    end else if (value < -28'sd8192) begin
      saturate = -14'sd8192;
    end else begin
      saturate = value[13:0];
    end
  endfunction

  // pin register
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= fb_valid;
    end
  end

  always_ff @(posedge dpd_clk) begin
    pin_i <= fb_i;
    pin_q <= fb_q;
  end

  // delay line, zero where the stream had no valid sample
  assign tap_i[0] = valid_in ? pin_i : 14'sd0;
  assign tap_q[0] = valid_in ? pin_q : 14'sd0;

  always_ff @(posedge dpd_clk) begin
    history_i[0] <= tap_i[0];
    history_q[0] <= tap_q[0];
    for (int t = 1; t < 3; t++) begin
      history_i[t] <= history_i[t - 1];
      history_q[t] <= history_q[t - 1];
    end
  end

  for (genvar t = 1; t < 4; t++) begin : gen_tap
    assign tap_i[t] = history_i[t - 1];
    assign tap_q[t] = history_q[t - 1];
  end

  for (genvar t = 0; t < 4; t++) begin : gen_coefficient
    assign coefficient[t] = coef[12 * t +: 12];
  end

  // fir products, each split at sample bit 7 so that a half multiply fits the
  // stage and the sum stage adds the halves back
  always_ff @(posedge dpd_clk) begin
    for (int t = 0; t < 4; t++) begin
      fir_high_i[t] <= coefficient[t] * signed'(tap_i[t][13:7]);
      fir_high_q[t] <= coefficient[t] * signed'(tap_q[t][13:7]);
      fir_low_i[t] <= coefficient[t] * signed'({1'b0, tap_i[t][6:0]});
      fir_low_q[t] <= coefficient[t] * signed'({1'b0, tap_q[t][6:0]});
    end
  end

  // fir sum, round, saturate
  always_comb begin
    sum_i = 28'sd512;
    sum_q = 28'sd512;
    for (int t = 0; t < 4; t++) begin
      sum_i = sum_i + (28'(fir_high_i[t]) <<< 7) + 28'(fir_low_i[t]);
      sum_q = sum_q + (28'(fir_high_q[t]) <<< 7) + 28'(fir_low_q[t]);
    end
  end

  always_ff @(posedge dpd_clk) begin
    filtered_i <= saturate(sum_i >>> 10);
    filtered_q <= saturate(sum_q >>> 10);
  end

  // complex gain products, split alike: ii, qq, iq, qi
  assign gain_i = gain[11:0];
  assign gain_q = gain[23:12];

  always_ff @(posedge dpd_clk) begin
    gain_high[0] <= gain_i * signed'(filtered_i[13:7]);
    gain_high[1] <= gain_q * signed'(filtered_q[13:7]);
    gain_high[2] <= gain_q * signed'(filtered_i[13:7]);
    gain_high[3] <= gain_i * signed'(filtered_q[13:7]);
    gain_low[0] <= gain_i * signed'({1'b0, filtered_i[6:0]});
    gain_low[1] <= gain_q * signed'({1'b0, filtered_q[6:0]});
    gain_low[2] <= gain_q * signed'({1'b0, filtered_i[6:0]});
    gain_low[3] <= gain_i * signed'({1'b0, filtered_q[6:0]});
  end

  // complex gain sum, round, saturate
  for (genvar p = 0; p < 4; p++) begin : gen_gain_product
    assign gain_product[p] = (27'(gain_high[p]) <<< 7) + 27'(gain_low[p]);
  end

  assign rotated_i = gain_product[0] - gain_product[1] + 27'sd512;
  assign rotated_q = gain_product[2] + gain_product[3] + 27'sd512;

  always_ff @(posedge dpd_clk) begin
    out_i <= saturate(28'(rotated_i >>> 10));
    out_q <= saturate(28'(rotated_q >>> 10));
  end

  // valid follows the four stages after the pin register
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], valid_in};
    end
  end

  assign out_valid = valid[3];

endmodule

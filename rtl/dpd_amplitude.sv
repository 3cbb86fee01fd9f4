module dpd_amplitude
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic [SAMPLE_WIDTH-1:0]   sample_i,
  input  logic [SAMPLE_WIDTH-1:0]   sample_q,
  output logic [BIN_WIDTH-1:0]      bin,
  output logic [FRACTION_WIDTH-1:0] fraction
);

  logic [30:2]  square_i;
  logic [30:2]  square_q;
  logic [29:18] power_clamped;

  // bits below 18 only carry into the fraction
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0]  product_i;
  logic [30:0]  product_q;
  logic [31:2]  power;
  // verilator lint_on UNUSEDSIGNAL

  // squares
  // Bits 1:0 of a square are 00 or 01, so the two low pairs never carry
  // into bit 2 of the sum and are not kept.
  assign product_i = signed'(sample_i) * signed'(sample_i);
  assign product_q = signed'(sample_q) * signed'(sample_q);

  always_ff @(posedge clk) begin
    square_i <= product_i[30:2];
    square_q <= product_q[30:2];
  end

  // clamp below 2^30, bin and fraction
  assign power = {1'b0, square_i} + {1'b0, square_q};
  assign power_clamped = (power[31:30] != 2'b00) ? '1 : power[29:18];

  always_ff @(posedge clk) begin
    bin <= power_clamped[29:26];
    if (power_clamped[29:26] == 4'hf) begin
      fraction <= '0;
    end else begin
      fraction <= power_clamped[25:18];
    end
  end

endmodule

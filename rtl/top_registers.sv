module top_registers (
  input  logic         dpd_clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [11:0]  offset,
  // bits 31:28 and 15:12 belong to no field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  rdata,
  input  logic [7:0]   clock_on,
  input  logic [7:0]   beam_busy,
  output logic [7:0]   fb_route,
  output logic [383:0] fir_coef,
  output logic [191:0] fb_gain
);

  logic [15:0] status;
  logic        coef_hit;
  logic        gain_hit;
  logic [4:0]  coef_index;
  logic [2:0]  gain_index;

  // offset decode
  assign coef_hit = offset >= 12'h010 && offset < 12'h030;
  assign gain_hit = offset[11:3] == 9'h006;
  assign coef_index = offset[4:0] - 5'd16;
  assign gain_index = offset[2:0];

  // writable registers
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      fb_route <= '0;
      for (int c = 0; c < 8; c++) begin
        fir_coef[48 * c +: 48] <= {36'd0, 12'd1024};
        fb_gain[24 * c +: 24] <= {12'd0, 12'd1024};
      end
    end else if (write) begin
      if (offset == 12'h000) begin
        fb_route <= wdata[7:0];
      end
      if (coef_hit) begin
        fir_coef[12 * coef_index +: 12] <= wdata[11:0];
      end
      if (gain_hit) begin
        fb_gain[24 * gain_index +: 24] <= {wdata[27:16], wdata[11:0]};
      end
    end
  end

  // status snapshot
  always_ff @(posedge dpd_clk) begin
    status <= {beam_busy, clock_on};
  end

  // read mux
  always_comb begin
    rdata = '0;
    if (offset == 12'h000) begin
      rdata[7:0] = fb_route;
    end
    if (offset == 12'h001) begin
      rdata[15:0] = status;
    end
    if (coef_hit) begin
      rdata[11:0] = fir_coef[12 * coef_index +: 12];
    end
    if (gain_hit) begin
      rdata[11:0] = fb_gain[24 * gain_index +: 12];
      rdata[27:16] = fb_gain[24 * gain_index + 12 +: 12];
    end
  end

endmodule

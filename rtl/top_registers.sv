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
  output logic [95:0]  stream_coef,
  output logic [47:0]  stream_gain
);

  logic [15:0]  status;
  logic         coef_hit;
  logic         gain_hit;
  logic [4:0]   coef_index;
  logic [2:0]   gain_index;
  logic [383:0] fir_coef;
  logic [191:0] fb_gain;
  logic [7:0]   route_next;
  logic [383:0] coef_next;
  logic [191:0] gain_next;
  logic [2:0]   chain_next [2];

  // offset decode
  assign coef_hit = offset >= 12'h010 && offset < 12'h030;
  assign gain_hit = offset[11:3] == 9'h006;
  assign coef_index = offset[4:0] - 5'd16;
  assign gain_index = offset[2:0];

  // next values of the writable registers
  always_comb begin
    route_next = fb_route;
    coef_next = fir_coef;
    gain_next = fb_gain;
    if (write && offset == 12'h000) begin
      route_next = wdata[7:0];
    end
    if (write && coef_hit) begin
      coef_next[12 * coef_index +: 12] = wdata[11:0];
    end
    if (write && gain_hit) begin
      gain_next[24 * gain_index +: 24] = {wdata[27:16], wdata[11:0]};
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      fb_route <= '0;
      for (int c = 0; c < 8; c++) begin
        fir_coef[48 * c +: 48] <= {36'd0, 12'd1024};
        fb_gain[24 * c +: 24] <= {12'd0, 12'd1024};
      end
    end else begin
      fb_route <= route_next;
      fir_coef <= coef_next;
      fb_gain <= gain_next;
    end
  end

  // the coefficients and gain of each stream's chain are selected from the
  // next values, so that the registers equal the selection from the current
  // ones. this keeps the chain select out of the router's multipliers.
  assign chain_next[0] = route_next[2:0];
  assign chain_next[1] = route_next[6:4];

  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        stream_coef[48 * s +: 48] <= {36'd0, 12'd1024};
        stream_gain[24 * s +: 24] <= {12'd0, 12'd1024};
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        stream_coef[48 * s +: 48] <= coef_next[48 * chain_next[s] +: 48];
        stream_gain[24 * s +: 24] <= gain_next[24 * chain_next[s] +: 24];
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

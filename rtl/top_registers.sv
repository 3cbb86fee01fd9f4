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
  logic [47:0]  coef_select [2];
  logic [23:0]  gain_select [2];

  // offset decode
  assign coef_hit = offset >= 12'h010 && offset < 12'h030;
  assign gain_hit = offset[11:3] == 9'h006;
  assign coef_index = offset[4:0] - 5'd16;
  assign gain_index = offset[2:0];

  // next values of the writable registers
  // every element is decoded on its own with a constant part-select, because
  // one synthesis front end kept only element 0 of a variable part-select
  assign route_next = (write && offset == 12'h000) ? wdata[7:0] : fb_route;

  for (genvar i = 0; i < 32; i++) begin : g_coef
    assign coef_next[12 * i +: 12] = (write && coef_hit && coef_index == 5'(i)) ? wdata[11:0] : fir_coef[12 * i +: 12];
  end

  for (genvar c = 0; c < 8; c++) begin : g_gain
    assign gain_next[24 * c +: 24] = (write && gain_hit && gain_index == 3'(c)) ? {wdata[27:16], wdata[11:0]} : fb_gain[24 * c +: 24];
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

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      coef_select[s] = '0;
      gain_select[s] = '0;
      for (int c = 0; c < 8; c++) begin
        if (chain_next[s] == 3'(c)) begin
          coef_select[s] = coef_next[48 * c +: 48];
          gain_select[s] = gain_next[24 * c +: 24];
        end
      end
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        stream_coef[48 * s +: 48] <= {36'd0, 12'd1024};
        stream_gain[24 * s +: 24] <= {12'd0, 12'd1024};
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        stream_coef[48 * s +: 48] <= coef_select[s];
        stream_gain[24 * s +: 24] <= gain_select[s];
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
    for (int i = 0; i < 32; i++) begin
      if (coef_hit && coef_index == 5'(i)) begin
        rdata[11:0] = fir_coef[12 * i +: 12];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (gain_hit && gain_index == 3'(c)) begin
        rdata[11:0] = fb_gain[24 * c +: 12];
        rdata[27:16] = fb_gain[24 * c + 12 +: 12];
      end
    end
  end

endmodule

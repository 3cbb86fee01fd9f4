module top_bridge (
  input  logic         dpd_clk,
  input  logic         rst_n,
  input  logic         dpd_sync_n,
  input  logic         hclk_rst_dpd_n,
  input  logic         bridge_req,
  input  logic         bridge_write,
  input  logic [15:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_done,
  output logic [7:0]   reg_req,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [7:0]   reg_ack,
  input  logic [255:0] reg_rdata,
  output logic         local_write,
  input  logic [31:0]  local_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOCAL = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [1:0] state;
  logic       req_sync;
  logic       req_seen;
  logic       hclk_hold;
  logic       clear;
  logic       start;
  logic [2:0] chain;
  logic       ack_q;
  logic       finish;

  // request toggle from the hclk half
  dpd_sync u_req_sync (
    .clk (dpd_clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  // an hclk reset is latched until the access in flight has ended at the
  // partition and the synchronized request toggle reads 0, because the hclk
  // half may release long before a slow set-store access completes.
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      hclk_hold <= 1'b0;
    end else if (!hclk_rst_dpd_n) begin
      hclk_hold <= 1'b1;
    end else if (state == IDLE && !req_sync) begin
      hclk_hold <= 1'b0;
    end
  end

  assign clear = !rst_n || !hclk_rst_dpd_n || hclk_hold;
  assign start = state == IDLE && !clear && req_sync != req_seen;
  assign finish = state == LOCAL || (state == RELEASE && !ack_q);

  // toggles, last-seen request and reset-done
  always_ff @(posedge dpd_clk) begin
    if (clear) begin
      req_seen <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      if (start) begin
        req_seen <= req_sync;
      end
      if (finish) begin
        bridge_ack <= !bridge_ack;
      end
    end
  end

  // reset-done drops as soon as the dpd_clk reset leaves its synchronizer
  always_ff @(posedge dpd_clk) begin
    bridge_done <= !clear && dpd_sync_n;
  end

  // four-phase handshake to one chain, or a top register access
  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && bridge_addr[15]) begin
            state <= LOCAL;
          end else if (start) begin
            state <= REQUEST;
            reg_req[bridge_addr[14:12]] <= 1'b1;
          end
        end
        LOCAL: begin
          state <= IDLE;
        end
        REQUEST: begin
          if (ack_q) begin
            state <= RELEASE;
            reg_req <= '0;
          end
        end
        default: begin
          if (!ack_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= reg_ack[chain];
    end
  end

  // request held for the whole access
  always_ff @(posedge dpd_clk) begin
    if (start) begin
      chain <= bridge_addr[14:12];
      reg_addr <= bridge_addr[11:0];
      reg_write <= bridge_write;
      reg_wdata <= bridge_wdata;
    end
  end

  assign local_write = state == LOCAL && reg_write;

  // read data, held until the next access
  always_ff @(posedge dpd_clk) begin
    if (state == REQUEST) begin
      bridge_rdata <= reg_rdata[32 * chain +: 32];
    end else if (state == LOCAL) begin
      bridge_rdata <= local_rdata;
    end
  end

endmodule

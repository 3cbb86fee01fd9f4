module top_ahb (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        dpd_rst_hclk_n,
  input  logic        hsel,
  input  logic [17:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DATA = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] ERROR_FIRST = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  logic [2:0] state;
  logic       address_phase;
  logic       transfer;
  logic       accept;
  logic       refuse;
  logic       clear;
  logic       ready;
  logic       ack_sync;
  logic       ack_seen;
  logic       done_sync;
  logic       answer;

  // acknowledge and reset-done from the dpd_clk half
  dpd_sync u_ack_sync (
    .clk (hclk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  dpd_sync u_done_sync (
    .clk (hclk),
    .d   (bridge_done),
    .q   (done_sync)
  );

  // address phase decode
  assign address_phase = state == IDLE || state == ERROR_SECOND;
  assign transfer = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign accept = address_phase && transfer;
  assign refuse = hsize != 3'b010 || haddr[1:0] != 2'b00 || haddr[17:14] > 4'd8 || !ready;
  assign answer = ack_sync != ack_seen;

  // the reset leaves its synchronizer two edges after the pin, and a master
  // may start in the first cycle after the pin. a transfer taken then is
  // answered with ERROR instead of being dropped with a zero-wait OKAY.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      if (transfer) begin
        state <= ERROR_FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
        hreadyout <= 1'b1;
      end else begin
        state <= IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      case (state)
        DATA, WAIT: begin
          if (!ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (state == DATA) begin
            state <= WAIT;
          end else if (answer) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          if (accept && refuse) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept) begin
            state <= DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // held request, stable until the acknowledge returns
  always_ff @(posedge hclk) begin
    if (accept && !refuse) begin
      bridge_write <= hwrite;
      bridge_addr <= haddr[17:2];
    end
    if (state == DATA) begin
      bridge_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      hrdata <= '0;
    end else if (state == WAIT && ready && answer && !bridge_write) begin
      hrdata <= bridge_rdata;
    end
  end

  // toggle, last-seen acknowledge and ready are cleared while either domain is
  // in reset. ready returns only once reset-done is back and the synchronized
  // acknowledge reads 0, so no stale toggle is taken for an answer.
  assign clear = !hclk_rst_n || !dpd_rst_hclk_n;

  always_ff @(posedge hclk) begin
    if (clear) begin
      bridge_req <= 1'b0;
      ack_seen <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (state == DATA && ready) begin
        bridge_req <= !bridge_req;
      end
      if (state == WAIT && ready && answer) begin
        ack_seen <= ack_sync;
      end
      if (!done_sync) begin
        ready <= 1'b0;
      end else if (!ack_sync) begin
        ready <= 1'b1;
      end
    end
  end

endmodule

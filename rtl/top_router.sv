module top_router (
  input  logic         dpd_clk,
  input  logic         rst_n,
  input  logic [1:0]   fb_valid,
  input  logic [27:0]  fb_i,
  input  logic [27:0]  fb_q,
  input  logic [7:0]   fb_route,
  input  logic [95:0]  stream_coef,
  input  logic [47:0]  stream_gain,
  output logic [7:0]   feed_valid,
  output logic [111:0] feed_i,
  output logic [111:0] feed_q
);

  logic [2:0]  route_chain [2];
  logic [1:0]  route_enable;
  logic [1:0]  stream_valid;
  logic [13:0] stream_i [2];
  logic [13:0] stream_q [2];

  assign route_chain[0] = fb_route[2:0];
  assign route_enable[0] = fb_route[3];
  assign route_chain[1] = fb_route[6:4];
  assign route_enable[1] = fb_route[7];

  // two streams, each with the coefficients and gain of its chain
  top_router_stream u_stream0 (
    .dpd_clk   (dpd_clk),
    .rst_n     (rst_n),
    .fb_valid  (fb_valid[0]),
    .fb_i      (fb_i[13:0]),
    .fb_q      (fb_q[13:0]),
    .coef      (stream_coef[47:0]),
    .gain      (stream_gain[23:0]),
    .out_valid (stream_valid[0]),
    .out_i     (stream_i[0]),
    .out_q     (stream_q[0])
  );

  top_router_stream u_stream1 (
    .dpd_clk   (dpd_clk),
    .rst_n     (rst_n),
    .fb_valid  (fb_valid[1]),
    .fb_i      (fb_i[27:14]),
    .fb_q      (fb_q[27:14]),
    .coef      (stream_coef[95:48]),
    .gain      (stream_gain[47:24]),
    .out_valid (stream_valid[1]),
    .out_i     (stream_i[1]),
    .out_q     (stream_q[1])
  );

  // stream 0 wins a chain that both streams name
  always_comb begin
    feed_valid = '0;
    feed_i = '0;
    feed_q = '0;
    for (int c = 0; c < 8; c++) begin
      if (route_enable[0] && route_chain[0] == 3'(c)) begin
        feed_valid[c] = stream_valid[0];
        feed_i[14 * c +: 14] = stream_i[0];
        feed_q[14 * c +: 14] = stream_q[0];
      end else if (route_enable[1] && route_chain[1] == 3'(c)) begin
        feed_valid[c] = stream_valid[1];
        feed_i[14 * c +: 14] = stream_i[1];
        feed_q[14 * c +: 14] = stream_q[1];
      end
    end
  end

endmodule

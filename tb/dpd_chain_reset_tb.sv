module dpd_chain_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.941176;

  // the partition's share of the dpd_rst_n budget: input register, clock_on,
  // gate and two gated edges
  localparam int RESET_CYCLES = 5;
  localparam int WATCH_CYCLES = 200;

  logic        dpd_clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        fb_valid;
  logic [13:0] fb_i;
  logic [13:0] fb_q;
  logic        beam_switch;
  logic [9:0]  beam_dir;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        tdd_tx_on;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire         out_valid;
  wire  [15:0] out_i;
  wire  [15:0] out_q;
  wire         beam_busy;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         clock_on;
  wire  [1:0]  scan_out;

  int unknown_cycles;
  int first_unknown;
  int clock_off_cycle;

  dpd_chain dut (
    .dpd_clk     (dpd_clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .fb_valid    (fb_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .beam_switch (beam_switch),
    .beam_dir    (beam_dir),
    .beam_busy   (beam_busy),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tdd_tx_on   (tdd_tx_on),
    .clock_on    (clock_on),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    dpd_clk = 0;
    #(0.3);
    forever #(PERIOD / 2.0) dpd_clk = ~dpd_clk;
  end

  // receive slot and a quiet bus, with data pins left unknown while nothing
  // qualifies them
  initial begin
    rst_n = 0;
    tdd_tx_on = 0;
    in_valid = 0;
    in_i = 'x;
    in_q = 'x;
    fb_valid = 0;
    fb_i = 'x;
    fb_q = 'x;
    beam_switch = 0;
    beam_dir = 'x;
    reg_req = 0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 0;
    scan_in = 0;
    unknown_cycles = 0;
    first_unknown = -1;
    clock_off_cycle = -1;

    repeat (RESET_CYCLES) @(posedge dpd_clk);
    #(PERIOD * 0.5);
    rst_n = 1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge dpd_clk);
      #(PERIOD * 0.45);
      if ($isunknown({out_valid, beam_busy, clock_on, reg_ack})) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("unknown control output %0d cycles after reset: out_valid %b beam_busy %b clock_on %b reg_ack %b",
                   cycle, out_valid, beam_busy, clock_on, reg_ack);
        end
        unknown_cycles++;
      end
      if (clock_on === 1'b0 && clock_off_cycle < 0)
        clock_off_cycle = cycle;
    end

    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE reset_clock_off_cycle %0d", clock_off_cycle);
    if (unknown_cycles == 0 && clock_off_cycle >= 0)
      $display("PASS reset_x_dpd_chain: out_valid, beam_busy, clock_on and reg_ack known for %0d cycles after a %0d-cycle reset, clock stopped after %0d",
               WATCH_CYCLES, RESET_CYCLES, clock_off_cycle);
    else if (unknown_cycles != 0)
      $display("FAIL reset_x_dpd_chain: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, WATCH_CYCLES);
    else
      $display("FAIL reset_x_dpd_chain: clock_on never fell in the receive slot");
    $finish;
  end

  initial begin
    #(2000.0);
    $display("FAIL reset_x_dpd_chain: watchdog");
    $finish;
  end

endmodule

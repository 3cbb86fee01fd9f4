module huila_dpd_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.941176;
  localparam real HCLK_PERIOD = 2.5;
  localparam int DPD_RESET_CYCLES = 12;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 300;

  logic         dpd_clk;
  logic         dpd_rst_n;
  logic         hclk;
  logic         hresetn;
  logic [7:0]   din_valid;
  logic [127:0] din_i;
  logic [127:0] din_q;
  logic         beam_valid;
  logic [2:0]   beam_chain;
  logic [9:0]   beam_dir;
  logic         beam_strobe;
  logic [1:0]   fb_valid;
  logic [27:0]  fb_i;
  logic [27:0]  fb_q;
  logic [7:0]   tdd_tx_on;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         scan_en;
  logic [17:0]  scan_in;
  wire          beam_ready;
  wire  [7:0]   dout_valid;
  wire  [127:0] dout_i;
  wire  [127:0] dout_q;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [17:0]  scan_out;

  bit released;
  bit finished;
  int dpd_unknown;
  int hclk_unknown;
  int ready_cycle;

  huila_dpd dut (
    .dpd_clk     (dpd_clk),
    .dpd_rst_n   (dpd_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .din_valid   (din_valid),
    .din_i       (din_i),
    .din_q       (din_q),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_chain  (beam_chain),
    .beam_dir    (beam_dir),
    .beam_strobe (beam_strobe),
    .dout_valid  (dout_valid),
    .dout_i      (dout_i),
    .dout_q      (dout_q),
    .fb_valid    (fb_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .tdd_tx_on   (tdd_tx_on),
    .hsel        (hsel),
    .haddr       (haddr),
    .hburst      (hburst),
    .hprot       (hprot),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    dpd_clk = 0;
    #(0.3);
    forever #(PERIOD / 2.0) dpd_clk = ~dpd_clk;
  end

  initial begin
    hclk = 0;
    #(0.9);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // every chain in the receive slot, no samples and the bus idle, with data
  // pins left unknown while nothing qualifies them
  initial begin
    dpd_rst_n = 0;
    hresetn = 0;
    din_valid = 0;
    din_i = 'x;
    din_q = 'x;
    beam_valid = 0;
    beam_chain = 'x;
    beam_dir = 'x;
    beam_strobe = 0;
    fb_valid = 0;
    fb_i = 'x;
    fb_q = 'x;
    tdd_tx_on = 0;
    hsel = 0;
    haddr = 'x;
    htrans = 2'b00;
    hwrite = 'x;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hwdata = 'x;
    hready = 1;
    scan_en = 0;
    scan_in = 0;
    released = 0;
    finished = 0;
    dpd_unknown = 0;
    hclk_unknown = 0;
    ready_cycle = -1;
  end

  // each reset held for its minimum low time, released away from the edges
  initial begin
    fork
      repeat (DPD_RESET_CYCLES) @(posedge dpd_clk);
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    join
    #(PERIOD * 0.5);
    dpd_rst_n = 1;
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD * 0.5);
    hresetn = 1;
  end

  initial begin
    wait (dpd_rst_n === 1'b1 && hresetn === 1'b1);
    released = 1;
  end

  // sample just ahead of each edge of the output's own clock
  always @(posedge dpd_clk) begin
    if (released && !finished) begin
      #(PERIOD * 0.9);
      if ($isunknown({dout_valid, beam_ready})) begin
        if (dpd_unknown == 0)
          $display("unknown at %.3f ns: dout_valid %b beam_ready %b", $realtime, dout_valid, beam_ready);
        dpd_unknown++;
      end
    end
  end

  always @(posedge hclk) begin
    if (released && !finished) begin
      #(HCLK_PERIOD * 0.9);
      if ($isunknown({hreadyout, hresp})) begin
        if (hclk_unknown == 0)
          $display("unknown at %.3f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        hclk_unknown++;
      end
    end
  end

  initial begin
    wait (released);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge dpd_clk);
      if (beam_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
    end
    #(HCLK_PERIOD);
    finished = 1;

    $display("FIGURE reset_unknown_dpd_cycles %0d", dpd_unknown);
    $display("FIGURE reset_unknown_hclk_cycles %0d", hclk_unknown);
    $display("FIGURE reset_ready_cycle %0d", ready_cycle);
    if (dpd_unknown == 0 && hclk_unknown == 0 && ready_cycle >= 0)
      $display("PASS reset_x_huila_dpd: dout_valid, beam_ready, hreadyout and hresp known for %0d cycles after minimum resets, beam_ready after %0d",
               WATCH_CYCLES, ready_cycle);
    else if (ready_cycle < 0)
      $display("FAIL reset_x_huila_dpd: beam_ready never rose; unknown in %0d dpd_clk and %0d hclk cycles",
               dpd_unknown, hclk_unknown);
    else
      $display("FAIL reset_x_huila_dpd: control outputs unknown in %0d dpd_clk and %0d hclk cycles after reset",
               dpd_unknown, hclk_unknown);
    $finish;
  end

  initial begin
    #(3000.0);
    $display("FAIL reset_x_huila_dpd: watchdog");
    $finish;
  end

endmodule

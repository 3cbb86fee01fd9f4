module set_store_miter
  import dpd_pkg::*;
(
  (* gclk *) input logic                       formal_clock,
  input  logic                                 rst_q,
  input  logic                                 clock_on,
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDRESS_WIDTH-1:0]         reg_addr,
  input  logic [ENTRY_WIDTH-1:0]               reg_wdata,
  input  logic                                 capture_active,
  input  logic                                 capture_done,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] host_value,
  input  logic [59:0]                          capture_read_data,
  input  logic                                 switch_q,
  input  logic [DIRECTION_WIDTH-1:0]           beam_dir_q,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_lo,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_hi
);

  logic clk = 1'b0;
  logic enable_latched;
  logic gated_clk;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // root clock gate, latch open while clk is low
  always_latch begin
    if (!clk) enable_latched = clock_on;
  end

  assign gated_clk = clk & enable_latched;

  logic                                 reg_ack [2];
  logic [REG_DATA_WIDTH-1:0]            reg_rdata [2];
  logic                                 req_q [2];
  logic                                 adapt_en [2];
  logic [MU_WIDTH-1:0]                  mu [2];
  logic [DELAY_WIDTH-1:0]               delay [2];
  logic                                 delay_write [2];
  logic                                 capture_start [2];
  logic [BIN_WIDTH-1:0]                 host_entry [2];
  logic                                 capture_read [2];
  logic [8:0]                           capture_pair [2];
  logic                                 set_enable [2];
  logic                                 set_write [2];
  logic                                 set_bank [2];
  logic [SET_ADDRESS_WIDTH-1:0]         set_row [2];
  logic [SET_WORD_WIDTH-1:0]            set_write_data [2];
  logic [111:0]                         set_read_data [2];
  logic                                 busy [2];
  logic                                 beam_busy [2];
  logic                                 loaded [2];
  logic [DIRECTION_WIDTH-1:0]           direction [2];
  logic [BIN_WIDTH-1:0]                 switch_bin [2];
  logic                                 load_valid [2];
  logic [PAIR_WIDTH-1:0]                load_pair [2];
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_lo [2];
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_hi [2];

  `define SET_STORE_PORTS(n) \
    .reg_ack (reg_ack[n]), .reg_rdata (reg_rdata[n]), .req_q (req_q[n]), .adapt_en (adapt_en[n]), \
    .mu (mu[n]), .delay (delay[n]), .delay_write (delay_write[n]), .capture_start (capture_start[n]), \
    .capture_active, .capture_done, .loaded (loaded[n]), .busy (busy[n]), .direction (direction[n]), \
    .host_entry (host_entry[n]), .host_value, .capture_read (capture_read[n]), \
    .capture_pair (capture_pair[n]), .capture_read_data, .set_enable (set_enable[n]), \
    .set_write (set_write[n]), .set_bank (set_bank[n]), .set_row (set_row[n]), \
    .set_write_data (set_write_data[n]), .set_read_data (set_read_data[n])

  `define SWITCH_PORTS(n) \
    .clk (gated_clk), .rst_q, .switch_q, .beam_dir_q, .busy (busy[n]), .beam_busy (beam_busy[n]), \
    .loaded (loaded[n]), .direction (direction[n]), .switch_bin (switch_bin[n]), .adapt_lo, .adapt_hi, \
    .load_valid (load_valid[n]), .load_pair (load_pair[n]), .load_lo (load_lo[n]), .load_hi (load_hi[n]), \
    .host_enable (set_enable[n]), .host_write (set_write[n]), .host_bank (set_bank[n]), \
    .host_row (set_row[n]), .host_write_data (set_write_data[n]), .host_read_data (set_read_data[n])

  `REGS_RTL u_regs_rtl (.clk, .gated_clk, .rst_q, .clock_on, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    `SET_STORE_PORTS(0));
  `SWITCH_RTL u_switch_rtl (`SWITCH_PORTS(0));

  `REGS_MUTANT u_regs_mutant (.clk, .gated_clk, .rst_q, .clock_on, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    `SET_STORE_PORTS(1));
  `SWITCH_MUTANT u_switch_mutant (`SWITCH_PORTS(1));

  // inputs come from registers on clk, so they change only at its rising edge
  logic                                 inputs_valid = 1'b0;
  logic [199:0]                         inputs_before;
  logic [199:0]                         inputs_now;

  assign inputs_now = 200'({rst_q, clock_on, reg_req, reg_write, reg_addr, reg_wdata, capture_active,
                            capture_done, switch_q, beam_dir_q});

  always_ff @(posedge formal_clock) begin
    inputs_valid <= 1'b1;
    inputs_before <= inputs_now;
  end

  always_comb begin
    if (inputs_valid && !clk) begin
      assume (inputs_now == inputs_before);
    end
  end

  // register bus, sampled at the rising edge of clk
  logic                          first = 1'b1;
  logic                          req_before = 1'b0;
  logic                          ack_before = 1'b0;
  logic [12+1+ENTRY_WIDTH-1:0]   fields_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    req_before <= reg_req;
    ack_before <= reg_ack[0];
    fields_before <= {reg_addr, reg_write, reg_wdata};
  end

  always_comb begin
    // reset behaviour: the partition starts in reset
    if (first) assume (!rst_q);
    // register bus of the partition, 1: reg_req stays at 1 until reg_ack is 1
    if (!first && req_before && !ack_before) assume (reg_req);
    // register bus of the partition, 1: request signals are stable while reg_req is 1
    if (!first && req_before && reg_req) assume ({reg_addr, reg_write, reg_wdata} == fields_before);
    // register bus of the partition, 3: a new request starts only once reg_ack is 0
    if (!first && !req_before && reg_req) assume (!ack_before);
  end

  // both copies power up in the same state, memories included
  `define SAME(path) (u_regs_rtl.path == u_regs_mutant.path)
  `define SAME_SWITCH(path) (u_switch_rtl.path == u_switch_mutant.path)

  logic same_regs;
  logic same_control;
  logic same_datapath;
  logic same_memory;
  logic same_read;

  assign same_regs = `SAME(req_q) && `SAME(write_q) && `SAME(addr_q) && `SAME(wdata_q) && `SAME(step)
                  && `SAME(adapt_en) && `SAME(mu) && `SAME(delay) && `SAME(set_word) && `SAME(reg_ack)
                  && `SAME(reg_rdata);

  assign same_control = `SAME_SWITCH(busy) && `SAME_SWITCH(loading) && `SAME_SWITCH(beat)
                     && `SAME_SWITCH(word) && `SAME_SWITCH(count) && `SAME_SWITCH(beam_busy)
                     && `SAME_SWITCH(new_direction) && `SAME_SWITCH(write_back)
                     && `SAME_SWITCH(data_valid) && `SAME_SWITCH(load_valid) && `SAME_SWITCH(data_pair)
                     && `SAME_SWITCH(load_pair) && `SAME_SWITCH(loaded) && `SAME_SWITCH(direction)
                     && `SAME_SWITCH(odd_q) && `SAME_SWITCH(weight_q) && `SAME_SWITCH(share_q)
                     && `SAME_SWITCH(weight_directed);

  logic [7:0] same_lane;
  for (genvar n = 0; n < 8; n++) begin : g_lane
    assign same_lane[n] = `SAME_SWITCH(g_lane[n].offset_q) && `SAME_SWITCH(g_lane[n].error_q);
  end

  assign same_datapath = `SAME_SWITCH(stage_enable) && `SAME_SWITCH(word_a_q) && `SAME_SWITCH(word_b_q)
                      && (&same_lane);

  logic [255:0] same_row;
  for (genvar r = 0; r < 256; r++) begin : g_row
    assign same_row[r] = `SAME_SWITCH(u_bank0.u_ram.memory[r]) && `SAME_SWITCH(u_bank1.u_ram.memory[r]);
  end

  assign same_memory = &same_row;
  assign same_read = `SAME_SWITCH(u_bank0.u_ram.rd_out) && `SAME_SWITCH(u_bank1.u_ram.rd_out);

  always_comb begin
    if (!inputs_valid) begin
      assume (same_regs && same_control && same_datapath && same_memory && same_read);
      assume (!clk);
    end
  end

  // outputs of the pair
  always_comb begin
    assert (reg_ack[0] == reg_ack[1]);
    assert (reg_rdata[0] == reg_rdata[1]);
    assert (req_q[0] == req_q[1]);
    assert (adapt_en[0] == adapt_en[1]);
    assert (mu[0] == mu[1]);
    assert (delay[0] == delay[1]);
    assert (delay_write[0] == delay_write[1]);
    assert (capture_start[0] == capture_start[1]);
    assert (host_entry[0] == host_entry[1]);
    assert (capture_read[0] == capture_read[1]);
    assert (capture_pair[0] == capture_pair[1]);
    assert (busy[0] == busy[1]);
    assert (beam_busy[0] == beam_busy[1]);
    assert (loaded[0] == loaded[1]);
    assert (direction[0] == direction[1]);
    assert (switch_bin[0] == switch_bin[1]);
    assert (load_valid[0] == load_valid[1]);
    assert (load_pair[0] == load_pair[1]);
    // the working tables take load_lo and load_hi only with load_valid
    if (load_valid[0]) assert (load_lo[0] == load_lo[1] && load_hi[0] == load_hi[1]);
  end

endmodule

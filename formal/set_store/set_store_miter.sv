module set_store_miter
  import dpd_pkg::*;
(
  (* gclk *) input logic                       formal_clock,
  input  logic                                 rst_q,
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDRESS_WIDTH-1:0]         reg_addr,
  input  logic [ENTRY_WIDTH-1:0]               reg_wdata,
  input  logic                                 tdd_q,
  input  logic                                 in_valid_q,
  input  logic                                 capture_active,
  input  logic                                 capture_done,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] host_value,
  input  logic [59:0]                          capture_read_data,
  input  logic                                 switch_q,
  input  logic [DIRECTION_WIDTH-1:0]           beam_dir_q,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_lo,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_hi,
  input  logic [1:0][1:0][127:0]               bank_word
);

  logic clk = 1'b0;
  logic clock_on;
  logic gated_clk;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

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
    .capture_active, .capture_done, .loaded (loaded[n]), .busy (busy[n]), .switch_q, .direction (direction[n]), \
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

  // The clock enable follows the RTL copy alone. Its inputs from the pair
  // are compared outputs, so this holds as long as the outputs agree.
  dpd_clock_enable u_clock_enable (
    .clk, .rst_q, .tdd_q, .req_q (req_q[0]), .ack_q (reg_ack[0]), .switch_q, .busy (busy[0]),
    .capture_active, .in_valid_q, .delay (delay[0]), .scan_en (1'b0), .clock_on, .gated_clk);

  // inputs come from registers on clk, so they change only at its rising edge
  logic                                 inputs_valid = 1'b0;
  logic [199:0]                         inputs_before;
  logic [199:0]                         inputs_now;

  assign inputs_now = 200'({rst_q, tdd_q, in_valid_q, reg_req, reg_write, reg_addr, reg_wdata,
                            capture_active, capture_done, switch_q, beam_dir_q});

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

  logic                          in_reset = 1'b1;
  logic [3:0]                    reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    in_reset <= !rst_q;
    reset_cycles <= rst_q ? 4'd0 : (reset_cycles == 4'd2) ? 4'd2 : reset_cycles + 4'd1;
    req_before <= reg_req;
    ack_before <= reg_ack[0];
    fields_before <= {reg_addr, reg_write, reg_wdata};
  end

  always_comb begin
    // reset behaviour: the partition starts in reset, and a reset lasts 12
    // cycles or more, which a bound of 2 covers
    if (in_reset && reset_cycles < 4'd2) assume (!rst_q);
    // register bus of the partition, 1: reg_req stays at 1 until reg_ack is 1
    if (!first && req_before && !ack_before) assume (reg_req);
    // register bus of the partition, 1: request signals are stable while reg_req is 1
    if (!first && req_before && reg_req) assume ({reg_addr, reg_write, reg_wdata} == fields_before);
    // register bus of the partition, 3: a new request starts only once reg_ack is 0
    if (!first && !req_before && reg_req) assume (!ack_before);
  end

  // both copies power up in the same state
  `define SAME(path) (u_regs_rtl.path == u_regs_mutant.path)
  `define SAME_SWITCH(path) (u_switch_rtl.path == u_switch_mutant.path)

  logic same_regs;
  logic same_control;
  logic same_stage;
  logic same_datapath;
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

  assign same_stage = `SAME_SWITCH(word_a_q) && `SAME_SWITCH(word_b_q) && (&same_lane);
  assign same_datapath = `SAME_SWITCH(stage_enable) && same_stage;

  assign same_read = `SAME_SWITCH(u_bank0.u_ram.rd_out) && `SAME_SWITCH(u_bank1.u_ram.rd_out);

  always_comb begin
    if (!inputs_valid) begin
      assume (same_regs && same_control && same_datapath && same_read);
      assume (!clk);
    end
  end

  // set store banks
  // The banks hold no contents here, and each read returns a free word,
  // indexed by copy and bank. Both copies get the same word when they read
  // the same row in the same cycle, which is sound only while their writes
  // agree, so that is asserted as well.
  assign u_switch_rtl.u_bank0.u_ram.word = bank_word[0][0];
  assign u_switch_rtl.u_bank1.u_ram.word = bank_word[0][1];
  assign u_switch_mutant.u_bank0.u_ram.word = bank_word[1][0];
  assign u_switch_mutant.u_bank1.u_ram.word = bank_word[1][1];

  `define RAM(copy, bank) u_switch_``copy.u_bank``bank.u_ram
  `define BANK_PAIR(bank) \
    always_comb begin \
      if (`RAM(rtl, bank).ce_in && `RAM(mutant, bank).ce_in \
          && `RAM(rtl, bank).addr_in == `RAM(mutant, bank).addr_in) begin \
        assume (`RAM(rtl, bank).next_word == `RAM(mutant, bank).next_word); \
      end \
      assert ((`RAM(rtl, bank).ce_in && `RAM(rtl, bank).we_in) == (`RAM(mutant, bank).ce_in && `RAM(mutant, bank).we_in)); \
      if (`RAM(rtl, bank).ce_in && `RAM(rtl, bank).we_in) begin \
        assert (`RAM(rtl, bank).addr_in == `RAM(mutant, bank).addr_in); \
        assert (`RAM(rtl, bank).wd_in == `RAM(mutant, bank).wd_in); \
      end \
    end

  `BANK_PAIR(0)
  `BANK_PAIR(1)

  // switch arithmetic
  // The proof script cuts the stage-one products and the stage-two sums to
  // free values. Each stays a function of its operands, so it agrees in
  // both copies whenever its operands do. Solving the multipliers bit by
  // bit instead took minutes for a single step.
  `define LANE(copy, n) u_switch_``copy.g_lane[n]

  for (genvar n = 0; n < 8; n++) begin : g_arithmetic
    always_comb begin
      if (`LANE(rtl, n).difference == `LANE(mutant, n).difference
          && `SAME_SWITCH(weight_directed)) begin
        assume (`LANE(rtl, n).product == `LANE(mutant, n).product);
      end
      if (`LANE(rtl, n).a_q == `LANE(mutant, n).a_q && `LANE(rtl, n).error_q == `LANE(mutant, n).error_q
          && `LANE(rtl, n).offset_q == `LANE(mutant, n).offset_q) begin
        if (`SAME_SWITCH(share_q)) assume (`LANE(rtl, n).sum_a == `LANE(mutant, n).sum_a);
        if (`LANE(rtl, n).b_q == `LANE(mutant, n).b_q && `SAME_SWITCH(weight_q)) begin
          assume (`LANE(rtl, n).sum_b == `LANE(mutant, n).sum_b);
        end
      end
    end
  end

  // from the first reset edge on, every reset register of the pair is known
  logic settled = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!rst_q) settled <= 1'b1;
  end

  `include "invariants.svh"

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

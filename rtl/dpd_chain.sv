module dpd_chain
  import dpd_pkg::*;
(
  input  logic                         dpd_clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic [SAMPLE_WIDTH-1:0]      in_i,
  input  logic [SAMPLE_WIDTH-1:0]      in_q,
  output logic                         out_valid,
  output logic [SAMPLE_WIDTH-1:0]      out_i,
  output logic [SAMPLE_WIDTH-1:0]      out_q,

  input  logic                         fb_valid,
  input  logic [FB_WIDTH-1:0]          fb_i,
  input  logic [FB_WIDTH-1:0]          fb_q,

  input  logic                         beam_switch,
  input  logic [DIRECTION_WIDTH-1:0]   beam_dir,
  output logic                         beam_busy,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [REG_ADDRESS_WIDTH-1:0] reg_addr,
  // bits 31:28 carry no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_WIDTH-1:0]    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         reg_ack,
  output logic [REG_DATA_WIDTH-1:0]    reg_rdata,

  input  logic                         tdd_tx_on,
  output logic                         clock_on,

  // scan chains are stitched after placement
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                   scan_out
);

  logic                                 gated_clk;
  logic                                 rst_q;
  logic                                 tdd_q;
  logic                                 switch_q;
  logic [DIRECTION_WIDTH-1:0]           beam_dir_q;
  logic                                 req_q;
  logic                                 busy;
  logic                                 loaded;
  logic [DIRECTION_WIDTH-1:0]           direction;
  logic                                 clear;
  logic                                 in_valid_q;
  logic [2*SAMPLE_WIDTH-1:0]            history_sample;

  logic                                 adapt_en;
  logic [MU_WIDTH-1:0]                  mu;
  logic [DELAY_WIDTH-1:0]               delay;
  logic                                 delay_write;

  logic                                 capture_start;
  logic                                 capture_active;
  logic                                 capture_done;
  logic [2*SAMPLE_WIDTH-1:0]            capture_history;
  logic [2*FB_WIDTH-1:0]                capture_feedback;
  logic                                 capture_read;
  logic [8:0]                           capture_pair;
  logic [59:0]                          capture_read_data;

  logic                                 set_enable;
  logic                                 set_write;
  logic                                 set_bank;
  logic [SET_ADDRESS_WIDTH-1:0]         set_row;
  logic [SET_WORD_WIDTH-1:0]            set_write_data;
  logic [111:0]                         set_read_data;

  logic [BIN_WIDTH-1:0]                 switch_bin;
  logic                                 load_valid;
  logic [PAIR_WIDTH-1:0]                load_pair;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_lo;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_hi;

  logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]   apply_bin;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] apply_lo;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] apply_hi;
  logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]   ahead_bin;
  logic [NUM_TAPS-1:0][3:0]             ahead_forward;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_lo;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_hi;
  logic                                 update_valid;
  logic [NUM_TAPS-1:0][BIN_WIDTH-1:0]   update_bin;
  logic [NUM_TAPS-1:0]                  update_hi_en;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] update_delta_lo;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] update_delta_hi;
  logic [BIN_WIDTH-1:0]                 host_entry;
  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] host_value;

  // port input registers, never gated
  always_ff @(posedge dpd_clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge dpd_clk) begin
    if (!rst_q) begin
      tdd_q <= 1'b0;
      switch_q <= 1'b0;
    end else begin
      tdd_q <= tdd_tx_on;
      switch_q <= beam_switch;
    end
  end

  always_ff @(posedge dpd_clk) begin
    beam_dir_q <= beam_dir;
  end

  // clock enable and root gate
  dpd_clock_enable u_clock_enable (
    .clk            (dpd_clk),
    .rst_q          (rst_q),
    .tdd_q          (tdd_q),
    .req_q          (req_q),
    .ack_q          (reg_ack),
    .switch_q       (switch_q),
    .busy           (busy),
    .capture_active (capture_active),
    .in_valid_q     (in_valid_q),
    .delay          (delay),
    .scan_en        (scan_en),
    .clock_on       (clock_on),
    .gated_clk      (gated_clk)
  );

  // register block
  dpd_regs u_regs (
    .clk               (dpd_clk),
    .gated_clk         (gated_clk),
    .rst_q             (rst_q),
    .clock_on          (clock_on),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata[ENTRY_WIDTH-1:0]),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .req_q             (req_q),
    .adapt_en          (adapt_en),
    .mu                (mu),
    .delay             (delay),
    .delay_write       (delay_write),
    .capture_start     (capture_start),
    .capture_active    (capture_active),
    .capture_done      (capture_done),
    .loaded            (loaded),
    .busy              (busy),
    .switch_q          (switch_q),
    .direction         (direction),
    .host_entry        (host_entry),
    .host_value        (host_value),
    .capture_read      (capture_read),
    .capture_pair      (capture_pair),
    .capture_read_data (capture_read_data),
    .set_enable        (set_enable),
    .set_write         (set_write),
    .set_bank          (set_bank),
    .set_row           (set_row),
    .set_write_data    (set_write_data),
    .set_read_data     (set_read_data)
  );

  // set store and beam switch
  dpd_switch u_switch (
    .clk             (gated_clk),
    .rst_q           (rst_q),
    .switch_q        (switch_q),
    .beam_dir_q      (beam_dir_q),
    .busy            (busy),
    .beam_busy       (beam_busy),
    .loaded          (loaded),
    .direction       (direction),
    .switch_bin      (switch_bin),
    .adapt_lo        (adapt_lo),
    .adapt_hi        (adapt_hi),
    .load_valid      (load_valid),
    .load_pair       (load_pair),
    .load_lo         (load_lo),
    .load_hi         (load_hi),
    .host_enable     (set_enable),
    .host_write      (set_write),
    .host_bank       (set_bank),
    .host_row        (set_row),
    .host_write_data (set_write_data),
    .host_read_data  (set_read_data)
  );

  // capture
  dpd_capture u_capture (
    .clk              (gated_clk),
    .rst_q            (rst_q),
    .capture_start    (capture_start),
    .capture_history  (capture_history),
    .capture_feedback (capture_feedback),
    .active           (capture_active),
    .done             (capture_done),
    .host_read        (capture_read),
    .host_pair        (capture_pair),
    .host_read_data   (capture_read_data)
  );

  // sample path
  dpd_apply u_apply (
    .clk            (gated_clk),
    .rst_n          (rst_q),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_valid_q     (in_valid_q),
    .history_sample (history_sample),
    .apply_bin      (apply_bin),
    .apply_lo       (apply_lo),
    .apply_hi       (apply_hi),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q)
  );

  // adaptation
  assign clear = !rst_q | delay_write | busy;

  dpd_adapt u_adapt (
    .clk              (gated_clk),
    .rst_n            (rst_q),
    .fb_valid         (fb_valid),
    .fb_i             (fb_i),
    .fb_q             (fb_q),
    .history_sample   (history_sample),
    .delay            (delay),
    .mu               (mu),
    .adapt_en         (adapt_en),
    .clear            (clear),
    .ahead_bin        (ahead_bin),
    .ahead_forward    (ahead_forward),
    .update_valid     (update_valid),
    .update_bin       (update_bin),
    .update_hi_en     (update_hi_en),
    .update_delta_lo  (update_delta_lo),
    .update_delta_hi  (update_delta_hi),
    .capture_history  (capture_history),
    .capture_feedback (capture_feedback)
  );

  // working tables, the switch engine reads them while busy
  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic [BIN_WIDTH-1:0] table_adapt_bin;

    assign table_adapt_bin = busy ? switch_bin : ahead_bin[k];

    dpd_table #(
      .TAP (k)
    ) u_table (
      .clk             (gated_clk),
      .rst_n           (rst_q),
      .apply_bin       (apply_bin[k]),
      .apply_lo        (apply_lo[k]),
      .apply_hi        (apply_hi[k]),
      .adapt_bin       (table_adapt_bin),
      .adapt_lo        (adapt_lo[k]),
      .adapt_hi        (adapt_hi[k]),
      .ahead_forward   (ahead_forward[k]),
      .update_valid    (update_valid),
      .update_bin      (update_bin[k]),
      .update_hi_en    (update_hi_en[k]),
      .update_delta_lo (update_delta_lo[k]),
      .update_delta_hi (update_delta_hi[k]),
      .load_valid      (load_valid),
      .load_pair       (load_pair),
      .load_lo         (load_lo[k]),
      .load_hi         (load_hi[k]),
      .host_entry      (host_entry),
      .host_value      (host_value[k])
    );
  end

  assign scan_out = 2'b00;

endmodule

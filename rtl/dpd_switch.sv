module dpd_switch
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_q,

  input  logic                                 switch_q,
  input  logic [DIRECTION_WIDTH-1:0]           beam_dir_q,
  output logic                                 busy,
  output logic                                 beam_busy,
  output logic                                 loaded,
  output logic [DIRECTION_WIDTH-1:0]           direction,

  output logic [BIN_WIDTH-1:0]                 switch_bin,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_lo,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] adapt_hi,

  output logic                                 load_valid,
  output logic [PAIR_WIDTH-1:0]                load_pair,
  output logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_lo,
  output logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] load_hi,

  input  logic                                 host_enable,
  input  logic                                 host_write,
  input  logic                                 host_bank,
  input  logic [SET_ADDRESS_WIDTH-1:0]         host_row,
  input  logic [SET_WORD_WIDTH-1:0]            host_write_data,
  output logic [111:0]                         host_read_data
);

  localparam int ENTRIES = 2 * NUM_TAPS;
  localparam int USED = ENTRIES * ENTRY_WIDTH;
  localparam logic [5:0] LAST_SET = 6'(NUM_SETS - 1);

  logic [DIRECTION_WIDTH-1:0]  new_direction;
  logic                        loading;
  logic                        write_back;
  logic [1:0]                  beat;
  logic [2:0]                  word;
  logic [3:0]                  count;
  logic                        start;
  logic                        restoring;
  logic                        loading_now;
  logic                        restore_read;
  logic                        restore_write;
  logic                        load_read;
  logic                        load_last;
  logic                        data_valid;
  logic [PAIR_WIDTH-1:0]       data_pair;
  logic [5:0]                  current_set;
  logic [5:0]                  new_set;
  logic [5:0]                  set_a;
  logic [3:0]                  current_weight;
  logic [3:0]                  new_weight;
  logic [3:0]                  weight;
  logic                        odd_q;
  logic [3:0]                  weight_q;
  logic [4:0]                  share_q;
  logic signed [5:0]           weight_signed;
  logic signed [5:0]           weight_directed;
  logic signed [5:0]           share_signed;
  logic [2:0]                  engine_word;
  logic                        engine_read;
  logic                        write_even;
  logic [SET_ADDRESS_WIDTH-1:0] engine_row_even;
  logic [SET_ADDRESS_WIDTH-1:0] engine_row_odd;
  // bits 127:112 of a set word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SET_WORD_WIDTH-1:0]   read_even;
  logic [SET_WORD_WIDTH-1:0]   read_odd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [111:0]                word_a;
  logic [111:0]                word_b;
  logic [USED-1:0]             working;
  logic                        stage_enable;
  logic [USED-1:0]             interp_word;
  logic [111:0]                word_a_q;
  logic [111:0]                word_b_q;
  logic [111:0]                new_a;
  logic [111:0]                new_b;
  logic [SET_WORD_WIDTH-1:0]   write_a;
  logic [SET_WORD_WIDTH-1:0]   write_b;
  logic [5:0]                  host_set;
  logic                        host_clear;
  logic                        bank_enable [2];
  logic                        bank_write [2];
  logic [SET_ADDRESS_WIDTH-1:0] bank_row [2];
  logic [SET_WORD_WIDTH-1:0]   bank_write_data [2];

  // direction codes, 1008 and above use set 63 alone
  assign current_set = direction[9:4];
  assign new_set = new_direction[9:4];
  assign current_weight = (current_set == LAST_SET) ? 4'd0 : direction[3:0];
  assign new_weight = (new_set == LAST_SET) ? 4'd0 : new_direction[3:0];

  // sequence
  assign start = switch_q & !busy;
  assign restoring = busy & !loading & write_back;
  assign loading_now = busy & (loading | !write_back);
  assign restore_read = restoring & (beat == 2'd0);
  assign restore_write = restoring & (beat == 2'd2);
  assign load_read = loading_now & !count[3];
  assign load_last = loading_now & (count == 4'd9);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy <= 1'b0;
      loading <= 1'b0;
      beat <= 2'd0;
      word <= 3'd0;
      count <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      loading <= 1'b0;
      beat <= 2'd0;
      word <= 3'd0;
      count <= 4'd0;
    end else if (restoring) begin
      if (restore_write) begin
        beat <= 2'd0;
        word <= word + 3'd1;
        if (word == 3'd7) begin
          loading <= 1'b1;
        end
      end else begin
        beat <= beat + 2'd1;
      end
    end else if (loading_now) begin
      count <= count + 4'd1;
      if (load_last) begin
        busy <= 1'b0;
      end
    end
  end

  // copy of busy for the port alone, kept off the heavy fan-out of busy
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      beam_busy <= 1'b0;
    end else begin
      beam_busy <= (busy | start) & !load_last;
    end
  end

  // target and write-back, taken at the start
  always_ff @(posedge clk) begin
    if (start) begin
      new_direction <= beam_dir_q;
      write_back <= loaded;
    end
  end

  // load pipeline: read, register, write
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      data_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      data_valid <= load_read;
      load_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_pair <= count[2:0];
    load_pair <= data_pair;
  end

  // loaded flag and current direction
  // A host write to either set of the current direction clears the flag,
  // so a calibrated set is never overwritten from an unloaded table.
  assign host_set = {host_row[7:3], host_bank};
  assign host_clear = !busy & host_enable & host_write
                    & ((host_set == current_set) | ((current_set != LAST_SET) & (host_set == current_set + 6'd1)));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      loaded <= 1'b0;
      direction <= '0;
    end else if (load_last) begin
      loaded <= 1'b1;
      direction <= new_direction;
    end else if (host_clear) begin
      loaded <= 1'b0;
    end
  end

  // set store addressing
  // Sets a and a + 1 lie in opposite banks. The odd bank holds row
  // a[5:1] in both cases and the even bank moves up one row for odd a.
  assign set_a = restoring ? current_set : new_set;
  assign weight = restoring ? current_weight : new_weight;
  assign engine_word = restoring ? word : count[2:0];
  assign engine_read = restore_read | load_read;
  assign write_even = restore_write & (current_set != LAST_SET);
  assign engine_row_odd = {set_a[5:1], engine_word};
  assign engine_row_even = {set_a[5:1] + {4'd0, set_a[0]}, engine_word};

  // working table read for the write-back
  assign switch_bin = {word, 1'b0};

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_working
    assign working[56*k +: 28] = adapt_lo[k];
    assign working[56*k + 28 +: 28] = adapt_hi[k];
  end

  // stage one, straight from the banks
  // The bank order and weight are registered with the read, so that only
  // the arithmetic follows the memory access.
  always_ff @(posedge clk) begin
    odd_q <= set_a[0];
    weight_q <= weight;
    share_q <= 5'd16 - {1'b0, weight};
    if (set_a[0]) begin
      weight_directed <= -$signed({2'b00, weight});
    end else begin
      weight_directed <= $signed({2'b00, weight});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_enable <= 1'b0;
    end else begin
      stage_enable <= engine_read;
    end
  end

  assign weight_signed = $signed({2'b00, weight_q});
  assign share_signed = $signed({1'b0, share_q});

  assign word_a = odd_q ? read_odd[111:0] : read_even[111:0];
  assign word_b = odd_q ? read_even[111:0] : read_odd[111:0];

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      word_a_q <= word_a;
      word_b_q <= word_b;
    end
  end

  // With t = ((B - A) * w) >>> 4, interp(A, B, w) is A + t and the
  // correction c is (W - A) - t. Stage one resolves only t and W - A, and
  // stage two forms each new entry as one sum, (16A + (16 - w)c) >>> 4 and
  // (16B + wc) >>> 4, so that no carry chain waits on another. The bank
  // difference is taken odd minus even and the weight carries the sign,
  // which keeps the bank select off the path from the memory.
  for (genvar n = 0; n < 2 * ENTRIES; n++) begin : g_lane
    logic signed [13:0] a;
    logic signed [13:0] odd;
    logic signed [13:0] even;
    logic signed [13:0] w;
    logic signed [14:0] difference;
    logic signed [19:0] product;
    logic signed [14:0] offset;
    logic signed [14:0] error;
    logic signed [14:0] offset_q;
    logic signed [14:0] error_q;
    logic signed [13:0] a_q;
    logic signed [13:0] b_q;
    logic signed [17:0] sum_a;
    logic signed [17:0] sum_b;

    assign a = word_a[14*n +: 14];
    assign odd = read_odd[14*n +: 14];
    assign even = read_even[14*n +: 14];
    assign w = working[14*n +: 14];
    assign difference = 15'(odd) - 15'(even);
    assign product = difference * weight_directed;
    assign offset = 15'(product >>> 4);
    assign error = 15'(w) - 15'(a);

    always_ff @(posedge clk) begin
      if (stage_enable) begin
        offset_q <= offset;
        error_q <= error;
      end
    end

    // stage two, interpolated entry and write-back
    assign a_q = word_a_q[14*n +: 14];
    assign b_q = word_b_q[14*n +: 14];
    assign interp_word[14*n +: 14] = a_q + offset_q[13:0];
    assign sum_a = 18'(a_q) * 18'sd16 + error_q * share_signed - offset_q * share_signed;
    assign sum_b = 18'(b_q) * 18'sd16 + error_q * weight_signed - offset_q * weight_signed;
    assign new_a[14*n +: 14] = 14'(sum_a >>> 4);
    assign new_b[14*n +: 14] = 14'(sum_b >>> 4);
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_load
    assign load_lo[k] = interp_word[56*k +: 28];
    assign load_hi[k] = interp_word[56*k + 28 +: 28];
  end

  if (NUM_TAPS == 1) begin : g_spare
    assign new_a[111:56] = word_a_q[111:56];
    assign new_b[111:56] = word_b_q[111:56];
  end

  assign write_a = {16'd0, new_a};
  assign write_b = {16'd0, new_b};

  // bank ports, the engine owns them while busy
  assign bank_enable[0] = busy ? (engine_read | write_even) : (host_enable & !host_bank);
  assign bank_enable[1] = busy ? (engine_read | restore_write) : (host_enable & host_bank);
  assign bank_write[0] = busy ? write_even : host_write;
  assign bank_write[1] = busy ? restore_write : host_write;
  assign bank_row[0] = busy ? engine_row_even : host_row;
  assign bank_row[1] = busy ? engine_row_odd : host_row;
  assign bank_write_data[0] = busy ? (current_set[0] ? write_b : write_a) : host_write_data;
  assign bank_write_data[1] = busy ? (current_set[0] ? write_a : write_b) : host_write_data;

  dpd_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_row[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (read_even)
  );

  dpd_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_row[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (read_odd)
  );

  assign host_read_data = host_bank ? read_odd[111:0] : read_even[111:0];

endmodule

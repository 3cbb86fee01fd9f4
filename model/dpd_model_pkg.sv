package dpd_model_pkg;

  localparam int NUM_TAPS = dpd_pkg::NUM_TAPS;

  localparam int ADDR_CTRL    = 12'h000;
  localparam int ADDR_DELAY   = 12'h001;
  localparam int ADDR_CAPTURE = 12'h002;
  localparam int ADDR_STATUS  = 12'h003;
  localparam int ADDR_WTABLE  = 12'h100;
  localparam int ADDR_CAPTURE_MEM = 12'h400;
  localparam int ADDR_SET     = 12'h800;

  localparam int DELAY_MAX = 250;
  localparam bit [30:0] LFSR_SEED = 31'h12345678;

  // pins of one partition in one cycle
  typedef struct {
    bit rst_n;
    bit in_valid;
    bit signed [15:0] in_i;
    bit signed [15:0] in_q;
    bit fb_valid;
    bit signed [13:0] fb_i;
    bit signed [13:0] fb_q;
    bit beam_switch;
    bit [9:0] beam_dir;
    bit reg_req;
    bit reg_write;
    bit [11:0] reg_addr;
    bit [31:0] reg_wdata;
    bit tdd_tx_on;
    // reg_ack as the partition drives it in this cycle, and whether the
    // write being handshaked takes effect at the end of this cycle
    bit reg_ack;
    bit reg_commit;
  } chain_pins_t;

  typedef struct {
    bit known;
    bit out_valid;
    bit signed [15:0] out_i;
    bit signed [15:0] out_q;
    bit beam_busy;
    bit clock_on;
  } chain_outs_t;

  // number helpers

  function automatic longint sat(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint low;
    low = value & ((longint'(1) <<< bits) - 1);
    if (low >= (longint'(1) <<< (bits - 1)))
      low -= longint'(1) <<< bits;
    return low;
  endfunction

  function automatic bit [27:0] pack_entry(longint i, longint q);
    bit [13:0] i14;
    bit [13:0] q14;
    i14 = i[13:0];
    q14 = q[13:0];
    return {q14, i14};
  endfunction

  function automatic longint entry_i(bit [27:0] entry);
    return wrap(longint'(entry[13:0]), 14);
  endfunction

  function automatic longint entry_q(bit [27:0] entry);
    return wrap(longint'(entry[27:14]), 14);
  endfunction

  // amplitude unit
  function automatic void amplitude(input longint i, input longint q, output int bin, output int frac);
    longint power;
    power = i * i + q * q;
    if (power > (longint'(1) <<< 30) - 1)
      power = (longint'(1) <<< 30) - 1;
    bin = int'((power >>> 26) & 15);
    frac = int'((power >>> 18) & 255);
    if (bin == 15)
      frac = 0;
  endfunction

  function automatic longint interp_gain(longint low, longint high, int frac);
    return low + ((longint'(frac) * (high - low)) >>> 8);
  endfunction

  function automatic longint round_output(longint sum);
    return sat((sum + 2048) >>> 12, 16);
  endfunction

  // beam direction arithmetic
  function automatic int dir_set(int dir);
    return dir >> 4;
  endfunction

  function automatic int dir_weight(int dir);
    if (dir >= 1008)
      return 0;
    return dir & 15;
  endfunction

  function automatic longint interp_entry(longint a, longint b, int weight);
    return a + (((b - a) * weight) >>> 4);
  endfunction

  function automatic void writeback_entry(input longint a, input longint b, input longint working, input int weight,
                                          output longint a_new, output longint b_new);
    longint correction;
    correction = working - interp_entry(a, b, weight);
    a_new = wrap(a + (((16 - weight) * correction) >>> 4), 14);
    b_new = wrap(b + ((weight * correction) >>> 4), 14);
  endfunction

  // dither source
  function automatic bit [30:0] lfsr_next(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic longint dither(bit [30:0] state, int tap, int part, int component);
    int amount;
    bit [30:0] rotated;
    amount = 3 * (4 * tap + 2 * part + component);
    rotated = state;
    for (int n = 0; n < amount; n++)
      rotated = {rotated[29:0], rotated[30]};
    return longint'(rotated);
  endfunction

  // error times conjugate, then >>> 10
  function automatic void lms_product(input longint ref_i, input longint ref_q, input longint fb_i, input longint fb_q,
                                      input longint x_i, input longint x_q, output longint q_i, output longint q_q);
    longint e_i;
    longint e_q;
    e_i = ref_i - 4 * fb_i;
    e_q = ref_q - 4 * fb_q;
    q_i = (e_i * x_i + e_q * x_q) >>> 10;
    q_q = (e_q * x_i - e_i * x_q) >>> 10;
  endfunction

  function automatic longint lms_step(longint product, longint weight, longint dither_word, int mu);
    int shift;
    longint mask;
    shift = 16 + mu;
    mask = (longint'(1) <<< shift) - 1;
    return sat((product * weight + (dither_word & mask)) >>> shift, 14);
  endfunction

  typedef struct {
    bit valid;
    longint y_i;
    longint y_q;
    longint x0_i;
    longint x0_q;
    longint x1_i;
    longint x1_q;
    int mu;
  } fb_stage_t;

  typedef struct {
    bit valid;
    int bin[2];
    longint da_i[2];
    longint da_q[2];
    longint db_i[2];
    longint db_q[2];
  } fb_update_t;

  class dpd_chain_model;

    string name;

    // ungated registers
    bit port_known;
    bit ungated_known;
    bit gated_known;
    bit rst_q;
    bit tdd_q;
    bit tdd_prev;
    bit req_q;
    bit switch_q;
    bit [9:0] dir_q;
    bit clock_on;
    int hold;
    int drain;

    // register block
    bit adapt_en;
    int mu;
    int delay;

    // apply path, stages 1 to 9
    bit sample_valid[10];
    longint tap0_i[4];
    longint tap0_q[4];
    longint tap1_i[4];
    longint tap1_q[4];
    longint result_i[10];
    longint result_q[10];

    // working tables
    longint table_i[2][16];
    longint table_q[2][16];

    // history buffer and its read pipeline
    longint history_i[256];
    longint history_q[256];
    int write_pointer;
    int age;
    longint read_i[4];
    longint read_q[4];

    // adaptation pipeline F1 to F6
    fb_stage_t fb_stage[6];
    fb_update_t update;
    bit [30:0] lfsr;

    // beam switch
    bit busy;
    bit loaded;
    int current_dir;
    int next_dir;
    bit write_back;
    int switch_count;

    // set store and capture memories
    bit [127:0] bank[2][256];
    bit [3:0] bank_known[2][256];
    bit capture_active;
    bit capture_done;
    int capture_count;
    bit [63:0] capture_mem[512];
    bit capture_known[512];

    // bookkeeping
    longint cycle;
    bit clocked;
    bit cleared;
    int errors;
    int adapt_writes;
    int adapt_changes;
    longint last_adapt_change;
    int switches_started;
    int switches_done;
    int captures_done;

    function new(string name = "dpd_chain");
      this.name = name;
      cycle = 0;
      errors = 0;
      port_known = 0;
      ungated_known = 0;
      gated_known = 0;
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < 256; r++)
          bank_known[b][r] = 0;
      for (int i = 0; i < 512; i++)
        capture_known[i] = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      adapt_writes = 0;
      adapt_changes = 0;
      last_adapt_change = -1;
      switches_started = 0;
      switches_done = 0;
      captures_done = 0;
    endfunction

    function void report(string text);
      errors++;
      $display("%s: cycle %0d: %s", name, cycle, text);
    endfunction

    // outputs of the current cycle
    function chain_outs_t outputs();
      chain_outs_t outs;
      outs.known = ungated_known && gated_known;
      outs.clock_on = clock_on;
      outs.beam_busy = busy;
      outs.out_valid = sample_valid[9];
      outs.out_i = sample_valid[9] ? 16'(result_i[9]) : 16'sd0;
      outs.out_q = sample_valid[9] ? 16'(result_q[9]) : 16'sd0;
      return outs;
    endfunction

    // advance one dpd_clk cycle with the pins of the current cycle
    function chain_outs_t step(chain_pins_t pins);
      bit gate_open;
      bit next_clock_on;
      int next_hold;
      int next_drain;

      gate_open = ungated_known && clock_on;
      clocked = gate_open;
      cleared = 0;

      if (pins.reg_commit && gated_known && !gate_open)
        report("register write takes effect in a cycle with the partition clock stopped");

      next_clock_on = !rst_q || hold != 0 || tdd_q || req_q || pins.reg_ack || switch_q || busy || capture_active
                      || drain != 0;
      next_hold = !rst_q ? 4 : (hold != 0 ? hold - 1 : 0);
      if (!rst_q)
        next_drain = 0;
      else if (sample_valid[1] || (!tdd_q && tdd_prev))
        next_drain = delay + 32;
      else
        next_drain = drain != 0 ? drain - 1 : 0;

      if (gate_open) begin
        if (!rst_q) begin
          reset_gated();
          gated_known = 1;
        end else if (gated_known) begin
          gated_edge(pins);
        end
      end

      if (port_known && !rst_q)
        ungated_known = 1;
      clock_on = next_clock_on;
      hold = next_hold;
      drain = next_drain;
      tdd_prev = tdd_q;
      rst_q = pins.rst_n;
      tdd_q = pins.tdd_tx_on;
      req_q = pins.reg_req;
      switch_q = pins.beam_switch;
      dir_q = pins.beam_dir;
      port_known = 1;
      cycle++;
      return outputs();
    endfunction

    function void reset_gated();
      // a memory write in the first reset cycle is not defined, so its word is forgotten
      if (gated_known && capture_active)
        capture_known[capture_count] = 0;
      if (gated_known && busy && write_back && switch_count <= 23 && switch_count % 3 == 2)
        forget_rows(dir_set(current_dir), switch_count / 3);
      adapt_en = 0;
      mu = 7;
      delay = 0;
      for (int s = 0; s < 10; s++) begin
        sample_valid[s] = 0;
        result_i[s] = 0;
        result_q[s] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        tap0_i[s] = 0;
        tap0_q[s] = 0;
        tap1_i[s] = 0;
        tap1_q[s] = 0;
        read_i[s] = 0;
        read_q[s] = 0;
      end
      for (int e = 0; e < 16; e++) begin
        table_i[0][e] = 4096;
        table_q[0][e] = 0;
        table_i[1][e] = 0;
        table_q[1][e] = 0;
      end
      write_pointer = 0;
      age = 0;
      for (int s = 0; s < 6; s++)
        fb_stage[s] = '{default: 0};
      update.valid = 0;
      for (int k = 0; k < 2; k++) begin
        update.bin[k] = 0;
        update.da_i[k] = 0;
        update.da_q[k] = 0;
        update.db_i[k] = 0;
        update.db_q[k] = 0;
      end
      lfsr = LFSR_SEED;
      busy = 0;
      loaded = 0;
      current_dir = 0;
      next_dir = 0;
      write_back = 0;
      switch_count = 0;
      capture_active = 0;
      capture_done = 0;
      capture_count = 0;
    endfunction

    // table entry at the apply unit for one tap
    function void apply_tap(input int tap, input longint x_i, input longint x_q,
                            output longint y_i, output longint y_q);
      int bin;
      int frac;
      int upper;
      longint g_i;
      longint g_q;
      amplitude(x_i, x_q, bin, frac);
      upper = (bin + 1) % 16;
      g_i = interp_gain(table_i[tap][bin], table_i[tap][upper], frac);
      g_q = interp_gain(table_q[tap][bin], table_q[tap][upper], frac);
      y_i = x_i * g_i - x_q * g_q;
      y_q = x_i * g_q + x_q * g_i;
    endfunction

    function void apply_sample(input longint x0_i, input longint x0_q, input longint x1_i, input longint x1_q,
                               output longint out_i, output longint out_q);
      longint sum_i;
      longint sum_q;
      longint part_i;
      longint part_q;
      apply_tap(0, x0_i, x0_q, sum_i, sum_q);
      if (NUM_TAPS > 1) begin
        apply_tap(1, x1_i, x1_q, part_i, part_q);
        sum_i += part_i;
        sum_q += part_q;
      end
      out_i = round_output(sum_i);
      out_q = round_output(sum_q);
    endfunction

    function void compute_update(input fb_stage_t stage, output fb_update_t result);
      longint x_i;
      longint x_q;
      longint q_i;
      longint q_q;
      int bin;
      int frac;
      result.valid = stage.valid;
      for (int k = 0; k < 2; k++) begin
        x_i = k == 0 ? stage.x0_i : stage.x1_i;
        x_q = k == 0 ? stage.x0_q : stage.x1_q;
        amplitude(x_i, x_q, bin, frac);
        lms_product(stage.x0_i, stage.x0_q, stage.y_i, stage.y_q, x_i, x_q, q_i, q_q);
        result.bin[k] = bin;
        result.da_i[k] = lms_step(q_i, 256 - frac, dither(lfsr, k, 0, 0), stage.mu);
        result.da_q[k] = lms_step(q_q, 256 - frac, dither(lfsr, k, 0, 1), stage.mu);
        result.db_i[k] = lms_step(q_i, frac, dither(lfsr, k, 1, 0), stage.mu);
        result.db_q[k] = lms_step(q_q, frac, dither(lfsr, k, 1, 1), stage.mu);
      end
    endfunction

    function void adapt_entry(int tap, int entry, longint delta_i, longint delta_q);
      longint new_i;
      longint new_q;
      new_i = wrap(table_i[tap][entry] + delta_i, 14);
      new_q = wrap(table_q[tap][entry] + delta_q, 14);
      adapt_writes++;
      if (new_i != table_i[tap][entry] || new_q != table_q[tap][entry]) begin
        adapt_changes++;
        last_adapt_change = cycle;
      end
      table_i[tap][entry] = new_i;
      table_q[tap][entry] = new_q;
    endfunction

    // set store access by word
    function int set_row(int set, int word);
      return (set >> 1) * 8 + word;
    endfunction

    function bit [27:0] set_entry(int set, int tap, int entry);
      bit [127:0] word;
      word = bank[set & 1][set_row(set, entry >> 1)];
      return word[56 * tap + 28 * (entry & 1) +: 28];
    endfunction

    function bit set_entry_known(int set, int tap, int entry);
      bit [3:0] known;
      known = bank_known[set & 1][set_row(set, entry >> 1)];
      return known[2 * tap + (entry & 1)];
    endfunction

    function void write_set_entry(int set, int tap, int entry, bit [27:0] value);
      int row;
      row = set_row(set, entry >> 1);
      bank[set & 1][row][56 * tap + 28 * (entry & 1) +: 28] = value;
      bank_known[set & 1][row][2 * tap + (entry & 1)] = 1;
    endfunction

    function void check_set_known(int set, int word);
      for (int k = 0; k < NUM_TAPS; k++)
        for (int h = 0; h < 2; h++)
          if (!set_entry_known(set, k, 2 * word + h))
            report($sformatf("beam switch uses set %0d tap %0d entry %0d, which was never written",
                             set, k, 2 * word + h));
    endfunction

    // write-back of word j of the current direction
    function void write_back_word(int word);
      int set_a;
      int weight;
      longint a_i;
      longint a_q;
      longint b_i;
      longint b_q;
      longint new_a_i;
      longint new_a_q;
      longint new_b_i;
      longint new_b_q;
      int entry;
      set_a = dir_set(current_dir);
      weight = dir_weight(current_dir);
      check_set_known(set_a, word);
      if (set_a < 63)
        check_set_known(set_a + 1, word);
      for (int k = 0; k < NUM_TAPS; k++)
        for (int h = 0; h < 2; h++) begin
          entry = 2 * word + h;
          a_i = entry_i(set_entry(set_a, k, entry));
          a_q = entry_q(set_entry(set_a, k, entry));
          b_i = set_a < 63 ? entry_i(set_entry(set_a + 1, k, entry)) : 0;
          b_q = set_a < 63 ? entry_q(set_entry(set_a + 1, k, entry)) : 0;
          writeback_entry(a_i, b_i, table_i[k][entry], weight, new_a_i, new_b_i);
          writeback_entry(a_q, b_q, table_q[k][entry], weight, new_a_q, new_b_q);
          write_set_entry(set_a, k, entry, pack_entry(new_a_i, new_a_q));
          if (set_a < 63)
            write_set_entry(set_a + 1, k, entry, pack_entry(new_b_i, new_b_q));
        end
    endfunction

    function void load_word(int word);
      int set_a;
      int weight;
      int entry;
      longint a_i;
      longint a_q;
      longint b_i;
      longint b_q;
      set_a = dir_set(next_dir);
      weight = dir_weight(next_dir);
      check_set_known(set_a, word);
      if (set_a < 63)
        check_set_known(set_a + 1, word);
      for (int k = 0; k < NUM_TAPS; k++)
        for (int h = 0; h < 2; h++) begin
          entry = 2 * word + h;
          a_i = entry_i(set_entry(set_a, k, entry));
          a_q = entry_q(set_entry(set_a, k, entry));
          b_i = set_a < 63 ? entry_i(set_entry(set_a + 1, k, entry)) : 0;
          b_q = set_a < 63 ? entry_q(set_entry(set_a + 1, k, entry)) : 0;
          table_i[k][entry] = interp_entry(a_i, b_i, weight);
          table_q[k][entry] = interp_entry(a_q, b_q, weight);
        end
    endfunction

    function void forget_rows(int set, int word);
      bank_known[set & 1][set_row(set, word)] = 0;
      if (set < 63)
        bank_known[(set + 1) & 1][set_row(set + 1, word)] = 0;
    endfunction

    function bit set_brackets_current(int set);
      int set_a;
      set_a = dir_set(current_dir);
      return set == set_a || (set_a < 63 && set == set_a + 1);
    endfunction

    // one clocked edge out of reset
    function void gated_edge(chain_pins_t pins);
      bit delay_write;
      bit clear;
      longint read_value_i;
      longint read_value_q;
      fb_stage_t new_stage;
      fb_update_t new_update;
      bit was_capturing;
      bit was_busy;
      int offset;
      int address;

      address = pins.reg_addr;
      delay_write = pins.reg_commit && pins.reg_write && address == ADDR_DELAY;
      was_busy = busy;
      clear = busy || delay_write;
      cleared = clear;

      // apply path; the tables are read before this edge's writes
      for (int s = 9; s >= 5; s--) begin
        sample_valid[s] = sample_valid[s - 1];
        result_i[s] = result_i[s - 1];
        result_q[s] = result_q[s - 1];
      end
      sample_valid[4] = sample_valid[3];
      apply_sample(tap0_i[3], tap0_q[3], tap1_i[3], tap1_q[3], result_i[4], result_q[4]);

      // history read for the feedback of two cycles later, judged with age of this cycle
      if (age >= delay + 5) begin
        read_value_i = history_i[(write_pointer - delay - 5) & 255];
        read_value_q = history_q[(write_pointer - delay - 5) & 255];
      end else begin
        read_value_i = 0;
        read_value_q = 0;
      end
      history_i[write_pointer] = tap0_i[2];
      history_q[write_pointer] = tap0_q[2];
      write_pointer = (write_pointer + 1) & 255;
      age = clear ? 0 : (age < 255 ? age + 1 : 255);

      // capture from F1
      was_capturing = capture_active;
      if (capture_active) begin
        capture_mem[capture_count] = {4'b0, 14'(fb_stage[0].y_q), 14'(fb_stage[0].y_i),
                                      16'(fb_stage[0].x0_q), 16'(fb_stage[0].x0_i)};
        capture_known[capture_count] = 1;
        capture_count++;
        if (capture_count == 512) begin
          capture_active = 0;
          capture_done = 1;
          captures_done++;
        end
      end

      // F6 writes into the tables
      if (update.valid && !clear)
        for (int k = 0; k < NUM_TAPS; k++) begin
          adapt_entry(k, update.bin[k], update.da_i[k], update.da_q[k]);
          if (update.bin[k] != 15)
            adapt_entry(k, update.bin[k] + 1, update.db_i[k], update.db_q[k]);
        end

      // F5 to F6, with the dither of this cycle
      compute_update(fb_stage[4], new_update);
      new_update.valid = fb_stage[4].valid && !clear;
      if (fb_stage[4].valid)
        lfsr = lfsr_next(lfsr);
      update = new_update;

      // F1 to F5
      for (int s = 4; s >= 1; s--) begin
        fb_stage[s] = fb_stage[s - 1];
        fb_stage[s].valid = fb_stage[s - 1].valid && !clear;
      end
      new_stage.valid = pins.fb_valid && adapt_en && !clear;
      new_stage.y_i = pins.fb_i;
      new_stage.y_q = pins.fb_q;
      new_stage.x0_i = read_i[2];
      new_stage.x0_q = read_q[2];
      new_stage.x1_i = read_i[3];
      new_stage.x1_q = read_q[3];
      new_stage.mu = mu;
      fb_stage[0] = new_stage;
      read_i[3] = read_i[2];
      read_q[3] = read_q[2];
      read_i[2] = read_i[1];
      read_q[2] = read_q[1];
      read_i[1] = read_value_i;
      read_q[1] = read_value_q;

      // apply path stages 1 to 3
      sample_valid[3] = sample_valid[2];
      tap0_i[3] = tap0_i[2];
      tap0_q[3] = tap0_q[2];
      tap1_i[3] = tap1_i[2];
      tap1_q[3] = tap1_q[2];
      sample_valid[2] = sample_valid[1];
      tap1_i[2] = tap0_i[2];
      tap1_q[2] = tap0_q[2];
      tap0_i[2] = tap0_i[1];
      tap0_q[2] = tap0_q[1];
      sample_valid[1] = pins.in_valid;
      tap0_i[1] = pins.in_valid ? longint'(pins.in_i) : 0;
      tap0_q[1] = pins.in_valid ? longint'(pins.in_q) : 0;

      // beam switch
      if (busy) begin
        offset = write_back ? 24 : 0;
        if (write_back && switch_count <= 23 && switch_count % 3 == 2)
          write_back_word(switch_count / 3);
        if (switch_count >= offset + 2 && switch_count <= offset + 9)
          load_word(switch_count - offset - 2);
        if (switch_count == offset + 9) begin
          busy = 0;
          loaded = 1;
          current_dir = next_dir;
          switches_done++;
        end
        switch_count++;
      end else if (switch_q) begin
        busy = 1;
        next_dir = dir_q;
        write_back = loaded;
        switch_count = 0;
        switches_started++;
      end

      // register write
      if (pins.reg_commit && pins.reg_write)
        register_write(address, pins.reg_wdata, was_capturing, was_busy);
    endfunction

    function void register_write(int address, bit [31:0] data, bit was_capturing, bit was_busy);
      int set;
      if (address == ADDR_CTRL) begin
        adapt_en = data[0];
        mu = data[7:4];
      end else if (address == ADDR_DELAY) begin
        delay = data[7:0] > DELAY_MAX ? DELAY_MAX : data[7:0];
      end else if (address == ADDR_CAPTURE) begin
        if (data[0] && !was_capturing) begin
          capture_active = 1;
          capture_done = 0;
          capture_count = 0;
        end
      end else if (address >= ADDR_SET) begin
        set = (address >> 5) & 63;
        if (was_busy)
          report("set store write takes effect during a beam switch");
        write_set_entry(set, (address >> 4) & 1, address & 15, data[27:0]);
        if (set_brackets_current(set))
          loaded = 0;
      end
    endfunction

    // register contents as a read in the current cycle would return them
    function bit [31:0] read_register(int address, output bit known);
      bit [31:0] value;
      int index;
      int set;
      known = gated_known;
      value = 0;
      if (address == ADDR_CTRL) begin
        value[0] = adapt_en;
        value[7:4] = 4'(mu);
      end else if (address == ADDR_DELAY) begin
        value[7:0] = 8'(delay);
      end else if (address == ADDR_CAPTURE) begin
        value[0] = capture_active;
        value[1] = capture_done;
      end else if (address == ADDR_STATUS) begin
        value[0] = loaded;
        value[1] = busy;
        value[25:16] = 10'(current_dir);
      end else if (address >= ADDR_WTABLE && address < ADDR_WTABLE + 32) begin
        index = address - ADDR_WTABLE;
        if (index / 16 < NUM_TAPS)
          value[27:0] = pack_entry(table_i[index / 16][index % 16], table_q[index / 16][index % 16]);
      end else if (address >= ADDR_CAPTURE_MEM && address < ADDR_SET) begin
        index = (address - ADDR_CAPTURE_MEM) >> 1;
        known = capture_known[index];
        if (address & 1)
          value[27:0] = capture_mem[index][59:32];
        else
          value = capture_mem[index][31:0];
      end else if (address >= ADDR_SET) begin
        set = (address >> 5) & 63;
        known = set_entry_known(set, (address >> 4) & 1, address & 15);
        value[27:0] = set_entry(set, (address >> 4) & 1, address & 15);
      end
      return value;
    endfunction

    // a read of this address must not be answered in this cycle
    function bit read_blocked(int address);
      if (address >= ADDR_SET)
        return busy;
      if (address >= ADDR_CAPTURE_MEM)
        return capture_active;
      return 0;
    endfunction

    // cycles from the access cycle to reg_ack, when nothing makes the access wait
    function int access_latency(int address, bit write);
      if (address >= ADDR_SET)
        return write ? 3 : 2;
      if (address >= ADDR_CAPTURE_MEM && !write)
        return 2;
      return 1;
    endfunction

    // the access to this address may have to wait in this cycle
    function bit access_disturbed(int address, bit write);
      if (address >= ADDR_SET)
        return busy || switch_q;
      if (address >= ADDR_CAPTURE_MEM && !write)
        return capture_active;
      return 0;
    endfunction

    // for the top model: set store contents without the register bus
    function void preload_set(int set, int tap, int entry, bit [27:0] value);
      write_set_entry(set, tap, entry, value);
    endfunction

    function longint table_entry_i(int tap, int entry);
      return table_i[tap][entry];
    endfunction

    function longint table_entry_q(int tap, int entry);
      return table_q[tap][entry];
    endfunction

  endclass

endpackage

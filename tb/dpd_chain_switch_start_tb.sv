`timescale 1ns/1ps

module dpd_chain_switch_start_tb;
  import dpd_model_pkg::*;

  localparam real PERIOD = 0.941176;
  localparam real HALF = PERIOD / 2.0;
  localparam longint MAX_CYCLES = 400000;
  localparam int MAX_MESSAGES = 40;
  localparam int SET_A = 10;
  localparam int OTHER_DIRECTION = 16 * 20 + 9;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 5;
  localparam int ADAPT_CYCLES = 150;
  localparam int WAIT_LIMIT = 300;

  logic dpd_clk;
  logic rst_n;
  logic in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic fb_valid;
  logic [13:0] fb_i;
  logic [13:0] fb_q;
  logic beam_switch;
  logic [9:0] beam_dir;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic tdd_tx_on;
  logic scan_en;
  logic [1:0] scan_in;

  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire beam_busy;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire clock_on;
  wire [1:0] scan_out;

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

  // expected state
  bit [27:0] store [64][2][16];
  longint working_i [2][16];
  longint working_q [2][16];
  bit loaded;
  int current_dir;

  longint tick;
  bit traffic;
  string trial;
  int errors;
  int messages;
  int trials_run;
  int entries_checked;
  int write_backs;
  int corrections;

  function automatic void fail(string text);
    errors++;
    if (messages < MAX_MESSAGES)
      $display("FAIL switch_start: %s: %s", trial, text);
    else if (messages == MAX_MESSAGES)
      $display("FAIL switch_start: more failures not shown");
    messages++;
  endfunction

  function automatic int set_address(int set, int tap, int entry);
    return ADDR_SET + 32 * set + 16 * tap + entry;
  endfunction

  function automatic bit brackets(int dir, int set);
    int set_a;
    set_a = dir_set(dir);
    return set == set_a || (set_a < 63 && set == set_a + 1);
  endfunction

  function automatic bit [27:0] random_entry(int tap);
    longint value_i;
    longint value_q;
    value_i = tap == 0 ? 4096 + $signed($urandom_range(1600)) - 800 : $signed($urandom_range(800)) - 400;
    value_q = $signed($urandom_range(1200)) - 600;
    return pack_entry(value_i, value_q);
  endfunction

  function automatic string start_label(int offset);
    if (offset < 0)
      return $sformatf("switch start %0d cycles before step 0", -offset);
    if (offset <= 2)
      return $sformatf("switch start on step %0d", offset);
    if (offset == 3)
      return "switch start in the cycle reg_ack rises";
    return $sformatf("switch start %0d cycles after reg_ack rose", offset - 3);
  endfunction

  // reference of the set store, the working tables and the loaded flag

  function automatic void expect_write(int set, int tap, int entry, bit [27:0] value);
    store[set][tap][entry] = value;
    if (brackets(current_dir, set))
      loaded = 0;
  endfunction

  function automatic void expect_switch(int dir);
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

    // write-back of the current direction
    if (loaded) begin
      write_backs++;
      set_a = dir_set(current_dir);
      weight = dir_weight(current_dir);
      for (int k = 0; k < NUM_TAPS; k++)
        for (int e = 0; e < 16; e++) begin
          a_i = entry_i(store[set_a][k][e]);
          a_q = entry_q(store[set_a][k][e]);
          b_i = set_a < 63 ? entry_i(store[set_a + 1][k][e]) : 0;
          b_q = set_a < 63 ? entry_q(store[set_a + 1][k][e]) : 0;
          if (working_i[k][e] != interp_entry(a_i, b_i, weight) || working_q[k][e] != interp_entry(a_q, b_q, weight))
            corrections++;
          writeback_entry(a_i, b_i, working_i[k][e], weight, new_a_i, new_b_i);
          writeback_entry(a_q, b_q, working_q[k][e], weight, new_a_q, new_b_q);
          store[set_a][k][e] = pack_entry(new_a_i, new_a_q);
          if (set_a < 63)
            store[set_a + 1][k][e] = pack_entry(new_b_i, new_b_q);
        end
    end

    // load of the new one
    set_a = dir_set(dir);
    weight = dir_weight(dir);
    for (int k = 0; k < NUM_TAPS; k++)
      for (int e = 0; e < 16; e++) begin
        b_i = set_a < 63 ? entry_i(store[set_a + 1][k][e]) : 0;
        b_q = set_a < 63 ? entry_q(store[set_a + 1][k][e]) : 0;
        working_i[k][e] = interp_entry(entry_i(store[set_a][k][e]), b_i, weight);
        working_q[k][e] = interp_entry(entry_q(store[set_a][k][e]), b_q, weight);
      end
    loaded = 1;
    current_dir = dir;
  endfunction

  // pins

  initial begin
    dpd_clk = 0;
    forever #(HALF) dpd_clk = ~dpd_clk;
  end

  initial begin
    #(PERIOD * MAX_CYCLES);
    $display("FAIL switch_start: watchdog, no end after %0d cycles (%s)", MAX_CYCLES, trial);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // one cycle: outputs are those of the new cycle, and pins set after it apply to it
  task automatic cycle();
    @(negedge dpd_clk);
    tick++;
    in_valid = traffic;
    in_i = traffic ? 16'($urandom) : 16'd0;
    in_q = traffic ? 16'($urandom) : 16'd0;
    fb_valid = traffic;
    fb_i = traffic ? 14'($signed($urandom_range(12000)) - 6000) : 14'd0;
    fb_q = traffic ? 14'($signed($urandom_range(12000)) - 6000) : 14'd0;
  endtask

  task automatic access(bit write, int address, bit [31:0] data, output bit [31:0] read_data);
    longint since;
    reg_req = 1;
    reg_write = write;
    reg_addr = 12'(address);
    reg_wdata = write ? data : 32'd0;
    since = tick;
    do
      cycle();
    while (reg_ack !== 1'b1 && tick < since + WAIT_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the %s of %03h", write ? "write" : "read", address));
    reg_req = 0;
    while (reg_ack !== 1'b0 && tick < since + WAIT_LIMIT + 10)
      cycle();
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high after reg_req fell (%03h)", address));
  endtask

  task automatic write_register(int address, bit [31:0] data);
    bit [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read_register(int address, output bit [31:0] data);
    access(0, address, 0, data);
  endtask

  task automatic write_entry(int set, int tap, int entry, bit [27:0] value);
    write_register(set_address(set, tap, entry), {4'd0, value});
    expect_write(set, tap, entry, value);
  endtask

  task automatic load_set(int set);
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 16; e++)
        write_entry(set, k, e, random_entry(k));
  endtask

  // beam_switch is held until beam_busy is seen
  task automatic switch_to(int dir);
    longint since;
    expect_switch(dir);
    beam_dir = 10'(dir);
    beam_switch = 1;
    since = tick;
    do
      cycle();
    while (beam_busy !== 1'b1 && tick < since + 20);
    beam_switch = 0;
    if (beam_busy !== 1'b1)
      fail($sformatf("switch to %0d not taken", dir));
    while (beam_busy !== 1'b0 && tick < since + 100)
      cycle();
    if (beam_busy !== 1'b0)
      fail($sformatf("switch to %0d did not end", dir));
  endtask

  task automatic adapt();
    write_register(ADDR_CTRL, 32'h71);
    traffic = 1;
    repeat (ADAPT_CYCLES)
      cycle();
    traffic = 0;
    write_register(ADDR_CTRL, 32'h70);
    repeat (16)
      cycle();
  endtask

  // checks

  task automatic check_status(string when);
    bit [31:0] value;
    bit [31:0] expected;
    read_register(ADDR_STATUS, value);
    expected = {6'd0, 10'(current_dir), 14'd0, 1'b0, loaded};
    if (value !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h (loaded %0d, busy 0, direction %0d)", when, value, expected,
                     loaded, current_dir));
  endtask

  task automatic read_working(bit compare, string when);
    bit [31:0] value;
    bit [31:0] expected;
    for (int k = 0; k < NUM_TAPS; k++)
      for (int e = 0; e < 16; e++) begin
        read_register(ADDR_WTABLE + 16 * k + e, value);
        expected = {4'd0, pack_entry(working_i[k][e], working_q[k][e])};
        if (compare && value !== expected)
          fail($sformatf("%s: WTABLE tap %0d entry %0d is %07h, expected %07h", when, k, e, value, expected));
        working_i[k][e] = entry_i(value[27:0]);
        working_q[k][e] = entry_q(value[27:0]);
      end
  endtask

  // every entry of a set against the reference, which takes the value read
  // after a difference so that one fault is reported once
  task automatic check_set(int set, string when, int written_address, bit [27:0] written);
    bit [31:0] value;
    bit [31:0] expected;
    int address;
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 16; e++) begin
        address = set_address(set, k, e);
        read_register(address, value);
        expected = {4'd0, store[set][k][e]};
        entries_checked++;
        if (value === expected)
          continue;
        if (address == written_address)
          fail($sformatf("%s: SET %03h (set %0d tap %0d entry %0d) written %07h, read %07h", when, address, set, k, e,
                         written, value));
        else
          fail($sformatf("%s: SET %03h (set %0d tap %0d entry %0d) expected %07h, read %07h", when, address, set, k,
                         e, expected, value));
        store[set][k][e] = value[27:0];
      end
  endtask

  // the write and the switch request, timed so that the switch starts at
  // step 0 + offset of the write (steps 0, 1, 2: read, register, write)
  task automatic launch(int address, bit [27:0] value, int offset, int target, output longint request_cycle,
                        output longint ack_cycle, output longint rise_cycle, output longint end_cycle);
    longint switch_cycle;
    bit dropped;
    bit bus_done;
    request_cycle = tick + 5;
    switch_cycle = request_cycle + offset;
    ack_cycle = 0;
    rise_cycle = 0;
    end_cycle = 0;
    dropped = 0;
    bus_done = 0;
    while (!(bus_done && end_cycle != 0) && tick < request_cycle + WAIT_LIMIT) begin
      cycle();
      if (rise_cycle == 0 && beam_busy === 1'b1)
        rise_cycle = tick;
      if (rise_cycle != 0 && end_cycle == 0 && beam_busy === 1'b0)
        end_cycle = tick;
      if (reg_req && reg_ack === 1'b1) begin
        ack_cycle = tick;
        if (reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata %08h for a write", reg_rdata));
        reg_req = 0;
        dropped = 1;
      end else if (dropped && reg_ack === 1'b0) begin
        bus_done = 1;
      end
      if (tick == request_cycle) begin
        reg_req = 1;
        reg_write = 1;
        reg_addr = 12'(address);
        reg_wdata = {4'd0, value};
      end
      if (tick == switch_cycle) begin
        beam_dir = 10'(target);
        beam_switch = 1;
      end
      if (beam_switch && beam_busy === 1'b1)
        beam_switch = 0;
    end
    if (!(bus_done && end_cycle != 0))
      fail($sformatf("write to %03h or switch to %0d did not complete (reg_ack in %0d, busy %0d to %0d)", address,
                     target, ack_cycle - request_cycle, rise_cycle - request_cycle, end_cycle - request_cycle));
  endtask

  task automatic run_trial(int weight, int set, int tap, int entry, int offset, bit same_direction);
    int dir;
    int target;
    int address;
    bit [27:0] value;
    longint request_cycle;
    longint ack_cycle;
    longint rise_cycle;
    longint end_cycle;
    longint expected_ack;

    dir = 16 * SET_A + weight;
    target = same_direction ? dir : OTHER_DIRECTION;
    address = set_address(set, tap, entry);
    trial = $sformatf("w %0d, write to SET %03h, offset %0d (%s), switch %0d to %0d", weight, address, offset,
                      start_label(offset), dir, target);
    trials_run++;

    // sets a and a + 1 afresh, loaded and then adapted
    load_set(SET_A);
    load_set(SET_A + 1);
    switch_to(dir);
    check_status("after the load");
    read_working(1, "after the load");
    adapt();
    read_working(0, "");

    do
      value = random_entry(tap);
    while (value == store[set][tap][entry]);
    launch(address, value, offset, target, request_cycle, ack_cycle, rise_cycle, end_cycle);

    // step 0 is the cycle after reg_req rises, the start cycle the one before beam_busy rises
    if (rise_cycle != 0 && rise_cycle - request_cycle - 2 != offset)
      fail($sformatf("switch started at step 0 + %0d", rise_cycle - request_cycle - 2));
    expected_ack = offset >= 3 ? request_cycle + 4 : end_cycle + 3;
    if (ack_cycle != expected_ack)
      fail($sformatf("reg_ack rose %0d cycles after reg_req, expected %0d (beam_busy %0d to %0d)",
                     ack_cycle - request_cycle, expected_ack - request_cycle, rise_cycle - request_cycle,
                     end_cycle - request_cycle));

    // a write that the switch overtakes is made after it
    if (offset >= 3) begin
      expect_write(set, tap, entry, value);
      expect_switch(target);
    end else begin
      expect_switch(target);
      expect_write(set, tap, entry, value);
    end
    check_set(SET_A, "after the switch", address, value);
    check_set(SET_A + 1, "after the switch", address, value);
    check_status("after the write and the switch");

    // with the flag clear the next switch writes nothing back
    if (!loaded) begin
      switch_to(current_dir);
      check_set(SET_A, "after a further switch", address, value);
      check_set(SET_A + 1, "after a further switch", address, value);
      check_status("after a further switch");
    end
  endtask

  initial begin
    int weights[2];
    int others[4];
    int number;

    weights = '{5, 12};
    others = '{SET_A - 1, SET_A + 2, dir_set(OTHER_DIRECTION), dir_set(OTHER_DIRECTION) + 1};
    trial = "reset";
    rst_n = 0;
    tdd_tx_on = 1;
    traffic = 0;
    in_valid = 0;
    in_i = 0;
    in_q = 0;
    fb_valid = 0;
    fb_i = 0;
    fb_q = 0;
    beam_switch = 0;
    beam_dir = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    loaded = 0;
    current_dir = 0;
    repeat (16)
      cycle();
    rst_n = 1;
    repeat (8)
      cycle();

    // neighbours and the other direction's sets
    trial = "fill";
    foreach (others[s])
      load_set(others[s]);
    load_set(SET_A);
    load_set(SET_A + 1);
    switch_to(OTHER_DIRECTION);
    check_status("after the first switch");

    number = 0;
    foreach (weights[w])
      for (int set = SET_A; set <= SET_A + 1; set++)
        for (int same = 1; same >= 0; same--)
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            run_trial(weights[w], set, number % 2, (5 * number + 3) % 16, offset, same);
            number++;
          end

    // entries outside sets a and a + 1
    trial = "end";
    foreach (others[s])
      check_set(others[s], "at the end", -1, 0);

    $display("FIGURE switch_start_trials %0d", trials_run);
    $display("FIGURE switch_start_cycles %0d", tick);
    $display("%0d trials, %0d switches with a write-back, %0d entries with a nonzero correction, %0d entries read back",
             trials_run, write_backs, corrections, entries_checked);
    if (errors == 0) begin
      $display("PASS switch_start: %0d set store writes against a switch starting from 3 cycles before step 0 to 2 cycles after reg_ack, each read back as written, %0d entries checked",
               trials_run, entries_checked);
      $display("BENCH PASS");
    end else begin
      $display("FAIL switch_start: %0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule

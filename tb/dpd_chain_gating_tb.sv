`timescale 1ns/1ps

module dpd_chain_gating_tb;
  import dpd_model_pkg::*;

  localparam real PERIOD = 0.941176;
  localparam real HALF = PERIOD / 2.0;
  localparam int MAX_MESSAGES = 60;
  localparam longint MAX_CYCLES = 120000;

  // gates: 0 to 55 as the specification's table lists them, 56 the root gate
  localparam int NUM_GATES = 56;
  localparam int G_BANK0 = 0;
  localparam int G_BANK1 = 1;
  localparam int G_MEMORY0 = 2;
  localparam int G_MEMORY1 = 3;
  localparam int G_ENTRY = 4;
  localparam int G_SEQUENCE = 36;
  localparam int G_START = 37;
  localparam int G_LOADED = 38;
  localparam int G_WORD = 39;
  localparam int G_LANE = 43;
  localparam int G_STATE = 51;
  localparam int G_CONTROL = 52;
  localparam int G_SET_WORD = 53;
  localparam int G_LFSR = 55;
  localparam int G_ROOT = 56;

  typedef enum int {BUS_IDLE, BUS_REQ, BUS_HOLD, BUS_DROP} bus_state_t;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
  } bus_request_t;

  // pins, four-state: data pins stay unknown until traffic starts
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

  // gates

  wire [NUM_GATES:0] gated;         // each gate's output clock
  wire [63:0] group_value [NUM_GATES];  // each register gate's group, 0 for an SRAM gate
  wire [3:0] memory_ce;             // chip enables of bank 0, bank 1, memory 0, memory 1
  string gate_name [NUM_GATES + 1];
  bit released [NUM_GATES + 1];     // the gate's latch is no longer forced closed

  // Each latch starts forced closed. It is let go only in a low clock phase in
  // which the gate's enable is known: it then follows the enable like the
  // open latch and is released at the next rising edge, keeping the value
  // latched for that edge. An enable that stays unknown keeps the gate closed.
`define GATE(INDEX, PATH, NAME) \
  assign gated[INDEX] = dut.PATH.gated_clk; \
  initial begin \
    gate_name[INDEX] = NAME; \
    force dut.PATH.u_icg.enable_latched = 1'b0; \
    forever begin \
      @(negedge dpd_clk); \
      #(0.05); \
      if (!$isunknown(dut.PATH.enable | dut.PATH.test_enable)) \
        break; \
    end \
    force dut.PATH.u_icg.enable_latched = dut.PATH.enable | dut.PATH.test_enable; \
    @(posedge dpd_clk); \
    release dut.PATH.u_icg.enable_latched; \
    released[INDEX] = 1; \
  end

  `GATE(G_BANK0, u_switch.u_bank0_gate, "u_switch.u_bank0_gate")
  `GATE(G_BANK1, u_switch.u_bank1_gate, "u_switch.u_bank1_gate")
  `GATE(G_MEMORY0, u_capture.u_memory0_gate, "u_capture.u_memory0_gate")
  `GATE(G_MEMORY1, u_capture.u_memory1_gate, "u_capture.u_memory1_gate")
  `GATE(G_SEQUENCE, u_switch.u_sequence_gate, "u_switch.u_sequence_gate")
  `GATE(G_START, u_switch.u_start_gate, "u_switch.u_start_gate")
  `GATE(G_LOADED, u_switch.u_loaded_gate, "u_switch.u_loaded_gate")
  `GATE(G_STATE, u_capture.u_state_gate, "u_capture.u_state_gate")
  `GATE(G_CONTROL, u_regs.u_control_gate, "u_regs.u_control_gate")
  `GATE(G_LFSR, u_adapt.u_lfsr_gate, "u_adapt.u_lfsr_gate")
  `GATE(G_ROOT, u_clock_enable.u_root_gate, "u_clock_enable.u_root_gate")

  for (genvar k = 0; k < 2; k++) begin : g_tap_gates
    for (genvar e = 0; e < 16; e++) begin : g_entry_gates
      `GATE(G_ENTRY + 16 * k + e, g_tap[k].u_table.g_entry[e].u_entry_gate,
            $sformatf("g_tap[%0d].u_table.g_entry[%0d].u_entry_gate", k, e))
      assign group_value[G_ENTRY + 16 * k + e] = 64'(dut.g_tap[k].u_table.g_entry[e].entry);
    end
  end
  for (genvar q = 0; q < 4; q++) begin : g_word_gates
    `GATE(G_WORD + q, u_switch.g_word[q].u_word_gate, $sformatf("u_switch.g_word[%0d].u_word_gate", q))
    assign group_value[G_WORD + q] = 64'({dut.u_switch.word_a_q[28 * q +: 28], dut.u_switch.word_b_q[28 * q +: 28]});
  end
  for (genvar n = 0; n < 8; n++) begin : g_lane_gates
    `GATE(G_LANE + n, u_switch.g_lane[n].u_lane_gate, $sformatf("u_switch.g_lane[%0d].u_lane_gate", n))
    assign group_value[G_LANE + n] = 64'({dut.u_switch.g_lane[n].offset_q, dut.u_switch.g_lane[n].error_q});
  end
  for (genvar h = 0; h < 2; h++) begin : g_set_word_gates
    `GATE(G_SET_WORD + h, u_regs.g_set_word[h].u_set_word_gate, $sformatf("u_regs.g_set_word[%0d].u_set_word_gate", h))
    assign group_value[G_SET_WORD + h] = 64'(dut.u_regs.set_word[56 * h +: 56]);
  end
`undef GATE

  assign group_value[G_BANK0] = '0;
  assign group_value[G_BANK1] = '0;
  assign group_value[G_MEMORY0] = '0;
  assign group_value[G_MEMORY1] = '0;
  assign group_value[G_SEQUENCE] = 64'({dut.u_switch.busy, dut.u_switch.loading, dut.u_switch.beat,
                                         dut.u_switch.word, dut.u_switch.count});
  assign group_value[G_START] = 64'({dut.u_switch.new_direction, dut.u_switch.write_back});
  assign group_value[G_LOADED] = 64'({dut.u_switch.loaded, dut.u_switch.direction});
  assign group_value[G_STATE] = 64'({dut.u_capture.active, dut.u_capture.done, dut.u_capture.index});
  assign group_value[G_CONTROL] = 64'({dut.u_regs.adapt_en, dut.u_regs.mu, dut.u_regs.delay});
  assign group_value[G_LFSR] = 64'(dut.u_adapt.lfsr);

  assign memory_ce = {dut.u_capture.u_memory1.u_ram.ce_in, dut.u_capture.u_memory0.u_ram.ce_in,
                      dut.u_switch.u_bank1.u_ram.ce_in, dut.u_switch.u_bank0.u_ram.ce_in};

  function automatic bit is_memory_gate(int g);
    return g <= G_MEMORY1;
  endfunction

  // registers of each group have a reset in their code (the others have none)
  function automatic bit has_reset(int g);
    return !(is_memory_gate(g) || g == G_START || (g >= G_WORD && g < G_STATE) || g == G_SET_WORD
             || g == G_SET_WORD + 1);
  endfunction

  // rising edges of each gate in the current cycle
  int edges_now [NUM_GATES + 1];
  int unknown_edges_now [NUM_GATES + 1];
  for (genvar g = 0; g <= NUM_GATES; g++) begin : g_count
    always @(posedge gated[g]) begin
      if (gated[g] === 1'b1)
        edges_now[g]++;
      else
        unknown_edges_now[g]++;
    end
  end

  // the SRAM pins just before each edge
  logic [3:0] ce_before;
  logic [3:0] we_before;
  always @(negedge dpd_clk) begin
    #(HALF - 0.03);
    ce_before = memory_ce;
    we_before = {dut.u_capture.u_memory1.u_ram.we_in, dut.u_capture.u_memory0.u_ram.we_in,
                 dut.u_switch.u_bank1.u_ram.we_in, dut.u_switch.u_bank0.u_ram.we_in};
  end

  // state

  dpd_chain_model model;
  longint cycle_count;
  int errors;
  int messages;
  string phase;

  // judged totals
  longint edges_total [NUM_GATES + 1];
  longint need_total [NUM_GATES + 1];
  longint clocked_cycles;
  longint judged_cycles;
  longint unjudged_edges;
  logic [63:0] group_prev [NUM_GATES];

  // the specification's table of expected edges, counted from events over a window
  bit window_on;
  longint window_edges [NUM_GATES];
  longint window_table [NUM_GATES];
  longint window_reset_cycles;
  int window_switches;
  int window_captures;
  int window_host_accesses;
  int window_starts_while_active;

  // outputs after the last edge
  logic got_out_valid;
  logic [15:0] got_out_i;
  logic [15:0] got_out_q;
  logic got_busy;
  logic got_ack;
  logic [31:0] got_rdata;
  logic got_clock_on;
  bit ack_prev;

  // traffic
  bit applied_scan_en;
  bit samples_on;
  int valid_pct;
  bit feedback_on;
  int fb_pct;

  // register bus
  bus_request_t bus_queue[$];
  bus_request_t bus_current;
  bus_state_t bus_state;
  longint bus_req_cycle;
  int bus_gap;
  int bus_hold;
  int bus_reads;          // host reads of the set store seen for the current access
  int bus_set_word_steps; // cycles in which the current set store write registers its word
  bit host_read_for_write_prev;
  bit [31:0] read_results[$];
  int reads_checked;
  int retries_seen;

  // beam agent
  int beam_queue[$];
  bit beam_raised;
  longint beam_start_cycle;
  int switches_seen;

  // reset values of the groups after the power-up reset
  logic [63:0] reset_snapshot [NUM_GATES];

  // helpers

  function automatic void fail(string text);
    errors++;
    if (messages < MAX_MESSAGES)
      $display("FAIL gated_clocks: cycle %0d (%s): %s", cycle_count, phase, text);
    else if (messages == MAX_MESSAGES)
      $display("FAIL gated_clocks: more failures not shown");
    messages++;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // a wait that has lasted too long fails and ends
  function automatic bit stuck(longint since, string what);
    if (cycle_count < since + 5000)
      return 0;
    fail($sformatf("bench: no end of the wait for %s", what));
    return 1;
  endfunction

  function automatic bit set_access(bus_request_t request);
    return request.addr >= ADDR_SET;
  endfunction

  // clock and watchdog

  initial begin
    dpd_clk = 0;
    forever #(HALF) dpd_clk = ~dpd_clk;
  end

  initial begin
    #(PERIOD * MAX_CYCLES);
    $display("FAIL gated_clocks: watchdog, no end after %0d cycles (phase %s)", MAX_CYCLES, phase);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // judging the gates

  // the load condition of every group for the edge at the end of this cycle,
  // from the model's state in the cycle and the pins applied in it
  function automatic void load_conditions(chain_pins_t applied, output bit load [NUM_GATES], output bit rst);
    bit known;
    bit busy;
    bit clear;
    bit delay_write;
    bit commit_write;
    bit stage;
    int offset;
    int count;
    int bin;

    known = model.gated_known;
    rst = !model.rst_q;
    busy = known && model.busy;
    offset = model.write_back ? 24 : 0;
    count = model.switch_count;
    commit_write = applied.reg_commit && applied.reg_write;
    delay_write = commit_write && applied.reg_addr == ADDR_DELAY;
    clear = rst || busy || delay_write;

    for (int g = 0; g < NUM_GATES; g++)
      load[g] = 0;

    // SRAM gates: their chip enables
    for (int m = 0; m < 4; m++)
      load[G_BANK0 + m] = ce_before[m] === 1'b1;

    // working-table entries: reset, an adaptation write (b and b + 1 unless b is 15), a switch load of pair e >> 1
    for (int k = 0; k < NUM_TAPS; k++)
      for (int e = 0; e < 16; e++) begin
        bin = model.update.bin[k];
        load[G_ENTRY + 16 * k + e] = rst
          || (known && model.update.valid && !clear && (e == bin || (bin != 15 && e == bin + 1)))
          || (busy && count >= offset + 2 && count <= offset + 9 && count - offset - 2 == e / 2);
      end

    // switch sequence: reset, switch_q or busy
    load[G_SEQUENCE] = rst || model.switch_q || busy;
    // switch request: a switch starts
    load[G_START] = known && model.switch_q && !busy;
    // loaded flag: reset, the last load cycle L + 9, a host write to set a or a + 1 of the current direction
    load[G_LOADED] = rst || (busy && count == offset + 9)
                     || (commit_write && applied.reg_addr >= ADDR_SET
                         && model.set_brackets_current((int'(applied.reg_addr) >> 5) & 63));
    // stage two of the engine: the cycle after each engine read, S + 3j + 1 and L + j + 1
    stage = busy && ((model.write_back && count <= 22 && count % 3 == 1) || (count >= offset + 1 && count <= offset + 8));
    for (int q = 0; q < 4; q++)
      load[G_WORD + q] = stage;
    for (int n = 0; n < 8; n++)
      load[G_LANE + n] = stage;
    // capture state: reset, a start command, an active capture
    load[G_STATE] = rst || (known && model.capture_active)
                    || (commit_write && applied.reg_addr == ADDR_CAPTURE && applied.reg_wdata[0]);
    // control registers: reset, a write to CTRL or DELAY taking effect
    load[G_CONTROL] = rst || (commit_write && (applied.reg_addr == ADDR_CTRL || applied.reg_addr == ADDR_DELAY));
    // the set word: the cycle after the read of a host write, unless a switch starts or runs in it
    for (int h = 0; h < 2; h++)
      load[G_SET_WORD + h] = host_read_for_write_prev && !model.switch_q && !busy;
    // dither LFSR: reset, F5 holds a valid update
    load[G_LFSR] = rst || (known && model.fb_stage[4].valid);
  endfunction

  function automatic void judge_gates(chain_pins_t applied);
    bit load [NUM_GATES];
    bit rst;
    bit judged;
    bit clocked;
    bit need;
    bit scan;
    bit host_read;
    int edges;
    int bank;

    judged = model.ungated_known;
    clocked = judged && model.clock_on;
    scan = applied_scan_en;
    load_conditions(applied, load, rst);
    if (judged)
      judged_cycles++;
    if (clocked)
      clocked_cycles++;
    if (scan && judged && !clocked)
      fail("bench: scan_en raised in a cycle without the partition clock");

    for (int g = 0; g <= NUM_GATES; g++) begin
      edges = edges_now[g];
      if (!judged) begin
        unjudged_edges += edges + unknown_edges_now[g];
      end else begin
        if (g == G_ROOT)
          need = clocked;
        else if (is_memory_gate(g))
          need = clocked && load[g];
        else
          need = clocked && (load[g] || scan);
        if (unknown_edges_now[g] != 0)
          fail($sformatf("%s: unknown clock edge", gate_name[g]));
        if (edges > 1)
          fail($sformatf("%s: %0d edges in one cycle", gate_name[g], edges));
        if (need && edges == 0)
          fail($sformatf("%s: no edge in a cycle that needs one", gate_name[g]));
        if (!need && edges != 0)
          fail($sformatf("%s: edge in a cycle without a load condition", gate_name[g]));
        if (is_memory_gate(g) && clocked && model.gated_known && $isunknown(ce_before[g]))
          fail($sformatf("%s: chip enable unknown in a clocked cycle", gate_name[g]));
        edges_total[g] += edges;
        need_total[g] += need;
        if (window_on && g < NUM_GATES) begin
          window_edges[g] += edges;
          // reset cycles: one edge on each register gate with a reset term
          if (clocked && rst && has_reset(g))
            window_table[g]++;
        end
      end
      edges_now[g] = 0;
      unknown_edges_now[g] = 0;

      // a group changes only at an edge of its gate, in a cycle with a load condition
      if (g < NUM_GATES && !is_memory_gate(g)) begin
        if (group_value[g] !== group_prev[g]) begin
          if (judged && edges == 0)
            fail($sformatf("%s: group changed without an edge (%h to %h)", gate_name[g], group_prev[g], group_value[g]));
          if (judged && !(clocked && load[g]))
            fail($sformatf("%s: group changed without a load condition (%h to %h)", gate_name[g], group_prev[g],
                           group_value[g]));
        end
        group_prev[g] = group_value[g];
      end
    end
    if (window_on && clocked && rst)
      window_reset_cycles++;

    // a host read of the set store for a write, seen at the bank's chip enable
    // (none in the start cycle of a switch or while it runs)
    host_read = 0;
    if (clocked && !model.busy && !model.switch_q && bus_state == BUS_REQ && set_access(bus_current)) begin
      bank = bus_current.addr[5];
      if (ce_before[bank] === 1'b1 && we_before[bank] === 1'b0) begin
        host_read = 1;
        bus_reads++;
      end
      if (load[G_SET_WORD])
        bus_set_word_steps++;
    end
    host_read_for_write_prev = host_read && bus_current.write;
  endfunction

  // model and outputs

  function automatic chain_pins_t pins_now();
    chain_pins_t pins;
    pins.rst_n = rst_n === 1'b1;
    pins.in_valid = in_valid === 1'b1;
    pins.in_i = in_i;
    pins.in_q = in_q;
    pins.fb_valid = fb_valid === 1'b1;
    pins.fb_i = fb_i;
    pins.fb_q = fb_q;
    pins.beam_switch = beam_switch === 1'b1;
    pins.beam_dir = beam_dir;
    pins.reg_req = reg_req === 1'b1;
    pins.reg_write = reg_write === 1'b1;
    pins.reg_addr = reg_addr;
    pins.reg_wdata = reg_wdata;
    pins.tdd_tx_on = tdd_tx_on === 1'b1;
    pins.reg_ack = 0;
    pins.reg_commit = 0;
    return pins;
  endfunction

  function automatic void compare(chain_outs_t expected);
    if (!expected.known)
      return;
    if (got_out_valid !== expected.out_valid)
      fail($sformatf("out_valid expected %0d got %b", expected.out_valid, got_out_valid));
    if (got_out_i !== expected.out_i)
      fail($sformatf("out_i expected %0d got %h", expected.out_i, got_out_i));
    if (got_out_q !== expected.out_q)
      fail($sformatf("out_q expected %0d got %h", expected.out_q, got_out_q));
    if (got_busy !== expected.beam_busy)
      fail($sformatf("beam_busy expected %0d got %b", expected.beam_busy, got_busy));
    if (got_clock_on !== expected.clock_on)
      fail($sformatf("clock_on expected %0d got %b", expected.clock_on, got_clock_on));
    if ($isunknown(got_ack))
      fail("reg_ack unknown");
    if (got_ack !== 1'b1 && got_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h while reg_ack is low", got_rdata));
  endfunction

  // one dpd_clk cycle, judged at the falling edge after its rising edge
  task automatic cycle();
    chain_pins_t applied;
    chain_outs_t expected;
    bit commit;
    bit known_before;
    bit known_after;
    bit [31:0] value_before;
    bit [31:0] value_after;

    @(negedge dpd_clk);
    cycle_count++;
    got_out_valid = out_valid;
    got_out_i = out_i;
    got_out_q = out_q;
    got_busy = beam_busy;
    got_ack = reg_ack;
    got_rdata = reg_rdata;
    got_clock_on = clock_on;

    applied = pins_now();
    applied_scan_en = scan_en === 1'b1;
    applied.reg_ack = ack_prev;
    commit = bus_state == BUS_REQ && got_ack === 1'b1 && !ack_prev;
    applied.reg_commit = commit && bus_current.write;

    judge_gates(applied);

    // a read returns the register as it stood in the cycle before reg_ack rose
    // (a working-table entry written in that cycle may read either way)
    value_before = 0;
    known_before = 0;
    if (commit && !bus_current.write)
      value_before = model.read_register(bus_current.addr, known_before);
    if (commit)
      table_window_access(applied);
    if (model.gated_known && model.switch_q && !model.busy && model.rst_q && model.clock_on)
      table_window_switch();

    expected = model.step(applied);
    compare(expected);

    if (commit && !bus_current.write) begin
      value_after = model.read_register(bus_current.addr, known_after);
      read_results.push_back(got_rdata);
      if (known_before && model.gated_known) begin
        reads_checked++;
        if (got_rdata !== value_before
            && !(bus_current.addr >= ADDR_WTABLE && bus_current.addr < ADDR_WTABLE + 32 && got_rdata === value_after))
          fail($sformatf("read of %h returned %h, expected %h", bus_current.addr, got_rdata, value_before));
      end
    end

    bus_agent();
    ack_prev = got_ack === 1'b1;
    beam_agent();
    sample_agent();
    fb_agent();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) cycle();
  endtask

  // expected edges of the specification's table

  // a switch starts at the end of this cycle: sets a and a + 1 of the current
  // direction are written back only while the loaded flag is set
  function automatic void table_window_switch();
    bit write_back;
    bit last_set;
    switches_seen++;
    if (!window_on)
      return;
    window_switches++;
    write_back = model.loaded;
    last_set = dir_set(model.current_dir) == 63;
    window_table[G_BANK0] += write_back ? (last_set ? 16 : 24) : 8;
    window_table[G_BANK1] += write_back ? 24 : 8;
    window_table[G_SEQUENCE] += 1 + (write_back ? 34 : 10);
    window_table[G_START] += 1;
    window_table[G_LOADED] += 1;
    for (int q = 0; q < 4; q++)
      window_table[G_WORD + q] += write_back ? 16 : 8;
    for (int n = 0; n < 8; n++)
      window_table[G_LANE + n] += write_back ? 16 : 8;
    for (int g = G_ENTRY; g < G_ENTRY + 32; g++)
      window_table[g] += 1;
  endfunction

  // an access completes: reg_ack rises at the end of this cycle
  function automatic void table_window_access(chain_pins_t applied);
    int bank;
    int address;
    if (!window_on)
      return;
    window_host_accesses++;
    address = bus_current.addr;
    if (set_access(bus_current)) begin
      bank = bus_current.addr[5];
      // a read 1, a write 2; an access that a switch interrupts takes its edges again
      window_table[G_BANK0 + bank] += (bus_current.write ? 2 : 1) + (bus_reads - 1);
      if (bus_current.write) begin
        for (int h = 0; h < 2; h++)
          window_table[G_SET_WORD + h] += 1 + (bus_set_word_steps > 1 ? bus_set_word_steps - 1 : 0);
        if (model.set_brackets_current((address >> 5) & 63))
          window_table[G_LOADED]++;
      end
    end else if (address >= ADDR_CAPTURE_MEM && !bus_current.write) begin
      window_table[G_MEMORY0 + bus_current.addr[9]]++;
    end else if (bus_current.write && (address == ADDR_CTRL || address == ADDR_DELAY)) begin
      window_table[G_CONTROL]++;
    end else if (bus_current.write && address == ADDR_CAPTURE && bus_current.data[0]) begin
      if (!model.capture_active) begin
        window_captures++;
        window_table[G_MEMORY0] += 256;
        window_table[G_MEMORY1] += 256;
        window_table[G_STATE] += 513;
      end else begin
        window_starts_while_active++;
      end
    end
  endfunction

  // agents

  function automatic void sample_agent();
    if (!samples_on) begin
      in_valid = 0;
      return;
    end
    in_valid = random_range(0, 99) < valid_pct;
    in_i = random_range(0, 19) == 0 ? (random_range(0, 1) ? 16'h8000 : 16'h7fff) : 16'($urandom);
    in_q = 16'($urandom);
  endfunction

  function automatic void fb_agent();
    fb_valid = feedback_on && got_clock_on === 1'b1 && random_range(0, 99) < fb_pct;
    fb_i = 14'(random_range(-6000, 6000));
    fb_q = 14'(random_range(-6000, 6000));
  endfunction

  function automatic void bus_agent();
    bit ack;
    ack = got_ack === 1'b1;
    case (bus_state)
      BUS_IDLE: begin
        if (ack)
          fail("reg_ack rose with no request");
        if (bus_gap > 0) begin
          bus_gap--;
        end else if (bus_queue.size() != 0 && !ack) begin
          bus_current = bus_queue.pop_front();
          reg_req = 1;
          reg_write = bus_current.write;
          reg_addr = bus_current.addr;
          reg_wdata = bus_current.write ? bus_current.data : $urandom;
          bus_req_cycle = cycle_count;
          bus_reads = 0;
          bus_set_word_steps = 0;
          bus_state = BUS_REQ;
        end
      end
      BUS_REQ: begin
        if (ack) begin
          if (set_access(bus_current) && bus_reads > 1)
            retries_seen += bus_reads - 1;
          if (bus_current.write && got_rdata !== 32'd0)
            fail($sformatf("reg_rdata %h for a write", got_rdata));
          bus_hold = random_range(0, 2);
          bus_state = BUS_HOLD;
        end else if (cycle_count > bus_req_cycle + 3000) begin
          fail($sformatf("no reg_ack for the access to %h", bus_current.addr));
          reg_req = 0;
          bus_state = BUS_DROP;
        end
      end
      default: ;
    endcase
    if (bus_state == BUS_HOLD) begin
      if (!ack)
        fail("reg_ack fell while reg_req was high");
      if (bus_hold > 0) begin
        bus_hold--;
      end else begin
        reg_req = 0;
        bus_req_cycle = cycle_count;
        bus_state = BUS_DROP;
      end
    end else if (bus_state == BUS_DROP) begin
      if (!ack) begin
        bus_state = BUS_IDLE;
        bus_gap = random_range(0, 3);
      end else if (cycle_count > bus_req_cycle + 6) begin
        fail("reg_ack not lowered after reg_req fell");
        bus_state = BUS_IDLE;
      end
    end
  endfunction

  task automatic bus_flush();
    longint since;
    since = cycle_count;
    while ((bus_queue.size() != 0 || bus_state != BUS_IDLE) && !stuck(since, "the register accesses")) begin
      cycle();
      if (bus_state == BUS_REQ && cycle_count == bus_req_cycle + 1)
        since = cycle_count;
    end
  endtask

  function automatic void write_queue(int addr, bit [31:0] data);
    bus_queue.push_back('{write: 1, addr: 12'(addr), data: data});
  endfunction

  function automatic void read_queue(int addr);
    bus_queue.push_back('{write: 0, addr: 12'(addr), data: 0});
  endfunction

  task automatic write_now(int addr, bit [31:0] data);
    write_queue(addr, data);
    bus_flush();
  endtask

  task automatic read_now(int addr, output bit [31:0] data);
    read_results.delete();
    read_queue(addr);
    bus_flush();
    data = read_results.size() != 0 ? read_results[$] : 32'hdeadbeef;
  endtask

  function automatic bit [27:0] random_entry(int tap);
    longint value_i;
    longint value_q;
    value_i = tap == 0 ? 4096 + random_range(-800, 800) : random_range(-400, 400);
    value_q = random_range(-600, 600);
    return pack_entry(value_i, value_q);
  endfunction

  task automatic load_set(int set);
    for (int index = 0; index < 32; index++)
      write_queue(ADDR_SET + 32 * set + index, {4'(random_range(0, 15)), random_entry(index / 16)});
    bus_flush();
  endtask

  task automatic read_set(int set, int count);
    for (int index = 0; index < count; index++)
      read_queue(ADDR_SET + 32 * set + random_range(0, 31));
    bus_flush();
  endtask

  task automatic read_registers();
    for (int address = 0; address < 4; address++)
      read_queue(address);
    for (int index = 0; index < 32; index += 5)
      read_queue(ADDR_WTABLE + index);
    bus_flush();
  endtask

  // the level is held until beam_busy is seen
  function automatic void beam_agent();
    bit busy;
    busy = got_busy === 1'b1;
    if (!beam_raised) begin
      if (beam_queue.size() != 0 && !busy && rst_n === 1'b1) begin
        beam_dir = 10'(beam_queue.pop_front());
        beam_switch = 1;
        beam_raised = 1;
        beam_start_cycle = cycle_count;
      end
      return;
    end
    if (busy) begin
      beam_switch = 0;
      beam_raised = 0;
    end else if (cycle_count > beam_start_cycle + 300) begin
      fail("beam switch not taken");
      beam_switch = 0;
      beam_raised = 0;
    end
  endfunction

  task automatic wait_switch_idle();
    longint since;
    since = cycle_count;
    while ((beam_queue.size() != 0 || beam_raised || got_busy === 1'b1 || model.busy) && !stuck(since, "the switch"))
      cycle();
  endtask

  task automatic switch_to(int dir);
    beam_queue.push_back(dir);
    wait_switch_idle();
  endtask

  task automatic wait_clock_stopped();
    int quiet_cycles;
    longint since;
    quiet_cycles = 0;
    since = cycle_count;
    while (quiet_cycles < 4 && !stuck(since, "the clock to stop")) begin
      cycle();
      quiet_cycles = got_clock_on === 1'b0 ? quiet_cycles + 1 : 0;
    end
  endtask

  task automatic capture_and_wait();
    longint since;
    write_now(ADDR_CAPTURE, 1);
    since = cycle_count;
    while (model.capture_active && !stuck(since, "the capture"))
      cycle();
  endtask

  task automatic read_capture(int pairs[$]);
    foreach (pairs[p]) begin
      read_queue(ADDR_CAPTURE_MEM + 2 * pairs[p]);
      read_queue(ADDR_CAPTURE_MEM + 2 * pairs[p] + 1);
    end
    bus_flush();
  endtask

  // resets

  // the groups with a reset and the control outputs, as after the power-up reset
  task automatic check_reset_state(string when, bit power_up);
    bit [27:0] reset_entry;
    for (int g = 0; g < NUM_GATES; g++) begin
      if (!has_reset(g))
        continue;
      if ($isunknown(group_value[g]))
        fail($sformatf("%s: %s group unknown (%h)", when, gate_name[g], group_value[g]));
      else if (!power_up && group_value[g] !== reset_snapshot[g])
        fail($sformatf("%s: %s group %h, %h after the power-up reset", when, gate_name[g], group_value[g],
                       reset_snapshot[g]));
    end
    if (power_up) begin
      for (int k = 0; k < 2; k++)
        for (int e = 0; e < 16; e++) begin
          reset_entry = k == 0 ? pack_entry(4096, 0) : 28'd0;
          if (group_value[G_ENTRY + 16 * k + e] !== 64'(reset_entry))
            fail($sformatf("%s: tap %0d entry %0d is %h, reset value %h", when, k, e,
                           group_value[G_ENTRY + 16 * k + e], reset_entry));
        end
      if (dut.u_switch.busy !== 1'b0)
        fail($sformatf("%s: busy %b", when, dut.u_switch.busy));
      if (group_value[G_LOADED] !== 64'd0)
        fail($sformatf("%s: loaded flag and direction %h, reset 0", when, group_value[G_LOADED]));
      if (dut.u_capture.active !== 1'b0 || dut.u_capture.done !== 1'b0)
        fail($sformatf("%s: capture active %b done %b", when, dut.u_capture.active, dut.u_capture.done));
      if (group_value[G_CONTROL] !== 64'({1'b0, 4'd7, 8'd0}))
        fail($sformatf("%s: ADAPT_EN, MU, DELAY %h, reset 0, 7, 0", when, group_value[G_CONTROL]));
      if (group_value[G_LFSR] !== 64'(LFSR_SEED))
        fail($sformatf("%s: LFSR %h, reset %h", when, group_value[G_LFSR], LFSR_SEED));
      for (int g = 0; g <= NUM_GATES; g++)
        if (!released[g])
          fail($sformatf("%s: %s enable still unknown, its latch never opened", when, gate_name[g]));
      for (int g = 0; g < NUM_GATES; g++) begin
        reset_snapshot[g] = group_value[g];
        if (!has_reset(g) && !is_memory_gate(g))
          $display("NOTE: %s: %s has no reset in its code and holds %h", when, gate_name[g], group_value[g]);
      end
    end
    if ({out_valid, out_i, out_q, beam_busy, reg_ack, reg_rdata, clock_on} !== {1'b0, 16'd0, 16'd0, 1'b0, 1'b0, 32'd0, 1'b1})
      fail($sformatf("%s: control outputs out_valid %b out_i %h out_q %h beam_busy %b reg_ack %b reg_rdata %h clock_on %b",
                     when, out_valid, out_i, out_q, beam_busy, reg_ack, reg_rdata, clock_on));
    if ($isunknown(scan_out))
      fail($sformatf("%s: scan_out unknown", when));
  endtask

  // reset asserted at a falling edge for some cycles; requests and switches are dropped
  task automatic reset_partition(int length, string when);
    bus_queue.delete();
    if (bus_state == BUS_REQ || bus_state == BUS_HOLD) begin
      reg_req = 0;
      bus_req_cycle = cycle_count + length;
      bus_state = BUS_DROP;
    end
    beam_queue.delete();
    beam_switch = 0;
    beam_raised = 0;
    samples_on = 0;
    feedback_on = 0;
    in_valid = 0;
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
    wait_cycles(2);
    check_reset_state(when, 0);
  endtask

  // report

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void print_table();
    $display("");
    $display("%s %8s %8s %10s", pad("gate", 48), "edges", "needed", "clocked");
    for (int g = 0; g <= NUM_GATES; g++)
      $display("%s %8d %8d %10d", pad(g == G_ROOT ? "u_clock_enable.u_root_gate (reference)" : gate_name[g], 48),
               edges_total[g], need_total[g], clocked_cycles);
    $display("%0d judged cycles, %0d with the partition clock, %0d edges before the first judged cycle",
             judged_cycles, clocked_cycles, unjudged_edges);
    $display("");
  endfunction

  // the specification's expected edges over the window, against the counted ones
  int table_findings;
  function automatic void print_window();
    string mark;
    longint difference;
    $display("expected edges from the specification's table over the first part (%0d switches, %0d captures, %0d accesses, %0d clocked reset cycles, %0d start commands while a capture was active):",
             window_switches, window_captures, window_host_accesses, window_reset_cycles, window_starts_while_active);
    $display("%s %8s %8s", pad("gate", 48), "edges", "table");
    for (int g = 0; g < NUM_GATES; g++) begin
      if (g >= G_ENTRY && g < G_SEQUENCE || g == G_LFSR)
        continue;
      difference = window_table[g] - window_edges[g];
      mark = "";
      if (difference != 0) begin
        table_findings++;
        mark = "  differs";
        fail($sformatf("%s: %0d edges, the table of expected edges gives %0d", gate_name[g], window_edges[g],
                       window_table[g]));
      end
      $display("%s %8d %8d%s", pad(gate_name[g], 48), window_edges[g], window_table[g], mark);
    end
    $display("(entry and LFSR gates: per update, judged cycle by cycle above)");
    $display("FIGURE gated_clocks_table_differences %0d", table_findings);
    $display("");
  endfunction

  // run

  initial begin
    int codes[$];
    bit [31:0] data;
    int pairs[$];
    int loaded_sets[$];
    longint since;

    model = new("model");
    phase = "power-up reset";
    rst_n = 0;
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
    tdd_tx_on = 0;
    scan_en = 0;
    scan_in = 0;
    applied_scan_en = 0;
    samples_on = 0;
    feedback_on = 0;
    valid_pct = 90;
    fb_pct = 70;
    bus_state = BUS_IDLE;
    window_on = 1;

    // P2: power-up reset with every gate's latch forced closed
    wait_cycles(10);
    rst_n = 1;
    wait_cycles(2);
    check_reset_state("power-up reset with the latches forced closed", 1);
    wait_cycles(2);

    // quiet pins, then register writes and reads
    phase = "registers";
    in_i = 0;
    in_q = 0;
    fb_i = 0;
    fb_q = 0;
    beam_dir = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    write_queue(ADDR_CTRL, 32'h51);
    write_queue(ADDR_DELAY, 300);
    write_queue(ADDR_DELAY, 12);
    write_queue(ADDR_CAPTURE, 0);
    write_queue(ADDR_STATUS, 32'hffff_ffff);
    write_queue(ADDR_WTABLE + 3, 32'h1234);
    write_queue(12'h0ff, 5);
    write_queue(ADDR_CAPTURE_MEM + 7, 5);
    bus_flush();
    read_registers();

    // host loads and reads of the set store (sets bracketing the directions below)
    phase = "set store loads";
    loaded_sets = '{0, 2, 3, 4, 5, 62, 63};
    foreach (loaded_sets[s])
      load_set(loaded_sets[s]);
    read_set(2, 6);
    read_set(5, 6);
    read_set(63, 4);

    // sample traffic with adaptation
    phase = "traffic";
    tdd_tx_on = 1;
    samples_on = 1;
    feedback_on = 1;
    wait_cycles(400);

    // beam switches: the first without a write-back, then with, also for code 1008 and up
    phase = "switches";
    codes = '{40, 41, 77, 1010, 1023, 47, 66};
    foreach (codes[c]) begin
      switch_to(codes[c]);
      wait_cycles(random_range(60, 200));
      read_registers();
    end

    // a host write to set a of the current direction clears the loaded flag, so the next switch makes no write-back
    phase = "loaded flag";
    write_now(ADDR_SET + 32 * 4 + 7, {4'd0, random_entry(0)});
    write_now(ADDR_SET + 32 * 3 + 9, {4'd0, random_entry(0)});
    read_registers();
    switch_to(50);
    wait_cycles(50);
    write_now(ADDR_SET + 32 * 4 + 17, {4'd0, random_entry(1)});  // set a + 1 of code 50
    switch_to(36);
    wait_cycles(50);

    // set store accesses that a switch interrupts
    phase = "collisions";
    for (int offset = -1; offset <= 3; offset++)
      for (int write = 0; write < 2; write++) begin
        if (write)
          write_queue(ADDR_SET + 32 * (2 + offset % 2 + 2) + random_range(0, 31), {4'd0, random_entry(0)});
        else
          read_queue(ADDR_SET + 32 * random_range(2, 5) + random_range(0, 31));
        if (offset < 0) begin
          beam_queue.push_back(random_range(32, 79));
          cycle();
        end else begin
          since = cycle_count;
          while (bus_state == BUS_IDLE && !stuck(since, "the request"))
            cycle();
          wait_cycles(offset);
          beam_queue.push_back(random_range(32, 79));
        end
        bus_flush();
        wait_switch_idle();
        wait_cycles(5);
      end
    read_set(2, 8);
    read_set(3, 8);

    // capture during traffic: a second start and a memory read while it runs, then reads
    phase = "capture";
    write_now(ADDR_CAPTURE, 1);
    wait_cycles(100);
    write_now(ADDR_CAPTURE, 1);
    read_queue(ADDR_CAPTURE_MEM + 2 * 17);
    read_queue(ADDR_CAPTURE);
    bus_flush();
    since = cycle_count;
    while (model.capture_active && !stuck(since, "the capture"))
      cycle();
    read_now(ADDR_CAPTURE, data);
    if (data !== 32'd2)
      fail($sformatf("CAPTURE reads %h after the capture, expected done", data));
    pairs = '{0, 1, 17, 128, 255, 256, 300, 511};
    read_capture(pairs);

    // idle: the slot ends, the clock stops; accesses while it is stopped
    phase = "idle";
    samples_on = 0;
    feedback_on = 0;
    wait_cycles(20);
    tdd_tx_on = 0;
    wait_clock_stopped();
    wait_cycles(400);
    read_now(ADDR_STATUS, data);
    wait_clock_stopped();
    read_set(63, 1);
    wait_clock_stopped();
    read_capture('{5, 400});
    wait_clock_stopped();
    write_now(ADDR_SET + 32 * 62 + 3, {4'd0, random_entry(0)});
    wait_clock_stopped();
    switch_to(69);
    wait_clock_stopped();
    wait_cycles(300);
    window_on = 0;
    print_window();

    // shift mode for a few clocked cycles: every register gate passes every edge
    phase = "scan_en";
    tdd_tx_on = 1;
    samples_on = 1;
    feedback_on = 1;
    wait_cycles(40);
    scan_en = 1;
    wait_cycles(16);
    scan_en = 0;
    wait_cycles(20);

    // P2: reset in the middle of a beam switch with a write-back
    phase = "reset in a switch";
    write_now(ADDR_CTRL, 32'h41);
    switch_to(45);
    wait_cycles(100);
    if (!model.loaded)
      fail("bench: loaded flag clear before the switch to be reset");
    beam_queue.push_back(70);
    since = cycle_count;
    while (!(model.busy && model.switch_count == 10) && !stuck(since, "the switch to reset"))
      cycle();
    reset_partition(6, "reset at S + 10 of a switch with a write-back");
    phase = "after reset in a switch";
    tdd_tx_on = 1;
    samples_on = 1;
    feedback_on = 1;
    read_registers();
    // the set store is not reset: the word written back in the first reset cycle is not defined, so sets a and a + 1 are loaded again
    load_set(2);
    load_set(3);
    write_now(ADDR_CTRL, 32'h51);
    switch_to(72);
    wait_cycles(60);
    // and in the load stage of a switch without a write-back
    write_now(ADDR_SET + 32 * 4 + 1, {4'd0, random_entry(0)});
    beam_queue.push_back(40);
    since = cycle_count;
    while (!(model.busy && model.switch_count == 5) && !stuck(since, "the switch to reset"))
      cycle();
    reset_partition(6, "reset at L + 5 of a switch without a write-back");
    phase = "after reset in a load";
    tdd_tx_on = 1;
    samples_on = 1;
    feedback_on = 1;
    write_now(ADDR_CTRL, 32'h51);
    switch_to(41);
    switch_to(1015);
    capture_and_wait();
    read_capture('{3, 250, 260, 510});
    read_registers();
    read_set(2, 4);
    read_set(3, 4);

    // P2: reset in the middle of a capture
    phase = "reset in a capture";
    write_now(ADDR_CAPTURE, 1);
    since = cycle_count;
    while (!(model.capture_active && model.capture_count == 300) && !stuck(since, "the capture to reset"))
      cycle();
    reset_partition(6, "reset at W + 300 of a capture");
    phase = "after reset in a capture";
    tdd_tx_on = 1;
    samples_on = 1;
    feedback_on = 1;
    read_registers();
    write_now(ADDR_CTRL, 32'h51);
    switch_to(44);
    wait_cycles(100);
    capture_and_wait();
    read_capture('{0, 255, 256, 299, 300, 511});
    read_registers();

    // the slot ends
    phase = "end";
    samples_on = 0;
    feedback_on = 0;
    wait_cycles(20);
    tdd_tx_on = 0;
    wait_clock_stopped();
    wait_cycles(50);

    errors += model.errors;
    print_table();
    $display("FIGURE gated_clocks_cycles %0d", cycle_count);
    $display("FIGURE gated_clocks_clocked_cycles %0d", clocked_cycles);
    $display("%0d cycles, %0d reads checked, %0d switches, %0d captures, %0d set store accesses made again, %0d differences from the table of expected edges",
             cycle_count, reads_checked, model.switches_done, model.captures_done, retries_seen, table_findings);
    if (errors == 0) begin
      $display("PASS gated_clocks: %0d gates, every edge in a cycle that needs one and every needed edge passed, over %0d clocked cycles",
               NUM_GATES, clocked_cycles);
      $display("BENCH PASS");
    end else begin
      $display("FAIL gated_clocks: %0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module dpd_chain_tb;
  import dpd_model_pkg::*;

  localparam int MAX_MESSAGES = 40;

  typedef enum int {SAMPLES_OFF, SAMPLES_RANDOM, SAMPLES_TONE, SAMPLES_CONST} sample_mode_t;
  typedef enum int {FB_OFF, FB_PA, FB_RANDOM, FB_FORCE} fb_mode_t;
  typedef enum int {BUS_IDLE, BUS_REQ, BUS_HOLD, BUS_DROP} bus_state_t;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
  } bus_request_t;

  typedef struct {
    bit [31:0] value;
    bit known;
  } read_candidate_t;

  real period_ns;
  string test;
  int seed;
  longint cycle_count;
  int errors;
  int messages;

  dpd_chain_model model;

  // dut pins
  bit dpd_clk;
  bit rst_n;
  bit in_valid;
  bit [15:0] in_i;
  bit [15:0] in_q;
  bit fb_valid;
  bit [13:0] fb_i;
  bit [13:0] fb_q;
  bit beam_switch;
  bit [9:0] beam_dir;
  bit reg_req;
  bit reg_write;
  bit [11:0] reg_addr;
  bit [31:0] reg_wdata;
  bit tdd_tx_on;
  bit scan_en;
  bit [1:0] scan_in;

  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire beam_busy;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire clock_on;
  wire [1:0] scan_out;

  dpd_chain dut (
    .dpd_clk(dpd_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .fb_valid(fb_valid),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .beam_switch(beam_switch),
    .beam_dir(beam_dir),
    .beam_busy(beam_busy),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tdd_tx_on(tdd_tx_on),
    .clock_on(clock_on),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // outputs sampled in the current cycle
  logic got_out_valid;
  logic [15:0] got_out_i;
  logic [15:0] got_out_q;
  logic got_busy;
  logic got_ack;
  logic [31:0] got_rdata;
  logic got_clock_on;
  bit ack_prev;
  bit checking;

  // sample source
  sample_mode_t sample_mode;
  int valid_pct;
  int amplitude_max;
  int full_scale_pct;
  bit quiet;
  longint const_i;
  longint const_q;
  real tone_step;
  real tone_phase;
  real tone_amplitude;

  // feedback source: a power amplifier model behind D clocked cycles
  fb_mode_t fb_mode;
  int fb_delay;
  longint pa_gain_i;
  longint pa_gain_q;
  longint pa_compress;
  bit ring_valid[512];
  longint ring_out_i[512];
  longint ring_out_q[512];
  longint ring_in_i[512];
  longint ring_in_q[512];
  bit ring_used[512];
  int ring_count;
  longint input_i[16];
  longint input_q[16];
  int input_count;
  int fb_lost;
  real error_power;
  real signal_power;
  int error_samples;

  // register bus agent
  bus_request_t bus_queue[$];
  bus_request_t bus_current;
  bus_state_t bus_state;
  longint bus_req_cycle;
  longint bus_access_cycle;
  bit bus_disturbed;
  longint bus_ack_cycle;
  longint bus_drop_cycle;
  longint last_commit_cycle;
  int bus_gap;
  int bus_gap_max;
  int bus_hold;
  int bus_hold_max;
  bit [31:0] bus_ack_data;
  read_candidate_t candidates[$];
  bit [31:0] read_results[$];
  int reads_checked;

  // beam agent
  int beam_queue[$];
  bit beam_eager;
  bit beam_raised;
  bit beam_seen_low;
  longint beam_start_cycle;

  // clock and run control

  initial begin
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    dpd_clk = 0;
    forever #(period_ns / 2.0) dpd_clk = ~dpd_clk;
  end

  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    #(period_ns * limit);
    $display("watchdog: no end after %0d cycles", limit);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  function automatic void fail(string text);
    errors++;
    if (messages < MAX_MESSAGES)
      $display("cycle %0d: %s", cycle_count, text);
    messages++;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic longint random_signed(int magnitude);
    return longint'(random_range(-magnitude, magnitude));
  endfunction

  function automatic chain_pins_t pins_now();
    chain_pins_t pins;
    pins.rst_n = rst_n;
    pins.in_valid = in_valid;
    pins.in_i = in_i;
    pins.in_q = in_q;
    pins.fb_valid = fb_valid;
    pins.fb_i = fb_i;
    pins.fb_q = fb_q;
    pins.beam_switch = beam_switch;
    pins.beam_dir = beam_dir;
    pins.reg_req = reg_req;
    pins.reg_write = reg_write;
    pins.reg_addr = reg_addr;
    pins.reg_wdata = reg_wdata;
    pins.tdd_tx_on = tdd_tx_on;
    pins.reg_ack = 0;
    pins.reg_commit = 0;
    return pins;
  endfunction

  // compare every output pin with the model

  function automatic void compare(chain_outs_t expected);
    if (!expected.known)
      return;
    checking = 1;
    if (got_out_valid !== expected.out_valid)
      fail($sformatf("out_valid expected %0d got %b", expected.out_valid, got_out_valid));
    if (got_out_i !== expected.out_i)
      fail($sformatf("out_i expected %0d got %0d", expected.out_i, $signed(got_out_i)));
    if (got_out_q !== expected.out_q)
      fail($sformatf("out_q expected %0d got %0d", expected.out_q, $signed(got_out_q)));
    if (got_busy !== expected.beam_busy)
      fail($sformatf("beam_busy expected %0d got %b", expected.beam_busy, got_busy));
    if (got_clock_on !== expected.clock_on)
      fail($sformatf("clock_on expected %0d got %b", expected.clock_on, got_clock_on));
    if (got_ack === 1'bx || got_ack === 1'bz)
      fail("reg_ack unknown");
    if (got_ack !== 1'b1 && got_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h while reg_ack is low", got_rdata));
  endfunction

  // one dpd_clk cycle: outputs of cycle n are checked, then the pins of cycle n are set

  task automatic cycle();
    chain_pins_t applied;
    chain_outs_t expected;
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
    applied.reg_ack = ack_prev;
    applied.reg_commit = bus_state == BUS_REQ && bus_current.write && got_ack === 1'b1 && !ack_prev;
    if (applied.reg_commit)
      last_commit_cycle = cycle_count - 1;
    expected = model.step(applied);
    compare(expected);

    bus_agent();
    ack_prev = got_ack === 1'b1;
    beam_agent();
    sample_agent();
    fb_agent();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) cycle();
  endtask

  // samples

  function automatic void sample_agent();
    longint value_i;
    longint value_q;
    int magnitude;
    in_valid = 0;
    value_i = quiet ? 0 : random_signed(32767);
    value_q = quiet ? 0 : random_signed(32767);
    case (sample_mode)
      SAMPLES_RANDOM: begin
        in_valid = random_range(0, 99) < valid_pct;
        magnitude = random_range(1, amplitude_max);
        value_i = random_signed(magnitude);
        value_q = random_signed(magnitude);
        if (random_range(0, 99) < full_scale_pct) begin
          value_i = random_range(0, 1) ? -32768 : 32767;
          value_q = random_range(0, 2) == 0 ? -32768 : random_signed(32767);
          if (random_range(0, 1))
            {value_i, value_q} = {value_q, value_i};
        end
      end
      SAMPLES_TONE: begin
        in_valid = random_range(0, 99) < valid_pct;
        value_i = longint'($rtoi(tone_amplitude * $cos(tone_phase) + 32768.5)) - 32768;
        value_q = longint'($rtoi(tone_amplitude * $sin(tone_phase) + 32768.5)) - 32768;
        tone_phase += tone_step;
        if (tone_phase > 6.283185307179586)
          tone_phase -= 6.283185307179586;
      end
      SAMPLES_CONST: begin
        in_valid = 1;
        value_i = const_i;
        value_q = const_q;
      end
      default: ;
    endcase
    in_i = 16'(value_i);
    in_q = 16'(value_q);
  endfunction

  // feedback

  function automatic void power_amplifier(input longint out_sample_i, input longint out_sample_q,
                                          output longint y_i, output longint y_q);
    longint power;
    longint compression;
    longint t_i;
    longint t_q;
    power = out_sample_i * out_sample_i + out_sample_q * out_sample_q;
    compression = 16384 - ((pa_compress * power) >>> 30);
    t_i = (pa_gain_i * out_sample_i - pa_gain_q * out_sample_q) >>> 14;
    t_q = (pa_gain_i * out_sample_q + pa_gain_q * out_sample_i) >>> 14;
    t_i = (t_i * compression) >>> 14;
    t_q = (t_q * compression) >>> 14;
    y_i = sat(t_i >>> 2, 14);
    y_q = sat(t_q >>> 2, 14);
  endfunction

  function automatic void set_power_amplifier(real gain, real phase_degrees, real compress);
    pa_gain_i = longint'($rtoi(gain * $cos(phase_degrees * 3.141592653589793 / 180.0) * 16384.0));
    pa_gain_q = longint'($rtoi(gain * $sin(phase_degrees * 3.141592653589793 / 180.0) * 16384.0));
    pa_compress = longint'($rtoi(compress * 16384.0));
  endfunction

  function automatic void fb_agent();
    int slot;
    int source;
    longint y_i;
    longint y_q;
    if (fb_mode == FB_FORCE)
      return;
    fb_valid = 0;
    fb_i = quiet ? 0 : 14'($urandom);
    fb_q = quiet ? 0 : 14'($urandom);
    if (got_clock_on !== 1'b1) begin
      if (!quiet && fb_mode != FB_OFF && random_range(0, 1)) begin
        fb_valid = 1;
        fb_i = 14'(random_signed(8191));
        fb_q = 14'(random_signed(8191));
      end
      return;
    end

    // inputs per clocked cycle, for the error measure
    input_i[input_count & 15] = in_valid ? longint'($signed(in_i)) : 0;
    input_q[input_count & 15] = in_valid ? longint'($signed(in_q)) : 0;

    slot = ring_count & 511;
    if (ring_used[slot] && ring_valid[slot])
      fb_lost++;
    ring_used[slot] = 1;
    ring_valid[slot] = got_out_valid === 1'b1;
    ring_out_i[slot] = longint'($signed(got_out_i));
    ring_out_q[slot] = longint'($signed(got_out_q));
    ring_in_i[slot] = input_i[(input_count - 9) & 15];
    ring_in_q[slot] = input_q[(input_count - 9) & 15];
    input_count++;

    if (ring_count >= fb_delay) begin
      source = (ring_count - fb_delay) & 511;
      if (fb_mode == FB_PA && ring_valid[source]) begin
        power_amplifier(ring_out_i[source], ring_out_q[source], y_i, y_q);
        fb_valid = 1;
        fb_i = 14'(y_i);
        fb_q = 14'(y_q);
        error_power += real'((4 * y_i - ring_in_i[source]) ** 2 + (4 * y_q - ring_in_q[source]) ** 2);
        signal_power += real'(ring_in_i[source] ** 2 + ring_in_q[source] ** 2);
        error_samples++;
      end else if (fb_mode == FB_RANDOM && random_range(0, 3) != 0) begin
        fb_valid = 1;
        fb_i = 14'(random_signed(8192));
        fb_q = 14'(random_signed(8192));
        if (random_range(0, 31) == 0)
          fb_i = 14'h2000;
      end
      ring_used[source] = 0;
    end
    ring_count++;
  endfunction

  function automatic void clear_ring();
    for (int s = 0; s < 512; s++) begin
      ring_used[s] = 0;
      ring_valid[s] = 0;
    end
    ring_count = 0;
  endfunction

  function automatic void clear_error_measure();
    error_power = 0.0;
    signal_power = 0.0;
    error_samples = 0;
  endfunction

  function automatic real error_db();
    if (signal_power <= 0.0 || error_power <= 0.0)
      return -200.0;
    return 10.0 * $log10(error_power / signal_power);
  endfunction

  // register bus: four-phase handshake, reads checked against the model

  function automatic void add_candidate();
    bit known;
    bit [31:0] value;
    if (model.read_blocked(bus_current.addr)) begin
      candidates.delete();
      return;
    end
    value = model.read_register(bus_current.addr, known);
    foreach (candidates[c])
      if (candidates[c].value == value && candidates[c].known == known)
        return;
    candidates.push_back('{value: value, known: known});
  endfunction

  function automatic void check_read();
    bit any_unknown;
    bit matched;
    string text;
    any_unknown = 0;
    matched = 0;
    foreach (candidates[c]) begin
      if (!candidates[c].known)
        any_unknown = 1;
      if (candidates[c].value === got_rdata)
        matched = 1;
    end
    read_results.push_back(got_rdata);
    if (!model.gated_known || any_unknown)
      return;
    reads_checked++;
    if (candidates.size() == 0) begin
      fail($sformatf("read of %h answered while the model holds it blocked", bus_current.addr));
      return;
    end
    if (!matched) begin
      text = "";
      foreach (candidates[c])
        text = {text, $sformatf(" %h", candidates[c].value)};
      fail($sformatf("read of %h returned %h, expected%s", bus_current.addr, got_rdata, text));
    end
  endfunction

  // the access is made in the first clocked cycle after reg_req is registered
  function automatic void check_ack_time();
    longint expected;
    if (!checking || !model.gated_known)
      return;
    if (bus_access_cycle < 0) begin
      fail($sformatf("reg_ack for %h with no clocked cycle since reg_req", bus_current.addr));
      return;
    end
    expected = bus_access_cycle + model.access_latency(bus_current.addr, bus_current.write);
    if (bus_disturbed ? cycle_count < expected : cycle_count != expected)
      fail($sformatf("reg_ack for %s of %h %0d cycles after reg_req, expected %0d", bus_current.write ? "write" : "read",
                     bus_current.addr, cycle_count - bus_req_cycle, expected - bus_req_cycle));
  endfunction

  function automatic void bus_agent();
    bit ack;
    ack = got_ack === 1'b1;
    case (bus_state)
      BUS_IDLE: begin
        if (ack && checking)
          fail("reg_ack rose with no request");
        if (bus_gap > 0) begin
          bus_gap--;
        end else if (bus_queue.size() != 0 && !ack) begin
          bus_current = bus_queue.pop_front();
          reg_req = 1;
          reg_write = bus_current.write;
          reg_addr = bus_current.addr;
          reg_wdata = bus_current.write ? bus_current.data : (quiet ? 0 : $urandom);
          bus_req_cycle = cycle_count;
          bus_access_cycle = -1;
          bus_disturbed = 0;
          candidates.delete();
          bus_state = BUS_REQ;
        end
      end
      BUS_REQ: begin
        if (ack) begin
          check_ack_time();
          if (!bus_current.write)
            check_read();
          else if (got_rdata !== 32'd0 && checking)
            fail($sformatf("reg_rdata %h for a write", got_rdata));
          bus_ack_cycle = cycle_count;
          bus_ack_data = got_rdata;
          bus_hold = bus_hold_max > 0 ? random_range(0, bus_hold_max) : 0;
          bus_state = BUS_HOLD;
        end else begin
          if (cycle_count >= bus_req_cycle + 1) begin
            add_candidate();
            if (bus_access_cycle < 0 && model.clock_on)
              bus_access_cycle = cycle_count;
            if (model.access_disturbed(bus_current.addr, bus_current.write))
              bus_disturbed = 1;
          end
          if (cycle_count > bus_req_cycle + 3000)
            fail($sformatf("no reg_ack for the access to %h", bus_current.addr));
        end
      end
      default: ;
    endcase
    if (bus_state == BUS_HOLD) begin
      if (!ack)
        fail("reg_ack fell while reg_req was high");
      else if (got_rdata !== bus_ack_data)
        fail("reg_rdata changed while reg_ack was high");
      if (bus_hold > 0) begin
        bus_hold--;
      end else begin
        reg_req = 0;
        bus_drop_cycle = cycle_count;
        bus_state = BUS_DROP;
      end
    end else if (bus_state == BUS_DROP) begin
      if (!ack) begin
        bus_state = BUS_IDLE;
        bus_gap = bus_gap_max > 0 ? random_range(0, bus_gap_max) : 0;
        reg_write = quiet ? 0 : random_range(0, 1);
        reg_addr = quiet ? 0 : 12'($urandom);
        reg_wdata = quiet ? 0 : $urandom;
      end else if (cycle_count > bus_drop_cycle + 6) begin
        fail("reg_ack not lowered after reg_req fell");
        bus_state = BUS_IDLE;
      end
    end
  endfunction

  task automatic bus_flush();
    while (bus_queue.size() != 0 || bus_state != BUS_IDLE)
      cycle();
  endtask

  function automatic void reg_write_queue(int addr, bit [31:0] data);
    bus_queue.push_back('{write: 1, addr: 12'(addr), data: data});
  endfunction

  function automatic void reg_read_queue(int addr);
    bus_queue.push_back('{write: 0, addr: 12'(addr), data: 0});
  endfunction

  task automatic reg_write_now(int addr, bit [31:0] data);
    reg_write_queue(addr, data);
    bus_flush();
  endtask

  task automatic reg_read_now(int addr, output bit [31:0] data);
    read_results.delete();
    reg_read_queue(addr);
    bus_flush();
    data = read_results.size() != 0 ? read_results[$] : 0;
  endtask

  task automatic check_tables();
    for (int index = 0; index < 32; index++)
      reg_read_queue(ADDR_WTABLE + index);
    bus_flush();
  endtask

  task automatic check_registers();
    for (int address = 0; address < 4; address++)
      reg_read_queue(address);
    bus_flush();
  endtask

  task automatic check_set(int set);
    for (int index = 0; index < 32; index++)
      reg_read_queue(ADDR_SET + 32 * set + index);
    bus_flush();
  endtask

  function automatic bit [27:0] make_entry(int style, int tap);
    longint value_i;
    longint value_q;
    case (style)
      0: begin
        value_i = tap == 0 ? 4096 + random_signed(700) : random_signed(300);
        value_q = tap == 0 ? random_signed(600) : random_signed(300);
      end
      1: begin
        value_i = random_signed(8191);
        value_q = random_signed(8191);
      end
      default: begin
        case (random_range(0, 5))
          0: value_i = -8192;
          1: value_i = 8191;
          2: value_i = 0;
          3: value_i = -1;
          4: value_i = 4096;
          default: value_i = random_signed(8192);
        endcase
        case (random_range(0, 3))
          0: value_q = -8192;
          1: value_q = 8191;
          2: value_q = 0;
          default: value_q = random_signed(8192);
        endcase
      end
    endcase
    return pack_entry(value_i, value_q);
  endfunction

  task automatic write_set(int set, int style);
    for (int index = 0; index < 32; index++)
      reg_write_queue(ADDR_SET + 32 * set + index, {4'(random_range(0, 15)), make_entry(style, index / 16)});
    bus_flush();
  endtask

  // beam switches: the level is held until beam_busy is seen

  function automatic void beam_agent();
    bit busy;
    busy = got_busy === 1'b1;
    if (!beam_raised) begin
      if (beam_queue.size() != 0 && !busy) begin
        beam_dir = 10'(beam_queue.pop_front());
        beam_switch = 1;
        beam_raised = 1;
        beam_seen_low = 1;
        beam_start_cycle = cycle_count;
      end else if (!quiet) begin
        beam_dir = 10'($urandom);
      end
      return;
    end
    if (!busy)
      beam_seen_low = 1;
    if (busy && beam_seen_low) begin
      if (beam_eager && beam_queue.size() != 0) begin
        beam_dir = 10'(beam_queue.pop_front());
        beam_seen_low = 0;
        beam_start_cycle = cycle_count;
      end else begin
        beam_switch = 0;
        beam_raised = 0;
      end
    end else if (cycle_count > beam_start_cycle + 200) begin
      fail("beam switch not taken");
      beam_switch = 0;
      beam_raised = 0;
    end
  endfunction

  task automatic wait_switch_idle();
    while (beam_queue.size() != 0 || beam_raised || got_busy === 1'b1 || model.busy)
      cycle();
  endtask

  task automatic switch_to(int dir);
    beam_queue.push_back(dir);
    wait_switch_idle();
  endtask

  // resets and slots

  task automatic reset_chain(int length);
    bus_queue.delete();
    if (bus_state == BUS_REQ || bus_state == BUS_HOLD) begin
      reg_req = 0;
      bus_drop_cycle = cycle_count + length;
      bus_state = BUS_DROP;
    end
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  task automatic wait_clock_stopped();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 4) begin
      cycle();
      quiet_cycles = got_clock_on === 1'b0 ? quiet_cycles + 1 : 0;
      if (cycle_count > 3000000)
        break;
    end
  endtask

  task automatic set_delay(int delay);
    reg_write_now(ADDR_DELAY, delay);
    fb_delay = delay > 250 ? 250 : delay;
  endtask

  task automatic set_ctrl(bit adapt, int mu);
    reg_write_now(ADDR_CTRL, {24'd0, 4'(mu), 3'd0, adapt});
  endtask

  task automatic slot(int lead, int samples, int lag, int pct);
    tdd_tx_on = 1;
    wait_cycles(lead);
    valid_pct = pct;
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(samples);
    sample_mode = SAMPLES_OFF;
    wait_cycles(lag);
    tdd_tx_on = 0;
  endtask

  task automatic start_run();
    model = new("model");
    rst_n = 0;
    tdd_tx_on = 0;
    scan_en = 0;
    scan_in = 0;
    sample_mode = SAMPLES_OFF;
    valid_pct = 100;
    amplitude_max = 32767;
    full_scale_pct = 0;
    fb_mode = FB_OFF;
    fb_delay = 0;
    set_power_amplifier(1.0, 0.0, 0.0);
    clear_ring();
    clear_error_measure();
    bus_state = BUS_IDLE;
    bus_gap_max = 3;
    bus_hold_max = 2;
    beam_eager = 0;
    tone_step = 0.37;
    tone_amplitude = 12000.0;
    wait_cycles(random_range(6, 12));
    rst_n = 1;
    wait_cycles(8);
  endtask

  task automatic finish_run();
    bus_flush();
    wait_switch_idle();
    wait_cycles(12);
    errors += model.errors;
    $display("FIGURE cycles %0d", cycle_count);
    $display("%0d cycles, %0d reads checked, %0d switches, %0d captures, %0d table changes by adaptation",
             cycle_count, reads_checked, model.switches_done, model.captures_done, model.adapt_changes);
    if (errors == 0 && checking) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // sustained traffic with adaptation, throughput and feedback latency

  task automatic test_workload();
    int window;
    int outputs_seen;
    int dir;
    longint reference_i;
    longint reference_q;
    longint feedback_cycle;
    longint changed_cycle;

    for (int set = 20; set < 24; set++)
      write_set(set, 0);
    set_power_amplifier(0.92, 7.0, 0.12);
    set_ctrl(1, 4);
    set_delay(24);
    fb_mode = FB_PA;
    tdd_tx_on = 1;
    wait_cycles(16);
    amplitude_max = 26000;
    valid_pct = 100;
    sample_mode = SAMPLES_RANDOM;
    switch_to(330);
    wait_cycles(200);

    window = 0;
    outputs_seen = 0;
    for (int block = 0; block < 4; block++) begin
      repeat (3000) begin
        cycle();
        window++;
        if (got_out_valid === 1'b1)
          outputs_seen++;
      end
      check_tables();
      dir = 320 + random_range(0, 46);
      beam_queue.push_back(dir);
    end
    wait_switch_idle();
    $display("FIGURE throughput_pct %0d", (100 * outputs_seen) / window);
    $display("sustained window %0d cycles, %0d output samples, loop error %0.1f dB", window, outputs_seen, error_db());

    // one feedback sample against a constant input, and the first output that changes
    sample_mode = SAMPLES_CONST;
    const_i = 12000;
    const_q = 5000;
    fb_mode = FB_FORCE;
    fb_valid = 0;
    fb_i = 0;
    fb_q = 0;
    set_ctrl(1, 0);
    set_delay(0);
    wait_cycles(40);
    reference_i = $signed(got_out_i);
    reference_q = $signed(got_out_q);
    fb_valid = 1;
    feedback_cycle = cycle_count;
    cycle();
    fb_valid = 0;
    changed_cycle = -1;
    for (int n = 0; n < 40 && changed_cycle < 0; n++) begin
      cycle();
      if ($signed(got_out_i) != reference_i || $signed(got_out_q) != reference_q)
        changed_cycle = cycle_count;
    end
    if (changed_cycle < 0)
      fail("no output changed after the feedback sample");
    else
      $display("FIGURE feedback_latency_cycles %0d", changed_cycle - feedback_cycle - 5);

    sample_mode = SAMPLES_OFF;
    fb_mode = FB_PA;
    check_tables();
    wait_cycles(20);
    tdd_tx_on = 0;
    wait_clock_stopped();
  endtask

  // receive slot after a short burst: clock stopped, pins quiet

  task automatic test_idle();
    longint idle_from;
    int clocked;
    set_ctrl(1, 6);
    set_delay(40);
    fb_mode = FB_PA;
    slot(16, 300, 16, 100);
    wait_clock_stopped();
    quiet = 1;
    fb_mode = FB_OFF;
    in_i = 0;
    in_q = 0;
    beam_dir = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_write = 0;
    wait_cycles(2);
    idle_from = cycle_count;
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    clocked = 0;
    repeat (6000) begin
      cycle();
      if (got_clock_on !== 1'b0)
        clocked++;
    end
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    $display("FIGURE idle_clocked_cycles %0d", clocked);
    if (clocked != 0)
      fail($sformatf("partition clock ran %0d cycles in the receive slot", clocked));
    quiet = 0;
    check_registers();
    wait_clock_stopped();
  endtask

  // slot edges: leads, D extremes, gaps, raising D between slots, capture at a slot end

  task automatic test_tdd();
    int leads[2] = '{16, 40};
    int delays[2] = '{0, 250};
    longint write_cycle;
    longint first_sample;
    int changes;
    bit [31:0] data;

    set_power_amplifier(0.95, -5.0, 0.1);
    set_ctrl(1, 6);
    fb_mode = FB_PA;
    foreach (leads[l])
      foreach (delays[d]) begin
        set_delay(delays[d]);
        clear_ring();
        fb_lost = 0;
        slot(leads[l], 700, leads[l], l == 0 ? 70 : 100);
        wait_clock_stopped();
        if (fb_lost != 0)
          fail($sformatf("lead %0d, D %0d: feedback of %0d output samples fell after the clock stopped",
                         leads[l], delays[d], fb_lost));
        check_tables();
        wait_clock_stopped();
      end

    // D raised from 20 to 200 in the receive slot
    set_delay(20);
    clear_ring();
    slot(16, 600, 16, 90);
    wait_cycles(60);
    check_tables();
    wait_clock_stopped();
    set_delay(200);
    write_cycle = last_commit_cycle;
    changes = model.adapt_changes;
    clear_ring();
    tdd_tx_on = 1;
    wait_cycles(16);
    first_sample = cycle_count;
    valid_pct = 100;
    sample_mode = SAMPLES_RANDOM;
    while (cycle_count < first_sample + 9 + 200 + 6)
      cycle();
    if (model.adapt_changes != changes)
      fail("an entry changed before feedback of the new slot's samples arrived");
    wait_cycles(300);
    if (model.adapt_changes == changes)
      fail("no adaptation in the slot after D was raised");
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    wait_clock_stopped();
    check_tables();

    // capture started 50 cycles before the last sample, D = 100
    set_delay(100);
    clear_ring();
    tdd_tx_on = 1;
    wait_cycles(16);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(400);
    reg_write_now(ADDR_CAPTURE, 1);
    write_cycle = last_commit_cycle;
    while (cycle_count < write_cycle + 50)
      cycle();
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    reg_read_now(ADDR_CAPTURE, data);
    while (model.capture_active)
      cycle();
    reg_read_now(ADDR_CAPTURE, data);
    if (data[1:0] != 2'b10)
      fail($sformatf("CAPTURE reads %h after the capture", data));
    for (int index = 0; index < 1024; index++)
      reg_read_queue(ADDR_CAPTURE_MEM + index);
    bus_flush();
    wait_clock_stopped();
  endtask

  // beam switches, set store collisions, review cases R2, R10 and 2

  task automatic test_switch();
    bit [27:0] set0[32];
    bit [31:0] data;
    int codes[10] = '{0, 15, 16, 1008, 1023, 1007, 31, 992, 47, 1000};
    longint switch_end;
    int changes;
    int changes_before;

    for (int set = 0; set < 4; set++)
      write_set(set, 0);
    for (int set = 61; set < 64; set++)
      write_set(set, 0);
    for (int index = 0; index < 32; index++)
      set0[index] = model.set_entry(0, index / 16, index % 16);

    // first switch after reset makes no write-back
    check_registers();
    set_power_amplifier(0.9, 12.0, 0.1);
    set_ctrl(1, 3);
    set_delay(12);
    fb_mode = FB_PA;
    tdd_tx_on = 1;
    wait_cycles(16);
    valid_pct = 100;
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(300);
    switch_to(40);
    check_registers();
    check_set(0);
    for (int index = 0; index < 32; index++)
      if (model.set_entry(0, index / 16, index % 16) != set0[index])
        fail($sformatf("set 0 entry %0d changed by the first switch after reset", index));
    check_tables();

    // loaded switches with write-back through the direction codes
    foreach (codes[c]) begin
      wait_cycles(random_range(50, 400));
      switch_to(codes[c]);
      check_registers();
    end
    check_tables();
    for (int set = 0; set < 4; set++)
      check_set(set);
    for (int set = 61; set < 64; set++)
      check_set(set);

    // a host write to a bracketing set clears the loaded flag
    switch_to(17);
    reg_write_now(ADDR_SET + 32 * 2 + 5, make_entry(0, 0));
    check_registers();
    switch_to(45);
    check_set(1);
    check_set(2);

    // back to back, held level and top-like
    beam_eager = 1;
    beam_queue.push_back(3);
    beam_queue.push_back(1012);
    beam_queue.push_back(33);
    wait_switch_idle();
    beam_eager = 0;
    beam_queue.push_back(18);
    beam_queue.push_back(1009);
    wait_switch_idle();
    check_tables();

    // set store accesses colliding with a switch
    for (int offset = -2; offset < 10; offset++) begin
      bus_gap_max = 0;
      if (offset % 2 == 0)
        reg_read_queue(ADDR_SET + 32 * random_range(0, 3) + random_range(0, 31));
      else
        reg_write_queue(ADDR_SET + 32 * (offset % 4 == 1 ? 2 : 0) + random_range(0, 31), make_entry(0, 0));
      if (offset < 0) begin
        beam_queue.push_back(random_range(0, 47));
        wait_cycles(-offset);
      end else begin
        while (bus_state == BUS_IDLE)
          cycle();
        wait_cycles(offset);
        beam_queue.push_back(random_range(0, 47));
      end
      bus_flush();
      wait_switch_idle();
      check_registers();
    end
    bus_gap_max = 3;
    for (int set = 0; set < 4; set++)
      check_set(set);

    // switches to a gated chain and near the end of the drain
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    wait_clock_stopped();
    wait_cycles(20);
    switch_to(24);
    wait_clock_stopped();
    for (int left = 4; left >= 0; left--) begin
      tdd_tx_on = 1;
      wait_cycles(16);
      sample_mode = SAMPLES_RANDOM;
      wait_cycles(100);
      sample_mode = SAMPLES_OFF;
      tdd_tx_on = 0;
      while (!(model.drain == left && model.tdd_q == 0 && !model.sample_valid[1]))
        cycle();
      beam_queue.push_back(random_range(0, 47));
      wait_switch_idle();
      wait_clock_stopped();
    end
    check_tables();

    // review case 2: no training from the old beam, D = 200
    set_delay(200);
    tdd_tx_on = 1;
    wait_cycles(16);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(600);
    changes = model.adapt_changes;
    if (changes == 0)
      fail("no adaptation before the switch");
    beam_queue.push_back(8);
    wait_switch_idle();
    switch_end = cycle_count;
    changes_before = model.adapt_changes;
    // the first samples that read only the new table leave at L + 16, so their
    // feedback can change an entry from L + D + 23 = switch end + D + 13
    while (cycle_count < switch_end + 200 + 12)
      cycle();
    if (model.adapt_changes != changes_before)
      fail("an entry changed from feedback of samples that used the old table");
    wait_cycles(100);
    if (model.adapt_changes == changes_before)
      fail("no adaptation after the switch");
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    check_tables();
    wait_clock_stopped();
  endtask

  // every register field, the map's holes, capture and the set store

  task automatic test_registers();
    bit [31:0] data;
    int address;
    int values[8] = '{0, 1, 249, 250, 251, 255, 256 + 17, 128};

    check_registers();
    reg_write_now(ADDR_CTRL, 32'hffff_ffff);
    check_registers();
    reg_write_now(ADDR_CTRL, 32'h0000_0050);
    check_registers();
    reg_write_now(ADDR_CTRL, 32'h0000_00a1);
    check_registers();
    foreach (values[v]) begin
      reg_write_now(ADDR_DELAY, values[v]);
      check_registers();
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write_queue(ADDR_CTRL, 32'd1 << bit_index);
      reg_read_queue(ADDR_CTRL);
      reg_write_queue(ADDR_DELAY, 32'd1 << bit_index);
      reg_read_queue(ADDR_DELAY);
    end
    bus_flush();

    // read-only and unmapped words
    reg_write_now(ADDR_STATUS, 32'hffff_ffff);
    reg_write_now(ADDR_WTABLE + 3, 32'h0123_4567);
    reg_write_now(ADDR_WTABLE + 20, 32'h0765_4321);
    reg_write_now(ADDR_CAPTURE_MEM + 7, 32'h0fff_ffff);
    for (int n = 0; n < 60; n++) begin
      case (random_range(0, 3))
        0: address = random_range(4, 12'h0ff);
        1: address = random_range(12'h120, 12'h3ff);
        2: address = random_range(4, 40);
        default: address = random_range(12'h11c, 12'h130);
      endcase
      reg_write_queue(address, $urandom);
      reg_read_queue(address);
    end
    bus_flush();
    check_registers();
    check_tables();

    // set store: every entry of every set, written and read back
    for (int set = 0; set < 64; set++)
      for (int index = 0; index < 32; index++)
        reg_write_queue(ADDR_SET + 32 * set + index, $urandom);
    bus_flush();
    for (int set = 0; set < 64; set++)
      check_set(set);
    bus_gap_max = 0;
    bus_hold_max = 0;
    for (int n = 0; n < 64; n++) begin
      address = ADDR_SET + random_range(0, 2047);
      reg_write_queue(address, $urandom);
      reg_read_queue(address);
      reg_read_queue(address ^ 1);
    end
    bus_flush();
    bus_gap_max = 3;
    bus_hold_max = 2;

    // switch, then registers that follow it
    switch_to(random_range(0, 1007));
    check_registers();
    switch_to(random_range(0, 1023));
    check_registers();
    check_tables();

    // capture: start, start while active, memory read while active
    set_ctrl(0, 7);
    set_delay(3);
    fb_mode = FB_RANDOM;
    tdd_tx_on = 1;
    sample_mode = SAMPLES_RANDOM;
    valid_pct = 80;
    wait_cycles(30);
    reg_write_now(ADDR_CAPTURE, 32'hffff_fffe);
    check_registers();
    reg_write_now(ADDR_CAPTURE, 1);
    check_registers();
    wait_cycles(100);
    reg_write_now(ADDR_CAPTURE, 1);
    reg_read_now(ADDR_CAPTURE_MEM + 5, data);
    check_registers();
    reg_write_now(ADDR_CAPTURE, 3);
    check_registers();
    wait_cycles(520);
    for (int index = 0; index < 1024; index++)
      reg_read_queue(ADDR_CAPTURE_MEM + index);
    bus_flush();
    check_registers();

    // adaptation on while WTABLE is read
    set_ctrl(1, 2);
    fb_mode = FB_PA;
    set_power_amplifier(0.8, 20.0, 0.2);
    for (int n = 0; n < 4; n++)
      check_tables();
    set_ctrl(0, 2);
    check_tables();
    sample_mode = SAMPLES_OFF;
    tdd_tx_on = 0;
    wait_clock_stopped();
    check_registers();
  endtask

  // LMS convergence: rotated loop, and review case 1 (dither)

  task automatic test_converge();
    real start_db;
    real end_db;

    // gain and phase error across all bins
    set_power_amplifier(0.85, 35.0, 0.15);
    set_ctrl(1, 3);
    set_delay(30);
    fb_mode = FB_PA;
    tdd_tx_on = 1;
    wait_cycles(16);
    valid_pct = 100;
    amplitude_max = 22000;
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(300);
    clear_error_measure();
    wait_cycles(1000);
    start_db = error_db();
    wait_cycles(14000);
    clear_error_measure();
    wait_cycles(1000);
    end_db = error_db();
    $display("rotated loop: error %0.1f dB at the start, %0.1f dB at the end", start_db, end_db);
    if (end_db > start_db - 10.0 || end_db > -25.0)
      fail("the loop with a 35 degree phase error does not converge");
    check_tables();
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    wait_clock_stopped();

    // review case 1: D = 100, |x| = 0.25, 10% gain error, MU = 7
    reset_chain(4);
    wait_cycles(8);
    clear_ring();
    set_power_amplifier(0.9, 0.0, 0.0);
    set_ctrl(1, 7);
    set_delay(100);
    tdd_tx_on = 1;
    wait_cycles(16);
    valid_pct = 100;
    tone_amplitude = 8200.0;
    tone_step = 0.61;
    sample_mode = SAMPLES_TONE;
    wait_cycles(150);
    clear_error_measure();
    wait_cycles(1000);
    start_db = error_db();
    wait_cycles(9000);
    clear_error_measure();
    wait_cycles(1000);
    end_db = error_db();
    $display("small updates: error %0.1f dB at the start, %0.1f dB at the end", start_db, end_db);
    if (end_db > start_db - 6.0)
      fail("updates below one LSB do not move the entries");
    check_tables();
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    wait_clock_stopped();
  endtask

  // full-scale samples, top bin, extreme entries and feedback, wrap and saturation

  task automatic test_extremes();
    int codes[6] = '{0, 15, 16, 1008, 1023, 95};
    for (int set = 0; set < 3; set++)
      write_set(set, 2);
    for (int set = 5; set < 7; set++)
      write_set(set, 2);
    write_set(63, 2);
    set_ctrl(1, 0);
    reg_write_now(ADDR_DELAY, 255);
    fb_delay = 250;
    fb_mode = FB_RANDOM;
    tdd_tx_on = 1;
    wait_cycles(16);
    valid_pct = 95;
    full_scale_pct = 30;
    sample_mode = SAMPLES_RANDOM;
    foreach (codes[c]) begin
      switch_to(codes[c]);
      wait_cycles(random_range(400, 700));
      check_tables();
    end
    set_delay(2);
    wait_cycles(1000);
    check_tables();
    set_ctrl(1, 15);
    fb_mode = FB_PA;
    set_power_amplifier(1.9, 170.0, 0.9);
    wait_cycles(1000);
    check_tables();
    full_scale_pct = 100;
    set_ctrl(1, 0);
    wait_cycles(800);
    check_tables();
    sample_mode = SAMPLES_CONST;
    const_i = -32768;
    const_q = -32768;
    wait_cycles(40);
    const_i = 32767;
    const_q = -32768;
    wait_cycles(40);
    const_i = 0;
    const_q = 0;
    wait_cycles(40);

    // top fraction of bin 14 against full-scale opposed feedback
    // The split update of entry b + 1 then exceeds the 14-bit range (dB.I near
    // 9400 at MU 0), which the random traffic above seldom reaches.
    set_ctrl(1, 0);
    const_i = 22434;
    const_q = 22434;
    fb_mode = FB_FORCE;
    fb_valid = 0;
    wait_cycles(40);
    fb_valid = 1;
    fb_i = 14'h2000;
    fb_q = 14'h2000;
    cycle();
    fb_valid = 0;
    wait_cycles(20);
    check_tables();
    fb_mode = FB_PA;

    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    check_tables();
    wait_clock_stopped();
  endtask

  // resets in mid-traffic, in the receive slot, and the first cycle after each

  task automatic test_reset();
    for (int set = 0; set < 4; set++)
      write_set(set, 0);
    for (int round = 0; round < 8; round++) begin
      set_power_amplifier(0.9, 10.0 * round, 0.1);
      set_ctrl(1, 3 + round % 4);
      set_delay(random_range(0, 60));
      fb_mode = FB_PA;
      clear_ring();
      tdd_tx_on = 1;
      valid_pct = 90;
      sample_mode = SAMPLES_RANDOM;
      switch_to(random_range(0, 47));
      wait_cycles(random_range(100, 400));
      if (round % 2 == 1) begin
        reg_read_queue(round % 4 == 1 ? ADDR_WTABLE + round : ADDR_CAPTURE);
        wait_cycles(round % 3);
      end
      if (round == 5) begin
        reg_write_now(ADDR_CAPTURE, 1);
        wait_cycles(100);
      end
      if (round == 2) begin
        sample_mode = SAMPLES_OFF;
        tdd_tx_on = 0;
        wait_clock_stopped();
        wait_cycles(10);
      end

      // a sample, an access and a switch wait at the pins when the reset ends
      reset_chain(random_range(3, 6));
      beam_queue.push_back(random_range(0, 47));
      reg_read_queue(round % 2 == 0 ? ADDR_STATUS : ADDR_CTRL);
      if (round % 3 == 0)
        reg_write_queue(ADDR_DELAY, 7);
      bus_gap = 0;
      clear_ring();
      fb_delay = 0;
      wait_cycles(30);
      bus_flush();
      wait_switch_idle();
      check_registers();
      check_tables();
    end
    sample_mode = SAMPLES_OFF;
    wait_cycles(16);
    tdd_tx_on = 0;
    wait_clock_stopped();
    reset_chain(5);
    wait_cycles(20);
    check_registers();
  endtask

  // random mix of everything

  task automatic test_random();
    int sets[8] = '{0, 1, 2, 3, 60, 61, 62, 63};
    int action;
    int dir;
    int delay;
    foreach (sets[s])
      write_set(sets[s], random_range(0, 1) == 0 ? 0 : 1);
    set_power_amplifier(0.9, 20.0, 0.1);
    fb_mode = FB_PA;
    for (int step = 0; step < 90; step++) begin
      action = random_range(0, 13);
      case (action)
        0, 1: begin
          tdd_tx_on = 1;
          wait_cycles(random_range(16, 40));
          valid_pct = random_range(40, 100);
          amplitude_max = random_range(2000, 32767);
          full_scale_pct = random_range(0, 2) == 0 ? 5 : 0;
          sample_mode = SAMPLES_RANDOM;
        end
        2: begin
          sample_mode = SAMPLES_OFF;
          wait_cycles(random_range(16, 40));
          tdd_tx_on = 0;
        end
        3, 4: begin
          dir = random_range(0, 1) ? random_range(0, 47) : random_range(960, 1023);
          beam_eager = random_range(0, 3) == 0;
          beam_queue.push_back(dir);
          if (random_range(0, 2) == 0)
            beam_queue.push_back(random_range(0, 47));
        end
        5: begin
          delay = random_range(0, 255);
          reg_write_queue(ADDR_DELAY, delay);
          bus_flush();
          fb_delay = delay > 250 ? 250 : delay;
          clear_ring();
        end
        6: reg_write_queue(ADDR_CTRL, {24'd0, 4'(random_range(0, 9)), 3'd0, 1'(random_range(0, 3) != 0)});
        7: reg_write_queue(ADDR_CAPTURE, $urandom);
        8: begin
          for (int n = 0; n < 6; n++)
            reg_read_queue(ADDR_CAPTURE_MEM + random_range(0, 1023));
        end
        9: reg_write_queue(ADDR_SET + 32 * sets[random_range(0, 7)] + random_range(0, 31), make_entry(0, 0));
        10: begin
          for (int n = 0; n < 4; n++)
            reg_read_queue(random_range(0, 1) ? ADDR_WTABLE + random_range(0, 31)
                                               : ADDR_SET + 32 * sets[random_range(0, 7)] + random_range(0, 31));
        end
        11: begin
          wait_switch_idle();
          bus_flush();
          if (!model.capture_active && random_range(0, 2) == 0) begin
            reset_chain(random_range(3, 8));
            clear_ring();
          end
        end
        12: fb_mode = random_range(0, 3) == 0 ? FB_RANDOM : FB_PA;
        default: check_registers();
      endcase
      wait_cycles(random_range(20, 600));
    end
    sample_mode = SAMPLES_OFF;
    wait_cycles(20);
    tdd_tx_on = 0;
    wait_switch_idle();
    bus_flush();
    check_tables();
    foreach (sets[s])
      check_set(sets[s]);
    wait_clock_stopped();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle_count = 0;
    errors = 0;
    messages = 0;
    checking = 0;
    start_run();
    if (test == "workload")
      test_workload();
    else if (test == "idle")
      test_idle();
    else if (test == "tdd")
      test_tdd();
    else if (test == "switch")
      test_switch();
    else if (test == "registers")
      test_registers();
    else if (test == "converge")
      test_converge();
    else if (test == "extremes")
      test_extremes();
    else if (test == "reset")
      test_reset();
    else if (test == "random")
      test_random();
    else
      fail($sformatf("unknown test %s", test));
    finish_run();
  end

endmodule

module huila_dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_model_pkg::*;
  import huila_model_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam int HISTORY = 512;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  localparam bit [31:0] TOP_BASE = 32'h0002_0000;

  // run options
  string test_name;
  int seed;
  real period_ns;

  // clocks and resets
  logic dpd_clk;
  logic hclk;
  logic dpd_rst_n;
  logic hresetn;

  // dpd_clk ports
  logic [7:0] din_valid;
  logic [127:0] din_i;
  logic [127:0] din_q;
  logic beam_valid;
  logic [2:0] beam_chain;
  logic [9:0] beam_dir;
  logic beam_strobe;
  wire beam_ready;
  wire [7:0] dout_valid;
  wire [127:0] dout_i;
  wire [127:0] dout_q;
  logic [1:0] fb_valid;
  logic [27:0] fb_i;
  logic [27:0] fb_q;
  logic [7:0] tdd_tx_on;

  // AHB-Lite
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire hready;

  // scan
  logic scan_en;
  logic [17:0] scan_in;
  wire [17:0] scan_out;

  assign hready = hreadyout;

  huila_dpd dut (
    .dpd_clk     (dpd_clk),
    .dpd_rst_n   (dpd_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .din_valid   (din_valid),
    .din_i       (din_i),
    .din_q       (din_q),
    .beam_valid  (beam_valid),
    .beam_chain  (beam_chain),
    .beam_dir    (beam_dir),
    .beam_ready  (beam_ready),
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
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  huila_model model;

  // bench state
  int errors;
  int printed;
  int cycle;
  bit checking;
  event cycle_done;

  // own generator, so that both simulators see the same stimulus
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % ($unsigned(high - low) + 1));
  endfunction

  function automatic real rand_real();
    return real'(rand32() >> 8) / 16777216.0;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (printed < 60) begin
      printed++;
      $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // transmit stimulus per chain
  int tx_mode[8];
  int tx_density[8];
  int tx_amp_low[8];
  int tx_amp_high[8];
  real tx_phase[8];
  bit tdd[8];
  bit was_clocked[8];
  int tx_change_cycle[8];
  int tx_next_low[8];
  int tx_next_high[8];
  int tx_other_i[8];
  int tx_other_q[8];

  // feedback streams
  int fb_mode[2];
  int fb_chain[2];
  int fb_delay[2];
  real pa_gain_i[2];
  real pa_gain_q[2];
  real pa_comp[2];
  int fb_const_i[2];
  int fb_const_q[2];

  // beam and reset requests from the tests
  typedef struct {
    bit valid;
    int chain;
    int dir;
    bit strobe;
  } beam_step_t;

  beam_step_t beam_plan[$];
  int dpd_reset_hold;
  int hclk_reset_hold;

  // pin history for the feedback models
  bit din_hist_valid[8][HISTORY];
  int din_hist_i[8][HISTORY];
  int din_hist_q[8][HISTORY];
  bit dout_hist_valid[8][HISTORY];
  int dout_hist_i[8][HISTORY];
  int dout_hist_q[8][HISTORY];

  // measurement
  int first_din_cycle[8];
  int first_dout_cycle[8];
  int out_count[8];
  bit counting;
  int compared_cycles;
  int compared_samples;
  bit measure_loop;
  real loop_error[8];
  int loop_samples[8];

  // clocks
  initial begin
    dpd_clk = 0;
    wait (period_ns > 0.0);
    #(0.3);
    forever #(period_ns / 2.0) dpd_clk = ~dpd_clk;
  end

  initial begin
    hclk = 0;
    #(0.9);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // dpd_clk side: drive in mid-cycle, check just before the edge
  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge dpd_clk);
      #(period_ns * 0.5);
      drive_dpd();
      #(period_ns * 0.44);
      check_dpd();
    end
  end

  // hresetn and the idle bus
  initial begin
    int low_cycles;
    low_cycles = 0;
    forever begin
      @(posedge hclk);
      #(HCLK_PERIOD * 0.5);
      hresetn = hclk_reset_hold == 0;
      if (hclk_reset_hold > 0)
        hclk_reset_hold--;
      #(HCLK_PERIOD * 0.42);
      low_cycles = hresetn === 1'b0 ? low_cycles + 1 : 0;
      if (checking && !bus_active && (low_cycles == 0 || low_cycles > 3)
          && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("AHB slave not idle with OKAY: hreadyout %b hresp %b hresetn %b", hreadyout, hresp,
                       hresetn));
    end
  end

  function automatic int clamp16(real value);
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    return int'(value);
  endfunction

  function automatic int clamp14(real value);
    if (value > 8191.0)
      return 8191;
    if (value < -8192.0)
      return -8192;
    return int'(value);
  endfunction

  // no enable term set: a running clock stops after this cycle
  function automatic bit clock_stops(int c);
    return model.chain[c].rst_q && model.chain[c].hold == 0 && !model.chain[c].tdd_q && !model.chain[c].req_q
           && !model.chain[c].switch_q && !model.chain[c].busy && !model.chain[c].capture_active
           && model.chain[c].drain == 0 && model.idle();
  endfunction

  // one transmit sample
  function automatic void make_sample(input int c, output bit valid, output int i, output int q);
    real magnitude;
    valid = 0;
    i = 0;
    q = 0;
    if (tx_mode[c] == 0 || tx_mode[c] == 4 || tx_mode[c] == 5)
      return;
    if (rand_range(0, 99) >= tx_density[c])
      return;
    valid = 1;
    if (tx_mode[c] == 1) begin
      i = rand_range(-tx_amp_high[c], tx_amp_high[c]);
      q = rand_range(-tx_amp_high[c], tx_amp_high[c]);
    end else if (tx_mode[c] == 3) begin
      i = tx_amp_low[c];
      q = tx_amp_high[c];
    end else if (tx_mode[c] == 6) begin
      tx_phase[c] = -tx_phase[c];
      i = tx_phase[c] > 0.0 ? 32767 - rand_range(0, tx_amp_low[c]) : -32768 + rand_range(0, tx_amp_low[c]);
      q = tx_phase[c] > 0.0 ? 32767 - rand_range(0, tx_amp_low[c]) : -32768 + rand_range(0, tx_amp_low[c]);
    end else if (tx_mode[c] == 7) begin
      tx_phase[c] = -tx_phase[c];
      i = tx_phase[c] > 0.0 ? tx_amp_low[c] : tx_other_i[c];
      q = tx_phase[c] > 0.0 ? tx_amp_high[c] : tx_other_q[c];
    end else begin
      magnitude = real'(tx_amp_low[c]) + rand_real() * real'(tx_amp_high[c] - tx_amp_low[c]);
      tx_phase[c] += 0.3 + 2.0 * rand_real();
      i = clamp16(magnitude * $cos(tx_phase[c]));
      q = clamp16(magnitude * $sin(tx_phase[c]));
    end
  endfunction

  // observation path: complex gain with compression, scaled to Q1.13
  function automatic void observe(input int s, input int x_i, input int x_q, output int y_i, output int y_q);
    real power;
    real scale;
    real re;
    real im;
    power = (real'(x_i) * real'(x_i) + real'(x_q) * real'(x_q)) / 1073741824.0;
    scale = (1.0 - pa_comp[s] * power) / 4.0;
    re = scale * (pa_gain_i[s] * real'(x_i) - pa_gain_q[s] * real'(x_q));
    im = scale * (pa_gain_i[s] * real'(x_q) + pa_gain_q[s] * real'(x_i));
    y_i = clamp14(re);
    y_q = clamp14(im);
  endfunction

  function automatic void drive_dpd();
    bit quiet;
    bit valid;
    int i;
    int q;
    int slot;
    int source;
    int c;
    top_outs_t expected;
    beam_step_t step;

    dpd_rst_n = dpd_reset_hold == 0;
    if (dpd_reset_hold > 0)
      dpd_reset_hold--;

    slot = cycle % HISTORY;
    expected = model.outputs();
    for (int n = 0; n < 8; n++) begin
      dout_hist_valid[n][slot] = expected.dout_valid[n];
      dout_hist_i[n][slot] = $signed(expected.dout_i[16 * n +: 16]);
      dout_hist_q[n][slot] = $signed(expected.dout_q[16 * n +: 16]);
    end

    // samples, or one sample in the last clocked (4) or first stopped (5) cycle
    for (int n = 0; n < 8; n++) begin
      if (cycle == tx_change_cycle[n]) begin
        tx_amp_low[n] = tx_next_low[n];
        tx_amp_high[n] = tx_next_high[n];
      end
      quiet = tx_mode[n] == 0;
      if (tx_mode[n] == 4 || tx_mode[n] == 5) begin
        valid = tx_mode[n] == 4 ? model.chain_out[n].clock_on && clock_stops(n)
                                : !model.chain_out[n].clock_on && was_clocked[n];
        i = rand_range(-20000, 20000);
        q = rand_range(-20000, 20000);
        if (valid)
          tx_mode[n] = 0;
      end else begin
        make_sample(n, valid, i, q);
      end
      was_clocked[n] = model.chain_out[n].clock_on;
      din_valid[n] = valid;
      din_i[16 * n +: 16] = valid ? 16'(i) : 16'(rand32());
      din_q[16 * n +: 16] = valid ? 16'(q) : 16'(rand32());
      if (quiet) begin
        din_i[16 * n +: 16] = 0;
        din_q[16 * n +: 16] = 0;
      end
      din_hist_valid[n][slot] = valid;
      din_hist_i[n][slot] = i;
      din_hist_q[n][slot] = q;
      tdd_tx_on[n] = tdd[n];
    end

    // feedback, with noise on invalid cycles
    for (int s = 0; s < 2; s++) begin
      valid = 0;
      i = int'($signed(14'(rand32())));
      q = int'($signed(14'(rand32())));
      c = fb_chain[s];
      source = (cycle - fb_delay[s]) % HISTORY;
      if (fb_mode[s] == 1 && cycle >= fb_delay[s] && dout_hist_valid[c][source]) begin
        valid = 1;
        observe(s, dout_hist_i[c][source], dout_hist_q[c][source], i, q);
      end else if (fb_mode[s] == 2 && cycle >= fb_delay[s] && din_hist_valid[c][source]) begin
        valid = 1;
        observe(s, din_hist_i[c][source], din_hist_q[c][source], i, q);
      end else if (fb_mode[s] == 3) begin
        valid = 1;
        i = fb_const_i[s];
        q = fb_const_q[s];
      end
      if (fb_mode[s] == 0) begin
        i = 0;
        q = 0;
      end
      fb_valid[s] = valid;
      fb_i[14 * s +: 14] = 14'(i);
      fb_q[14 * s +: 14] = 14'(q);
    end

    // beam schedule
    step = '{default: 0};
    if (beam_plan.size() != 0)
      step = beam_plan.pop_front();
    beam_valid = step.valid;
    beam_chain = 3'(step.chain);
    beam_dir = 10'(step.dir);
    beam_strobe = step.strobe;
  endfunction

  function automatic void check_dpd();
    top_outs_t expected;
    top_pins_t pins;
    int exp_i;
    int exp_q;
    int got_i;
    int got_q;

    expected = model.outputs();
    if (checking && expected.known) begin
      compared_cycles++;
      for (int c = 0; c < 8; c++) begin
        if (expected.dout_valid[c])
          compared_samples++;
        exp_i = $signed(expected.dout_i[16 * c +: 16]);
        exp_q = $signed(expected.dout_q[16 * c +: 16]);
        got_i = $signed(dout_i[16 * c +: 16]);
        got_q = $signed(dout_q[16 * c +: 16]);
        if (dout_valid[c] !== expected.dout_valid[c] || dout_i[16 * c +: 16] !== expected.dout_i[16 * c +: 16]
            || dout_q[16 * c +: 16] !== expected.dout_q[16 * c +: 16])
          fail($sformatf("chain %0d dout: expected valid %0d (%0d, %0d), got valid %b (%0d, %0d)", c,
                         expected.dout_valid[c], exp_i, exp_q, dout_valid[c], got_i, got_q));
      end
      if (beam_ready !== expected.beam_ready)
        fail($sformatf("beam_ready: expected %0d, got %b", expected.beam_ready, beam_ready));
    end

    // measurement at the pins
    for (int c = 0; c < 8; c++) begin
      if (din_valid[c] === 1'b1 && first_din_cycle[c] < 0 && counting)
        first_din_cycle[c] = cycle;
      if (dout_valid[c] === 1'b1 && first_dout_cycle[c] < 0 && first_din_cycle[c] >= 0)
        first_dout_cycle[c] = cycle;
      if (counting && dout_valid[c] === 1'b1)
        out_count[c]++;
    end

    pins.dpd_rst_n = dpd_rst_n;
    pins.din_valid = din_valid;
    pins.din_i = din_i;
    pins.din_q = din_q;
    pins.beam_valid = beam_valid;
    pins.beam_chain = beam_chain;
    pins.beam_dir = beam_dir;
    pins.beam_strobe = beam_strobe;
    pins.fb_valid = fb_valid;
    pins.fb_i = fb_i;
    pins.fb_q = fb_q;
    pins.tdd_tx_on = tdd_tx_on;
    void'(model.step(pins));
    cycle++;
    -> cycle_done;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // AHB-Lite master

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit [31:0] address;
    bit write;
    bit [2:0] size;
    bit [2:0] burst;
    bit [31:0] data;
  } beat_t;

  typedef struct {
    bit done;
    bit aborted;
    bit error;
    logic [31:0] rdata;
    int waits;
  } response_t;

  int ahb_id;
  int ahb_errors_seen;
  bit bus_active;

  function automatic beat_t make_beat(bit write, bit [31:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                      bit [1:0] trans = NONSEQ, bit [2:0] burst = 3'd0);
    beat_t beat;
    beat.select = 1;
    beat.trans = trans;
    beat.address = address;
    beat.write = write;
    beat.size = size;
    beat.burst = burst;
    beat.data = data;
    return beat;
  endfunction

  task automatic ahb_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
  endtask

  // pipelined address and data phases; stops when hresetn is seen low
  task automatic ahb_run(input beat_t beats[$], output response_t responses[$]);
    int next;
    int data_beat;
    int waits;
    bit ready;
    bit error_first;
    response_t blank;
    blank = '{default: 0};
    responses = {};
    foreach (beats[n])
      responses.push_back(blank);
    next = 0;
    data_beat = -1;
    waits = 0;
    error_first = 0;
    bus_active = 1;
    while (next < beats.size() || data_beat >= 0) begin
      @(posedge hclk);
      #(1.0);
      if (next < beats.size()) begin
        hsel = beats[next].select;
        htrans = beats[next].trans;
        haddr = beats[next].address;
        hwrite = beats[next].write;
        hsize = beats[next].size;
        hburst = beats[next].burst;
      end else begin
        ahb_idle();
      end
      if (data_beat >= 0 && beats[data_beat].write)
        hwdata = beats[data_beat].data;
      else
        hwdata = rand32();
      #(1.4);
      if (hresetn !== 1'b1) begin
        for (int n = (data_beat >= 0 ? data_beat : next); n < beats.size(); n++)
          responses[n].aborted = 1;
        ahb_idle();
        bus_active = 0;
        return;
      end
      ready = hreadyout;
      if (hreadyout === 1'bx || hresp === 1'bx)
        fail("AHB hreadyout or hresp unknown");
      if (data_beat >= 0) begin
        if (ready !== 1'b1) begin
          if (error_first)
            fail("AHB ERROR response lasts more than one cycle with hreadyout low");
          error_first = hresp === 1'b1;
          waits++;
          if (waits > 3000) begin
            fail($sformatf("AHB transfer to 0x%08h hangs", beats[data_beat].address));
            finish_run();
          end
        end else begin
          if (hresp === 1'b1 && !error_first)
            fail($sformatf("AHB ERROR to 0x%08h without its first cycle", beats[data_beat].address));
          if (hresp !== 1'b1 && error_first)
            fail($sformatf("AHB ERROR to 0x%08h ends with OKAY", beats[data_beat].address));
          responses[data_beat].done = 1;
          responses[data_beat].error = hresp === 1'b1;
          responses[data_beat].rdata = hrdata;
          responses[data_beat].waits = waits;
          if (hresp === 1'b1)
            ahb_errors_seen++;
          data_beat = -1;
          waits = 0;
          error_first = 0;
        end
      end else if (ready !== 1'b1 || hresp !== 1'b0) begin
        fail("AHB slave not idle without a transfer");
      end
      if (ready === 1'b1 && next < beats.size()) begin
        data_beat = next;
        next++;
      end
    end
    ahb_idle();
    bus_active = 0;
  endtask

  function automatic bit decode_error(beat_t beat);
    return beat.size != 3'd2 || beat.address[1:0] != 0 || beat.address[17:14] > 8;
  endfunction

  function automatic bit is_transfer(beat_t beat);
    return beat.select && beat.trans[1];
  endfunction

  // model side of an access that the bus answered with OKAY
  function automatic int post_model(beat_t beat);
    access_t request;
    ahb_id++;
    request.id = ahb_id;
    request.top = beat.address[17:14] == 8;
    request.chain = beat.address[16:14];
    request.write = beat.write;
    request.address = beat.address[13:2];
    request.data = beat.data;
    model.post_access(request);
    return ahb_id;
  endfunction

  task automatic wait_model(int id);
    int guard;
    guard = 0;
    while (!model.access_done(id) || !model.idle()) begin
      wait_cycles(1);
      guard++;
      if (guard > 2000) begin
        fail("model access does not complete");
        finish_run();
      end
    end
  endtask

  // Every bus job runs in the one server process below. The tasks that tests call
  // only queue a job, because Verilator inlines every task at each call site.
  class bus_job;
    beat_t beats[$];
    response_t responses[$];
    bit checked;
    bit compare;
    bit done;

    function new(bit checked = 1, bit compare = 1);
      this.checked = checked;
      this.compare = compare;
      done = 0;
    endfunction
  endclass

  bus_job bus_jobs[$];
  event bus_posted;
  event bus_finished;

  task automatic bus_submit(bus_job job);
    bus_jobs.push_back(job);
    -> bus_posted;
    while (!job.done)
      @(bus_finished);
  endtask

  // responses, model update and read data
  task automatic check_job(bus_job job);
    int ids[$];
    bit [31:0] expected;
    foreach (job.beats[n]) begin
      ids.push_back(0);
      if (job.responses[n].aborted)
        continue;
      if (!is_transfer(job.beats[n])) begin
        if (job.responses[n].error || job.responses[n].waits != 0)
          fail($sformatf("AHB %s transfer not answered with a zero-wait OKAY",
                         job.beats[n].trans == BUSY ? "BUSY" : "IDLE"));
        continue;
      end
      if (job.responses[n].error != decode_error(job.beats[n]))
        fail($sformatf("AHB %s 0x%08h size %0d: response %s, expected %s", job.beats[n].write ? "write" : "read",
                       job.beats[n].address, job.beats[n].size, job.responses[n].error ? "ERROR" : "OKAY",
                       decode_error(job.beats[n]) ? "ERROR" : "OKAY"));
      if (!job.responses[n].error)
        ids[n] = post_model(job.beats[n]);
    end
    foreach (job.beats[n])
      if (ids[n] != 0) begin
        wait_model(ids[n]);
        if (!job.beats[n].write && job.compare && model.read_known[ids[n]]) begin
          expected = model.read_data[ids[n]];
          if (job.responses[n].rdata !== expected)
            fail($sformatf("AHB read 0x%08h: expected 0x%08h, got 0x%08h", job.beats[n].address, expected,
                           job.responses[n].rdata));
        end
      end
  endtask

  initial begin
    bus_job job;
    forever begin
      while (bus_jobs.size() == 0)
        @(bus_posted);
      job = bus_jobs.pop_front();
      ahb_run(job.beats, job.responses);
      if (job.checked)
        check_job(job);
      job.done = 1;
      -> bus_finished;
    end
  end

  task automatic bus_write(bit [31:0] address, bit [31:0] data);
    bus_job job;
    job = new();
    job.beats.push_back(make_beat(1, address, data));
    bus_submit(job);
  endtask

  task automatic bus_read(bit [31:0] address, output bit [31:0] data, input bit compare = 1);
    bus_job job;
    job = new(1, compare);
    job.beats.push_back(make_beat(0, address, 0));
    bus_submit(job);
    data = job.responses[0].rdata;
  endtask

  task automatic bus_check(bit [31:0] address);
    bit [31:0] data;
    bus_read(address, data);
  endtask

  // single access with no expectation, for resets and polling
  task automatic bus_try(bit write, bit [31:0] address, bit [31:0] data, output response_t response);
    bus_job job;
    job = new(0, 0);
    job.beats.push_back(make_beat(write, address, data));
    bus_submit(job);
    response = job.responses[0];
  endtask

  task automatic bus_expect_error(bit write, bit [31:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    response_t response;
    bus_job job;
    job = new(0, 0);
    job.beats.push_back(make_beat(write, address, data, size));
    bus_submit(job);
    if (job.responses[0].done && !job.responses[0].error) begin
      fail($sformatf("AHB %s 0x%08h size %0d: expected ERROR, got OKAY", write ? "write" : "read", address,
                     size));
      if (!decode_error(job.beats[0]))
        wait_model(post_model(job.beats[0]));
    end
  endtask

  // incrementing burst of word beats
  task automatic bus_burst(bit write, bit [31:0] address, bit [31:0] data[$], input bit [2:0] burst = 3'd1);
    bus_job job;
    job = new();
    foreach (data[n])
      job.beats.push_back(make_beat(write, address + 4 * n, data[n], 3'd2, n == 0 ? NONSEQ : SEQ, burst));
    bus_submit(job);
  endtask

  function automatic bit [31:0] chain_address(int c, int register);
    return 32'(c) * 32'h4000 + 32'(register) * 4;
  endfunction

  function automatic bit [31:0] top_address(int offset);
    return TOP_BASE + 32'(offset) * 4;
  endfunction

  task automatic chain_write(int c, int register, bit [31:0] data);
    bus_write(chain_address(c, register), data);
  endtask

  task automatic chain_check(int c, int register);
    bus_check(chain_address(c, register));
  endtask

  task automatic top_write(int offset, bit [31:0] data);
    bus_write(top_address(offset), data);
  endtask

  // poll until the bridge answers OKAY again after a reset
  task automatic wait_bridge(int limit = 60);
    response_t response;
    for (int n = 0; n < limit; n++) begin
      bus_try(0, top_address(TOP_FB_ROUTE), 0, response);
      if (response.done && !response.error) begin
        if (response.rdata !== 32'(model.fb_route))
          fail($sformatf("FB_ROUTE after reset: expected 0x%02h, got 0x%08h", model.fb_route, response.rdata));
        return;
      end
    end
    fail("bridge not ready after reset");
    finish_run();
  endtask

  // resets

  task automatic reset_dpd(int length);
    wait_cycles(1);
    dpd_reset_hold = length;
    wait_cycles(length + 1);
  endtask

  task automatic reset_hclk(int length);
    @(posedge hclk);
    hclk_reset_hold = length;
    @(posedge hclk);
    while (hclk_reset_hold != 0 || hresetn !== 1'b1)
      @(posedge hclk);
  endtask

  task automatic wait_reset_done();
    while (model.outputs().beam_ready !== 1'b1)
      wait_cycles(1);
  endtask

  task automatic power_up();
    dpd_reset_hold = 24;
    hclk_reset_hold = 10;
    dpd_rst_n = 0;
    hresetn = 0;
    wait_cycles(26);
    checking = 1;
    wait_reset_done();
    wait_cycles(2);
    wait_bridge();
  endtask

  // stimulus helpers

  task automatic traffic(int c, int mode, int density, int amp_low, int amp_high);
    tx_mode[c] = mode;
    tx_density[c] = density;
    tx_amp_low[c] = amp_low;
    tx_amp_high[c] = amp_high;
  endtask

  // observation path of stream s: gain, phase in degrees, compression, delay from the pin
  task automatic observer(int s, int mode, int c, int delay, real gain, real degrees, real compression);
    fb_mode[s] = mode;
    fb_chain[s] = c;
    fb_delay[s] = delay;
    pa_gain_i[s] = gain * $cos(degrees * 3.14159265358979 / 180.0);
    pa_gain_q[s] = gain * $sin(degrees * 3.14159265358979 / 180.0);
    pa_comp[s] = compression;
  endtask

  // route stream s to chain c with the complex gain that undoes a phase and gain
  task automatic route(int s, int c, real gain, real degrees);
    bit [31:0] value;
    int g_i;
    int g_q;
    value = 32'(model.fb_route);
    value[4 * s +: 4] = {1'b1, 3'(c)};
    top_write(TOP_FB_ROUTE, value);
    g_i = int'(1024.0 / gain * $cos(-degrees * 3.14159265358979 / 180.0));
    g_q = int'(1024.0 / gain * $sin(-degrees * 3.14159265358979 / 180.0));
    top_write(TOP_FB_GAIN + c, {4'b0, 12'(g_q), 4'b0, 12'(g_i)});
  endtask

  task automatic fir(int c, int h0, int h1, int h2, int h3);
    top_write(TOP_FIR_COEF + 4 * c, 32'(h0) & 32'hfff);
    top_write(TOP_FIR_COEF + 4 * c + 1, 32'(h1) & 32'hfff);
    top_write(TOP_FIR_COEF + 4 * c + 2, 32'(h2) & 32'hfff);
    top_write(TOP_FIR_COEF + 4 * c + 3, 32'(h3) & 32'hfff);
  endtask

  task automatic beam(int c, int dir, bit strobe = 0);
    beam_step_t step;
    step.valid = 1;
    step.chain = c;
    step.dir = dir;
    step.strobe = strobe;
    beam_plan.push_back(step);
  endtask

  task automatic strobe();
    beam_step_t step;
    step = '{default: 0};
    step.strobe = 1;
    beam_plan.push_back(step);
  endtask

  task automatic beam_gap(int count);
    beam_step_t step;
    step = '{default: 0};
    repeat (count) beam_plan.push_back(step);
  endtask

  task automatic wait_beam_plan();
    while (beam_plan.size() != 0)
      wait_cycles(1);
  endtask

  function automatic bit [27:0] set_value(int tap, int entry);
    int value_i;
    int value_q;
    value_i = (tap == 0 ? 4096 : 0) + rand_range(-400, 400) - (tap == 0 ? 12 * entry : 0);
    value_q = rand_range(-300, 300);
    return {14'(value_q), 14'(value_i)};
  endfunction

  // whole sets through incrementing bursts of eight
  task automatic load_sets(int c, int first, int count);
    bit [31:0] data[$];
    for (int s = first; s < first + count; s++)
      for (int part = 0; part < 4; part++) begin
        data = {};
        for (int e = 0; e < 8; e++)
          data.push_back({4'b0, set_value(part / 2, 8 * (part % 2) + e)});
        bus_burst(1, chain_address(c, 12'h800 + 32 * s + 8 * part), data, 3'd5);
      end
  endtask

  task automatic check_set(int c, int s, int taps = 2);
    for (int k = 0; k < taps; k++)
      for (int e = 0; e < 16; e++)
        chain_check(c, 12'h800 + 32 * s + 16 * k + e);
  endtask

  task automatic check_wtable(int c);
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 16; e++)
        chain_check(c, 12'h100 + 16 * k + e);
  endtask

  task automatic check_status(int c);
    chain_check(c, 12'h003);
  endtask

  task automatic check_top_status();
    wait_cycles(8);
    bus_check(top_address(TOP_STATUS));
  endtask

  // wait until every chain of the mask has stopped its clock
  task automatic wait_clocks_off(bit [7:0] mask, int limit = 800);
    int n;
    n = 0;
    while ((model.outputs().known && (top_clock_on() & mask) != 0) && n < limit) begin
      wait_cycles(1);
      n++;
    end
    if (n >= limit)
      fail("chain clocks do not stop");
  endtask

  function automatic bit [7:0] top_clock_on();
    bit [7:0] value;
    for (int c = 0; c < 8; c++)
      value[c] = model.chain_out[c].clock_on;
    return value;
  endfunction

  function automatic bit [7:0] top_busy();
    bit [7:0] value;
    for (int c = 0; c < 8; c++)
      value[c] = model.chain_out[c].beam_busy;
    return value;
  endfunction

  task automatic wait_switches(int limit = 200);
    int n;
    n = 0;
    while (n < limit) begin
      wait_cycles(1);
      n++;
      if (top_busy() == 0 && beam_plan.size() == 0) begin
        bit any;
        any = 0;
        for (int c = 0; c < 8; c++)
          any |= model.switch_out[c] || model.issue_valid[c] || model.chain[c].switch_q;
        any |= model.strobe_delay[0] || model.strobe_delay[1];
        if (!any)
          return;
      end
    end
    fail("beam switches do not finish");
  endtask

  // start a slot: tdd up, samples after the lead
  task automatic slot_start(bit [7:0] mask, int lead, int mode, int density, int amp_low, int amp_high);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        tdd[c] = 1;
    wait_cycles(lead);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        traffic(c, mode, density, amp_low, amp_high);
  endtask

  task automatic slot_end(bit [7:0] mask, int lead);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        tdd[c] = 0;
    wait_cycles(lead);
    for (int c = 0; c < 8; c++)
      if (mask[c])
        tx_mode[c] = 0;
  endtask

  task automatic configure_chain(int c, int ctrl, int delay);
    chain_write(c, 12'h001, delay);
    chain_write(c, 12'h000, ctrl);
  endtask

  // tests

  task automatic test_workload();
    int window_start;
    int window;
    int lowest;
    int latency_high;
    int latency_low;
    int latency;
    bit [31:0] data;

    // two adapting chains behind the router, the rest open loop
    for (int c = 0; c < 8; c++)
      configure_chain(c, (c == 2 || c == 5) ? 32'h41 : 32'h40, 20);
    route(0, 2, 1.05, 30.0);
    route(1, 5, 0.95, -45.0);
    fir(2, 900, 100, 40, -16);
    fir(5, 960, 64, -24, 24);
    observer(0, 1, 2, 13, 1.05, 30.0, 0.08);
    observer(1, 1, 5, 13, 0.95, -45.0, 0.05);

    for (int c = 0; c < 8; c++) begin
      first_din_cycle[c] = -1;
      first_dout_cycle[c] = -1;
    end
    counting = 1;
    slot_start(8'hff, 16, 2, 100, 6000, 26000);
    wait_cycles(100);
    for (int c = 0; c < 8; c++)
      out_count[c] = 0;
    window_start = cycle;
    $display("FIGURE workload_from_ns %0d", int'($realtime));

    // sustained window: the host loads sets, then beams switch on chains 0 and 7
    load_sets(0, 0, 3);
    load_sets(7, 10, 3);
    for (int round = 0; round < 20; round++) begin
      beam(0, rand_range(0, 31));
      beam(7, 160 + rand_range(0, 31));
      strobe();
      wait_cycles(80);
    end
    counting = 0;
    window = cycle - window_start;
    $display("FIGURE workload_to_ns %0d", int'($realtime));

    lowest = 100;
    latency_high = 0;
    latency_low = 1000;
    for (int c = 0; c < 8; c++) begin
      if (out_count[c] * 100 / window < lowest)
        lowest = out_count[c] * 100 / window;
      latency = first_dout_cycle[c] - first_din_cycle[c];
      if (first_dout_cycle[c] < 0 || first_din_cycle[c] < 0)
        latency = 1000;
      if (latency > latency_high)
        latency_high = latency;
      if (latency < latency_low)
        latency_low = latency;
    end
    if (latency_high != 11 || latency_low != 11)
      fail($sformatf("latency %0d to %0d cycles, expected 11", latency_low, latency_high));
    $display("sustained window of %0d cycles", window);
    $display("FIGURE throughput_pct %0d", lowest);
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);

    slot_end(8'hff, 16);
    wait_switches();
    wait_clocks_off(8'hff);
    check_wtable(2);
    check_wtable(5);
    check_status(0);
    check_status(7);
    check_set(0, 1, 1);
    bus_read(top_address(TOP_STATUS), data);
  endtask

  task automatic test_idle();
    bit [31:0] data;
    slot_start(8'hff, 16, 1, 100, 0, 20000);
    wait_cycles(200);
    slot_end(8'hff, 0);
    wait_cycles(60);
    wait_clocks_off(8'hff);
    check_top_status();
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    check_top_status();
    bus_read(top_address(TOP_STATUS), data);
    if (data[15:0] != 0)
      fail($sformatf("chains still clocked or busy in the receive slot: TOP_STATUS 0x%04h", data[15:0]));
  endtask

  task automatic test_beam();
    int weights[4] = '{3, 8, 13, 6};
    bit [31:0] data;
    int dirs[8];

    load_sets(0, 0, 4);
    load_sets(1, 0, 3);
    load_sets(4, 40, 3);
    load_sets(3, 62, 2);
    load_sets(3, 0, 1);
    for (int c = 0; c < 8; c++)
      configure_chain(c, 32'h40, 0);

    // first switch after reset: no write-back over set 0
    beam(0, 40);
    strobe();
    wait_switches();
    check_status(0);
    check_set(0, 0);
    check_set(0, 2, 1);
    check_wtable(0);

    // transfer queued ahead for the same chain, all taken at the strobe
    beam(0, 5);
    beam(0, 21);
    beam(1, 23, 1);
    wait_switches();
    check_status(0);
    check_status(1);
    check_set(0, 2, 1);
    check_wtable(1);

    // a transfer one cycle after the strobe waits for the next strobe
    beam_gap(70);
    wait_beam_plan();
    strobe();
    beam(1, 2);
    wait_cycles(30);
    check_status(1);
    beam_gap(64);
    wait_beam_plan();
    strobe();
    wait_switches();
    check_status(1);

    // back-to-back transfers with beam_ready held, then strobes 64 cycles apart
    for (int n = 0; n < 24; n++)
      beam(n % 2, rand_range(0, 31));
    strobe();
    beam_gap(63);
    beam(0, 17);
    beam(1, 31, 1);
    beam_gap(63);
    beam(0, 47, 1);
    beam_gap(63);
    beam(0, 1, 1);
    wait_beam_plan();
    wait_switches();
    check_status(0);
    check_status(1);

    // TOP_STATUS and STATUS in the middle of a switch with write-back
    tdd[1] = 1;
    beam(0, 6, 1);
    wait_beam_plan();
    wait_cycles(8);
    bus_read(top_address(TOP_STATUS), data);
    if (data[9:8] != 2'b01 || data[1:0] != 2'b11)
      fail($sformatf("TOP_STATUS 0x%04h not read during the switch", data[15:0]));
    wait_switches();
    beam(0, 9, 1);
    wait_beam_plan();
    wait_cycles(8);
    bus_read(chain_address(0, 12'h003), data);
    if (!data[1])
      fail("STATUS read after the switch had ended");
    wait_switches();
    tdd[1] = 0;
    check_wtable(0);
    check_set(0, 0, 1);
    check_set(0, 1, 1);
    check_set(0, 3, 1);

    // switches to gated chains
    wait_clocks_off(8'hff);
    check_top_status();
    beam(4, 650);
    beam(3, 1015);
    strobe();
    wait_cycles(6);
    check_top_status();
    wait_switches();
    check_status(4);
    check_status(3);
    check_wtable(4);
    check_wtable(3);

    // code 1008 and above: set 63 alone, bank 0 not written back
    beam(3, 999, 1);
    wait_switches();
    check_set(3, 62, 1);
    check_set(3, 63, 1);
    check_set(3, 0, 1);

    // switch near the end of a drain, with traffic and adaptation
    configure_chain(4, 32'h31, 12);
    route(0, 4, 1.0, 0.0);
    observer(0, 1, 4, 5, 1.1, 10.0, 0.0);
    slot_start(8'h10, 16, 2, 90, 4000, 24000);
    wait_cycles(200);
    beam(4, 656, 1);
    wait_cycles(150);
    slot_end(8'h10, 0);
    for (int offset = 2; offset < 9; offset++) begin
      while (model.chain[4].drain != offset)
        wait_cycles(1);
      beam(4, offset % 2 ? 645 : 660, 1);
      wait_switches();
      wait_clocks_off(8'h10);
      slot_start(8'h10, 16, 2, 90, 4000, 24000);
      wait_cycles(60);
      slot_end(8'h10, 0);
    end
    wait_clocks_off(8'h10);
    check_status(4);
    check_set(4, 40);
    check_set(4, 41);
    check_wtable(4);

    // host write to a bracketing set clears the loaded flag
    chain_write(4, 12'h800 + 32 * 40 + 3, {4'b0, set_value(0, 3)});
    check_status(4);
    beam(4, 641, 1);
    wait_switches();
    check_set(4, 40, 1);
    check_status(4);

    // write-backs and bracketing host writes on every chain
    for (int c = 0; c < 8; c++)
      if (c != 4)
        load_sets(c, 40, 2);
    slot_start(8'hff, 16, 1, 90, 0, 24000);
    foreach (weights[n]) begin
      for (int c = 0; c < 8; c++)
        beam(c, 640 + (weights[n] + c) % 16);
      strobe();
      beam_gap(64);
      wait_beam_plan();
      wait_switches();
    end
    slot_end(8'hff, 0);
    wait_clocks_off(8'hff);
    for (int c = 0; c < 8; c++) begin
      check_set(c, 40);
      check_set(c, 41);
      check_wtable(c);
    end
    for (int c = 0; c < 8; c++) begin
      chain_write(c, 12'h800 + 32 * 41 + 16 + c, {4'b0, set_value(1, c)});
      check_status(c);
      beam(c, 643);
    end
    strobe();
    wait_beam_plan();
    wait_switches();
    for (int c = 0; c < 8; c++) begin
      check_status(c);
      for (int e = 0; e < 16; e += 5)
        chain_check(c, 12'h800 + 32 * 40 + e);
    end

    // odd lower set with odd weights on every chain, loaded then written back
    for (int c = 0; c < 8; c++)
      load_sets(c, 42, 1);
    for (int c = 0; c < 8; c++)
      beam(c, 16 * 41 + 2 * c + 1);
    strobe();
    beam_gap(64);
    wait_beam_plan();
    wait_switches();
    for (int c = 0; c < 8; c++)
      check_wtable(c);
    for (int c = 0; c < 8; c++)
      beam(c, 16 * 41 + 15 - 2 * c);
    strobe();
    beam_gap(64);
    wait_beam_plan();
    wait_switches();
    for (int c = 0; c < 8; c++) begin
      check_wtable(c);
      check_set(c, 41);
      check_set(c, 42);
    end
  endtask

  task automatic test_ahb();
    int capture_pairs[5] = '{0, 1, 255, 256, 511};
    bit [31:0] data;
    bit [31:0] values[$];
    bus_job job;

    // top registers, every field and the unused bits
    top_write(TOP_FB_ROUTE, 32'hffff_ffff);
    bus_check(top_address(TOP_FB_ROUTE));
    top_write(TOP_FB_ROUTE, 32'h0000_00a5);
    bus_check(top_address(TOP_FB_ROUTE));
    for (int n = 0; n < 32; n++)
      top_write(TOP_FIR_COEF + n, rand32());
    for (int n = 0; n < 8; n++)
      top_write(TOP_FB_GAIN + n, rand32());
    top_write(TOP_STATUS, 32'hffff_ffff);
    for (int n = 0; n < 32; n++)
      bus_check(top_address(TOP_FIR_COEF + n));
    for (int n = 0; n < 8; n++)
      bus_check(top_address(TOP_FB_GAIN + n));
    check_top_status();
    for (int offset = 2; offset < 16; offset++) begin
      top_write(offset, 32'hffff_ffff);
      bus_check(top_address(offset));
    end
    top_write(12'h038, 32'h1234_5678);
    bus_check(top_address(12'h038));
    bus_check(top_address(12'hfff));

    // undecoded upper address bits alias the same registers
    bus_write(32'hc002_0000, 32'h0000_0019);
    bus_check(top_address(TOP_FB_ROUTE));
    bus_check(32'h5556_4000 | chain_address(1, 12'h000));

    // chain registers of every chain through the bridge
    for (int c = 0; c < 8; c++) begin
      chain_check(c, 12'h000);
      chain_write(c, 12'h000, 32'hffff_ff5f - c);
      chain_check(c, 12'h000);
      chain_write(c, 12'h001, 251 + c);
      chain_check(c, 12'h001);
      chain_write(c, 12'h001, 17 * c);
      chain_check(c, 12'h001);
      chain_check(c, 12'h002);
      chain_check(c, 12'h003);
      chain_check(c, 12'h100 + 5 * c);
      chain_check(c, 12'h110 + c);
      chain_write(c, 12'h800 + 32 * (9 * c) + c, rand32());
      chain_check(c, 12'h800 + 32 * (9 * c) + c);
      chain_write(c, 12'h004, 32'hffff_ffff);
      chain_check(c, 12'h004);
      chain_check(c, 12'h0ff);
      chain_write(c, 12'h100 + c, 32'h0);
      chain_check(c, 12'h100 + c);
    end
    check_top_status();

    // ERROR answers, with no effect
    top_write(TOP_FB_ROUTE, 32'h0000_003c);
    bus_expect_error(1, top_address(TOP_FB_ROUTE), 32'h0000_00ff, 3'd0);
    bus_expect_error(1, top_address(TOP_FB_ROUTE), 32'h0000_00ff, 3'd1);
    bus_expect_error(0, top_address(TOP_FB_ROUTE), 0, 3'd3);
    bus_expect_error(1, top_address(TOP_FB_ROUTE) + 1, 32'h0000_00ff);
    bus_expect_error(1, top_address(TOP_FB_ROUTE) + 2, 32'h0000_00ff);
    bus_expect_error(0, top_address(TOP_FB_ROUTE) + 3, 0);
    bus_check(top_address(TOP_FB_ROUTE));
    bus_expect_error(1, chain_address(2, 12'h000) + 2, 32'h0000_0001);
    bus_expect_error(1, chain_address(2, 12'h000), 32'h0000_0001, 3'd0);
    chain_check(2, 12'h000);
    for (int window = 9; window < 16; window++) begin
      bus_expect_error(1, 32'(window) * 32'h4000, 32'hffff_ffff);
      bus_expect_error(0, 32'(window) * 32'h4000 + 32'h3ffc, 0);
    end

    // bursts: writes and reads across registers, with BUSY and IDLE beats between
    values = {};
    for (int n = 0; n < 8; n++)
      values.push_back(rand32());
    bus_burst(1, top_address(TOP_FIR_COEF + 8), values, 3'd5);
    bus_burst(0, top_address(TOP_FIR_COEF + 6), values, 3'd5);
    values = {};
    for (int n = 0; n < 4; n++)
      values.push_back(rand32());
    bus_burst(1, chain_address(6, 12'h820), values, 3'd3);
    bus_burst(0, chain_address(6, 12'h81f), {0, 0, 0, 0, 0, 0}, 3'd1);
    job = new();
    job.beats.push_back(make_beat(1, top_address(TOP_FB_GAIN), 32'h0abc_0def, 3'd2, NONSEQ, 3'd1));
    job.beats.push_back(make_beat(1, top_address(TOP_FB_GAIN + 1), 32'h0123_0456, 3'd2, BUSY, 3'd1));
    job.beats.push_back(make_beat(1, top_address(TOP_FB_GAIN + 1), 32'h0123_0456, 3'd2, SEQ, 3'd1));
    job.beats.push_back(make_beat(0, top_address(TOP_FB_GAIN), 0, 3'd2, IDLE, 3'd0));
    job.beats.push_back(make_beat(0, chain_address(3, 12'h000), 0, 3'd2, NONSEQ, 3'd0));
    job.beats.push_back(make_beat(0, chain_address(3, 12'h001), 0, 3'd2, SEQ, 3'd0));
    job.beats.push_back(make_beat(1, chain_address(3, 12'h000), 32'h51, 3'd2, NONSEQ, 3'd0));
    job.beats.push_back(make_beat(0, chain_address(3, 12'h000), 0, 3'd2, NONSEQ, 3'd0));
    bus_submit(job);
    bus_check(top_address(TOP_FB_GAIN));
    bus_check(top_address(TOP_FB_GAIN + 1));

    // an unselected transfer is ignored
    job = new();
    job.beats.push_back(make_beat(1, top_address(TOP_FB_ROUTE), 32'h0000_0077));
    job.beats[0].select = 0;
    bus_submit(job);
    if (job.responses[0].waits != 0 || job.responses[0].error)
      fail("unselected transfer answered");
    bus_check(top_address(TOP_FB_ROUTE));

    // chain accesses wake a stopped chain and leave it stopped again
    wait_clocks_off(8'hff);
    check_top_status();
    chain_write(7, 12'h000, 32'h0000_0021);
    wait_cycles(20);
    check_top_status();

    // Captures on every chain. The model starts its capture some cycles after the
    // partition, when the bus answer has arrived, so each stream stays constant for
    // the first pairs and again after a change about 128 pairs in.
    route(0, 1, 1.0, 0.0);
    route(1, 6, 1.0, 0.0);
    observer(0, 2, 1, 12, 0.9, 20.0, 0.0);
    observer(1, 2, 6, 12, 1.1, -70.0, 0.0);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 8; c++) begin
        configure_chain(c, 32'h40, 8 + c);
        tdd[c] = 1;
      end
      wait_cycles(16);
      for (int c = 0; c < 8; c++)
        traffic(c, 3, 100, 3000 + 1500 * c + 700 * round, -2000 - 900 * c + 3100 * round);
      wait_cycles(60);
      for (int c = 0; c < 8; c++) begin
        chain_write(c, 12'h002, 32'h0000_0001);
        tx_change_cycle[c] = cycle + 128;
        tx_next_low[c] = -tx_amp_high[c];
        tx_next_high[c] = tx_amp_low[c] / 2;
      end
      for (int c = 0; c < 8; c++)
        chain_check(c, 12'h002);
      chain_write(5, 12'h002, 32'h0000_0001);
      chain_check(3, 12'h402);
      wait_cycles(600);
      for (int c = 0; c < 8; c++) begin
        chain_check(c, 12'h002);
        foreach (capture_pairs[n]) begin
          chain_check(c, 12'h400 + 2 * capture_pairs[n]);
          chain_check(c, 12'h401 + 2 * capture_pairs[n]);
        end
      end
      slot_end(8'hff, 0);
      wait_clocks_off(8'hff);
    end
    fb_mode[0] = 0;
    fb_mode[1] = 0;

    // ERROR beats pipelined between accepted ones and back to back
    job = new();
    job.beats.push_back(make_beat(1, 32'h0002_c000, 32'h1));
    job.beats.push_back(make_beat(0, 32'h0002_4000, 0));
    job.beats.push_back(make_beat(0, 32'h0003_c004, 0, 3'd2, SEQ));
    job.beats.push_back(make_beat(1, top_address(TOP_FB_ROUTE), 32'h0000_0093));
    job.beats.push_back(make_beat(0, top_address(TOP_FB_ROUTE), 0));
    job.beats.push_back(make_beat(1, chain_address(4, 12'h000), 32'h0000_0031));
    job.beats.push_back(make_beat(0, chain_address(4, 12'h000) + 2, 0));
    job.beats.push_back(make_beat(0, chain_address(4, 12'h000), 0));
    job.beats.push_back(make_beat(1, top_address(TOP_FB_ROUTE), 32'h0000_00ff, 3'd1));
    job.beats.push_back(make_beat(0, top_address(TOP_FB_ROUTE), 0));
    bus_submit(job);
  endtask

  // dpd_rst_n alone
  task automatic test_reset();
    bit [31:0] data;
    response_t response;
    int start;

    load_sets(1, 0, 2);
    load_sets(6, 20, 2);
    for (int c = 0; c < 8; c++)
      configure_chain(c, 32'h41, 10);
    route(0, 1, 1.0, 0.0);
    route(1, 6, 1.0, 0.0);
    observer(0, 1, 1, 3, 1.1, 20.0, 0.0);
    observer(1, 1, 6, 3, 0.9, -20.0, 0.0);

    // reset at minimum length in mid-slot, samples offered in every cycle
    slot_start(8'hff, 16, 1, 100, 0, 20000);
    beam(1, 3);
    beam(6, 330, 1);
    wait_cycles(100);
    for (int n = 0; n < 40; n++)
      beam(n % 2 ? 1 : 6, n % 2 ? n % 16 : 320 + n % 16, n == 24);
    wait_cycles(8);
    reset_dpd(12);
    wait_beam_plan();
    wait_switches();
    wait_cycles(60);

    // AHB during dpd_rst_n, and in the first hclk cycle after it ends
    wait_cycles(1);
    dpd_reset_hold = 40;
    wait_cycles(4);
    bus_expect_error(1, top_address(TOP_FB_ROUTE), 32'h0000_00ff);
    bus_expect_error(0, chain_address(1, 12'h000), 0);
    @(posedge dpd_rst_n);
    bus_expect_error(1, chain_address(1, 12'h000), 32'h0000_0031);
    wait_bridge();
    chain_check(1, 12'h000);
    bus_check(top_address(TOP_FB_ROUTE));
    check_wtable(1);
    check_status(1);
    check_status(6);

    // reset with every chain in the receive slot and its clock stopped
    slot_end(8'hff, 0);
    wait_clocks_off(8'hff);
    reset_dpd(12);
    wait_bridge();
    check_wtable(6);
    check_top_status();

    // sample and transfer in the first cycle after the reset, and in the one before
    route(0, 1, 1.0, 0.0);
    chain_write(1, 12'h000, 32'h0000_0041);
    slot_start(8'h42, 16, 1, 100, 0, 20000);
    dpd_reset_hold = 12;
    for (int n = 0; n < 24; n++)
      beam(1, n % 16, n == 17 || n == 18);
    wait_beam_plan();
    wait_switches();
    wait_cycles(100);
    check_status(1);
    slot_end(8'h42, 0);
    wait_clocks_off(8'hff);
    check_set(1, 0, 1);
    check_set(1, 1, 1);
  endtask

  // hresetn alone and both resets together
  task automatic test_reset_bus();
    bus_job job;
    bit [31:0] data;
    bit [31:0] value;
    bit known;
    access_t request;

    load_sets(2, 0, 2);
    configure_chain(2, 32'h40, 5);

    // hresetn alone in mid-traffic: the dpd_clk side keeps running
    top_write(TOP_FB_ROUTE, 32'h0000_00ea);
    slot_start(8'hff, 16, 1, 80, 0, 20000);
    wait_cycles(50);
    reset_hclk(4);
    job = new(0, 0);
    for (int n = 0; n < 6; n++)
      job.beats.push_back(make_beat(0, top_address(TOP_FIR_COEF + n), 0, 3'd2, n == 0 ? NONSEQ : SEQ, 3'd1));
    bus_submit(job);
    if (!job.responses[0].error)
      fail("read in the first cycles after hresetn answered OKAY");
    wait_bridge();
    bus_check(top_address(TOP_FB_ROUTE));
    wait_cycles(50);

    // both together
    fork
      reset_hclk(4);
      reset_dpd(12);
    join
    bus_expect_error(0, top_address(TOP_FB_ROUTE), 0);
    wait_bridge();
    slot_end(8'hff, 0);
    wait_clocks_off(8'hff);

    // hresetn in each cycle of a chain write; the write lands once or not at all
    for (int offset = 0; offset < 10; offset++) begin
      job = new(0, 0);
      value = {24'b0, 4'(offset + 1), 3'b0, 1'(offset)};
      job.beats.push_back(make_beat(1, chain_address(5, 12'h000), value));
      fork
        bus_submit(job);
        begin
          repeat (offset + 1) @(posedge hclk);
          hclk_reset_hold = 4;
        end
      join
      while (hclk_reset_hold != 0 || hresetn !== 1'b1)
        @(posedge hclk);
      wait_bridge();
      bus_read(chain_address(5, 12'h000), data, 0);
      if (job.responses[0].done && !job.responses[0].error && data != value)
        fail($sformatf("write answered OKAY before hresetn but CTRL reads 0x%02h", data));
      if (data != value && data != model.chain[5].read_register(0, known))
        fail($sformatf("CTRL after hresetn during a write: 0x%02h is neither the old nor the new value", data));
      request = '{id: 0, top: 0, chain: 5, write: 1, address: 0, data: data};
      ahb_id++;
      request.id = ahb_id;
      model.post_access(request);
      wait_model(ahb_id);
      wait_cycles(30);
      chain_check(5, 12'h000);
    end

    // dpd_rst_n in each cycle of a chain write
    for (int offset = 0; offset < 10; offset++) begin
      job = new(0, 0);
      job.beats.push_back(make_beat(1, chain_address(5, 12'h000), {24'b0, 4'(offset + 2), 3'b0, 1'b1}));
      fork
        bus_submit(job);
        begin
          repeat (offset + 1) @(posedge hclk);
          dpd_reset_hold = 12;
        end
      join
      while (dpd_reset_hold != 0)
        wait_cycles(1);
      wait_bridge();
      wait_cycles(30);
      chain_check(5, 12'h000);
    end

    // no replay of a capture start after a reset
    for (int parity = 0; parity < 4; parity++) begin
      if (parity % 2)
        bus_check(top_address(TOP_FB_ROUTE));
      chain_write(4, 12'h002, 32'h0000_0001);
      wait_cycles(560);
      if (parity < 2)
        reset_hclk(4);
      else
        reset_dpd(12);
      wait_bridge();
      chain_check(4, 12'h002);
      wait_cycles(40);
      chain_check(4, 12'h002);
    end

    // minimum hresetn while a set store write waits behind a switch
    beam(2, 8, 1);
    wait_switches();
    beam(2, 5, 1);
    wait_cycles(3);
    job = new(0, 0);
    job.beats.push_back(make_beat(1, chain_address(2, 12'h800 + 32 * 1 + 7), 32'h0111_1111));
    fork
      bus_submit(job);
      begin
        repeat (4) @(posedge hclk);
        hclk_reset_hold = 4;
        repeat (2) @(posedge hclk);
        if (!model.chain[2].busy)
          fail("the switch is over before hresetn, so the set store write was not held up");
      end
    join
    if (!job.responses[0].aborted)
      fail("set store write completed before the switch ended");
    request = '{id: 0, top: 0, chain: 2, write: 1, address: 12'h800 + 32 * 1 + 7, data: 32'h0111_1111};
    ahb_id++;
    request.id = ahb_id;
    model.post_access(request);
    while (hclk_reset_hold != 0 || hresetn !== 1'b1)
      @(posedge hclk);
    wait_bridge();
    wait_switches();
    wait_model(ahb_id);
    chain_check(2, 12'h800 + 32 * 1 + 7);
    check_status(2);
    chain_write(2, 12'h800 + 32 * 1 + 7, 32'h0222_2222);
    wait_cycles(100);
    chain_check(2, 12'h800 + 32 * 1 + 7);
    check_set(2, 1, 1);
  endtask

  // rotated observation path
  task automatic test_loop();
    int capture_pairs[5] = '{0, 1, 255, 256, 511};
    real first;
    real last;

    configure_chain(3, 32'h31, 40);
    configure_chain(6, 32'h31, 60);
    route(0, 3, 1.0, 120.0);
    route(1, 6, 1.0, -120.0);
    fir(6, 768, 256, 20, -20);
    observer(0, 1, 3, 33, 1.1, 120.0, 0.0);
    observer(1, 1, 6, 53, 0.92, -120.0, 0.0);
    slot_start(8'h48, 16, 2, 100, 9000, 20000);
    wait_cycles(120);
    for (int c = 0; c < 8; c++) begin
      loop_error[c] = 0.0;
      loop_samples[c] = 0;
    end
    measure_loop = 1;
    wait_cycles(300);
    first = loop_error[3] / real'(loop_samples[3] + 1);
    loop_error[3] = 0.0;
    loop_samples[3] = 0;
    wait_cycles(2200);
    loop_error[3] = 0.0;
    loop_samples[3] = 0;
    loop_error[6] = 0.0;
    loop_samples[6] = 0;
    wait_cycles(300);
    last = loop_error[3] / real'(loop_samples[3] + 1);
    measure_loop = 0;
    $display("rotated loop: error power %.1f at the start, %.1f at the end", first, last);
    if (!(last < first / 8.0))
      fail($sformatf("rotated loop does not converge: error power %.1f then %.1f", first, last));
    slot_end(8'h48, 16);
    wait_clocks_off(8'h48);
    check_wtable(3);
    check_wtable(6);

    // both streams on chain 3
    route(1, 3, 1.0, 120.0);
    observer(1, 1, 6, 53, 1.3, 0.0, 0.0);
    slot_start(8'h48, 16, 2, 100, 9000, 20000);
    wait_cycles(400);
    slot_end(8'h48, 16);
    wait_clocks_off(8'h48);
    check_wtable(3);
    check_wtable(6);

    // saturated updates at full scale
    for (int c = 0; c < 8; c += 2) begin
      configure_chain(c, 32'h01, 10);
      configure_chain(c + 1, 32'h01, 12);
      route(0, c, 1.0, 0.0);
      route(1, c + 1, 1.0, 0.0);
      observer(0, 1, c, 3, 1.0, 180.0, 0.0);
      observer(1, 1, c + 1, 5, 0.9, 0.0, 0.5);
      tx_phase[c] = 1.0;
      tx_phase[c + 1] = 1.0;
      slot_start(8'h3 << c, 16, 6, 100, 300, 0);
      wait_cycles(60);
      traffic(c, 1, 100, 0, 32768);
      traffic(c + 1, 1, 100, 0, 32768);
      wait_cycles(100);
      slot_end(8'h3 << c, 0);
      wait_clocks_off(8'hff);
      check_wtable(c);
      check_wtable(c + 1);
    end
    fb_mode[0] = 0;
    fb_mode[1] = 0;

    // tap 1 updates beyond the negative limit on chain 0
    // x(n - 1) sits at the top fraction of bin 14 and x(n) at full scale
    // against the largest feedback, so the Q update of the upper entry comes
    // to about -11000 before the clamp.
    configure_chain(0, 32'h01, 10);
    route(0, 0, 1.0, 0.0);
    fb_const_i[0] = 8191;
    fb_const_q[0] = 8191;
    fb_mode[0] = 3;
    tx_other_i[0] = -32768;
    tx_other_q[0] = -32768;
    tx_phase[0] = 1.0;
    slot_start(8'h01, 16, 7, 100, 22434, -22434);
    wait_cycles(80);
    slot_end(8'h01, 0);
    fb_mode[0] = 0;
    wait_clocks_off(8'hff);
    check_wtable(0);

    // captures on the chains that no enabled stream feeds, stream 1 naming
    // chain 6 while disabled
    top_write(TOP_FB_ROUTE, 32'h68);
    fb_const_i[1] = 3000;
    fb_const_q[1] = -3000;
    fb_mode[1] = 3;
    for (int c = 1; c < 8; c++)
      chain_write(c, 12'h002, 1);
    wait_cycles(530);
    for (int c = 1; c < 8; c++)
      foreach (capture_pairs[n]) begin
        chain_check(c, 12'h400 + 2 * capture_pairs[n]);
        chain_check(c, 12'h401 + 2 * capture_pairs[n]);
      end
    fb_mode[1] = 0;
    wait_clocks_off(8'hff);
  endtask

  // loop error with the path's phase taken out
  always @(cycle_done) begin
    int slot;
    int source;
    int c;
    int y_i;
    int y_q;
    real magnitude;
    real r_i;
    real r_q;
    real d_i;
    real d_q;
    if (measure_loop)
      for (int s = 0; s < 2; s++) begin
        c = fb_chain[s];
        slot = (cycle - 1) % HISTORY;
        source = (cycle - 12) % HISTORY;
        if (dout_hist_valid[c][slot] && din_hist_valid[c][source]) begin
          observe(s, dout_hist_i[c][slot], dout_hist_q[c][slot], y_i, y_q);
          magnitude = $sqrt(pa_gain_i[s] * pa_gain_i[s] + pa_gain_q[s] * pa_gain_q[s]);
          r_i = 4.0 * (real'(y_i) * pa_gain_i[s] + real'(y_q) * pa_gain_q[s]) / magnitude;
          r_q = 4.0 * (real'(y_q) * pa_gain_i[s] - real'(y_i) * pa_gain_q[s]) / magnitude;
          d_i = real'(din_hist_i[c][source]) - r_i;
          d_q = real'(din_hist_q[c][source]) - r_q;
          loop_error[c] += d_i * d_i + d_q * d_q;
          loop_samples[c]++;
        end
      end
  end

  // TDD leads of 16 and 40 cycles at D = 0 and 250
  task automatic test_tdd();
    int leads[4] = '{16, 40, 16, 40};
    int delays[4] = '{0, 0, 250, 250};

    for (int n = 0; n < 4; n++)
      configure_chain(n, 32'h41, delays[n]);
    for (int n = 0; n < 4; n++)
      configure_chain(n + 4, 32'h40, delays[n]);

    // D = 0 pairs feedback with the input, so its stream follows din
    for (int n = 0; n < 4; n += 2) begin
      route(0, n, 1.0, 0.0);
      route(1, n + 1, 1.0, 0.0);
      observer(0, delays[n] == 0 ? 2 : 1, n, delays[n] == 0 ? 4 : delays[n] - 7, 0.9, 5.0, 0.0);
      observer(1, delays[n] == 0 ? 2 : 1, n + 1, delays[n] == 0 ? 4 : delays[n] - 7, 1.1, -5.0, 0.0);
      for (int m = n; m < n + 2; m++) begin
        tdd[m] = 1;
        tdd[m + 4] = 1;
      end
      wait_cycles(leads[n]);
      traffic(n, 1, 70, 0, 22000);
      traffic(n + 4, 1, 70, 0, 22000);
      wait_cycles(leads[n + 1] - leads[n]);
      traffic(n + 1, 1, 70, 0, 22000);
      traffic(n + 5, 1, 70, 0, 22000);
      wait_cycles(400);
      for (int m = n; m < n + 2; m++) begin
        tdd[m] = 0;
        tdd[m + 4] = 0;
      end
      wait_cycles(leads[n]);
      tx_mode[n] = 0;
      tx_mode[n + 4] = 0;
      wait_cycles(leads[n + 1] - leads[n]);
      tx_mode[n + 1] = 0;
      tx_mode[n + 5] = 0;
      wait_cycles(delays[n] + 60);
      wait_clocks_off(8'hff);
      fb_mode[0] = 0;
      fb_mode[1] = 0;
    end
    for (int n = 0; n < 4; n++)
      check_wtable(n);

    // samples offered to a stopped chain, woken by a switch
    load_sets(7, 0, 2);
    configure_chain(7, 32'h41, 0);
    route(0, 7, 1.0, 0.0);
    observer(0, 2, 7, 4, 0.8, 30.0, 0.0);
    traffic(7, 1, 100, 0, 20000);
    wait_cycles(30);
    beam(7, 9, 1);
    wait_cycles(100);
    tx_mode[7] = 0;
    wait_cycles(40);
    wait_clocks_off(8'hff);

    // the same with tdd_tx_on raised while samples already arrive
    traffic(7, 1, 100, 0, 20000);
    wait_cycles(20);
    tdd[7] = 1;
    wait_cycles(60);
    slot_end(8'h80, 0);
    wait_cycles(40);
    fb_mode[0] = 0;
    wait_clocks_off(8'hff);
    check_wtable(7);
    check_top_status();
  endtask

  // A sample offered in the last clocked cycle of a drain waits in the spine register
  // for the next wake, and one offered in the first stopped cycle is lost.
  task automatic test_drain();
    int delays[8] = '{0, 250, 100, 224, 5, 250, 31, 200};

    for (int pass = 0; pass < 4; pass++) begin
      for (int c = 0; c < 8; c++)
        configure_chain(c, 32'h40, pass % 2 ? 250 - 3 * c : delays[c]);
      drain_pass(pass < 2 ? 4 : 5);
    end
    check_top_status();
  endtask

  task automatic drain_pass(int variant);
    begin
      // drain from the fall of tdd_tx_on
      for (int c = 0; c < 8; c++)
        tdd[c] = 1;
      wait_cycles(30);
      for (int c = 0; c < 8; c++) begin
        tdd[c] = 0;
        tx_mode[c] = variant;
      end
      wait_cycles(4);
      wait_clocks_off(8'hff);
      wait_cycles(20);

      // drain from the last sample
      slot_start(8'hff, 16, 1, 80, 0, 20000);
      wait_cycles(50);
      slot_end(8'hff, 0);
      for (int c = 0; c < 8; c++)
        tx_mode[c] = variant;
      wait_cycles(4);
      wait_clocks_off(8'hff);
      wait_cycles(20);
      for (int c = 0; c < 8; c++)
        if (tx_mode[c] != 0)
          fail($sformatf("chain %0d: no drain boundary seen", c));

      // the next wake shows what the spine registers held
      slot_start(8'hff, 16, 1, 80, 0, 20000);
      wait_cycles(20);
      slot_end(8'hff, 0);
      wait_clocks_off(8'hff);
    end
  endtask

  function automatic void finish_run();
    int model_errors;
    model_errors = model.errors + model.chain_errors();
    if (model_errors != 0) begin
      errors += model_errors;
      $display("ERROR: the model reported %0d errors", model_errors);
    end
    $display("%0d cycles, %0d compared, %0d output samples compared", cycle, compared_cycles, compared_samples);
    $display("%0d bus accesses to the model, %0d ERROR answers, %0d beam transfers, %0d strobes",
             model.accesses_done, ahb_errors_seen, model.transfers_accepted, model.strobes_taken);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #(400_000.0);
    $display("ERROR: watchdog at %.1f ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s seed %0d dpd_clk period %.6f ns", test_name, seed, period_ns);

    model = new();
    errors = 0;
    printed = 0;
    cycle = 0;
    checking = 0;
    counting = 0;
    measure_loop = 0;
    ahb_id = 0;
    ahb_errors_seen = 0;
    bus_active = 0;
    compared_cycles = 0;
    compared_samples = 0;
    dpd_reset_hold = 0;
    hclk_reset_hold = 0;
    for (int c = 0; c < 8; c++) begin
      tx_mode[c] = 0;
      was_clocked[c] = 0;
      tx_change_cycle[c] = -1;
      tx_density[c] = 0;
      tx_amp_low[c] = 0;
      tx_amp_high[c] = 0;
      tx_phase[c] = 0.0;
      tdd[c] = 0;
      first_din_cycle[c] = -1;
      first_dout_cycle[c] = -1;
      out_count[c] = 0;
      for (int n = 0; n < HISTORY; n++) begin
        din_hist_valid[c][n] = 0;
        dout_hist_valid[c][n] = 0;
      end
    end
    for (int s = 0; s < 2; s++)
      observer(s, 0, 0, 0, 1.0, 0.0, 0.0);
    scan_en = 0;
    scan_in = 0;
    dpd_rst_n = 0;
    hresetn = 0;
    din_valid = 0;
    din_i = 0;
    din_q = 0;
    beam_valid = 0;
    beam_chain = 0;
    beam_dir = 0;
    beam_strobe = 0;
    fb_valid = 0;
    fb_i = 0;
    fb_q = 0;
    tdd_tx_on = 0;
    haddr = 0;
    hwdata = 0;
    ahb_idle();

    power_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "beam": test_beam();
      "ahb": test_ahb();
      "reset": test_reset();
      "reset_bus": test_reset_bus();
      "loop": test_loop();
      "tdd": test_tdd();
      "drain": test_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

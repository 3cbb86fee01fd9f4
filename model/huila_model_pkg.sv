package huila_model_pkg;

  import dpd_model_pkg::*;

  localparam int CHAINS = 8;
  localparam int STREAMS = 2;
  localparam int ROUTER_STAGES = 5;

  localparam int TOP_FB_ROUTE = 12'h000;
  localparam int TOP_STATUS = 12'h001;
  localparam int TOP_FIR_COEF = 12'h010;
  localparam int TOP_FB_GAIN = 12'h030;

  // top pins driven in one dpd_clk cycle
  typedef struct {
    bit dpd_rst_n;
    bit [7:0] din_valid;
    bit [127:0] din_i;
    bit [127:0] din_q;
    bit beam_valid;
    bit [2:0] beam_chain;
    bit [9:0] beam_dir;
    bit beam_strobe;
    bit [1:0] fb_valid;
    bit [27:0] fb_i;
    bit [27:0] fb_q;
    bit [7:0] tdd_tx_on;
  } top_pins_t;

  typedef struct {
    bit known;
    bit [7:0] dout_valid;
    bit [127:0] dout_i;
    bit [127:0] dout_q;
    bit beam_ready;
  } top_outs_t;

  // register access as it arrives from the bridge
  typedef struct {
    int id;
    bit top;
    int chain;
    bit write;
    int address;
    bit [31:0] data;
  } access_t;

  typedef struct {
    bit valid;
    bit signed [13:0] i;
    bit signed [13:0] q;
  } feedback_t;

  class huila_model;

    dpd_chain_model chain[CHAINS];
    chain_outs_t chain_out[CHAINS];

    // reset synchronizer and pipeline
    bit reset_sync[2];
    bit reset_pipe[3];
    bit reset_top;
    int reset_cycles;

    // spine registers and the south-edge TDD register
    bit [7:0] tdd_q;
    bit west_valid[CHAINS];
    bit signed [15:0] west_i[CHAINS];
    bit signed [15:0] west_q[CHAINS];
    bit east_valid[CHAINS];
    bit signed [15:0] east_i[CHAINS];
    bit signed [15:0] east_q[CHAINS];
    feedback_t spine_fb[CHAINS];

    // router
    longint stream_i[STREAMS][4];
    longint stream_q[STREAMS][4];
    feedback_t router_pipe[STREAMS][ROUTER_STAGES];

    // top registers
    bit [7:0] fb_route;
    bit signed [11:0] fir_coef[CHAINS][4];
    bit signed [11:0] gain_i[CHAINS];
    bit signed [11:0] gain_q[CHAINS];

    // beam sequencer
    bit strobe_delay[2];
    bit buffer_valid;
    int buffer_chain;
    int buffer_dir;
    bit pending_valid[CHAINS];
    int pending_dir[CHAINS];
    bit issue_valid[CHAINS];
    int issue_dir[CHAINS];
    bit switch_out[CHAINS];
    bit [9:0] dir_out[CHAINS];

    // bridge to the register buses
    access_t access_queue[$];
    bit access_busy;
    access_t access;
    int access_phase;
    bit chain_req[CHAINS];
    bit chain_ack[CHAINS];
    bit [31:0] read_data[int];
    bit read_known[int];
    int accesses_done;

    // statistics
    longint cycle;
    int errors;
    int transfers_accepted;
    int strobes_taken;

    function new();
      for (int c = 0; c < CHAINS; c++) begin
        chain[c] = new($sformatf("chain%0d", c));
        chain_out[c] = chain[c].outputs();
      end
      cycle = 0;
      errors = 0;
      reset_cycles = 0;
      tdd_q = 0;
      accesses_done = 0;
      transfers_accepted = 0;
      strobes_taken = 0;
      access_busy = 0;
      reset_state();
      reset_registers();
    endfunction

    function void report(string text);
      errors++;
      $display("model: cycle %0d: %s", cycle, text);
    endfunction

    function int chain_errors();
      int total;
      total = 0;
      for (int c = 0; c < CHAINS; c++)
        total += chain[c].errors;
      return total;
    endfunction

    function void reset_registers();
      fb_route = 0;
      for (int c = 0; c < CHAINS; c++) begin
        for (int t = 0; t < 4; t++)
          fir_coef[c][t] = t == 0 ? 12'sd1024 : 12'sd0;
        gain_i[c] = 12'sd1024;
        gain_q[c] = 12'sd0;
      end
    endfunction

    // port logic held in reset by the copy of the last pipeline stage
    function void reset_state();
      for (int c = 0; c < CHAINS; c++) begin
        west_valid[c] = 0;
        west_i[c] = 0;
        west_q[c] = 0;
        east_valid[c] = 0;
        east_i[c] = 0;
        east_q[c] = 0;
        spine_fb[c] = '{default: 0};
        pending_valid[c] = 0;
        pending_dir[c] = 0;
        issue_valid[c] = 0;
        issue_dir[c] = 0;
        switch_out[c] = 0;
        dir_out[c] = 0;
        chain_req[c] = 0;
        chain_ack[c] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = 0; t < 4; t++) begin
          stream_i[s][t] = 0;
          stream_q[s][t] = 0;
        end
        for (int n = 0; n < ROUTER_STAGES; n++)
          router_pipe[s][n] = '{default: 0};
      end
      strobe_delay[0] = 0;
      strobe_delay[1] = 0;
      buffer_valid = 0;
      buffer_chain = 0;
      buffer_dir = 0;
      access_busy = 0;
      access_queue.delete();
    endfunction

    // outputs of the current cycle
    function top_outs_t outputs();
      top_outs_t outs;
      outs.known = reset_cycles >= 8;
      for (int c = 0; c < CHAINS; c++)
        outs.known &= chain_out[c].known;
      outs.beam_ready = reset_top;
      for (int c = 0; c < CHAINS; c++) begin
        outs.dout_valid[c] = east_valid[c];
        outs.dout_i[16 * c +: 16] = east_i[c];
        outs.dout_q[16 * c +: 16] = east_q[c];
      end
      return outs;
    endfunction

    // feedback router, one stream
    function feedback_t route_stream(int stream, int target);
      longint sum_i;
      longint sum_q;
      longint z_i;
      longint z_q;
      feedback_t result;
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < 4; t++) begin
        sum_i += longint'(fir_coef[target][t]) * stream_i[stream][t];
        sum_q += longint'(fir_coef[target][t]) * stream_q[stream][t];
      end
      z_i = sat((sum_i + 512) >>> 10, 14);
      z_q = sat((sum_q + 512) >>> 10, 14);
      result.i = 14'(sat((z_i * gain_i[target] - z_q * gain_q[target] + 512) >>> 10, 14));
      result.q = 14'(sat((z_i * gain_q[target] + z_q * gain_i[target] + 512) >>> 10, 14));
      return result;
    endfunction

    function int stream_target(int stream);
      return stream == 0 ? int'(fb_route[2:0]) : int'(fb_route[6:4]);
    endfunction

    function bit stream_enabled(int stream);
      return stream == 0 ? fb_route[3] : fb_route[7];
    endfunction

    // top register file
    function bit [31:0] top_read(int offset);
      bit [31:0] value;
      value = 0;
      if (offset == TOP_FB_ROUTE) begin
        value[7:0] = fb_route;
      end else if (offset == TOP_STATUS) begin
        for (int c = 0; c < CHAINS; c++) begin
          value[c] = chain_out[c].clock_on;
          value[8 + c] = chain_out[c].beam_busy;
        end
      end else if (offset >= TOP_FIR_COEF && offset < TOP_FIR_COEF + 32) begin
        value[11:0] = fir_coef[(offset - TOP_FIR_COEF) / 4][(offset - TOP_FIR_COEF) % 4];
      end else if (offset >= TOP_FB_GAIN && offset < TOP_FB_GAIN + 8) begin
        value[11:0] = gain_i[offset - TOP_FB_GAIN];
        value[27:16] = gain_q[offset - TOP_FB_GAIN];
      end
      return value;
    endfunction

    function void top_write(int offset, bit [31:0] data);
      if (offset == TOP_FB_ROUTE) begin
        fb_route = data[7:0];
      end else if (offset >= TOP_FIR_COEF && offset < TOP_FIR_COEF + 32) begin
        fir_coef[(offset - TOP_FIR_COEF) / 4][(offset - TOP_FIR_COEF) % 4] = data[11:0];
      end else if (offset >= TOP_FB_GAIN && offset < TOP_FB_GAIN + 8) begin
        gain_i[offset - TOP_FB_GAIN] = data[11:0];
        gain_q[offset - TOP_FB_GAIN] = data[27:16];
      end
    endfunction

    // accesses that completed on the bus; taken in order, one at a time
    function void post_access(access_t request);
      access_queue.push_back(request);
    endfunction

    function bit access_done(int id);
      return read_data.exists(id);
    endfunction

    function bit idle();
      return !access_busy && access_queue.size() == 0;
    endfunction

    // set store accesses wait out a switch, capture memory reads a capture
    function bit access_waits(int c);
      if (access.address >= ADDR_SET)
        return chain[c].busy || chain[c].switch_q || switch_out[c];
      if (access.address >= ADDR_CAPTURE_MEM && !access.write)
        return chain[c].capture_active;
      return 0;
    endfunction

    // Chain accesses run a four-phase handshake on the model's register bus:
    // request, two cycles to the commit, acknowledge, release. Set store and
    // capture accesses wait in the commit phase while the partition blocks them.
    function void bridge_step(ref chain_pins_t pins[CHAINS]);
      int c;
      bit known;
      if (!access_busy && access_queue.size() != 0) begin
        access = access_queue.pop_front();
        if (access.top) begin
          if (access.write)
            top_write(access.address, access.data);
          read_data[access.id] = access.write ? 32'd0 : top_read(access.address);
          read_known[access.id] = 1;
          accesses_done++;
        end else begin
          access_busy = 1;
          access_phase = 0;
        end
      end
      if (!access_busy)
        return;
      c = access.chain;
      pins[c].reg_write = access.write;
      pins[c].reg_addr = 12'(access.address);
      pins[c].reg_wdata = access.data;
      case (access_phase)
        0, 1: begin
          pins[c].reg_req = 1;
          access_phase++;
        end
        2: begin
          pins[c].reg_req = 1;
          if (!access_waits(c)) begin
            if (access.write) begin
              pins[c].reg_commit = 1;
              read_data[access.id] = 0;
              read_known[access.id] = 1;
            end else begin
              read_data[access.id] = chain[c].read_register(access.address, known);
              read_known[access.id] = known;
            end
            access_phase++;
          end
        end
        3: begin
          pins[c].reg_req = 1;
          pins[c].reg_ack = 1;
          access_phase++;
        end
        4: begin
          pins[c].reg_ack = 1;
          access_phase++;
        end
        default: begin
          access_busy = 0;
          accesses_done++;
        end
      endcase
    endfunction

    // advance one dpd_clk cycle with the pins of the current cycle
    function top_outs_t step(top_pins_t pins);
      chain_pins_t chain_in[CHAINS];
      feedback_t routed[STREAMS];
      feedback_t fb_next[CHAINS];
      bit accept;
      bit strobe_now;
      bit busy_now;
      int target;

      // chain pins of this cycle
      for (int c = 0; c < CHAINS; c++) begin
        chain_in[c] = '{default: 0};
        chain_in[c].rst_n = reset_pipe[2];
        chain_in[c].in_valid = west_valid[c];
        chain_in[c].in_i = west_i[c];
        chain_in[c].in_q = west_q[c];
        chain_in[c].fb_valid = spine_fb[c].valid;
        chain_in[c].fb_i = spine_fb[c].i;
        chain_in[c].fb_q = spine_fb[c].q;
        chain_in[c].beam_switch = switch_out[c];
        chain_in[c].beam_dir = dir_out[c];
        chain_in[c].tdd_tx_on = tdd_q[c];
      end
      if (reset_top)
        bridge_step(chain_in);

      // router output into the chains' spine registers
      for (int s = 0; s < STREAMS; s++)
        routed[s] = router_pipe[s][ROUTER_STAGES - 1];
      for (int c = 0; c < CHAINS; c++) begin
        if (stream_enabled(0) && stream_target(0) == c)
          fb_next[c] = routed[0];
        else if (stream_enabled(1) && stream_target(1) == c)
          fb_next[c] = routed[1];
        else
          fb_next[c] = '{default: 0};
      end

      if (!reset_top) begin
        reset_state();
        reset_registers();
      end else begin
        // Router stages. The result is computed at the input register and delayed,
        // which is exact because coefficients and routes only change while the
        // streams are quiet.
        for (int s = 0; s < STREAMS; s++) begin
          for (int n = ROUTER_STAGES - 1; n >= 1; n--)
            router_pipe[s][n] = router_pipe[s][n - 1];
          for (int t = 3; t >= 1; t--) begin
            stream_i[s][t] = stream_i[s][t - 1];
            stream_q[s][t] = stream_q[s][t - 1];
          end
          stream_i[s][0] = pins.fb_valid[s] ? longint'($signed(pins.fb_i[14 * s +: 14])) : 0;
          stream_q[s][0] = pins.fb_valid[s] ? longint'($signed(pins.fb_q[14 * s +: 14])) : 0;
          target = stream_target(s);
          router_pipe[s][0] = route_stream(s, target);
          router_pipe[s][0].valid = pins.fb_valid[s];
        end

        // spine registers, gated by each chain's clock_on
        for (int c = 0; c < CHAINS; c++)
          if (chain_out[c].clock_on) begin
            west_valid[c] = pins.din_valid[c];
            west_i[c] = pins.din_i[16 * c +: 16];
            west_q[c] = pins.din_q[16 * c +: 16];
            east_valid[c] = chain_out[c].out_valid;
            east_i[c] = chain_out[c].out_i;
            east_q[c] = chain_out[c].out_q;
            spine_fb[c] = fb_next[c];
          end

        // beam sequencer
        strobe_now = strobe_delay[1];
        if (strobe_now)
          strobes_taken++;
        for (int c = 0; c < CHAINS; c++) begin
          busy_now = chain_out[c].beam_busy;
          if (switch_out[c]) begin
            if (busy_now)
              switch_out[c] = 0;
          end else if (issue_valid[c] && !busy_now) begin
            switch_out[c] = 1;
            dir_out[c] = 10'(issue_dir[c]);
            issue_valid[c] = 0;
          end
          if (strobe_now && pending_valid[c]) begin
            issue_valid[c] = 1;
            issue_dir[c] = pending_dir[c];
            pending_valid[c] = 0;
          end
        end
        if (buffer_valid) begin
          pending_valid[buffer_chain] = 1;
          pending_dir[buffer_chain] = buffer_dir;
        end
        accept = pins.beam_valid && reset_top;
        buffer_valid = accept;
        buffer_chain = pins.beam_chain;
        buffer_dir = pins.beam_dir;
        if (accept)
          transfers_accepted++;
        strobe_delay[1] = strobe_delay[0];
        strobe_delay[0] = pins.beam_strobe;
      end

      // partitions
      for (int c = 0; c < CHAINS; c++)
        chain_out[c] = chain[c].step(chain_in[c]);

      tdd_q = pins.tdd_tx_on;

      // reset synchronizer, pipeline and the copy for the port logic
      reset_top = reset_pipe[2];
      reset_pipe[2] = reset_pipe[1];
      reset_pipe[1] = reset_pipe[0];
      reset_pipe[0] = reset_sync[1];
      reset_sync[1] = reset_sync[0];
      reset_sync[0] = pins.dpd_rst_n;
      if (!pins.dpd_rst_n)
        reset_cycles++;

      cycle++;
      return outputs();
    endfunction

  endclass

endpackage

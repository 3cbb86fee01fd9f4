module dpd_regs
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 rst_q,
  input  logic                                 clock_on,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDRESS_WIDTH-1:0]         reg_addr,
  input  logic [ENTRY_WIDTH-1:0]               reg_wdata,
  output logic                                 reg_ack,
  output logic [REG_DATA_WIDTH-1:0]            reg_rdata,
  output logic                                 req_q,

  output logic                                 adapt_en,
  output logic [MU_WIDTH-1:0]                  mu,
  output logic [DELAY_WIDTH-1:0]               delay,
  output logic                                 delay_write,
  output logic                                 capture_start,

  input  logic                                 capture_active,
  input  logic                                 capture_done,
  input  logic                                 loaded,
  input  logic                                 busy,
  input  logic                                 switch_q,
  input  logic [DIRECTION_WIDTH-1:0]           direction,

  output logic [BIN_WIDTH-1:0]                 host_entry,
  input  logic [NUM_TAPS-1:0][ENTRY_WIDTH-1:0] host_value,

  output logic                                 capture_read,
  output logic [8:0]                           capture_pair,
  input  logic [59:0]                          capture_read_data,

  output logic                                 set_enable,
  output logic                                 set_write,
  output logic                                 set_bank,
  output logic [SET_ADDRESS_WIDTH-1:0]         set_row,
  output logic [SET_WORD_WIDTH-1:0]            set_write_data,
  input  logic [111:0]                         set_read_data
);

  logic                          write_q;
  logic [REG_ADDRESS_WIDTH-1:0]  addr_q;
  logic [ENTRY_WIDTH-1:0]        wdata_q;
  logic                          is_ctrl;
  logic                          is_delay;
  logic                          is_capture;
  logic                          is_status;
  logic                          is_wtable;
  logic                          is_capture_memory;
  logic                          is_set;
  logic                          outstanding;
  logic                          stall;
  logic                          act;
  logic [1:0]                    last_step;
  logic [1:0]                    step;
  logic                          complete;
  logic [1:0]                    field;
  logic [ENTRY_WIDTH-1:0]        set_entry;
  logic [ENTRY_WIDTH-1:0]        table_entry;
  logic [111:0]                  set_word;
  logic [REG_DATA_WIDTH-1:0]     read_value;

  // port registers, ungated
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // decode
  assign is_ctrl = addr_q == 12'h000;
  assign is_delay = addr_q == 12'h001;
  assign is_capture = addr_q == 12'h002;
  assign is_status = addr_q == 12'h003;
  assign is_wtable = addr_q[11:5] == 7'b0001000;
  assign is_capture_memory = addr_q[11:10] == 2'b01;
  assign is_set = addr_q[11];

  // access sequence
  // Set store accesses wait from a switch's start cycle to its end and start
  // again from the read, so one that a switch interrupts has no effect. The
  // start cycle counts because the loaded flag is sampled there for the
  // write-back while the bank ports still belong to the host.
  assign outstanding = req_q & !reg_ack;
  assign stall = (is_set & (switch_q | busy)) | (is_capture_memory & !write_q & capture_active);
  assign act = outstanding & clock_on & !stall;

  always_comb begin
    if (is_set & write_q) begin
      last_step = 2'd2;
    end else if ((is_set | is_capture_memory) & !write_q) begin
      last_step = 2'd1;
    end else begin
      last_step = 2'd0;
    end
  end

  assign complete = act & (step == last_step);

  always_ff @(posedge gated_clk) begin
    if (!rst_q) begin
      step <= 2'd0;
    end else if (act & !complete) begin
      step <= step + 2'd1;
    end else begin
      step <= 2'd0;
    end
  end

  // control registers
  always_ff @(posedge gated_clk) begin
    if (!rst_q) begin
      adapt_en <= 1'b0;
      mu <= MU_WIDTH'(MU_RESET);
      delay <= '0;
    end else if (complete & write_q) begin
      if (is_ctrl) begin
        adapt_en <= wdata_q[0];
        mu <= wdata_q[7:4];
      end
      if (is_delay) begin
        if (wdata_q[7:0] > 8'(DELAY_MAX)) begin
          delay <= 8'(DELAY_MAX);
        end else begin
          delay <= wdata_q[7:0];
        end
      end
    end
  end

  assign delay_write = complete & write_q & is_delay;
  assign capture_start = complete & write_q & is_capture & wdata_q[0];

  // working tables
  assign host_entry = addr_q[3:0];

  if (NUM_TAPS == 2) begin : g_two_taps
    assign table_entry = addr_q[4] ? host_value[1] : host_value[0];
  end else begin : g_one_tap
    assign table_entry = addr_q[4] ? '0 : host_value[0];
  end

  // capture memory
  assign capture_read = act & is_capture_memory & !write_q & (step == 2'd0);
  assign capture_pair = addr_q[9:1];

  // set store, one entry read, replaced and written back
  assign set_enable = act & is_set & ((step == 2'd0) | (write_q & (step == 2'd2)));
  assign set_write = write_q & (step == 2'd2);
  assign set_bank = addr_q[5];
  assign set_row = {addr_q[10:6], addr_q[3:1]};
  assign field = {addr_q[4], addr_q[0]};

  always_comb begin
    case (field)
      2'd0: set_entry = set_read_data[27:0];
      2'd1: set_entry = set_read_data[55:28];
      2'd2: set_entry = set_read_data[83:56];
      default: set_entry = set_read_data[111:84];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (act & is_set & write_q & (step == 2'd1)) begin
      set_word <= set_read_data;
    end
  end

  always_comb begin
    set_write_data = {16'd0, set_word};
    case (field)
      2'd0: set_write_data[27:0] = wdata_q[27:0];
      2'd1: set_write_data[55:28] = wdata_q[27:0];
      2'd2: set_write_data[83:56] = wdata_q[27:0];
      default: set_write_data[111:84] = wdata_q[27:0];
    endcase
  end

  // read data
  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[0] = adapt_en;
      read_value[7:4] = mu;
    end
    if (is_delay) begin
      read_value[7:0] = delay;
    end
    if (is_capture) begin
      read_value[1:0] = {capture_done, capture_active};
    end
    if (is_status) begin
      read_value[1:0] = {busy, loaded};
      read_value[25:16] = direction;
    end
    if (is_wtable) begin
      read_value[27:0] = table_entry;
    end
    if (is_capture_memory) begin
      if (addr_q[0]) begin
        read_value[27:0] = capture_read_data[59:32];
      end else begin
        read_value = capture_read_data[31:0];
      end
    end
    if (is_set) begin
      read_value[27:0] = set_entry;
    end
  end

  // acknowledge and read data, ungated
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!req_q) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (complete) begin
      reg_ack <= 1'b1;
      if (!write_q) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule

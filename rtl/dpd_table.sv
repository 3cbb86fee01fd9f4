module dpd_table
  import dpd_pkg::*;
#(
  parameter int TAP = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BIN_WIDTH-1:0]   apply_bin,
  output logic [ENTRY_WIDTH-1:0] apply_lo,
  output logic [ENTRY_WIDTH-1:0] apply_hi,

  input  logic [BIN_WIDTH-1:0]   adapt_bin,
  output logic [ENTRY_WIDTH-1:0] adapt_lo,
  output logic [ENTRY_WIDTH-1:0] adapt_hi,
  input  logic [3:0]             ahead_forward,

  input  logic                   update_valid,
  input  logic [BIN_WIDTH-1:0]   update_bin,
  input  logic                   update_hi_en,
  input  logic [ENTRY_WIDTH-1:0] update_delta_lo,
  input  logic [ENTRY_WIDTH-1:0] update_delta_hi,

  input  logic                   load_valid,
  input  logic [PAIR_WIDTH-1:0]  load_pair,
  input  logic [ENTRY_WIDTH-1:0] load_lo,
  input  logic [ENTRY_WIDTH-1:0] load_hi,

  input  logic [BIN_WIDTH-1:0]   host_entry,
  output logic [ENTRY_WIDTH-1:0] host_value
);

  localparam logic [ENTRY_WIDTH-1:0] RESET_VALUE = (TAP == 0) ? ENTRY_UNITY : ENTRY_ZERO;

  logic [ENTRY_WIDTH-1:0]               entries [NUM_BINS];
  logic [ENTRY_WIDTH-1:0]               entries_above [NUM_BINS];
  logic [ENTRY_WIDTH-1:0]               ahead_lo;
  logic [ENTRY_WIDTH-1:0]               ahead_hi;
  logic [ENTRY_WIDTH-1:0]               sum_lo;
  logic [ENTRY_WIDTH-1:0]               sum_hi;
  logic [BIN_WIDTH-1:0]                 update_bin_above;

  // read ports
  for (genvar e = 0; e < NUM_BINS; e++) begin : g_above
    assign entries_above[e] = entries[(e + 1) % NUM_BINS];
  end

  assign apply_lo = entries[apply_bin];
  assign apply_hi = entries_above[apply_bin];
  assign adapt_lo = entries[adapt_bin];
  assign adapt_hi = entries_above[adapt_bin];
  assign host_value = entries[host_entry];

  // accumulate, I and Q wrap apart
  assign sum_lo[13:0] = ahead_lo[13:0] + update_delta_lo[13:0];
  assign sum_lo[27:14] = ahead_lo[27:14] + update_delta_lo[27:14];
  assign sum_hi[13:0] = ahead_hi[13:0] + update_delta_hi[13:0];
  assign sum_hi[27:14] = ahead_hi[27:14] + update_delta_hi[27:14];

  // read ahead with forwarding
  // The selects come from registers set a cycle earlier, so the loop is only
  // the adder and this multiplexer. Keep it that way for the saturating ECO.
  always_ff @(posedge clk) begin
    if (ahead_forward[0]) begin
      ahead_lo <= sum_lo;
    end else if (ahead_forward[1]) begin
      ahead_lo <= sum_hi;
    end else begin
      ahead_lo <= adapt_lo;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_forward[2]) begin
      ahead_hi <= sum_lo;
    end else if (ahead_forward[3]) begin
      ahead_hi <= sum_hi;
    end else begin
      ahead_hi <= adapt_hi;
    end
  end

  // write ports
  assign update_bin_above = update_bin + 1'b1;

  for (genvar e = 0; e < NUM_BINS; e++) begin : g_entry
    logic                   write_a;
    logic                   write_b;
    logic                   write_load;
    logic [ENTRY_WIDTH-1:0] load_value;

    assign write_a = update_valid && (update_bin == BIN_WIDTH'(e));
    assign write_b = update_valid && update_hi_en && (update_bin_above == BIN_WIDTH'(e));
    assign write_load = load_valid && (load_pair == PAIR_WIDTH'(e / 2));
    assign load_value = (e % 2 == 0) ? load_lo : load_hi;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entries[e] <= RESET_VALUE;
      end else if (write_a) begin
        entries[e] <= sum_lo;
      end else if (write_b) begin
        entries[e] <= sum_hi;
      end else if (write_load) begin
        entries[e] <= load_value;
      end
    end
  end

endmodule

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
  logic [ENTRY_WIDTH-1:0]               even [NUM_BINS/2];
  logic [ENTRY_WIDTH-1:0]               odd [NUM_BINS/2];
  logic [BIN_WIDTH-2:0]                 apply_even_index;
  logic [BIN_WIDTH-2:0]                 adapt_even_index;
  logic [ENTRY_WIDTH-1:0]               apply_even;
  logic [ENTRY_WIDTH-1:0]               apply_odd;
  logic [ENTRY_WIDTH-1:0]               adapt_even;
  logic [ENTRY_WIDTH-1:0]               adapt_odd;
  logic [ENTRY_WIDTH-1:0]               ahead_lo;
  logic [ENTRY_WIDTH-1:0]               ahead_hi;
  // the saturating ECO finds the sums by name
  (* keep *) logic [ENTRY_WIDTH-1:0]    sum_lo;
  (* keep *) logic [ENTRY_WIDTH-1:0]    sum_hi;
  logic [BIN_WIDTH-1:0]                 update_bin_above;

  // read ports
  // Entries b and b + 1 are always one even and one odd entry, so each
  // pair port reads the two halves with 8 to 1 multiplexers and swaps them.
  for (genvar j = 0; j < NUM_BINS / 2; j++) begin : g_half
    assign even[j] = entries[2 * j];
    assign odd[j] = entries[2 * j + 1];
  end

  assign apply_even_index = apply_bin[3:1] + apply_bin[0];
  assign apply_even = even[apply_even_index];
  assign apply_odd = odd[apply_bin[3:1]];
  assign apply_lo = apply_bin[0] ? apply_odd : apply_even;
  assign apply_hi = apply_bin[0] ? apply_even : apply_odd;

  assign adapt_even_index = adapt_bin[3:1] + adapt_bin[0];
  assign adapt_even = even[adapt_even_index];
  assign adapt_odd = odd[adapt_bin[3:1]];
  assign adapt_lo = adapt_bin[0] ? adapt_odd : adapt_even;
  assign adapt_hi = adapt_bin[0] ? adapt_even : adapt_odd;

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

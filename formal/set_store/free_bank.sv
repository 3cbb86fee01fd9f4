module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // driven by the miter with a free word
  logic [127:0] word;
  logic [127:0] next_word;
  logic [7:0]   last_row;
  logic         last_read = 1'b0;

  // A read of the row that the previous access read returns the same word,
  // because every write passes through this one port.
  assign next_word = (!we_in && last_read && addr_in == last_row) ? rd_out : word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= next_word;
      last_row <= addr_in;
      last_read <= !we_in;
    end
  end

endmodule

module dpd_capture
  import dpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_q,

  input  logic                       capture_start,
  input  logic [2*SAMPLE_WIDTH-1:0]  capture_history,
  input  logic [2*FB_WIDTH-1:0]      capture_feedback,
  output logic                       active,
  output logic                       done,

  input  logic                       host_read,
  input  logic [8:0]                 host_pair,
  output logic [59:0]                host_read_data
);

  logic [8:0]                     index;
  logic [CAPTURE_WORD_WIDTH-1:0]  pair_word;
  logic                           bank_enable [2];
  logic [CAPTURE_ADDRESS_WIDTH-1:0] row;

  // bits 63:60 of a pair are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CAPTURE_WORD_WIDTH-1:0]  read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // start, count, done
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active <= 1'b0;
      done <= 1'b0;
      index <= '0;
    end else if (capture_start & !active) begin
      active <= 1'b1;
      done <= 1'b0;
      index <= '0;
    end else if (active) begin
      index <= index + 9'd1;
      if (index == 9'(CAPTURE_PAIRS - 1)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // pair i goes to row i[7:0] of memory i[8]
  assign pair_word = {4'd0, capture_feedback, capture_history};
  assign row = active ? index[7:0] : host_pair[7:0];
  assign bank_enable[0] = active ? !index[8] : (host_read & !host_pair[8]);
  assign bank_enable[1] = active ? index[8] : (host_read & host_pair[8]);

  dpd_sram_256x64 u_memory0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (active),
    .address      (row),
    .write_data   (pair_word),
    .read_data    (read_data[0])
  );

  dpd_sram_256x64 u_memory1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (active),
    .address      (row),
    .write_data   (pair_word),
    .read_data    (read_data[1])
  );

  assign host_read_data = host_pair[8] ? read_data[1][59:0] : read_data[0][59:0];

endmodule

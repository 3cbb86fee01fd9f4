module huila_dpd_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  huila_dpd_tb bench ();

  string vcd;
  real from_ns;
  real to_ns;
  real stretch_from_ns;
  int stretch_cycles;
  real load_from_ns;
  real load_to_ns;
  int load_cycles;

  // full load is the longest stretch in which every chain takes a sample in
  // every cycle
  initial begin
    stretch_cycles = 0;
    load_cycles = 0;
    forever begin
      @(posedge bench.dpd_clk);
      if (bench.din_valid === 8'hff) begin
        if (stretch_cycles == 0)
          stretch_from_ns = $realtime;
        stretch_cycles++;
        if (stretch_cycles > load_cycles) begin
          load_cycles = stretch_cycles;
          load_from_ns = stretch_from_ns;
          load_to_ns = $realtime;
        end
      end else begin
        stretch_cycles = 0;
      end
    end
  end

  final begin
    if (load_cycles > 0) begin
      $display("FIGURE load_from_ns %0d", longint'(load_from_ns));
      $display("FIGURE load_to_ns %0d", longint'(load_to_ns));
      $display("FIGURE load_cycles %0d", load_cycles);
    end
  end

  // dump the design over one window and stop there
  initial begin
    if ($value$plusargs("vcd=%s", vcd)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
        $display("FAIL power_window: +vcd needs +from_ns and +to_ns");
        $finish;
      end
      $dumpfile(vcd);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("dumped %.1f to %.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule

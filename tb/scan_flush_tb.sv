// Scan shift flush bench

// Top under test, nizwa_tx unless TOP_MODULE names another
`ifndef TOP_MODULE
`define TOP_MODULE nizwa_tx
`endif

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;

  logic              tx_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             trace_file;
  int                cycles;
  int                trace;

  // Shift mode clocks
  // Both clocks run at 40 ns. The ring clock lags by 10 ns because the two are asynchronous.
  always #20 tx_clk = ~tx_clk;

  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  `TOP_MODULE dut (
    .tx_clk      (tx_clk),
    .tx_rst_n    (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .mac_valid   (1'b0),
    .mac_first   (1'b0),
    .mac_tag     (3'd0),
    .mac_data    (32'd0),
    .mac_ready   (),
    .mac_busy    (),
    .dfe_credit  (8'd0),
    .dfe_valid   (),
    .dfe_sof     (),
    .dfe_eof     (),
    .dfe_tag     (),
    .dfe_i       (),
    .dfe_q       (),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    // Read the run's settings
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan flush bench: +stimulus, +trace and +cycles are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush bench: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan flush bench: cannot write %s", trace_file);
    end
    $display("scan flush bench: shifting %0d cycles", cycles);

    // Sample the outputs, then present the next input bits
    // Both happen 20 ns ahead of the tx_clk edge and 30 ns ahead of the ring_clk edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #40;
      if (cycle % 512 == 511) begin
        $display("scan flush bench: %0d cycles shifted", cycle + 1);
      end
    end

    $fclose(trace);
    $display("scan flush bench: done");
    $finish;
  end

endmodule

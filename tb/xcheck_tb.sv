// Four-state reset check

// Top under test, nizwa_tx unless TOP_MODULE names another
`ifndef TOP_MODULE
`define TOP_MODULE nizwa_tx
`endif

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TX_PERIOD = 8.51;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RING_PHASE = 13.7;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORTS = 10;

  // Configuration written after reset, equal to the reset values
  localparam logic [63:0] CONFIG = {16'd0, 12'd1024, 12'd1024, 12'd0, 12'd1024};

  logic        tx_clk;
  logic        tx_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic        mac_valid;
  logic        mac_first;
  logic [2:0]  mac_tag;
  logic [31:0] mac_data;
  logic [7:0]  mac_ready;
  logic [7:0]  mac_busy;
  logic        dfe_valid;
  logic [2:0]  dfe_tag;
  logic [11:0] dfe_i;
  logic [11:0] dfe_q;
  logic        dfe_sof;
  logic        dfe_eof;
  logic [7:0]  dfe_credit;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  int  tx_reset_cycles;
  int  ring_reset_cycles;
  bit  ring_in_unknown;
  bit  check_data;
  bit  data_checking;
  bit  tx_checking;
  bit  ring_checking;
  int  unknown_samples;
  int  tx_samples;
  int  ring_samples;
  int  data_samples;

  `TOP_MODULE dut (
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_tag     (mac_tag),
    .mac_data    (mac_data),
    .mac_ready   (mac_ready),
    .mac_busy    (mac_busy),
    .dfe_valid   (dfe_valid),
    .dfe_tag     (dfe_tag),
    .dfe_i       (dfe_i),
    .dfe_q       (dfe_q),
    .dfe_sof     (dfe_sof),
    .dfe_eof     (dfe_eof),
    .dfe_credit  (dfe_credit),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    tx_clk = 1'b0;
    forever begin
      #(TX_PERIOD / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Sample the control outputs between edges
  // The last scan output ends the ring_clk chain, so it is sampled with ring_out.
  always @(negedge tx_clk) begin
    if (tx_checking) begin
      tx_samples++;
      if ($isunknown({mac_ready, mac_busy, dfe_valid, dfe_sof, dfe_eof, dfe_tag, scan_out[7:0]})) begin
        report_unknown("tx_clk");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown({ring_out, scan_out[8]})) begin
        report_unknown("ring_clk");
      end
    end
  end

  // With +check_data, sample dfe_i and dfe_q too, from the first rising edge in reset
  always @(posedge tx_clk) begin
    if (check_data && tx_rst_n === 1'b0) begin
      data_checking <= 1'b1;
    end
  end

  always @(negedge tx_clk) begin
    if (data_checking) begin
      data_samples++;
      if ($isunknown({dfe_i, dfe_q})) begin
        unknown_samples++;
        if (unknown_samples <= REPORTS) begin
          $display("xcheck: %0.1f ns samples unknown: dfe_valid %b dfe_i %b dfe_q %b", $realtime, dfe_valid, dfe_i,
                   dfe_q);
        end
      end
    end
  end

  function automatic void report_unknown(input string domain);
    unknown_samples++;
    if (unknown_samples <= REPORTS) begin
      $display("xcheck: %0.1f ns %s side unknown: mac_ready %b mac_busy %b dfe_valid %b dfe_sof %b dfe_eof %b dfe_tag %b ring_out %b scan_out %b",
               $realtime, domain, mac_ready, mac_busy, dfe_valid, dfe_sof, dfe_eof, dfe_tag, ring_out, scan_out);
    end
  endfunction

  // Hold tx_rst_n low from a point after a rising edge
  task automatic tx_reset();
    @(posedge tx_clk);
    #(TX_PERIOD / 4.0);
    tx_rst_n = 1'b0;
    #(tx_reset_cycles * TX_PERIOD);
    tx_rst_n = 1'b1;
    tx_checking = 1'b1;
    $display("xcheck: %0.1f ns tx_rst_n released after %0d cycles", $realtime, tx_reset_cycles);
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b0;
    #(ring_reset_cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    $display("xcheck: %0.1f ns ring_rst_n released after %0d cycles", $realtime, ring_reset_cycles);
  endtask

  // Shift a configuration in, bit 0 first, and update
  task automatic ring_write(input logic [79:0] word);
    for (int b = 0; b < 80; b++) begin
      @(negedge ring_clk);
      ring_in = ring_in_unknown ? 1'bx : word[b];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("tx_reset_cycles=%d", tx_reset_cycles)) begin
      tx_reset_cycles = 4;
    end
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) begin
      ring_reset_cycles = 4;
    end
    ring_in_unknown = $test$plusargs("ring_in_unknown");
    check_data = $test$plusargs("check_data");
    data_checking = 1'b0;
    tx_checking = 1'b0;
    ring_checking = 1'b0;
    unknown_samples = 0;
    tx_samples = 0;
    ring_samples = 0;
    data_samples = 0;

    // Start with both resets high, so every register stays unknown until they act
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_tag = 3'd0;
    mac_data = 32'd0;
    dfe_credit = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;

    // Hold the RTL assertions off until the resets act, because they see unknown state before
    $assertoff(0, dut);
    repeat (3) @(posedge ring_clk);
    $display("xcheck: %0.1f ns asserting both resets, tx_rst_n for %0d and ring_rst_n for %0d cycles",
             $realtime, tx_reset_cycles, ring_reset_cycles);

    // Apply both resets together
    fork
      if (tx_reset_cycles > 0) begin
        tx_reset();
      end else begin
        tx_checking = 1'b1;
      end
      if (ring_reset_cycles > 0) begin
        ring_reset();
      end else begin
        ring_checking = 1'b1;
      end
    join

    $asserton(0, dut);

    // Configure the ring, which starts the first transfer
    repeat (6) @(posedge ring_clk);
    ring_write({16'd0, CONFIG});
    $display("xcheck: %0.1f ns ring written and updated", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge tx_clk);
    $display("xcheck: %0.1f ns %0d idle cycles done, %0d tx_clk and %0d ring_clk samples taken",
             $realtime, IDLE_CYCLES, tx_samples, ring_samples);
    if (check_data) begin
      $display("xcheck: %0d samples of dfe_i and dfe_q taken", data_samples);
    end

    // The first transfer raises ready on every channel, which shows that the check ran on a live block
    if (mac_ready !== 8'hff) begin
      $display("xcheck: mac_ready is %b after the first transfer, not all ones", mac_ready);
      unknown_samples++;
    end
    if (unknown_samples != 0 || tx_samples == 0 || ring_samples == 0 || (check_data && data_samples == 0)) begin
      $error("xcheck: FAIL, %0d faults", unknown_samples);
    end else begin
      $display("xcheck: PASS, no control output%s unknown after reset", check_data ? " or sample" : "");
    end
    $finish;
  end

  // End a run that hangs
  initial begin
    #(200us);
    $error("xcheck: FAIL, the run did not finish");
    $finish;
  end

endmodule

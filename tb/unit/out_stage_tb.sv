// Output stage unit testbench

module out_stage_tb;

  localparam int CHANNELS = 8;
  localparam int DELAY = 3;
  localparam int STREAM = 131072;

  logic        tx_clk = 1'b0;
  logic [6:0]  rst_n = '0;
  logic [11:0] cfg_depth = 12'd0;
  logic        cfg_load = 1'b0;
  logic        cfg_configured = 1'b0;
  logic [7:0]  dfe_credit = '0;
  logic        root_force = 1'b1;
  logic        root_en;
  logic        clk_root;
  logic        clk_back;

  logic [5:0]  stall_q;
  logic [7:0]  credit_pulse;
  logic        dfe_valid;
  logic [2:0]  dfe_tag;
  logic [11:0] dfe_i;
  logic [11:0] dfe_q;
  logic        dfe_sof;
  logic        dfe_eof;
  logic        eof_sent_valid;
  logic [2:0]  eof_sent_chan;
  logic        busy;

  // Source stream: valid, sof, eof, chan, i, q
  logic [30:0] stream [STREAM];
  int          stream_length = 0;
  int          stream_ptr = 0;
  logic [30:0] line [DELAY];
  logic        source_busy = 1'b0;

  // Expected samples per channel
  logic [25:0] expected [CHANNELS][$];
  int          occupancy [CHANNELS];
  int          returned [CHANNELS];
  int          forwarded [CHANNELS];
  int          eof_expected [CHANNELS];
  int          eof_reported [CHANNELS];
  int          depth;
  int          consume;
  int          errors;
  int          sent;
  int          stall_cycles;
  int          gaps;
  int          seed;
  logic        last_valid;
  logic        check_delay = 1'b0;
  logic [12:0] history [2];

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += expected[c].size();
    end
    return total;
  endfunction

  always #4 tx_clk = ~tx_clk;

  // Watchdog
  initial begin
    repeat (3000000) @(posedge tx_clk);
    $fatal(1, "out_stage_tb: watchdog, the stream did not drain");
  end

  // Root gate with the unit's own busy alone, and the back end's gate
  assign root_en = root_force | busy | source_busy | (stream_ptr < stream_length);

  clock_gate u_root (
    .clk     (tx_clk),
    .en      (root_en),
    .test_en (1'b0),
    .gclk    (clk_root)
  );

  clock_gate u_back (
    .clk     (clk_root),
    .en      (~stall_q[0]),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  // Back end: a delay line that holds while stalled
  always_ff @(posedge clk_back) begin
    if (stream_ptr < stream_length) begin
      line[0] <= stream[stream_ptr];
      stream_ptr <= stream_ptr + 1;
    end else begin
      line[0] <= '0;
    end
    for (int k = 1; k < DELAY; k++) begin
      line[k] <= line[k - 1];
    end
  end

  // Registered busy of the back end, high while a sample is inside after the edge
  always_ff @(posedge clk_back) begin
    source_busy <= stream_ptr < stream_length;
    for (int k = 0; k < DELAY - 1; k++) begin
      if (line[k][30]) begin
        source_busy <= 1'b1;
      end
    end
  end

  out_stage #(
    .RESETS (7),
    .STALLS (6)
  ) dut (
    .clk            (clk_root),
    .clk_ao         (tx_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_depth      (cfg_depth),
    .cfg_load       (cfg_load),
    .cfg_configured (cfg_configured),
    .in_valid       (line[DELAY-1][30]),
    .in_i           (line[DELAY-1][23:12]),
    .in_q           (line[DELAY-1][11:0]),
    .in_chan        (line[DELAY-1][26:24]),
    .in_sof         (line[DELAY-1][29]),
    .in_eof         (line[DELAY-1][28]),
    .stall_q        (stall_q),
    .dfe_credit     (dfe_credit),
    .credit_pulse   (credit_pulse),
    .dfe_valid      (dfe_valid),
    .dfe_tag        (dfe_tag),
    .dfe_i          (dfe_i),
    .dfe_q          (dfe_q),
    .dfe_sof        (dfe_sof),
    .dfe_eof        (dfe_eof),
    .eof_sent_valid (eof_sent_valid),
    .eof_sent_chan  (eof_sent_chan),
    .busy           (busy)
  );

  // Count the pulses that the scheduler takes on the root clock
  always @(posedge clk_root) begin
    for (int c = 0; c < CHANNELS; c++) begin
      forwarded[c] += credit_pulse[c];
    end
  end

  // Feed slots to the back end, idle in the gaps so that the root gate can close
  task automatic feed(input int slots, input int longest, input int widest_gap);
    int length;
    int chan;
    int serial;
    int gap;
    serial = 0;
    for (int s = 0; s < slots; s++) begin
      gap = $urandom_range(widest_gap);
      while (stream_length - stream_ptr > (gap == 0 ? 1 : 0)) begin
        @(negedge tx_clk);
      end
      repeat (gap) @(negedge tx_clk);
      length = $urandom_range(longest, 1);
      chan = $urandom_range(CHANNELS - 1);
      for (int n = 0; n < length && stream_length < STREAM; n++) begin
        serial++;
        stream[stream_length] = {1'b1, n == 0 && $urandom_range(3) == 0, n == length - 1 && $urandom_range(1) == 0,
                                 1'b0, 3'(chan), 12'(serial), 12'($urandom)};
        expected[chan].push_back({stream[stream_length][29:28], stream[stream_length][23:0]});
        eof_expected[chan] += stream[stream_length][28];
        stream_length++;
      end
    end
  endtask

  // Reset, stray pulses, then the configuration transfer
  task automatic start(input int new_depth);
    @(negedge tx_clk);
    rst_n = '0;
    cfg_configured = 1'b0;
    repeat (4) @(negedge tx_clk);
    if ($isunknown({dfe_valid, dfe_tag, dfe_sof, dfe_eof, credit_pulse, stall_q, eof_sent_valid, eof_sent_chan, busy})) begin
      $error("control output unknown in reset");
      errors++;
    end
    rst_n = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      occupancy[c] = 0;
      returned[c] = 0;
      forwarded[c] = 0;
      eof_expected[c] = 0;
      eof_reported[c] = 0;
      expected[c].delete();
    end
    repeat (20) begin
      @(negedge tx_clk);
      dfe_credit = 8'($urandom);
    end
    @(negedge tx_clk);
    dfe_credit = '0;
    cfg_depth = 12'(new_depth);
    depth = new_depth;
    cfg_load = 1'b1;
    cfg_configured = 1'b1;
    @(negedge tx_clk);
    cfg_load = 1'b0;
    repeat (3) @(negedge tx_clk);
  endtask

  // DFE model: check each sample, drain at random, return credits
  always @(negedge tx_clk) begin
    logic [25:0] want;
    if (rst_n[0] && cfg_configured) begin
      if (dfe_valid) begin
        sent++;
        occupancy[dfe_tag]++;
        if (occupancy[dfe_tag] > depth) begin
          $error("channel %0d: sample sent without credit", dfe_tag);
          errors++;
        end
        if (expected[dfe_tag].size() == 0) begin
          $error("channel %0d: unexpected sample", dfe_tag);
          errors++;
        end else begin
          want = expected[dfe_tag].pop_front();
          if ({dfe_sof, dfe_eof, dfe_i, dfe_q} !== want) begin
            $error("channel %0d: sample %h, expected %h", dfe_tag, {dfe_sof, dfe_eof, dfe_i, dfe_q}, want);
            errors++;
          end
        end
      end else if (last_valid && outstanding() != 0) begin
        gaps++;
      end
      last_valid = dfe_valid;

      // Two cycles from the last pass to the port when nothing stalls
      if (check_delay && (dfe_valid !== history[1][12] || (dfe_valid && dfe_i !== history[1][11:0]))) begin
        $error("output is not the input of two cycles before");
        errors++;
      end
      history[1] = history[0];
      history[0] = {line[DELAY-1][30], line[DELAY-1][23:12]};
      if (eof_sent_valid) begin
        eof_reported[eof_sent_chan]++;
      end
      stall_cycles += stall_q[0];
      for (int c = 0; c < CHANNELS; c++) begin
        dfe_credit[c] = 1'b0;
        if (occupancy[c] > 0 && $urandom_range(99) < consume) begin
          occupancy[c]--;
          returned[c]++;
          dfe_credit[c] = 1'b1;
        end
      end
      if ($urandom_range(99) < 5) begin
        root_force = ~root_force;
      end
    end
  end

  // Run a stream to the end and check what came out
  task automatic finish(input string name);
    int timeout;
    timeout = 0;
    while ((stream_ptr < stream_length || busy || source_busy || dfe_credit != 0) && timeout < 400000) begin
      @(negedge tx_clk);
      timeout++;
    end
    consume = 100;
    repeat (4 * depth + 100) @(negedge tx_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() != 0) begin
        $error("%s: channel %0d lost %0d samples", name, c, expected[c].size());
        errors++;
      end
      if (forwarded[c] != returned[c]) begin
        $error("%s: channel %0d: %0d credits returned, %0d passed on", name, c, returned[c], forwarded[c]);
        errors++;
      end
      if (eof_reported[c] != eof_expected[c]) begin
        $error("%s: channel %0d: %0d frame ends reported, %0d sent", name, c, eof_reported[c], eof_expected[c]);
        errors++;
      end
      if (dut.credit[c] != 12'(depth)) begin
        $error("%s: channel %0d: credit %0d after draining, expected %0d", name, c, dut.credit[c], depth);
        errors++;
      end
    end
    if (busy !== 1'b0 || stall_q !== '0) begin
      $error("%s: busy or stall left high", name);
      errors++;
    end
    $display("out_stage_tb: %s done, %0d samples sent, %0d stalled cycles, %0d errors", name, sent, stall_cycles,
             errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    last_valid = 1'b0;

    // Shallow DFE, slow drain: stalls all the time
    for (int round = 0; round < 3; round++) begin
      sent = 0;
      stall_cycles = 0;
      consume = 5 + 20 * round;
      start(1 + $urandom_range(12));
      $display("out_stage_tb: round %0d, depth %0d, drain %0d%%", round, depth, consume);
      feed(150, 80, 12);
      finish($sformatf("round %0d", round));
    end

    // Single samples far apart, credits coming back slowly
    sent = 0;
    stall_cycles = 0;
    consume = 3;
    start(2000);
    $display("out_stage_tb: sparse samples, drain %0d%%", consume);
    feed(300, 2, 40);
    finish("sparse samples");

    // Deep DFE, full drain: no stall and no gap
    sent = 0;
    stall_cycles = 0;
    gaps = 0;
    consume = 100;
    start(1024);
    root_force = 1'b1;
    history[0] = '0;
    history[1] = '0;
    check_delay = 1'b1;
    $display("out_stage_tb: deep DFE");
    feed(60, 640, 0);
    finish("deep DFE");
    if (stall_cycles != 0 || gaps != 0) begin
      $error("deep DFE: %0d stalled cycles, %0d gaps", stall_cycles, gaps);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "out_stage_tb: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

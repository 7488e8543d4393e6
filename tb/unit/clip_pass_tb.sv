// Clip pass unit testbench

module clip_pass_tb;

  localparam int LATENCY = 14;
  localparam int MAX_ENTRIES = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall_q = 1'b0;
  logic        root_force = 1'b1;
  logic        root_clk;
  logic        will_tick;
  logic [11:0] level = 12'd0;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [2:0]  in_chan = '0;
  logic        in_block = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eof = 1'b0;
  logic        in_hold = 1'b0;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  out_chan;
  logic        out_block;
  logic        out_sof;
  logic        out_eof;
  logic        busy;

  logic [63:0] stimulus [MAX_ENTRIES];
  logic [31:0] expected [MAX_ENTRIES];

  int entries;
  int next_entry;
  int first_entry;
  int ticks;
  int checked;
  int errors;
  int stalls;
  int reset_at;
  int draining;
  int last_valid;
  int seed;
  string cases;

  always #4 clk = ~clk;

  // Watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "clip_pass_tb: watchdog");
  end

  // Root gate, open while the pass is busy or a sample waits
  clock_gate u_root (
    .clk     (clk),
    .en      (root_force | busy | in_valid),
    .test_en (1'b0),
    .gclk    (root_clk)
  );

  clip_pass #(
    .RESETS (1)
  ) dut (
    .clk               (root_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .stall_q           (stall_q),
    .cfg_clip_level    (level),
    .cfg_clip_level_sq (24'(level) * 24'(level)),
    .in_valid          (in_valid),
    .in_i              (in_i),
    .in_q              (in_q),
    .in_chan           (in_chan),
    .in_block          (in_block),
    .in_sof            (in_sof),
    .in_eof            (in_eof),
    .in_hold           (in_hold),
    .out_valid         (out_valid),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_chan          (out_chan),
    .out_block         (out_block),
    .out_sof           (out_sof),
    .out_eof           (out_eof),
    .busy              (busy)
  );

  // Present one stimulus entry
  task automatic present(input int index);
    logic [63:0] word;
    word = stimulus[index];
    in_hold = word[43];
    level = word[42:31];
    in_valid = word[30];
    in_sof = word[29];
    in_eof = word[28];
    in_block = word[27];
    in_chan = word[26:24];
    in_i = word[23:12];
    in_q = word[11:0];
  endtask

  // Compare the pass output with the entry that entered LATENCY ticks ago
  task automatic check_output();
    int index;
    logic [63:0] source;
    logic [31:0] want;
    index = first_entry + ticks - LATENCY;
    if (ticks < LATENCY) begin
      if (out_valid !== 1'b0) begin
        $error("output valid %0d ticks after reset", ticks);
        errors++;
      end
      return;
    end
    source = stimulus[index];
    want = expected[index];
    if (out_valid !== want[24]) begin
      $error("entry %0d: valid %b, expected %b", index, out_valid, want[24]);
      errors++;
    end else if (want[24]) begin
      checked++;
      if (out_i !== want[23:12] || out_q !== want[11:0]) begin
        $error("entry %0d: sample (%0d, %0d), expected (%0d, %0d)", index, $signed(out_i), $signed(out_q),
               $signed(want[23:12]), $signed(want[11:0]));
        errors++;
      end
      if (out_chan !== source[26:24] || out_block !== source[27] || out_sof !== source[29] || out_eof !== source[28]) begin
        $error("entry %0d: tags wrong", index);
        errors++;
      end
    end
  endtask

  // Find the first entry of the next level after a given one
  function automatic int next_segment(input int index);
    int k;
    k = index;
    while (k < entries && stimulus[k][42:31] == stimulus[index][42:31]) begin
      k++;
    end
    while (k < entries && !stimulus[k][30]) begin
      k++;
    end
    return k;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=FOLDER given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases, "/clip_pass_in.hex"}, stimulus);
    $readmemh({cases, "/clip_pass_out.hex"}, expected);
    entries = 0;
    while (entries < MAX_ENTRIES && stimulus[entries][63] !== 1'b1) begin
      if ($isunknown(stimulus[entries])) begin
        $fatal(1, "stimulus file %s/clip_pass_in.hex is missing or short", cases);
      end
      entries++;
    end
    if (entries == 0) begin
      $fatal(1, "no stimulus read");
    end
    last_valid = 0;
    for (int k = 0; k < entries; k++) begin
      if (expected[k][24]) begin
        last_valid = k;
      end
    end
    $display("clip_pass_tb: %0d cycles of stimulus from %s", entries, cases);

    // Reset once in the middle of a segment
    reset_at = entries / 2;
    errors = 0;
    checked = 0;
    stalls = 0;
    draining = 0;
    first_entry = 0;
    next_entry = 0;
    ticks = 0;
    present(0);
    repeat (3) @(negedge clk);
    if ($isunknown({out_valid, busy})) begin
      $error("control output unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    will_tick = root_force && !stall_q;

    // Run until the output of every entry has been checked, or the pass is empty after the last
    while (first_entry + ticks - LATENCY < entries) begin
      @(negedge clk);
      // A sample at the output needs one more edge to be taken, so busy must hold the root gate open
      if (out_valid && !busy) begin
        $error("output valid while busy is low");
        errors++;
      end
      if (will_tick) begin
        ticks++;
        next_entry++;
        check_output();
        if (next_entry % 1000 == 0) begin
          $display("clip_pass_tb: %0d of %0d cycles, %0d samples checked, %0d stalls", next_entry, entries, checked,
                   stalls);
        end
      end

      // Reset with samples inside, then go on at the next level
      if (next_entry == reset_at) begin
        $display("clip_pass_tb: reset with samples inside at entry %0d", next_entry);
        rst_n = 1'b0;
        in_valid = 1'b0;
        stall_q = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        next_entry = next_segment(next_entry);
        first_entry = next_entry;
        ticks = 0;
      end

      // Random stalls in bursts, the root gate open or left to busy
      if ($urandom_range(99) < 8) begin
        stall_q = ~stall_q;
      end else if (stall_q && $urandom_range(99) < 30) begin
        stall_q = 1'b0;
      end
      if ($urandom_range(99) < 5) begin
        root_force = ~root_force;
      end
      stalls += stall_q;
      if (next_entry < entries) begin
        present(next_entry);
      end else begin
        in_valid = 1'b0;
        root_force = 1'b0;
        draining++;
        if (!busy) begin
          break;
        end
        if (draining > 10 * LATENCY) begin
          $fatal(1, "clip_pass_tb: the pass stopped with samples inside");
        end
      end

      // An idle pass with its clock stopped skips empty entries, which no tap can reach
      while (!busy && !in_valid && !(root_force && !stall_q) && next_entry < entries) begin
        next_entry++;
        first_entry++;
        if (next_entry < entries) begin
          present(next_entry);
        end
      end
      will_tick = (root_force || busy || in_valid) && !stall_q;
    end

    if (draining == 0 || first_entry + ticks - LATENCY <= last_valid) begin
      $error("the stimulus did not run to its end");
      errors++;
    end
    if (checked < 1000) begin
      $error("only %0d samples checked", checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "clip_pass_tb: %0d errors", errors);
    end
    $display("clip_pass_tb: %0d samples bit-exact, %0d stalled cycles", checked, stalls);
    $display("UNIT PASS");
    $finish;
  end

endmodule

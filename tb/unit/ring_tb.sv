// Configuration ring unit testbench

module ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES = 2;
  localparam int RING_RESETS = 9;
  localparam int TX_RESETS = 3 + 3 * PASSES;
  localparam realtime TX_PERIOD = 8.51;
  localparam realtime RING_PERIOD = 40.0;
  localparam int RING_FIRST_EDGE = 5;
  localparam int TX_FIRST_EDGE = 6;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int STATUS_CYCLES = 4;
  localparam int LAND_RING_CYCLES = 3;
  localparam int LAND_TX_CYCLES = 4;
  localparam int FREE_CYCLES = 8;
  localparam int SETTLE_CYCLES = 24;
  localparam int RANDOM_STEPS = 40;
  localparam logic [47:0] RESET_TUPLE = {12'd1024, 12'd1024, 12'd0, 12'd1024};

  typedef struct {
    int unsigned edge_index;
    realtime     at;
    logic [48:0] value;
    bit          known;
  } update_t;

  typedef struct {
    realtime     at;
    logic [47:0] tuple;
    bit          changed;
    bit          first;
    bit          load;
    bit          clear;
  } landing_t;

  // Ports of the ring and the reset trees
  logic              tx_clk;
  logic              ring_clk;
  logic              tx_rst_port_n;
  logic              ring_rst_port_n;
  logic              test_mode;
  logic              scan_en;
  logic              ring_in;
  logic              ring_shift;
  logic              ring_update;
  logic              ring_out;
  logic [RING_RESETS-1:0] ring_rst_n;
  logic [TX_RESETS-1:0]   tx_rst_n;
  logic [11:0]       cfg_depth_sched;
  logic [11:0]       cfg_depth_out;
  logic [11:0]       cfg_margin;
  logic [11:0]       cfg_clip_level [PASSES];
  logic [23:0]       cfg_clip_level_sq [PASSES];
  logic              cfg_configured;
  logic              cfg_load;
  logic [7:0]        cfg_load_sched;
  logic              cfg_status_clear;
  logic              busy;
  logic [7:0]        status_underrun;
  logic [7:0]        status_bad_header;

  reset_tree #(
    .LEVELS (2),
    .LEAVES (RING_RESETS)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_port_n (ring_rst_port_n),
    .test_mode  (test_mode),
    .test_en    (1'b0),
    .rst_n      (ring_rst_n)
  );

  reset_tree #(
    .LEVELS (3),
    .LEAVES (TX_RESETS),
    .GATED  (1)
  ) u_tx_reset (
    .clk        (tx_clk),
    .rst_port_n (tx_rst_port_n),
    .test_mode  (test_mode),
    .test_en    (1'b0),
    .rst_n      (tx_rst_n)
  );

  ring #(
    .PASSES      (PASSES),
    .RING_RESETS (RING_RESETS),
    .TX_RESETS   (TX_RESETS)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .clk_ao            (tx_clk),
    .rst_n             (tx_rst_n),
    .scan_en           (scan_en),
    .cfg_depth_sched   (cfg_depth_sched),
    .cfg_depth_out     (cfg_depth_out),
    .cfg_margin        (cfg_margin),
    .cfg_clip_level    (cfg_clip_level),
    .cfg_clip_level_sq (cfg_clip_level_sq),
    .cfg_configured    (cfg_configured),
    .cfg_load          (cfg_load),
    .cfg_load_sched    (cfg_load_sched),
    .cfg_status_clear  (cfg_status_clear),
    .busy              (busy),
    .status_underrun   (status_underrun),
    .status_bad_header (status_bad_header)
  );

  // Error count and figures for the summary
  int      errors;
  int      ring_out_checks;
  int      tx_samples;
  int      landings_checked;
  int      firsts_checked;
  realtime worst_landing;
  realtime worst_first;
  realtime ring_phase;
  int      phase_ps;

  function automatic void fail(input string text);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
    if (errors >= 20) begin
      $fatal(1, "UNIT FAIL: ring_tb stopped after %0d errors", errors);
    end
  endfunction

  // Wait a time given in picoseconds, in steps of constant length
  task automatic pause(input int unsigned ps);
    repeat (ps / 1000) #1;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  // Clocks, ring_clk at a random phase and with a little random stretch per cycle
  initial begin
    tx_clk = 1'b0;
    forever begin
      #(TX_PERIOD / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    phase_ps = $urandom_range(1000, 40000);
    ring_phase = phase_ps / 1000.0;
    pause(phase_ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
      pause($urandom_range(0, 400));
    end
  end

  // Reference shift register with a mask of its known bits, and every update taken
  logic [79:0] model_sr;
  logic [79:0] model_known;
  logic [48:0] held_value;
  bit          ring_started;
  int unsigned ring_edges;
  int unsigned ring_release_edge;
  realtime     ring_release_time;
  realtime     ring_edge_times [$];
  update_t     updates [$];
  bit          legal [bit [47:0]];
  logic [15:0] status_value;
  realtime     status_time;

  function automatic int unsigned ring_latency();
    return test_mode ? 1 : RING_FIRST_EDGE;
  endfunction

  function automatic int unsigned tx_latency();
    return test_mode ? 1 : TX_FIRST_EDGE;
  endfunction

  // Status is known in a capture only once it has been stable for four cycles, also after a ring reset
  function automatic bit status_known(input int unsigned since_release);
    return $realtime - status_time >= STATUS_CYCLES * RING_PERIOD
           && since_release >= ring_latency() - 1 + STATUS_CYCLES;
  endfunction

  always @(posedge ring_clk) begin
    int unsigned since;
    ring_edges++;
    ring_edge_times.push_back($realtime);
    since = ring_edges - ring_release_edge;
    if (!ring_started) begin
      model_known = '0;
    end else if (ring_rst_port_n !== 1'b1) begin
      model_sr = '0;
      model_known = '1;
    end else if (since >= ring_latency()) begin
      if (ring_shift) begin
        model_sr = {ring_in, model_sr[79:1]};
        model_known = {1'b1, model_known[79:1]};
      end else if (ring_update) begin
        model_sr[79:64] = status_value;
        model_known[79:64] = {16{status_known(since)}};
        updates.push_back('{ring_edges, $realtime, model_sr[48:0], &model_known[48:0]});
        held_value = model_sr[48:0];
        if (&model_known[47:0]) begin
          legal[model_sr[47:0]] = 1'b1;
        end
      end
    end
  end

  always @(negedge ring_rst_port_n) begin
    ring_started = 1'b1;
    model_sr = '0;
    model_known = '1;
    held_value = {1'b0, RESET_TUPLE};
  end

  always @(posedge ring_rst_port_n) begin
    ring_release_edge = ring_edges;
    ring_release_time = $realtime;
  end

  // Compare ring_out with the reference on every falling edge
  always @(negedge ring_clk) begin
    if (ring_started && model_known[0]) begin
      ring_out_checks++;
      if (ring_out !== model_sr[0]) begin
        fail($sformatf("ring_out is %b, expected %b", ring_out, model_sr[0]));
      end
    end
  end

  // Watch the tx_clk side and log every landing and pulse
  landing_t    tx_log [$];
  logic [47:0] prev_tuple;
  logic        prev_configured;
  logic        prev_clear;
  bit          tx_started;
  int unsigned tx_edges_since_release;
  realtime     tx_edge_time;
  realtime     tx_release_time;

  function automatic logic [47:0] tx_tuple();
    return {cfg_clip_level[1], cfg_clip_level[0], cfg_margin, cfg_depth_sched};
  endfunction

  always @(posedge tx_clk) begin
    tx_edges_since_release++;
    tx_edge_time = $realtime;
  end

  always @(negedge tx_rst_port_n) begin
    tx_started = 1'b1;
  end

  always @(posedge tx_rst_port_n) begin
    tx_edges_since_release = 0;
    tx_release_time = $realtime;
  end

  always @(negedge tx_clk) begin
    logic [47:0] tuple;
    logic [11:0] level;
    logic [11:0] old_level;
    logic [23:0] square;
    bit          in_reset;
    tuple = tx_tuple();
    if (tx_started) begin
      tx_samples++;
      in_reset = tx_rst_port_n !== 1'b1 || tx_edges_since_release < tx_latency();
      if ($isunknown({tuple, cfg_depth_out, cfg_clip_level_sq[0], cfg_clip_level_sq[1], cfg_configured,
                      cfg_load, cfg_load_sched, cfg_status_clear, busy})) begin
        fail("unknown value on a tx_clk output");
      end else if (cfg_load_sched !== {8{cfg_load}}) begin
        fail("a copy of cfg_load differs from cfg_load");
      end else if (in_reset) begin
        if (tuple !== RESET_TUPLE || cfg_depth_out !== RESET_TUPLE[11:0] || cfg_configured || cfg_load
            || cfg_status_clear || cfg_clip_level_sq[0] !== 24'd1048576 || cfg_clip_level_sq[1] !== 24'd1048576) begin
          fail("tx_clk side is not at its reset values during or just after tx_rst_n");
        end
        prev_tuple = RESET_TUPLE;
        prev_configured = 1'b0;
        prev_clear = 1'b0;
      end else begin
        if (cfg_depth_sched !== cfg_depth_out) begin
          fail("the two copies of DFE_DEPTH differ");
        end
        if (!legal.exists(tuple)) begin
          fail($sformatf("configuration %h was never updated (mixed or lost fields)", tuple));
        end
        if (tuple !== prev_tuple && !cfg_configured) begin
          fail("configuration changed while cfg_configured is low");
        end
        if (prev_configured && !cfg_configured) begin
          fail("cfg_configured fell without tx_rst_n");
        end
        if (cfg_load !== (cfg_configured && !prev_configured)) begin
          fail("cfg_load is not exactly the first cycle of cfg_configured");
        end
        if (cfg_status_clear && prev_clear) begin
          fail("cfg_status_clear is longer than one cycle");
        end
        if ((cfg_load || cfg_status_clear) && !busy) begin
          fail("busy is low while a pulse goes out");
        end

        // Square follows its level by at most one cycle
        for (int p = 0; p < PASSES; p++) begin
          level = tuple[24 + 12 * p +: 12];
          old_level = prev_tuple[24 + 12 * p +: 12];
          square = cfg_clip_level_sq[p];
          if (level !== old_level) begin
            if (square !== 24'(old_level) * 24'(old_level) && square !== 24'(level) * 24'(level)) begin
              fail($sformatf("clip level %0d square %0d belongs to no level", p, square));
            end
          end else if (square !== 24'(level) * 24'(level)) begin
            fail($sformatf("clip level %0d square %0d, level %0d", p, square, level));
          end
        end

        if (tuple !== prev_tuple || (cfg_configured && !prev_configured) || cfg_load || cfg_status_clear) begin
          tx_log.push_back('{tx_edge_time, tuple, tuple !== prev_tuple, cfg_configured && !prev_configured,
                             cfg_load, cfg_status_clear});
        end
        prev_tuple = tuple;
        prev_configured = cfg_configured;
        prev_clear = cfg_status_clear;
      end
    end
  end

  // Ring edge times and bounds
  function automatic realtime ring_edge_time(input int unsigned index);
    if (index == 0 || index > ring_edge_times.size()) begin
      fail($sformatf("ring edge %0d has not happened yet, a bound cannot be checked", index));
      return 0.0;
    end
    return ring_edge_times[index - 1];
  endfunction

  function automatic int unsigned ring_edge_after(input realtime at);
    for (int i = ring_edge_times.size() - 1; i >= 0; i--) begin
      if (ring_edge_times[i] <= at) begin
        return i + 2;
      end
    end
    return 1;
  endfunction

  function automatic realtime land_limit(input int unsigned edge_index);
    return ring_edge_time(edge_index + LAND_RING_CYCLES) + LAND_TX_CYCLES * TX_PERIOD;
  endfunction

  // The ring starts the first transfer once its synchronizers show the tx_clk side running. Allow two
  // synchronizer edges, a metastable one and the register edge, and then the bound of an update.
  function automatic realtime first_limit(input realtime release_at, input int unsigned ring_ready_edge);
    int unsigned start;
    start = ring_edge_after(release_at + tx_latency() * TX_PERIOD) + 3;
    if (ring_ready_edge + 3 > start) begin
      start = ring_ready_edge + 3;
    end
    return land_limit(start - 1);
  endfunction

  // Ring controls, changed on falling edges
  task automatic ring_step(input bit shift, input bit update, input bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_rest(input int cycles);
    repeat (cycles) begin
      ring_step(1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic shift_bits(input logic [79:0] bits, input int count);
    for (int b = 0; b < count; b++) begin
      ring_step(1'b1, 1'b0, bits[b]);
    end
  endtask

  task automatic update_now(output int index);
    int earlier;
    earlier = updates.size();
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    index = updates.size() - 1;
    if (updates.size() != earlier + 1 || updates[index].edge_index != ring_edges) begin
      fail("the ring did not take an update");
    end
  endtask

  function automatic logic [79:0] random_word();
    return {$urandom(), $urandom(), 16'($urandom())};
  endfunction

  task automatic write_word(input logic [79:0] word, output int index);
    shift_bits(word, 80);
    update_now(index);
  endtask

  // Shift single bits until the configuration part differs from the one on the tx_clk side
  task automatic shift_until_new(input logic [47:0] current);
    int count;
    count = 0;
    do begin
      ring_step(1'b1, 1'b0, 1'($urandom()));
      count++;
      @(posedge ring_clk);
      #1;
    end while ((model_sr[47:0] === current || !(&model_known[48:0])) && count < 8);
    if (model_sr[47:0] === current || !(&model_known[48:0])) begin
      fail("the next value cannot be made to differ, so its landing cannot be seen");
    end
  endtask

  // Status inputs, changed just after a tx_clk edge as registers would
  task automatic set_status(input logic [15:0] value);
    @(posedge tx_clk);
    #1;
    {status_bad_header, status_underrun} = value;
    status_value = value;
    status_time = $realtime;
  endtask

  // A point in a tx_clk cycle at least 0.3 ns from either edge, in picoseconds
  function automatic int unsigned tx_offset();
    int unsigned offset;
    offset = $urandom_range(300, 7610);
    return (offset < 3955) ? offset : offset + 600;
  endfunction

  // Move off the tx_clk edges by more than 0.3 ns, so that the monitor never samples in the same step
  task automatic clear_of_tx_edges();
    realtime phase;
    phase = $realtime - tx_edge_time;
    if (phase < 0.3 || phase > TX_PERIOD - 0.3
        || (phase > TX_PERIOD / 2.0 - 0.3 && phase < TX_PERIOD / 2.0 + 0.3)) begin
      #0.6;
    end
  endtask

  // Resets of a given length, placed at a random point of a cycle
  task automatic tx_reset_pulse(input int cycles, output realtime asserted, output realtime released);
    @(posedge tx_clk);
    pause(tx_offset());
    tx_rst_port_n = 1'b0;
    asserted = $realtime;
    repeat (cycles) #(TX_PERIOD);
    tx_rst_port_n = 1'b1;
    released = $realtime;
  endtask

  // Release ring_rst_n in the high phase, no less than the given cycles after its assertion, so that the
  // first edge after the release can be driven
  task automatic ring_reset_release(input int cycles, input int unsigned offset, output realtime released);
    int unsigned late;
    late = $urandom_range(500, 19500);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    if (late < offset) begin
      @(posedge ring_clk);
    end
    pause(late);
    ring_rst_port_n = 1'b1;
    released = $realtime;
  endtask

  task automatic ring_reset_pulse(input int cycles, output realtime asserted, output realtime released);
    int unsigned offset;
    offset = $urandom_range(500, 39500);
    @(posedge ring_clk);
    pause(offset);
    ring_rst_port_n = 1'b0;
    asserted = $realtime;
    ring_reset_release(cycles, offset, released);
  endtask

  // Shift and update on the edges after a ring reset that must be ignored, up to the first acting edge
  task automatic ignored_edges();
    int unsigned next;
    forever begin
      @(negedge ring_clk);
      next = ring_edges + 1 - ring_release_edge;
      if (next >= ring_latency()) begin
        break;
      end
      ring_shift = next <= 2;
      ring_update = next > 2;
      ring_in = 1'b1;
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  // Update on the first acting edge after a ring reset
  task automatic first_ring_access(output int index);
    int earlier;
    earlier = updates.size();
    ignored_edges();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    index = updates.size() - 1;
    if (updates.size() != earlier + 1 || updates[index].edge_index != ring_release_edge + ring_latency()) begin
      fail("the ring did not take an update on its first acting edge");
    end
  endtask

  // Check that update `index` landed once, in time, with its pulses
  task automatic expect_landing(input int index, input realtime from, input bit may_be_hidden);
    int      landed;
    int      clears;
    realtime limit;
    update_t upd;
    upd = updates[index];
    limit = land_limit(upd.edge_index);
    landed = 0;
    clears = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].at > from) begin
        if (tx_log[i].changed || tx_log[i].first) begin
          landed++;
          landings_checked++;
          if (tx_log[i].tuple !== upd.value[47:0]) begin
            fail($sformatf("landed %h, expected %h", tx_log[i].tuple, upd.value[47:0]));
          end
          if (tx_log[i].at > limit) begin
            fail($sformatf("update at %0.3f landed at %0.3f, after the bound %0.3f", upd.at, tx_log[i].at, limit));
          end
          if (tx_log[i].load) begin
            fail("cfg_load on a transfer that is not the first");
          end
          if (tx_log[i].at - upd.at > worst_landing) begin
            worst_landing = tx_log[i].at - upd.at;
          end
        end
        if (tx_log[i].clear) begin
          clears++;
        end
      end
    end
    if (landed != 1 && !(landed == 0 && may_be_hidden)) begin
      fail($sformatf("update at %0.3f gave %0d landings", upd.at, landed));
    end
    if (!upd.known || clears != int'(upd.value[48])) begin
      fail($sformatf("update at %0.3f with STATUS_CLEAR %b gave %0d clear pulses", upd.at, upd.value[48], clears));
    end
  endtask

  // Check the one transfer that follows a tx_clk reset
  task automatic expect_first(input realtime release_at, input logic [48:0] value, input realtime limit);
    int firsts;
    int others;
    int clears;
    firsts = 0;
    others = 0;
    clears = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].at > release_at) begin
        if (tx_log[i].first) begin
          firsts++;
          firsts_checked++;
          if (tx_log[i].tuple !== value[47:0]) begin
            fail($sformatf("first transfer carried %h, expected %h", tx_log[i].tuple, value[47:0]));
          end
          if (!tx_log[i].load) begin
            fail("first transfer without cfg_load");
          end
          if (tx_log[i].at > limit) begin
            fail($sformatf("first transfer at %0.3f, after the bound %0.3f", tx_log[i].at, limit));
          end
          if (tx_log[i].at - release_at > worst_first) begin
            worst_first = tx_log[i].at - release_at;
          end
        end else if (tx_log[i].changed) begin
          others++;
        end
        if (tx_log[i].clear) begin
          clears++;
        end
      end
    end
    if (firsts != 1) begin
      fail($sformatf("%0d first transfers after the tx_clk reset", firsts));
    end
    if (others != 0) begin
      fail($sformatf("%0d further landings after the first transfer", others));
    end
    if (clears != int'(value[48])) begin
      fail($sformatf("%0d clear pulses after the tx_clk reset, expected %0d", clears, value[48]));
    end
  endtask

  // Count landings in a window
  function automatic int landings_between(input realtime from, input realtime to, input logic [47:0] only);
    int count;
    count = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].at > from && tx_log[i].at <= to && (tx_log[i].changed || tx_log[i].first || tx_log[i].load)) begin
        count++;
        if (tx_log[i].tuple !== only) begin
          fail($sformatf("landing of %h, only %h may land here", tx_log[i].tuple, only));
        end
        if (tx_log[i].load || tx_log[i].first) begin
          fail("unexpected first transfer");
        end
      end
    end
    return count;
  endfunction

  function automatic int clears_between(input realtime from, input realtime to);
    int count;
    count = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].at > from && tx_log[i].at <= to && tx_log[i].clear) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_idle();
    if (busy !== 1'b0) begin
      fail("busy stays high after the transfer");
    end
    if (cfg_configured !== 1'b1) begin
      fail("cfg_configured is low after settling");
    end
  endtask

  // Write a fresh configuration that differs from the tx_clk side, and check it
  task automatic write_and_check();
    logic [79:0] word;
    int          index;
    realtime     from;
    do begin
      word = random_word();
    end while (word[47:0] === tx_tuple());
    from = $realtime;
    write_word(word, index);
    ring_rest(SETTLE_CYCLES);
    expect_landing(index, from, 1'b0);
    expect_idle();
  endtask

  // Power-up from any state, both resets at their minimum length
  task automatic power_up();
    realtime tx_asserted;
    realtime tx_released;
    realtime ring_asserted;
    realtime ring_released;
    $display("ring_tb: power-up with both resets of %0d cycles", MIN_RESET_CYCLES);
    repeat (3) @(posedge ring_clk);
    fork
      tx_reset_pulse(MIN_RESET_CYCLES, tx_asserted, tx_released);
      ring_reset_pulse(MIN_RESET_CYCLES, ring_asserted, ring_released);
    join
    ignored_edges();
    ring_rest(SETTLE_CYCLES);
    expect_first(tx_released, {1'b0, RESET_TUPLE}, first_limit(tx_released, ring_release_edge + ring_latency()));
    expect_idle();
  endtask

  // Writes and reads with random values
  task automatic basic_writes();
    logic [79:0] word;
    int          index;
    realtime     from;
    $display("ring_tb: writes, reads and STATUS_CLEAR");
    for (int n = 0; n < 6; n++) begin
      do begin
        word = random_word();
      end while (word[47:0] === tx_tuple());
      word[48] = n[0];
      from = $realtime;
      write_word(word, index);
      ring_rest(SETTLE_CYCLES);
      expect_landing(index, from, 1'b0);
      expect_idle();

      // Read back with the same configuration shifted in again
      from = $realtime;
      update_now(index);
      shift_bits(word, 80);
      ring_rest(SETTLE_CYCLES);
      if (landings_between(from, $realtime, word[47:0]) != 0) begin
        fail("a read changed the configuration");
      end
      if (clears_between(from, $realtime) != int'(word[48])) begin
        fail("a read with STATUS_CLEAR set did not clear the status once");
      end
    end
  endtask

  // Status bits captured by an update four cycles after they are set
  task automatic status_capture();
    logic [79:0] word;
    logic [79:0] seen;
    logic [15:0] status;
    int          index;
    $display("ring_tb: status capture");
    word = random_word();
    word[48] = 1'b0;
    write_word(word, index);
    ring_rest(SETTLE_CYCLES);
    for (int n = 0; n < 8; n++) begin
      status = 16'($urandom());
      set_status(status);
      @(negedge ring_clk);
      while ($realtime + RING_PERIOD / 2.0 < status_time + STATUS_CYCLES * RING_PERIOD) begin
        @(negedge ring_clk);
      end
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
      index = updates.size() - 1;
      if (updates[index].at - status_time < STATUS_CYCLES * RING_PERIOD) begin
        fail("capture came too early to be checked");
      end
      for (int b = 0; b < 80; b++) begin
        ring_step(1'b1, 1'b0, word[b]);
        seen[b] = ring_out;
      end
      ring_rest(2);
      if (seen[79:64] !== status || seen[63:0] !== word[63:0]) begin
        fail($sformatf("read %h, expected status %h and configuration %h", seen, status, word[63:0]));
      end
    end
    ring_rest(SETTLE_CYCLES);
  endtask

  // Shift and update in one cycle, where the shift wins
  task automatic shift_beats_update();
    logic [79:0] word;
    int          index;
    int          earlier;
    realtime     from;
    realtime     asserted;
    realtime     released;
    $display("ring_tb: update together with a shift");

    // Hold STATUS_CLEAR set, so that a transfer of the same values would still show
    do begin
      word = random_word();
    end while (word[47:0] === tx_tuple());
    word[48] = 1'b1;
    from = $realtime;
    write_word(word, index);
    ring_rest(SETTLE_CYCLES);
    expect_landing(index, from, 1'b0);

    for (int n = 0; n < 4; n++) begin
      shift_until_new(tx_tuple());
      earlier = updates.size();
      from = $realtime;
      ring_step(1'b1, 1'b1, 1'($urandom()));
      ring_rest(SETTLE_CYCLES);
      if (updates.size() != earlier) begin
        fail("reference took an update during a shift");
      end
      if (landings_between(from, $realtime, 48'd0) != 0 || clears_between(from, $realtime) != 0) begin
        fail("an update given with a shift started a transfer");
      end
    end

    // The held configuration is still that of the last update taken
    tx_reset_pulse(MIN_RESET_CYCLES, asserted, released);
    ring_rest(SETTLE_CYCLES);
    expect_first(released, held_value, first_limit(released, 0));
    expect_idle();
  endtask

  // Give a run of controls, one edge each: U update, S shift of a random bit, I idle
  task automatic ring_run(input string steps, output int first, output int last);
    int earlier;
    earlier = updates.size();
    for (int i = 0; i < steps.len(); i++) begin
      ring_step(steps[i] == "S", steps[i] == "U", 1'($urandom()));
    end
    ring_step(1'b0, 1'b0, 1'b0);
    first = earlier;
    last = updates.size() - 1;
  endtask

  // Updates during a transfer, where the last one wins
  task automatic updates_in_transfer();
    int      first;
    int      last;
    int      landed;
    string   steps;
    realtime from;
    realtime limit;
    $display("ring_tb: updates during a transfer");

    // Two updates 2 to 8 cycles apart, with shifts between them
    for (int gap = 2; gap <= FREE_CYCLES; gap++) begin
      shift_until_new(tx_tuple());
      steps = "U";
      repeat (gap - 1) begin
        steps = {steps, "S"};
      end
      steps = {steps, "U"};
      from = $realtime;
      ring_run(steps, first, last);
      if (last != first + 1 || updates[last].edge_index - updates[first].edge_index != gap) begin
        fail("two updates were not taken as driven");
      end
      if (updates[last].value[47:0] === updates[first].value[47:0]) begin
        fail("two updates carry the same value, so their landings cannot be told apart");
      end
      ring_rest(SETTLE_CYCLES);
      limit = land_limit(updates[first].edge_index + FREE_CYCLES);
      landed = 0;
      foreach (tx_log[i]) begin
        if (tx_log[i].at > from && tx_log[i].changed) begin
          landed++;
          if (landed == 1 && tx_log[i].tuple !== updates[first].value[47:0]) begin
            fail("first of two updates did not land first");
          end
          if (landed == 1 && tx_log[i].at > land_limit(updates[first].edge_index)) begin
            fail("first of two updates landed late");
          end
          if (landed == 2 && tx_log[i].tuple !== updates[last].value[47:0]) begin
            fail("second of two updates did not land second");
          end
          if (landed == 2 && tx_log[i].at > limit) begin
            fail($sformatf("second update %0d cycles later landed at %0.3f, after %0.3f", gap, tx_log[i].at, limit));
          end
        end
      end
      if (landed != 2) begin
        fail($sformatf("two updates %0d cycles apart gave %0d landings", gap, landed));
      end
      if (clears_between(from, $realtime) != int'(updates[first].value[48]) + int'(updates[last].value[48])) begin
        fail("clear pulses of two updates");
      end
      expect_idle();
    end

    // Three updates two cycles apart. A four-phase handshake through two-stage synchronizers is busy for
    // at least five cycles, so the middle update is never sent.
    for (int n = 0; n < 6; n++) begin
      shift_until_new(tx_tuple());
      from = $realtime;
      ring_run("USUSU", first, last);
      if (last != first + 2) begin
        fail("three updates were not taken as driven");
      end
      if (updates[first + 1].value[47:0] === updates[first].value[47:0]
          || updates[first + 1].value[47:0] === updates[last].value[47:0]
          || updates[first].value[47:0] === updates[last].value[47:0]) begin
        fail("three updates do not carry three values");
      end
      ring_rest(SETTLE_CYCLES);
      landed = 0;
      foreach (tx_log[i]) begin
        if (tx_log[i].at > from && tx_log[i].changed) begin
          landed++;
          if (tx_log[i].tuple === updates[first + 1].value[47:0]) begin
            fail("an update overtaken during a transfer was sent");
          end
        end
      end
      if (tx_tuple() !== updates[last].value[47:0]) begin
        fail("the last of several updates did not win");
      end
      if (landed != 2) begin
        fail($sformatf("three close updates gave %0d landings, expected 2", landed));
      end
      if (clears_between(from, $realtime) != int'(updates[first].value[48]) + int'(updates[last].value[48])) begin
        fail("clear pulses of three close updates");
      end
      expect_idle();
    end
  endtask

  // Reset the tx_clk side alone and expect the held configuration back with one cfg_load
  task automatic tx_reset_alone();
    realtime asserted;
    realtime released;
    $display("ring_tb: tx_rst_n alone");
    for (int n = 0; n < 6; n++) begin
      tx_reset_pulse((n < 3) ? MIN_RESET_CYCLES : $urandom_range(5, 60), asserted, released);
      ring_rest(SETTLE_CYCLES);
      expect_first(released, held_value, first_limit(released, 0));
      expect_idle();
      write_and_check();
    end
  endtask

  // Writes while tx_rst_n is low reach the first transfer
  task automatic tx_reset_with_writes();
    realtime     asserted;
    realtime     released;
    logic [79:0] word;
    int          index;
    int          early;
    int          delay;
    $display("ring_tb: writes while tx_rst_n is low");
    for (int n = 0; n < 6; n++) begin
      early = -1;

      // Odd rounds start with an update ahead of the reset
      if (n[0]) begin
        shift_until_new(tx_tuple());
        update_now(early);
        delay = $urandom_range(0, 40);
        repeat (delay) @(posedge tx_clk);
      end
      @(posedge tx_clk);
      pause(tx_offset());
      tx_rst_port_n = 1'b0;
      asserted = $realtime;
      repeat (1 + n / 2) begin
        do begin
          word = random_word();
        end while (word[47:0] === held_value[47:0]);
        write_word(word, index);
        ring_rest($urandom_range(0, 12));
      end
      @(posedge tx_clk);
      pause(tx_offset());
      tx_rst_port_n = 1'b1;
      released = $realtime;
      ring_rest(SETTLE_CYCLES);
      if (early >= 0 && landings_between(updates[early].at, asserted, updates[early].value[47:0]) > 1) begin
        fail("the update ahead of the reset landed twice");
      end
      expect_first(released, updates[index].value, first_limit(released, 0));
      expect_idle();
    end
  endtask

  // Reset the ring alone, which leaves the tx_clk side as it was
  task automatic ring_reset_alone();
    realtime     asserted;
    realtime     released;
    realtime     tx_asserted;
    realtime     tx_released;
    logic [47:0] kept;
    int          index;
    $display("ring_tb: ring_rst_n alone");
    for (int n = 0; n < 3; n++) begin
      kept = tx_tuple();
      ring_reset_pulse((n == 0) ? MIN_RESET_CYCLES : $urandom_range(5, 12), asserted, released);
      ring_rest(SETTLE_CYCLES);
      if (landings_between(asserted, $realtime, kept) != 0 || clears_between(asserted, $realtime) != 0) begin
        fail("ring_rst_n alone started a transfer");
      end
      if (tx_tuple() !== kept || cfg_configured !== 1'b1) begin
        fail("ring_rst_n alone changed the tx_clk side");
      end

      // A tx_clk reset now brings the reset values back
      tx_reset_pulse(MIN_RESET_CYCLES, tx_asserted, tx_released);
      ring_rest(SETTLE_CYCLES);
      expect_first(tx_released, {1'b0, RESET_TUPLE}, first_limit(tx_released, 0));
      write_and_check();
    end
  endtask

  // tx_rst_n of minimum length in each tx_clk cycle of a transfer
  task automatic sweep_tx_reset();
    realtime asserted;
    realtime released;
    realtime from;
    int      index;
    $display("ring_tb: tx_rst_n in each cycle of a transfer");
    for (int k = 0; k <= 44; k++) begin
      shift_until_new(tx_tuple());
      from = $realtime;
      fork
        update_now(index);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (k) @(posedge tx_clk);
          pause(tx_offset());
          tx_rst_port_n = 1'b0;
          asserted = $realtime;
          repeat (MIN_RESET_CYCLES) #(TX_PERIOD);
          tx_rst_port_n = 1'b1;
          released = $realtime;
        end
      join
      ring_rest(SETTLE_CYCLES);
      if (landings_between(from, asserted, updates[index].value[47:0]) > 1) begin
        fail("update landed twice ahead of the reset");
      end
      expect_first(released, updates[index].value, first_limit(released, 0));
      expect_idle();
    end
  endtask

  // ring_rst_n of minimum length in each ring_clk cycle of a transfer, then an update at the fifth edge
  task automatic sweep_ring_reset();
    int unsigned offset;
    realtime     asserted;
    realtime     released;
    realtime     from;
    logic [47:0] earlier;
    int          index;
    int          access;
    $display("ring_tb: ring_rst_n in each cycle of a transfer");
    for (int k = 0; k <= 10; k++) begin
      earlier = tx_tuple();
      shift_until_new(earlier);
      from = $realtime;
      fork
        update_now(index);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          offset = $urandom_range(500, 39500);
          pause(offset);
          ring_rst_port_n = 1'b0;
          asserted = $realtime;
          ring_reset_release(MIN_RESET_CYCLES, offset, released);
        end
      join
      earlier = tx_tuple();
      first_ring_access(access);
      ring_rest(SETTLE_CYCLES);
      if (landings_between(from, updates[access].at, updates[index].value[47:0]) > 1) begin
        fail("transfer cut by ring_rst_n landed twice");
      end
      if (landings_between(asserted + 3 * TX_PERIOD, updates[access].at, updates[index].value[47:0]) != 0) begin
        fail("a transfer landed after ring_rst_n without an update");
      end
      expect_landing(access, updates[access].at, updates[access].value[47:0] === earlier);
      write_and_check();
    end
  endtask

  // Both resets of minimum length in each ring_clk cycle of a transfer
  task automatic sweep_both_resets();
    int unsigned offset;
    realtime ring_asserted;
    realtime ring_released;
    realtime tx_asserted;
    realtime tx_released;
    realtime from;
    int      index;
    int      tx_cycles;
    $display("ring_tb: both resets in each cycle of a transfer");
    for (int k = 0; k <= 10; k++) begin
      tx_cycles = k[0] ? 60 : MIN_RESET_CYCLES;
      shift_until_new(tx_tuple());
      from = $realtime;
      fork
        update_now(index);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          offset = $urandom_range(500, 39500);
          pause(offset);
          clear_of_tx_edges();
          ring_rst_port_n = 1'b0;
          tx_rst_port_n = 1'b0;
          ring_asserted = $realtime;
          tx_asserted = $realtime;
          fork
            begin
              repeat (tx_cycles) #(TX_PERIOD);
              tx_rst_port_n = 1'b1;
              tx_released = $realtime;
            end
            begin
              ring_reset_release(MIN_RESET_CYCLES, offset, ring_released);
            end
          join
        end
      join
      ring_rest(SETTLE_CYCLES);
      if (landings_between(from, tx_asserted, updates[index].value[47:0]) > 1) begin
        fail("update landed twice ahead of the resets");
      end
      expect_first(tx_released, {1'b0, RESET_TUPLE}, first_limit(tx_released, ring_release_edge + ring_latency()));
      expect_idle();
      write_and_check();
    end
  endtask

  // With test_mode the ports reset directly and the logic acts from the first edge
  task automatic test_mode_resets();
    realtime     asserted;
    realtime     released;
    logic [47:0] kept;
    int          access;
    $display("ring_tb: resets with test_mode");
    ring_rest(2);
    test_mode = 1'b1;
    ring_reset_pulse(MIN_RESET_CYCLES, asserted, released);
    kept = tx_tuple();
    first_ring_access(access);
    ring_rest(SETTLE_CYCLES);
    expect_landing(access, updates[access].at, updates[access].value[47:0] === kept);
    tx_reset_pulse(MIN_RESET_CYCLES, asserted, released);
    ring_rest(SETTLE_CYCLES);
    expect_first(released, held_value, first_limit(released, 0));
    write_and_check();
    test_mode = 1'b0;
    ring_rest(2);
  endtask

  // Random operations at random times
  task automatic random_traffic();
    realtime     asserted;
    realtime     released;
    realtime     from;
    logic [79:0] word;
    logic [47:0] kept;
    int          index;
    int          choice;
    $display("ring_tb: %0d random steps", RANDOM_STEPS);
    for (int n = 0; n < RANDOM_STEPS; n++) begin
      choice = $urandom_range(0, 7);
      ring_rest($urandom_range(0, 6));
      case (choice)
        0, 1: begin
          write_and_check();
        end
        2: begin
          shift_until_new(tx_tuple());
          repeat ($urandom_range(0, 20)) begin
            ring_step(1'b1, 1'b0, 1'($urandom()));
          end
          if (model_sr[47:0] !== tx_tuple() && &model_known[48:0]) begin
            from = $realtime;
            update_now(index);
            ring_rest(SETTLE_CYCLES);
            expect_landing(index, from, 1'b0);
          end
        end
        3: begin
          set_status(16'($urandom()));
          ring_rest(STATUS_CYCLES + 1);
        end
        4: begin
          tx_reset_pulse($urandom_range(MIN_RESET_CYCLES, 20), asserted, released);
          ring_rest(SETTLE_CYCLES);
          expect_first(released, held_value, first_limit(released, 0));
        end
        5: begin
          kept = tx_tuple();
          ring_reset_pulse($urandom_range(MIN_RESET_CYCLES, 8), asserted, released);
          ring_rest(SETTLE_CYCLES);
          if (tx_tuple() !== kept || landings_between(asserted, $realtime, kept) != 0) begin
            fail("ring_rst_n alone changed the tx_clk side");
          end
          write_and_check();
        end
        6: begin
          if (&model_known[48:0]) begin
            kept = tx_tuple();
            from = $realtime;
            update_now(index);
            shift_bits(model_sr, 80);
            ring_rest(SETTLE_CYCLES);
            expect_landing(index, from, updates[index].value[47:0] === kept);
          end
        end
        default: begin
          ring_rest($urandom_range(1, 30));
        end
      endcase
      if (errors != 0) begin
        break;
      end
    end
    ring_rest(SETTLE_CYCLES);
    expect_idle();
  endtask

  // Main sequence
  initial begin
    tx_rst_port_n = 1'b1;
    ring_rst_port_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    status_underrun = '0;
    status_bad_header = '0;
    status_value = '0;
    status_time = 0.0;
    errors = 0;
    legal[RESET_TUPLE] = 1'b1;
    #1;
    $display("ring_tb: ring_clk first edge at %0.3f ns", ring_phase);

    power_up();
    basic_writes();
    status_capture();
    shift_beats_update();
    updates_in_transfer();
    tx_reset_alone();
    tx_reset_with_writes();
    ring_reset_alone();
    sweep_tx_reset();
    sweep_ring_reset();
    sweep_both_resets();
    test_mode_resets();
    random_traffic();

    $display("ring_tb: %0d ring_out checks, %0d tx samples, %0d landings and %0d first transfers checked",
             ring_out_checks, tx_samples, landings_checked, firsts_checked);
    $display("ring_tb: slowest landing %0.3f ns after its update, slowest first transfer %0.3f ns after tx_rst_n",
             worst_landing, worst_first);
    if (ring_out_checks < 1000 || landings_checked < 50 || firsts_checked < 50) begin
      fail("too few checks ran");
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: ring_tb with %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

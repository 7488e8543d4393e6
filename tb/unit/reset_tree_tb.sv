// Reset tree unit testbench

module reset_tree_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime TX_PERIOD = 8.51;
  localparam int RING_LEAVES = 9;
  localparam int TX_LEAVES = 7;
  localparam int WIDE_LEAVES = 50;
  localparam int RING_FIRST_EDGE = 5;
  localparam int TX_FIRST_EDGE = 6;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int ROUNDS = 150;

  logic                   ring_clk;
  logic                   tx_clk;
  logic                   ring_port_n;
  logic                   tx_port_n;
  logic                   test_mode;
  logic [RING_LEAVES-1:0] ring_rst_n;
  logic [TX_LEAVES-1:0]   tx_rst_n;
  logic [WIDE_LEAVES-1:0] wide_rst_n;
  bit                     ring_running;
  bit                     tx_running;

  // Trees as the top level builds them, and a wide one with three branches
  reset_tree #(
    .LEVELS (2),
    .LEAVES (RING_LEAVES)
  ) u_ring_tree (
    .clk        (ring_clk),
    .rst_port_n (ring_port_n),
    .test_mode  (test_mode),
    .test_en    (1'b0),
    .rst_n      (ring_rst_n)
  );

  reset_tree #(
    .LEVELS (3),
    .LEAVES (TX_LEAVES),
    .GATED  (1)
  ) u_tx_tree (
    .clk        (tx_clk),
    .rst_port_n (tx_port_n),
    .test_mode  (test_mode),
    .test_en    (1'b0),
    .rst_n      (tx_rst_n)
  );

  reset_tree #(
    .LEVELS (3),
    .LEAVES (WIDE_LEAVES),
    .GATED  (1)
  ) u_wide_tree (
    .clk        (tx_clk),
    .rst_port_n (tx_port_n),
    .test_mode  (test_mode),
    .test_en    (1'b0),
    .rst_n      (wide_rst_n)
  );

  int errors;
  int edge_checks;
  int assert_checks;
  int releases_seen;

  function automatic void fail(input string text);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
    if (errors >= 20) begin
      $fatal(1, "UNIT FAIL: reset_tree_tb stopped after %0d errors", errors);
    end
  endfunction

  // Wait a time given in picoseconds, in steps of constant length
  task automatic pause(input int unsigned ps);
    repeat (ps / 1000) #1;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  // Clocks that can be stopped, ring_clk at a random phase
  realtime tx_tick;
  realtime ring_tick;

  initial begin
    tx_clk = 1'b0;
    forever begin
      #(TX_PERIOD / 2.0);
      tx_tick = $realtime;
      if (tx_running) begin
        tx_clk = ~tx_clk;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    pause($urandom_range(1000, 40000));
    forever begin
      #(RING_PERIOD / 2.0);
      ring_tick = $realtime;
      if (ring_running) begin
        ring_clk = ~ring_clk;
      end
    end
  end

  // Edges since each release, zero while the port is low
  bit          ring_started;
  bit          tx_started;
  int unsigned ring_count;
  int unsigned tx_count;

  always @(negedge ring_port_n) begin
    ring_started = 1'b1;
    ring_count = 0;
  end

  always @(negedge tx_port_n) begin
    tx_started = 1'b1;
    tx_count = 0;
  end

  // A leaf lets its registers act at an edge only if it is high just before that edge
  function automatic void check_edge(input string name, input logic [63:0] leaves, input int width,
                                     input logic port_n, input int unsigned count, input int first);
    logic expected;
    expected = test_mode ? port_n : (port_n && count >= first);
    for (int l = 0; l < width; l++) begin
      if (leaves[l] !== expected) begin
        fail($sformatf("%s leaf %0d is %b at edge %0d after the release, expected %b", name, l, leaves[l], count,
                       expected));
        break;
      end
    end
    edge_checks++;
  endfunction

  always @(posedge ring_clk) begin
    ring_count = ring_port_n ? ring_count + 1 : 0;
    if (ring_started) begin
      check_edge("ring", 64'(ring_rst_n), RING_LEAVES, ring_port_n, ring_count, RING_FIRST_EDGE);
    end
  end

  always @(posedge tx_clk) begin
    tx_count = tx_port_n ? tx_count + 1 : 0;
    if (tx_started) begin
      check_edge("tx", 64'(tx_rst_n), TX_LEAVES, tx_port_n, tx_count, TX_FIRST_EDGE);
      check_edge("wide", 64'(wide_rst_n), WIDE_LEAVES, tx_port_n, tx_count, TX_FIRST_EDGE);
    end
  end

  // Assertion reaches every leaf at once, with or without a clock
  always @(negedge ring_port_n) begin
    #0.001;
    assert_checks++;
    if (ring_rst_n !== '0) begin
      fail("ring leaves did not follow the asserted port at once");
    end
  end

  always @(negedge tx_port_n) begin
    #0.001;
    assert_checks++;
    if (tx_rst_n !== '0 || wide_rst_n !== '0) begin
      fail("tx leaves did not follow the asserted port at once");
    end
  end

  // With test_mode a release also reaches the leaves at once
  always @(posedge ring_port_n) begin
    #0.001;
    if (test_mode && ring_rst_n !== '1) begin
      fail("ring leaves did not follow the port in test_mode");
    end
  end

  always @(posedge tx_port_n) begin
    #0.001;
    if (test_mode && (tx_rst_n !== '1 || wide_rst_n !== '1)) begin
      fail("tx leaves did not follow the port in test_mode");
    end
  end

  // No leaf may fall while its port stays high, also when test_mode changes
  always @(ring_rst_n) begin
    if (ring_started && ring_port_n === 1'b1 && ring_rst_n !== '1 && ring_count >= RING_FIRST_EDGE) begin
      fail("a ring leaf fell while the port is high");
    end
  end

  always @(tx_rst_n or wide_rst_n) begin
    if (tx_started && tx_port_n === 1'b1 && (tx_rst_n !== '1 || wide_rst_n !== '1) && tx_count >= TX_FIRST_EDGE) begin
      fail("a tx leaf fell while the port is high");
    end
  end

  // Wait a random time that ends at least 0.3 ns away from any possible clock edge
  task automatic wait_off_edges(input int low_ps, input int high_ps);
    pause($urandom_range(low_ps, high_ps));
    while ($realtime - tx_tick < 0.3 || $realtime - tx_tick > TX_PERIOD / 2.0 - 0.3
           || $realtime - ring_tick < 0.3 || $realtime - ring_tick > RING_PERIOD / 2.0 - 0.3) begin
      #0.1;
    end
  endtask

  // Pulse a port low for a number of cycles, from a random point of a cycle away from the edges
  task automatic ring_pulse(input int cycles);
    @(posedge ring_clk);
    pause($urandom_range(300, 39700));
    ring_port_n = 1'b0;
    repeat (cycles) #(RING_PERIOD);
    ring_port_n = 1'b1;
    releases_seen++;
  endtask

  task automatic tx_pulse(input int cycles);
    @(posedge tx_clk);
    pause($urandom_range(300, 8200));
    tx_port_n = 1'b0;
    repeat (cycles) #(TX_PERIOD);
    tx_port_n = 1'b1;
    releases_seen++;
  endtask

  // Wait until both trees have released
  task automatic settle();
    while (ring_count < RING_FIRST_EDGE + 2 || tx_count < TX_FIRST_EDGE + 2) begin
      @(posedge ring_clk);
    end
  endtask

  // Main sequence
  initial begin
    ring_running = 1'b1;
    tx_running = 1'b1;
    ring_port_n = 1'b1;
    tx_port_n = 1'b1;
    test_mode = 1'b0;
    errors = 0;
    repeat (3) @(posedge ring_clk);

    // Power-up from any state, both ports at their minimum length
    $display("reset_tree_tb: power-up");
    fork
      ring_pulse(MIN_RESET_CYCLES);
      tx_pulse(MIN_RESET_CYCLES);
    join
    settle();

    // Random lengths and phases, each tree alone and both overlapping
    $display("reset_tree_tb: %0d random resets", ROUNDS);
    for (int n = 0; n < ROUNDS; n++) begin
      case ($urandom_range(0, 2))
        0: begin
          ring_pulse(MIN_RESET_CYCLES + $urandom_range(0, 3) * (n % 2));
        end
        1: begin
          tx_pulse(MIN_RESET_CYCLES + $urandom_range(0, 6) * (n % 2));
        end
        default: begin
          fork
            ring_pulse(MIN_RESET_CYCLES);
            begin
              pause($urandom_range(0, 200000));
              tx_pulse(MIN_RESET_CYCLES);
            end
          join
        end
      endcase
      if ($urandom_range(0, 3) == 0) begin
        settle();
      end else begin
        repeat ($urandom_range(0, 6)) @(posedge tx_clk);
      end
    end
    settle();

    // Assertion with the clocks stopped, then release once they run again
    $display("reset_tree_tb: assertion with stopped clocks");
    for (int n = 0; n < 4; n++) begin
      @(negedge tx_clk);
      tx_running = 1'b0;
      @(negedge ring_clk);
      ring_running = 1'b0;
      pause($urandom_range(1000, 30000));
      ring_port_n = 1'b0;
      pause($urandom_range(1000, 30000));
      tx_port_n = 1'b0;
      pause($urandom_range(1000, 30000));
      ring_running = 1'b1;
      tx_running = 1'b1;
      fork
        begin
          repeat (MIN_RESET_CYCLES) @(posedge ring_clk);
          pause($urandom_range(300, 19700));
          ring_port_n = 1'b1;
        end
        begin
          repeat (MIN_RESET_CYCLES) @(posedge tx_clk);
          pause($urandom_range(300, 4000));
          tx_port_n = 1'b1;
        end
      join
      settle();
    end

    // Bypass with test_mode, also with the clocks stopped
    $display("reset_tree_tb: test_mode bypass");
    test_mode = 1'b1;
    for (int n = 0; n < 20; n++) begin
      if (n % 4 == 0) begin
        ring_running = !ring_running;
        tx_running = !tx_running;
      end
      wait_off_edges(1000, 60000);
      ring_port_n = 1'b0;
      wait_off_edges(1000, 60000);
      tx_port_n = 1'b0;
      wait_off_edges(1000, 60000);
      ring_port_n = 1'b1;
      wait_off_edges(1000, 60000);
      tx_port_n = 1'b1;
    end
    ring_running = 1'b1;
    tx_running = 1'b1;
    settle();
    test_mode = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_pulse(MIN_RESET_CYCLES);
    tx_pulse(MIN_RESET_CYCLES);
    settle();

    $display("reset_tree_tb: %0d releases, %0d edge checks, %0d assertion checks", releases_seen, edge_checks,
             assert_checks);
    if (releases_seen < ROUNDS || edge_checks < 1000 || assert_checks < ROUNDS) begin
      fail("too few checks ran");
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: reset_tree_tb with %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

// State memory arbiter bench

module state_arb_tb;

  localparam int REQUESTS = 3000;
  localparam int TIMEOUT_CYCLES = 100000;

  logic clk = 1'b0;
  logic clk_back;
  logic [0:0] rst_n;
  logic scan_en = 1'b0;
  logic stall_q = 1'b0;
  logic busy;

  logic        fe_st_req = 1'b0;
  logic        fe_st_we;
  logic [5:0]  fe_st_addr;
  logic [63:0] fe_st_wdata;
  logic        fe_st_gnt;
  logic        fe_st_rvalid;
  logic [63:0] fe_st_rdata;

  logic        be_st_req = 1'b0;
  logic        be_st_we;
  logic [5:0]  be_st_addr;
  logic [63:0] be_st_wdata;
  logic        be_st_gnt;
  logic        be_st_rvalid;
  logic [63:0] be_st_rdata;

  logic        mem_clk;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout_q;

  int errors = 0;
  int cycle = 0;
  int stall_left = 0;
  int stall_percent = 10;
  logic running = 1'b0;

  always #4.255 clk = ~clk;

  // Design under test
  state_arb u_state_arb (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (busy),
    .fe_st_req    (fe_st_req),
    .fe_st_we     (fe_st_we),
    .fe_st_addr   (fe_st_addr),
    .fe_st_wdata  (fe_st_wdata),
    .fe_st_gnt    (fe_st_gnt),
    .fe_st_rvalid (fe_st_rvalid),
    .fe_st_rdata  (fe_st_rdata),
    .be_st_req    (be_st_req),
    .be_st_we     (be_st_we),
    .be_st_addr   (be_st_addr),
    .be_st_wdata  (be_st_wdata),
    .be_st_gnt    (be_st_gnt),
    .be_st_rvalid (be_st_rvalid),
    .be_st_rdata  (be_st_rdata),
    .mem_clk      (mem_clk),
    .mem_men      (mem_men),
    .mem_wen      (mem_wen),
    .mem_ren      (mem_ren),
    .mem_addr     (mem_addr),
    .mem_din      (mem_din),
    .mem_bm       (mem_bm),
    .mem_dout_q   (mem_dout_q)
  );

  sram_1p_64x64 u_state (
    .clk    (mem_clk),
    .men    (mem_men),
    .wen    (mem_wen),
    .ren    (mem_ren),
    .addr   (mem_addr),
    .din    (mem_din),
    .bm     (mem_bm),
    .dout_q (mem_dout_q)
  );

  // The back end's clock stops with the stall
  clock_gate u_back_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  // Reset
  initial begin
    void'($value$plusargs("stall_percent=%d", stall_percent));
    rst_n = '0;
    repeat (4) @(posedge clk);
    rst_n = '1;
    @(negedge clk);
    if ($isunknown({mem_men, mem_wen, mem_ren, fe_st_gnt, fe_st_rvalid, be_st_gnt, be_st_rvalid, busy})) begin
      $error("state_arb_tb: a control output is unknown after reset");
      errors++;
    end
    running = 1'b1;
  end

  // Stalls in bursts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!running) begin
      stall_q <= 1'b0;
    end else if (stall_left > 0) begin
      stall_q <= 1'b1;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_q <= 1'b1;
      stall_left <= $urandom_range(6);
    end else begin
      stall_q <= 1'b0;
    end
  end

  // Shadows of the words each side has written
  logic [63:0] fe_shadow [0:63];
  logic [63:0] fe_known = '0;
  logic [63:0] be_shadow [0:63];
  logic [63:0] be_known = '0;

  // Front end: one request at a time on words 8c, random writes and reads
  logic        fe_wait = 1'b0;
  int          fe_grant_cycle;
  int          fe_request_cycle;
  int          fe_longest_wait = 0;
  logic [5:0]  fe_read_addr;
  int          fe_done = 0;

  always @(posedge clk) begin
    if (running) begin
      if (fe_st_req && fe_st_gnt) begin
        fe_st_req <= 1'b0;
        fe_done <= fe_done + 1;
        if (cycle - fe_request_cycle > fe_longest_wait) begin
          fe_longest_wait <= cycle - fe_request_cycle;
        end
        if (fe_st_we) begin
          fe_shadow[fe_st_addr] <= fe_st_wdata;
          fe_known[fe_st_addr] <= 1'b1;
        end else begin
          fe_wait <= 1'b1;
          fe_grant_cycle <= cycle;
          fe_read_addr <= fe_st_addr;
        end
      end
      if (fe_st_rvalid) begin
        if (!fe_wait || cycle != fe_grant_cycle + 3) begin
          $error("state_arb_tb: front-end read data at cycle %0d, granted at %0d", cycle, fe_grant_cycle);
          errors++;
        end
        if (fe_known[fe_read_addr] && fe_st_rdata !== fe_shadow[fe_read_addr]) begin
          $error("state_arb_tb: front-end word %0d read %h, expected %h", fe_read_addr, fe_st_rdata,
                 fe_shadow[fe_read_addr]);
          errors++;
        end
        fe_wait <= 1'b0;
      end
      if (!fe_st_req && !fe_wait && fe_done < REQUESTS && $urandom_range(3) == 0) begin
        fe_st_req <= 1'b1;
        fe_request_cycle <= cycle;
        fe_st_we <= $urandom_range(1) == 1;
        fe_st_addr <= {3'($urandom_range(7)), 3'd0};
        fe_st_wdata <= {$urandom, $urandom};
      end
    end
  end

  // Back end, on its stalled clock: bursts of writes, then reads one at a time, on words 8c+1 to 8c+7
  logic        be_wait = 1'b0;
  logic [5:0]  be_read_addr;
  int          be_done = 0;
  int          be_reads = 0;

  always @(posedge clk_back) begin
    if (running) begin
      if (be_st_req && be_st_gnt) begin
        be_done <= be_done + 1;
        if (be_st_we) begin
          be_shadow[be_st_addr] <= be_st_wdata;
          be_known[be_st_addr] <= 1'b1;
          if ($urandom_range(3) != 0) begin
            be_st_addr <= {be_st_addr[5:3], 3'($urandom_range(6) + 1)};
            be_st_wdata <= {$urandom, $urandom};
          end else begin
            be_st_req <= 1'b0;
          end
        end else begin
          be_st_req <= 1'b0;
          be_wait <= 1'b1;
          be_read_addr <= be_st_addr;
        end
      end
      if (be_st_rvalid) begin
        if (!be_wait) begin
          $error("state_arb_tb: back-end read data without a read");
          errors++;
        end
        if (be_known[be_read_addr] && be_st_rdata !== be_shadow[be_read_addr]) begin
          $error("state_arb_tb: back-end word %0d read %h, expected %h", be_read_addr, be_st_rdata,
                 be_shadow[be_read_addr]);
          errors++;
        end
        be_wait <= 1'b0;
        be_reads <= be_reads + 1;
      end
      if (!be_st_req && !be_wait && !be_st_rvalid && be_done < REQUESTS && $urandom_range(2) == 0) begin
        be_st_req <= 1'b1;
        be_st_we <= $urandom_range(1) == 1;
        be_st_addr <= {3'($urandom_range(7)), 3'($urandom_range(6) + 1)};
        be_st_wdata <= {$urandom, $urandom};
      end
    end
  end

  // Arbitration rules, cycle by cycle
  logic take_q = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      if (be_st_gnt && stall_q) begin
        $error("state_arb_tb: back-end grant while stalled");
        errors++;
      end
      if (be_st_gnt && fe_st_gnt) begin
        $error("state_arb_tb: two grants in one cycle");
        errors++;
      end
      if (fe_st_gnt && !fe_st_req || be_st_gnt && !be_st_req) begin
        $error("state_arb_tb: grant without a request");
        errors++;
      end
      if (be_st_req && !stall_q && !be_wait && !be_st_gnt) begin
        $error("state_arb_tb: back-end request not granted first");
        errors++;
      end
      if (fe_st_req && !fe_st_gnt && !be_st_gnt) begin
        $error("state_arb_tb: front-end request not granted while the back end took nothing");
        errors++;
      end
      if (mem_men !== take_q) begin
        $error("state_arb_tb: memory enable %b, one cycle after a grant %b", mem_men, take_q);
        errors++;
      end
      take_q <= fe_st_gnt || be_st_gnt;
    end
  end

  // End of the run
  initial begin
    wait (running);
    while ((fe_done < REQUESTS || be_done < REQUESTS || fe_wait || be_wait) && cycle < TIMEOUT_CYCLES) begin
      if (cycle % 5000 == 0) begin
        $display("state_arb_tb: cycle %0d, front end %0d, back end %0d requests served", cycle, fe_done, be_done);
      end
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (fe_done < REQUESTS || be_done < REQUESTS) begin
      $error("state_arb_tb: only %0d and %0d requests served before the timeout", fe_done, be_done);
      errors++;
    end
    if (busy || mem_men) begin
      $error("state_arb_tb: still busy when idle");
      errors++;
    end
    $display("state_arb_tb: %0d cycles, %0d back-end reads, longest front-end wait %0d cycles",
             cycle, be_reads, fe_longest_wait);
    if (errors != 0) begin
      $fatal(1, "state_arb_tb: UNIT FAIL with %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

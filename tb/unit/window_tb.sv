// Window, interpolator and state port bench

module window_tb;

  localparam int MAX_SLOTS = 128;
  localparam int MAX_OUTPUTS = 128 * 656;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic clk_back;
  logic [1:0] window_rst_n;
  logic [0:0] interp_rst_n;
  logic [0:0] arb_rst_n;
  logic scan_en = 1'b0;
  logic stall_q;

  logic        slot_full;
  logic [6:0]  slot_desc;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_release;

  logic        be_st_req;
  logic        be_st_we;
  logic [5:0]  be_st_addr;
  logic [63:0] be_st_wdata;
  logic        be_st_gnt;
  logic        be_st_rvalid;
  logic [63:0] be_st_rdata;

  logic        fe_st_req;
  logic        fe_st_we;
  logic [5:0]  fe_st_addr;
  logic [63:0] fe_st_wdata;
  logic        fe_st_gnt;
  logic        fe_st_rvalid;
  logic [63:0] fe_st_rdata;

  logic        mem_clk;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout_q;

  logic        x_valid;
  logic [11:0] x_i;
  logic [11:0] x_q;
  logic [2:0]  x_chan;
  logic        x_start;
  logic        x_sof;
  logic        x_eof;
  logic        x_hold_first;
  logic        x_hold_rest;
  logic        hist_clear;
  logic        hist_restore;
  logic        hist_save;
  logic [47:0] hist_in;
  logic [47:0] hist_out;

  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [2:0]  y_chan;
  logic        y_block;
  logic        y_sof;
  logic        y_eof;
  logic        y_hold;

  logic window_busy;
  logic interp_busy;
  logic arb_busy;

  logic [7:0]  slot_table [0:MAX_SLOTS];
  logic [31:0] sample_table [0:MAX_SLOTS * 128 - 1];
  logic [24:0] expected_table [0:MAX_OUTPUTS - 1];
  string       cases;
  int          slot_count;
  int          output_count;
  int          slot_first_output [0:MAX_SLOTS];

  int errors = 0;
  int cycle = 0;
  int back_edge = 0;
  int stall_cycles = 0;
  int stall_left = 0;
  int stall_percent = 8;
  logic running = 1'b0;

  always #4.255 clk = ~clk;

  // Design under test
  window u_window (
    .clk          (clk),
    .rst_n        (window_rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (window_busy),
    .slot_full    (slot_full),
    .slot_desc    (slot_desc),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_release   (rd_release),
    .st_req       (be_st_req),
    .st_we        (be_st_we),
    .st_addr      (be_st_addr),
    .st_wdata     (be_st_wdata),
    .st_gnt       (be_st_gnt),
    .st_rvalid    (be_st_rvalid),
    .st_rdata     (be_st_rdata),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_chan       (x_chan),
    .x_start      (x_start),
    .x_sof        (x_sof),
    .x_eof        (x_eof),
    .x_hold_first (x_hold_first),
    .x_hold_rest  (x_hold_rest),
    .hist_clear   (hist_clear),
    .hist_restore (hist_restore),
    .hist_save    (hist_save),
    .hist_in      (hist_in),
    .hist_out     (hist_out)
  );

  interp u_interp (
    .clk          (clk),
    .rst_n        (interp_rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (interp_busy),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_chan       (x_chan),
    .x_start      (x_start),
    .x_sof        (x_sof),
    .x_eof        (x_eof),
    .x_hold_first (x_hold_first),
    .x_hold_rest  (x_hold_rest),
    .hist_clear   (hist_clear),
    .hist_restore (hist_restore),
    .hist_save    (hist_save),
    .hist_in      (hist_in),
    .hist_out     (hist_out),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q),
    .y_chan       (y_chan),
    .y_block      (y_block),
    .y_sof        (y_sof),
    .y_eof        (y_eof),
    .y_hold       (y_hold)
  );

  state_arb u_state_arb (
    .clk          (clk),
    .rst_n        (arb_rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (arb_busy),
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

  // Back-end clock for the reorder read side and the sink
  clock_gate u_back_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  // Cases
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "window_tb: +cases=DIR is missing");
    end
    void'($value$plusargs("stall_percent=%d", stall_percent));
    for (int k = 0; k < MAX_OUTPUTS; k++) begin
      expected_table[k] = 'x;
    end
    $readmemh({cases, "/window_slots.hex"}, slot_table);
    $readmemh({cases, "/window_samples.hex"}, sample_table);
    $readmemh({cases, "/window_expected.hex"}, expected_table);
    slot_count = int'(slot_table[0]);
    if (slot_count < 1 || slot_count > MAX_SLOTS) begin
      $fatal(1, "window_tb: no slots read from %s", cases);
    end
    output_count = 0;
    for (int k = 0; k < slot_count; k++) begin
      slot_first_output[k] = output_count;
      output_count += (slot_table[k + 1][0] ? 0 : 16) + (slot_table[k + 1][3:1] == 3'd5 ? 64 : 640);
    end
    slot_first_output[slot_count] = output_count;
    if ($isunknown(expected_table[output_count - 1])) begin
      $fatal(1, "window_tb: expected output is shorter than %0d samples", output_count);
    end
    $display("window_tb: %0d slots, %0d output samples, stall %0d%%", slot_count, output_count, stall_percent);
  end

  // Reset
  initial begin
    window_rst_n = '0;
    interp_rst_n = '0;
    arb_rst_n = '0;
    repeat (4) @(posedge clk);
    window_rst_n = '1;
    interp_rst_n = '1;
    arb_rst_n = '1;
    @(negedge clk);
    if ($isunknown({rd_en, rd_release, be_st_req, x_valid, x_start, x_sof, x_eof, x_hold_first, x_hold_rest,
                    hist_clear, hist_restore, hist_save, y_valid, y_sof, y_eof, y_hold, y_block, mem_men, mem_wen,
                    mem_ren, be_st_gnt, be_st_rvalid, window_busy, interp_busy, arb_busy})) begin
      $error("window_tb: a control output is unknown after reset");
      errors++;
    end
    running = 1'b1;
  end

  // Credit stalls in bursts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!running) begin
      stall_q <= 1'b0;
    end else if (stall_left > 0) begin
      stall_q <= 1'b1;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_q <= 1'b1;
      stall_left <= $urandom_range(23);
    end else begin
      stall_q <= 1'b0;
    end
    if (stall_q) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // Reorder stand-in: the writer fills a free half after a random delay
  logic [31:0] half_data [0:1][0:127];
  logic [6:0]  half_desc [0:1];
  int          written = 0;
  int          released = 0;
  int          fill_wait = 0;
  logic [31:0] read_stage;

  assign slot_full = written > released;
  assign slot_desc = half_desc[released % 2];

  always @(posedge clk) begin
    if (running && written < slot_count && written < released + 2) begin
      if (fill_wait == 0) begin
        for (int k = 0; k < 128; k++) begin
          half_data[written % 2][k] <= sample_table[written * 128 + k];
        end
        half_desc[written % 2] <= slot_table[written + 1][6:0];
        written <= written + 1;
        case ($urandom_range(2))
          0: fill_wait <= 0;
          1: fill_wait <= $urandom_range(8);
          default: fill_wait <= $urandom_range(900);
        endcase
      end else begin
        fill_wait <= fill_wait - 1;
      end
    end
  end

  always @(posedge clk_back) begin
    back_edge <= back_edge + 1;
    if (rd_en) begin
      if (!slot_full) begin
        $error("window_tb: read of address %0d with no full half", rd_addr);
        errors++;
      end
      read_stage <= half_data[released % 2][rd_addr];
    end else begin
      read_stage <= 'x;
    end
    rd_data <= read_stage;
    if (rd_release) begin
      released <= released + 1;
    end
  end

  // Front-end requester on word 8c
  logic [63:0] fe_shadow [0:7];
  logic [7:0]  fe_known = '0;
  logic        fe_wait = 1'b0;
  int          fe_grant_cycle;
  logic [5:0]  fe_read_addr;
  int          fe_reads = 0;
  int          fe_writes = 0;

  always @(posedge clk) begin
    if (!running) begin
      fe_st_req <= 1'b0;
    end else begin
      if (fe_st_req && fe_st_gnt) begin
        fe_st_req <= 1'b0;
        if (fe_st_we) begin
          fe_shadow[fe_st_addr[5:3]] <= fe_st_wdata;
          fe_known[fe_st_addr[5:3]] <= 1'b1;
          fe_writes <= fe_writes + 1;
        end else begin
          fe_wait <= 1'b1;
          fe_grant_cycle <= cycle;
          fe_read_addr <= fe_st_addr;
        end
      end
      if (fe_st_rvalid) begin
        if (!fe_wait || cycle != fe_grant_cycle + 3) begin
          $error("window_tb: front-end read data at cycle %0d, granted at %0d", cycle, fe_grant_cycle);
          errors++;
        end
        if (fe_known[fe_read_addr[5:3]] && fe_st_rdata !== fe_shadow[fe_read_addr[5:3]]) begin
          $error("window_tb: front-end word %0d read %h, wrote %h", fe_read_addr, fe_st_rdata,
                 fe_shadow[fe_read_addr[5:3]]);
          errors++;
        end
        fe_wait <= 1'b0;
        fe_reads <= fe_reads + 1;
      end
      if (!fe_st_req && !fe_wait && !(fe_st_rvalid) && $urandom_range(9) == 0) begin
        fe_st_req <= 1'b1;
        fe_st_we <= $urandom_range(1) == 1;
        fe_st_addr <= {3'($urandom_range(7)), 3'd0};
        fe_st_wdata <= {$urandom, $urandom};
      end
    end
    if (be_st_gnt && stall_q) begin
      $error("window_tb: back-end grant while stalled");
      errors++;
    end
  end

  // Sink: compare every sample that leaves the interpolator
  int   received = 0;
  int   slot_index = 0;
  int   last_edge = 0;
  int   longest_gap = 0;
  logic block_seen = 1'b0;
  logic next_ready = 1'b0;
  int   stf_slots = 0;
  int   stf_last_slots = 0;
  int   plain_slots = 0;

  always @(posedge clk_back) begin
    if (y_valid) begin
      automatic int offset = received - slot_first_output[slot_index];
      automatic logic [7:0] desc = slot_table[slot_index + 1];
      automatic logic is_end = desc[3:1] == 3'd5;
      automatic logic is_first = desc[0];
      automatic int length = slot_first_output[slot_index + 1] - slot_first_output[slot_index];
      if (received >= output_count) begin
        $error("window_tb: sample beyond the %0d expected", output_count);
        errors++;
      end else begin
        if ({y_hold, y_i, y_q} !== expected_table[received]) begin
          if (errors < 10) begin
            $error("window_tb: slot %0d sample %0d: got %0d %0d hold %b, expected %0d %0d hold %b", slot_index,
                   offset, $signed(y_i), $signed(y_q), y_hold, $signed(expected_table[received][23:12]),
                   $signed(expected_table[received][11:0]), expected_table[received][24]);
          end
          errors++;
        end
        if (y_chan !== desc[6:4] || y_sof !== (is_first && offset == 0) || y_eof !== (is_end && offset == length - 1)) begin
          $error("window_tb: slot %0d sample %0d: chan %0d sof %b eof %b", slot_index, offset, y_chan, y_sof, y_eof);
          errors++;
        end
        if (offset == 0) begin
          if (slot_index > 0 && y_block === block_seen) begin
            $error("window_tb: slot %0d: block did not toggle", slot_index);
            errors++;
          end
          if (next_ready && back_edge - last_edge > longest_gap) begin
            longest_gap = back_edge - last_edge;
          end
        end else begin
          if (back_edge != last_edge + 1) begin
            $error("window_tb: slot %0d sample %0d: %0d cycles after the previous one", slot_index, offset,
                   back_edge - last_edge);
            errors++;
          end
          if (y_block !== block_seen) begin
            $error("window_tb: slot %0d sample %0d: block changed inside the slot", slot_index, offset);
            errors++;
          end
        end
        block_seen <= y_block;
        last_edge <= back_edge;
        received++;
        if (offset == length - 1) begin
          if (desc[3:1] == 3'd0) begin
            stf_slots++;
          end else if (desc[3:1] == 3'd6) begin
            stf_last_slots++;
          end else if (!is_end) begin
            plain_slots++;
          end
          next_ready <= written > slot_index + 1;
          slot_index++;
          if (slot_index % 8 == 0 || slot_index == slot_count) begin
            $display("window_tb: %0d of %0d slots checked at cycle %0d", slot_index, slot_count, cycle);
          end
        end
      end
    end
  end

  // End of the run
  initial begin
    wait (running);
    while (received < output_count && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (received != output_count) begin
      $error("window_tb: %0d of %0d samples received before the timeout", received, output_count);
      errors++;
    end
    if (released != slot_count) begin
      $error("window_tb: %0d of %0d halves released", released, slot_count);
      errors++;
    end
    if (window_busy || interp_busy || y_valid) begin
      $error("window_tb: still busy after the last slot");
      errors++;
    end
    $display("window_tb: %0d cycles, %0d stalled, longest gap between slots %0d, front end %0d reads %0d writes",
             cycle, stall_cycles, longest_gap, fe_reads, fe_writes);

    // Require the doubled, the negated and the plain slot among those checked
    $display("window_tb: %0d STF slots, %0d fourth STF slots and %0d other slots checked", stf_slots,
             stf_last_slots, plain_slots);
    if (stf_slots == 0 || stf_last_slots == 0 || plain_slots == 0) begin
      $error("window_tb: the cases lack an STF, a fourth STF or an ordinary slot");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "window_tb: UNIT FAIL with %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

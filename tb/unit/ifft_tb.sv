// IFFT and reorder unit testbench

module ifft_tb;

  localparam int MAX_SYMBOLS = 128;
  localparam int TIMEOUT     = 200000;

  logic        clk = 1'b0;
  logic [3:0]  ifft_rst_n;
  logic [1:0]  reorder_rst_n;
  logic        stall_q;
  logic        clk_back;

  logic        ifft_ready;
  logic        tone_valid;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic        tone_first;
  logic [6:0]  tone_desc;
  logic        ifft_busy;
  logic        reorder_busy;
  logic        half_free;
  logic        wr_alloc;
  logic [6:0]  wr_desc;
  logic        wr_valid;
  logic [31:0] wr_data;

  logic        dly_clk;
  logic        dly_men;
  logic        dly_wen;
  logic        dly_ren;
  logic [5:0]  dly_addr;
  logic [63:0] dly_din;
  logic [63:0] dly_bm;
  logic [63:0] dly_dout_q;

  logic        slot_full;
  logic [6:0]  slot_desc;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_release;

  logic        mem_a_clk;
  logic        mem_a_men;
  logic        mem_a_wen;
  logic [7:0]  mem_a_addr;
  logic [31:0] mem_a_din;
  logic [31:0] mem_a_bm;
  logic        mem_b_clk;
  logic        mem_b_men;
  logic        mem_b_ren;
  logic [7:0]  mem_b_addr;
  logic [31:0] mem_b_dout_q;

  logic [31:0] in_mem [MAX_SYMBOLS*128];
  logic [31:0] out_mem [MAX_SYMBOLS*128];
  logic [31:0] gap_mem [MAX_SYMBOLS];
  logic [31:0] count_mem [1];
  string       folder;
  int          symbols;
  int          errors;
  int          cycle;

  always #5 clk = ~clk;

  // Stall the read side at random through its clock gate
  clock_gate u_back_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  ifft u_ifft (
    .clk        (clk),
    .rst_n      (ifft_rst_n),
    .scan_en    (1'b0),
    .busy       (ifft_busy),
    .ifft_ready (ifft_ready),
    .tone_valid (tone_valid),
    .tone_i     (tone_i),
    .tone_q     (tone_q),
    .tone_first (tone_first),
    .tone_desc  (tone_desc),
    .half_free  (half_free),
    .wr_alloc   (wr_alloc),
    .wr_desc    (wr_desc),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .mem_clk    (dly_clk),
    .mem_men    (dly_men),
    .mem_wen    (dly_wen),
    .mem_ren    (dly_ren),
    .mem_addr   (dly_addr),
    .mem_din    (dly_din),
    .mem_bm     (dly_bm),
    .mem_dout_q (dly_dout_q)
  );

  sram_1p_64x64 u_ifft_dly (
    .clk    (dly_clk),
    .men    (dly_men),
    .wen    (dly_wen),
    .ren    (dly_ren),
    .addr   (dly_addr),
    .din    (dly_din),
    .bm     (dly_bm),
    .dout_q (dly_dout_q)
  );

  reorder u_reorder_ctl (
    .clk          (clk),
    .clk_back     (clk_back),
    .rst_n        (reorder_rst_n),
    .scan_en      (1'b0),
    .busy         (reorder_busy),
    .half_free    (half_free),
    .wr_alloc     (wr_alloc),
    .wr_desc      (wr_desc),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .slot_full    (slot_full),
    .slot_desc    (slot_desc),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_release   (rd_release),
    .mem_a_clk    (mem_a_clk),
    .mem_a_men    (mem_a_men),
    .mem_a_wen    (mem_a_wen),
    .mem_a_addr   (mem_a_addr),
    .mem_a_din    (mem_a_din),
    .mem_a_bm     (mem_a_bm),
    .mem_b_clk    (mem_b_clk),
    .mem_b_men    (mem_b_men),
    .mem_b_ren    (mem_b_ren),
    .mem_b_addr   (mem_b_addr),
    .mem_b_dout_q (mem_b_dout_q)
  );

  sram_2p_256x32 u_reorder (
    .a_clk    (mem_a_clk),
    .a_men    (mem_a_men),
    .a_wen    (mem_a_wen),
    .a_addr   (mem_a_addr),
    .a_din    (mem_a_din),
    .a_bm     (mem_a_bm),
    .b_clk    (mem_b_clk),
    .b_men    (mem_b_men),
    .b_ren    (mem_b_ren),
    .b_addr   (mem_b_addr),
    .b_dout_q (mem_b_dout_q)
  );

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int k = 0; k < 7; k++) begin
      bitrev7[k] = value[6-k];
    end
  endfunction

  function automatic logic [6:0] descriptor(input int symbol);
    descriptor = {3'(symbol % 8), 3'((symbol / 8) % 6), 1'(symbol % 2)};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ifft_tb: ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "ifft_tb: too many errors");
    end
  endtask

  // Mapper model: wait the gap, then for ifft_ready, then send 128 bins
  int          send_symbol;
  int          current_symbol;
  int          send_bin;
  int          wait_count;
  logic        sending;
  int          started;
  int          released;
  int          back_to_back;
  int          idle_starts;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ifft_rst_n[0] !== 1'b1) begin
      tone_valid  <= 1'b0;
      tone_first  <= 1'b0;
      sending     <= 1'b0;
      send_symbol <= 0;
      wait_count  <= 0;
    end else if (sending && send_bin < 127) begin
      tone_valid       <= 1'b1;
      tone_first       <= 1'b0;
      {tone_i, tone_q} <= in_mem[current_symbol*128 + send_bin + 1];
      send_bin         <= send_bin + 1;
    end else if (send_symbol < symbols && wait_count >= gap_mem[send_symbol] && ifft_ready) begin
      if (started - released >= 2) begin
        fail("ifft_ready high with both halves taken");
      end
      if (sending) begin
        back_to_back <= back_to_back + 1;
      end
      if (!ifft_busy) begin
        idle_starts <= idle_starts + 1;
      end
      tone_valid       <= 1'b1;
      tone_first       <= 1'b1;
      tone_desc        <= descriptor(send_symbol);
      {tone_i, tone_q} <= in_mem[send_symbol*128];
      current_symbol   <= send_symbol;
      send_symbol      <= send_symbol + 1;
      send_bin         <= 0;
      sending          <= 1'b1;
      started          <= started + 1;
      wait_count       <= 0;
      if (send_symbol % 8 == 0) begin
        $display("ifft_tb: cycle %0d, symbol %0d of %0d starts", cycle, send_symbol, symbols);
      end
    end else begin
      tone_valid       <= 1'b0;
      tone_first       <= 1'b0;
      sending          <= 1'b0;
      wait_count       <= wait_count + 1;
      {tone_i, tone_q} <= 32'hxxxx_xxxx;
    end
  end

  // Check the IFFT output in position order
  int          write_symbol;
  int          write_position;

  always @(posedge clk) begin
    if (ifft_rst_n[0] === 1'b1 && wr_valid) begin
      if (wr_data !== out_mem[write_symbol*128 + write_position]) begin
        fail($sformatf("symbol %0d position %0d: IFFT wrote %08h, model %08h", write_symbol, write_position,
                       wr_data, out_mem[write_symbol*128 + write_position]));
      end
      if (write_position == 127) begin
        write_symbol   <= write_symbol + 1;
        write_position <= 0;
      end else begin
        write_position <= write_position + 1;
      end
    end
  end

  // Check the delay memory port
  always @(posedge clk) begin
    if (ifft_rst_n[0] === 1'b1) begin
      if (dly_wen && dly_ren) begin
        fail("delay memory written and read in one cycle");
      end
      if (!ifft_busy && dly_men) begin
        fail("delay memory enabled while the IFFT is idle");
      end
    end
  end

  // Stall the back end now and then
  always @(posedge clk) begin
    if (ifft_rst_n[0] !== 1'b1) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_q ? ($urandom_range(0, 3) != 0) : ($urandom_range(0, 15) == 0);
    end
  end

  // Back end model: read each half in natural order, then release it
  int          read_symbol;
  int          read_sample;
  int          read_checked;
  int          read_delay;
  logic        reading;
  logic [1:0]  read_valid;
  logic [6:0]  read_addr_d1;
  logic [6:0]  read_addr_d2;
  logic        release_wait;
  int          release_count;

  always @(posedge clk_back) begin
    read_valid   <= {read_valid[0], rd_en};
    read_addr_d1 <= rd_addr;
    read_addr_d2 <= read_addr_d1;
    rd_release   <= 1'b0;
    release_wait <= rd_release;
    if (reorder_rst_n[0] !== 1'b1) begin
      rd_en         <= 1'b0;
      reading       <= 1'b0;
      read_valid    <= 2'd0;
      read_delay    <= 0;
      release_wait  <= 1'b0;
      release_count <= 0;
    end else if (release_count > 0) begin
      rd_en         <= 1'b0;
      rd_release    <= 1'b1;
      release_count <= release_count - 1;
    end else if (!reading) begin
      rd_en <= 1'b0;
      if (slot_full && !rd_release && !release_wait) begin
        if (read_delay > 0) begin
          read_delay <= read_delay - 1;
        end else begin
          if (slot_desc !== descriptor(read_symbol)) begin
            fail($sformatf("symbol %0d: descriptor %02h, expected %02h", read_symbol, slot_desc,
                           descriptor(read_symbol)));
          end
          reading     <= 1'b1;
          read_sample <= 0;
          read_checked <= 0;
        end
      end
    end else begin
      rd_en   <= read_sample < 128;
      rd_addr <= 7'(read_sample);
      if (read_sample < 128) begin
        read_sample <= read_sample + 1;
      end
      // Hold the release for up to three edges, which counts once
      if (read_checked == 128) begin
        rd_release    <= 1'b1;
        release_count <= $urandom_range(0, 2);
        reading       <= 1'b0;
        read_symbol <= read_symbol + 1;
        read_delay  <= $urandom_range(0, 3) == 0 ? $urandom_range(0, 400) : 0;
      end
    end
    if (reorder_rst_n[0] === 1'b1 && rd_release && !release_wait) begin
      released <= released + 1;
    end
    if (reorder_rst_n[0] === 1'b1 && read_valid[1]) begin
      if (rd_data !== out_mem[read_symbol*128 + int'(bitrev7(read_addr_d2))]) begin
        fail($sformatf("symbol %0d sample %0d: read %08h, model %08h", read_symbol, read_addr_d2, rd_data,
                       out_mem[read_symbol*128 + int'(bitrev7(read_addr_d2))]));
      end
      read_checked <= read_checked + 1;
    end
  end

  initial begin
    errors         = 0;
    cycle          = 0;
    started        = 0;
    released       = 0;
    back_to_back   = 0;
    idle_starts    = 0;
    write_symbol   = 0;
    write_position = 0;
    read_symbol    = 0;
    ifft_rst_n     = '1;
    reorder_rst_n  = '1;

    // Load the model's vectors
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "ifft_tb: no +vectors=FOLDER");
    end
    count_mem[0] = 'x;
    $readmemh({folder, "/count.hex"}, count_mem);
    $readmemh({folder, "/in.hex"}, in_mem);
    $readmemh({folder, "/out.hex"}, out_mem);
    $readmemh({folder, "/gap.hex"}, gap_mem);
    if ($isunknown(count_mem[0]) || count_mem[0] == 0 || count_mem[0] > MAX_SYMBOLS) begin
      $fatal(1, "ifft_tb: no symbols in %s", folder);
    end
    symbols = count_mem[0];
    $display("ifft_tb: %0d symbols from %s", symbols, folder);

    // Assert the resets with a falling edge, so that a random start state
    // is cleared too, then release them
    #2;
    ifft_rst_n    = '0;
    reorder_rst_n = '0;
    repeat (5) @(posedge clk);
    ifft_rst_n    = '1;
    reorder_rst_n = '1;

    // Run until every half is read back
    while (read_symbol < symbols && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    if (read_symbol != symbols || write_symbol != symbols) begin
      fail($sformatf("timeout: %0d symbols written, %0d read of %0d", write_symbol, read_symbol, symbols));
    end
    if (ifft_busy || dly_men || slot_full) begin
      fail("IFFT not idle at the end");
    end
    if (back_to_back == 0 || idle_starts < 2) begin
      fail($sformatf("coverage: %0d back-to-back starts, %0d starts from idle", back_to_back, idle_starts));
    end
    $display("ifft_tb: %0d symbols, %0d back to back, %0d from idle, %0d cycles", symbols, back_to_back,
             idle_starts, cycle);
    if (errors != 0) begin
      $fatal(1, "ifft_tb: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

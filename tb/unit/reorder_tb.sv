// Reorder control unit testbench

module reorder_tb;

  localparam int SYMBOLS = 60;
  localparam int TIMEOUT = 100000;

  logic        clk = 1'b0;
  logic [1:0]  rst_n;
  logic        stall_q;
  logic        clk_back;

  logic        busy;
  logic        half_free;
  logic        wr_alloc;
  logic [6:0]  wr_desc;
  logic        wr_valid;
  logic [31:0] wr_data;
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

  logic [6:0]  desc_table [SYMBOLS];
  int          alloc_cycle [SYMBOLS];
  int          errors;
  int          cycle;

  always #5 clk = ~clk;

  clock_gate u_back_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  reorder u_reorder_ctl (
    .clk          (clk),
    .clk_back     (clk_back),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .busy         (busy),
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

  // Sample written at a position, unique over symbols and positions
  function automatic logic [31:0] pattern(input int symbol, input logic [6:0] position);
    pattern = {8'(symbol), 1'b0, position, 8'(symbol * 37 + 11 * position), 1'b1, ~position};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("reorder_tb: ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "reorder_tb: too many errors");
    end
  endtask

  // IFFT model: reserve a half when free, write the symbol some cycles later
  int          alloc_symbol;
  int          write_symbol;
  int          write_position;
  int          since_alloc;
  int          write_wait;
  int          allocated;
  int          released;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wr_alloc <= 1'b0;
    if (rst_n[0] !== 1'b1) begin
      alloc_symbol   <= 0;
      write_symbol   <= 0;
      write_position <= 0;
      since_alloc    <= 1000;
      write_wait     <= 0;
      wr_valid       <= 1'b0;
    end else begin
      since_alloc <= since_alloc + 1;

      // Reserve at most one half every 128 cycles, as the IFFT takes 128 bins
      if (alloc_symbol < SYMBOLS && half_free && !wr_alloc && since_alloc >= 128 && $urandom_range(0, 3) == 0) begin
        if (allocated - released >= 2) begin
          fail("half_free high with both halves taken");
        end
        wr_alloc                  <= 1'b1;
        wr_desc                   <= desc_table[alloc_symbol];
        alloc_cycle[alloc_symbol] <= cycle;
        alloc_symbol              <= alloc_symbol + 1;
        allocated                 <= allocated + 1;
        since_alloc               <= 0;
      end

      // Write positions in order, starting at least one pipeline delay after the reservation
      if (wr_valid && write_position == 127) begin
        wr_valid       <= 1'b0;
        write_position <= 0;
        write_symbol   <= write_symbol + 1;
        write_wait     <= $urandom_range(1, 140);
      end else if (wr_valid) begin
        wr_valid       <= 1'b1;
        wr_data        <= pattern(write_symbol, 7'(write_position + 1));
        write_position <= write_position + 1;
      end else if (write_symbol < alloc_symbol && cycle - alloc_cycle[write_symbol] >= write_wait) begin
        wr_valid <= 1'b1;
        wr_data  <= pattern(write_symbol, 7'd0);
      end
    end
  end

  // Stall the read side now and then
  always @(posedge clk) begin
    if (rst_n[0] !== 1'b1) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_q ? ($urandom_range(0, 3) != 0) : ($urandom_range(0, 7) == 0);
    end
  end

  // Window model: read in prefix order with holes, then release
  int          read_symbol;
  int          read_index;
  int          read_count;
  int          read_start;
  int          checked;
  int          release_count;
  logic        reading;
  logic        release_wait;
  logic [1:0]  read_valid;
  logic [6:0]  addr_d1;
  logic [6:0]  addr_d2;

  always @(posedge clk_back) begin
    read_valid   <= {read_valid[0], rd_en};
    addr_d1      <= rd_addr;
    addr_d2      <= addr_d1;
    rd_release   <= 1'b0;
    release_wait <= rd_release;
    rd_en        <= 1'b0;
    if (rst_n[0] !== 1'b1) begin
      reading       <= 1'b0;
      read_valid    <= 2'd0;
      read_symbol   <= 0;
      release_count <= 0;
      release_wait  <= 1'b0;
    end else if (release_count > 0) begin
      rd_release    <= 1'b1;
      release_count <= release_count - 1;
    end else if (!reading) begin
      if (slot_full && !rd_release && !release_wait && read_symbol < SYMBOLS) begin
        if (slot_desc !== desc_table[read_symbol]) begin
          fail($sformatf("symbol %0d: descriptor %02h, expected %02h", read_symbol, slot_desc,
                         desc_table[read_symbol]));
        end
        reading    <= 1'b1;
        read_index <= 0;
        checked    <= 0;
        read_start <= slot_desc[3:1] == 3'd1 ? 64 : 96;
        read_count <= slot_desc[3:1] == 3'd5 ? 16 : 168;
      end
    end else begin
      if (read_index < read_count && $urandom_range(0, 3) != 0) begin
        rd_en      <= 1'b1;
        rd_addr    <= 7'(read_start + read_index);
        read_index <= read_index + 1;
      end
      if (checked == read_count) begin
        rd_release    <= 1'b1;
        release_count <= $urandom_range(0, 2);
        reading       <= 1'b0;
        read_symbol   <= read_symbol + 1;
      end
    end

    if (rst_n[0] === 1'b1 && rd_release && !release_wait) begin
      released <= released + 1;
    end
    if (rst_n[0] === 1'b1 && read_valid[1]) begin
      if (rd_data !== pattern(read_symbol, bitrev7(addr_d2))) begin
        fail($sformatf("symbol %0d sample %0d: read %08h, expected %08h", read_symbol, addr_d2, rd_data,
                       pattern(read_symbol, bitrev7(addr_d2))));
      end
      checked <= checked + 1;
    end
  end

  initial begin
    errors    = 0;
    cycle     = 0;
    allocated = 0;
    released  = 0;
    rst_n     = '1;
    for (int k = 0; k < SYMBOLS; k++) begin
      desc_table[k] = {3'(k % 8), 3'($urandom_range(0, 5)), 1'($urandom_range(0, 1))};
    end

    // Reset with a falling edge, then release
    #2;
    rst_n = '0;
    repeat (5) @(posedge clk);
    rst_n = '1;
    $display("reorder_tb: %0d symbols", SYMBOLS);

    while (read_symbol < SYMBOLS && cycle < TIMEOUT) begin
      @(posedge clk);
      if (read_symbol % 10 == 0 && rd_release && !release_wait) begin
        $display("reorder_tb: cycle %0d, %0d symbols read", cycle, read_symbol);
      end
    end
    repeat (20) @(posedge clk);

    if (read_symbol != SYMBOLS) begin
      fail($sformatf("timeout: %0d of %0d symbols read", read_symbol, SYMBOLS));
    end
    if (slot_full || !half_free) begin
      fail("halves not free at the end");
    end
    if (errors != 0) begin
      $fatal(1, "reorder_tb: %0d errors", errors);
    end
    $display("reorder_tb: %0d symbols read in %0d cycles", SYMBOLS, cycle);
    $display("UNIT PASS");
    $finish;
  end

endmodule

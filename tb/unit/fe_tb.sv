// Front end, interleaver and mapper bench

module fe_tb;

  localparam int MAX_SLOTS = 1024;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_ERRORS = 10;
  localparam logic [2:0] KIND_STF = 3'd0;
  localparam logic [2:0] KIND_PHR = 3'd3;
  localparam logic [2:0] KIND_PSDU = 3'd4;
  localparam logic [2:0] KIND_STF_LAST = 3'd6;

  logic clk = 1'b0;
  logic [0:0] rst_n;

  always #5 clk = !clk;

  typedef struct packed {
    logic        spare;
    logic [2:0]  chan;
    logic [2:0]  kind;
    logic [1:0]  index;
    logic        first;
    logic [2:0]  mcs;
    logic [8:0]  ndata;
    logic [2:0]  ntail;
    logic [8:0]  npad;
    logic        firstdata;
    logic        underrun;
    logic [35:0] phr;
  } slot_record_t;

  // Vectors
  logic [71:0] slot_mem [MAX_SLOTS];
  logic [31:0] tone_mem [MAX_SLOTS * 128];
  logic [383:0] coded_mem [MAX_SLOTS];
  logic [31:0] fill_mem [MAX_SLOTS];
  logic [35:0] word_mem [MAX_WORDS];
  logic [31:0] chan_mem [8];
  logic [31:0] count_mem [1];
  int          slot_count;
  string       folder;

  // Unit signals
  logic        slot_valid;
  logic        slot_ready;
  logic [2:0]  slot_chan;
  logic [2:0]  slot_kind;
  logic [1:0]  slot_index;
  logic        slot_first;
  logic [2:0]  slot_mcs;
  logic [8:0]  slot_ndata;
  logic [2:0]  slot_ntail;
  logic [8:0]  slot_npad;
  logic        slot_firstdata;
  logic [35:0] slot_phr;
  logic        done_valid;
  logic [2:0]  done_chan;
  logic        done_underrun;
  logic        rd_req;
  logic [2:0]  rd_chan;
  logic        rd_pop;
  logic        rd_ack;
  logic        rd_empty;
  logic [31:0] rd_data;
  logic        st_req;
  logic        st_we;
  logic [5:0]  st_addr;
  logic [63:0] st_wdata;
  logic        st_gnt;
  logic        st_rvalid;
  logic [63:0] st_rdata;
  logic        fill_free;
  logic        wr_valid;
  logic [8:0]  wr_pos;
  logic        wr_bit;
  logic        fill_done;
  logic [2:0]  fill_chan;
  logic [2:0]  fill_kind;
  logic        fill_first;
  logic [2:0]  fill_mcs;
  logic [8:0]  fill_pilot;
  logic [3:0]  fill_set;
  logic        half_full;
  logic [2:0]  half_chan;
  logic [2:0]  half_kind;
  logic        half_first;
  logic [2:0]  half_mcs;
  logic [8:0]  half_pilot;
  logic [3:0]  half_set;
  logic        half_rd_en;
  logic [6:0]  half_rd_addr;
  logic [15:0] half_rd_data;
  logic        half_release;
  logic        mem_clk;
  logic        mem_a_men;
  logic        mem_a_wen;
  logic [7:0]  mem_a_addr;
  logic [15:0] mem_a_din;
  logic [15:0] mem_a_bm;
  logic        mem_b_men;
  logic        mem_b_ren;
  logic [7:0]  mem_b_addr;
  logic [15:0] mem_b_dout_q;
  logic        ifft_ready;
  logic        tone_valid;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic        tone_first;
  logic [6:0]  tone_desc;
  logic        fe_busy;
  logic        intlv_busy;
  logic        mapper_busy;

  fe u_fe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .busy           (fe_busy),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_chan      (slot_chan),
    .slot_kind      (slot_kind),
    .slot_index     (slot_index),
    .slot_first     (slot_first),
    .slot_mcs       (slot_mcs),
    .slot_ndata     (slot_ndata),
    .slot_ntail     (slot_ntail),
    .slot_npad      (slot_npad),
    .slot_firstdata (slot_firstdata),
    .slot_phr       (slot_phr),
    .done_valid     (done_valid),
    .done_chan      (done_chan),
    .done_underrun  (done_underrun),
    .rd_req         (rd_req),
    .rd_chan        (rd_chan),
    .rd_pop         (rd_pop),
    .rd_ack         (rd_ack),
    .rd_empty       (rd_empty),
    .rd_data        (rd_data),
    .st_req         (st_req),
    .st_we          (st_we),
    .st_addr        (st_addr),
    .st_wdata       (st_wdata),
    .st_gnt         (st_gnt),
    .st_rvalid      (st_rvalid),
    .st_rdata       (st_rdata),
    .fill_free      (fill_free),
    .wr_valid       (wr_valid),
    .wr_pos         (wr_pos),
    .wr_bit         (wr_bit),
    .fill_done      (fill_done),
    .fill_chan      (fill_chan),
    .fill_kind      (fill_kind),
    .fill_first     (fill_first),
    .fill_mcs       (fill_mcs),
    .fill_pilot     (fill_pilot),
    .fill_set       (fill_set)
  );

  intlv u_intlv_ctl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .busy         (intlv_busy),
    .fill_free    (fill_free),
    .wr_valid     (wr_valid),
    .wr_pos       (wr_pos),
    .wr_bit       (wr_bit),
    .fill_done    (fill_done),
    .fill_chan    (fill_chan),
    .fill_kind    (fill_kind),
    .fill_first   (fill_first),
    .fill_mcs     (fill_mcs),
    .fill_pilot   (fill_pilot),
    .fill_set     (fill_set),
    .half_full    (half_full),
    .half_chan    (half_chan),
    .half_kind    (half_kind),
    .half_first   (half_first),
    .half_mcs     (half_mcs),
    .half_pilot   (half_pilot),
    .half_set     (half_set),
    .half_rd_en   (half_rd_en),
    .half_rd_addr (half_rd_addr),
    .half_rd_data (half_rd_data),
    .half_release (half_release),
    .mem_clk      (mem_clk),
    .mem_a_men    (mem_a_men),
    .mem_a_wen    (mem_a_wen),
    .mem_a_addr   (mem_a_addr),
    .mem_a_din    (mem_a_din),
    .mem_a_bm     (mem_a_bm),
    .mem_b_men    (mem_b_men),
    .mem_b_ren    (mem_b_ren),
    .mem_b_addr   (mem_b_addr),
    .mem_b_dout_q (mem_b_dout_q)
  );

  sram_2p_256x16 u_intlv (
    .a_clk    (mem_clk),
    .a_men    (mem_a_men),
    .a_wen    (mem_a_wen),
    .a_addr   (mem_a_addr),
    .a_din    (mem_a_din),
    .a_bm     (mem_a_bm),
    .b_clk    (mem_clk),
    .b_men    (mem_b_men),
    .b_ren    (mem_b_ren),
    .b_addr   (mem_b_addr),
    .b_dout_q (mem_b_dout_q)
  );

  mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .busy         (mapper_busy),
    .half_full    (half_full),
    .half_chan    (half_chan),
    .half_kind    (half_kind),
    .half_first   (half_first),
    .half_mcs     (half_mcs),
    .half_pilot   (half_pilot),
    .half_set     (half_set),
    .half_rd_en   (half_rd_en),
    .half_rd_addr (half_rd_addr),
    .half_rd_data (half_rd_data),
    .half_release (half_release),
    .ifft_ready   (ifft_ready),
    .tone_valid   (tone_valid),
    .tone_i       (tone_i),
    .tone_q       (tone_q),
    .tone_first   (tone_first),
    .tone_desc    (tone_desc)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "fe_tb: too many errors");
    end
  endtask

  // Scheduler: issue the slots in vector order
  int issued;
  int done_count;
  int accept_cycle;
  int worst_cycles [7];
  int cycle;
  int pending_done [$];

  function automatic slot_record_t slot_record(input int number);
    return slot_record_t'(slot_mem[number]);
  endfunction

  // The fourth STF slot leaves fe with a kind of its own
  function automatic logic [2:0] fill_kind_of(input slot_record_t record);
    if (record.kind == KIND_STF && record.index == 2'd3) begin
      return KIND_STF_LAST;
    end
    return record.kind;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n[0]) begin
      slot_valid <= 1'b0;
      issued <= 0;
    end else begin
      int next;
      slot_record_t record;
      next = issued;
      if (slot_valid && slot_ready) begin
        next = issued + 1;
        pending_done.push_back(issued);
        accept_cycle <= cycle;
      end
      issued <= next;
      if ((slot_valid && slot_ready) || !slot_valid) begin
        if (next < slot_count && $urandom_range(3) != 0) begin
          record = slot_record(next);
          slot_valid <= 1'b1;
          slot_chan <= record.chan;
          slot_kind <= record.kind;
          slot_index <= record.index;
          slot_first <= record.first;
          slot_mcs <= record.mcs;
          slot_ndata <= record.ndata;
          slot_ntail <= record.ntail;
          slot_npad <= record.npad;
          slot_firstdata <= record.firstdata;
          slot_phr <= record.phr;
        end else begin
          slot_valid <= 1'b0;
        end
      end
    end
  end

  // Check the done reports and the slot handed over
  logic [383:0] written;
  logic [383:0] coded;
  int           writes;
  int           coded_slots;
  int           coded_bits;

  always @(posedge clk) begin
    if (!rst_n[0]) begin
      written = '0;
      writes = 0;
    end

    // Collect the interleaver writes of the slot in fe
    if (rst_n[0] && wr_valid) begin
      if (wr_pos >= 9'd384) begin
        fail($sformatf("write to position %0d", wr_pos));
      end else if (written[wr_pos]) begin
        fail($sformatf("position %0d written twice", wr_pos));
      end else begin
        written[wr_pos] = 1'b1;
        coded[wr_pos] = wr_bit;
      end
      writes++;
    end

    if (rst_n[0] && done_valid) begin
      int number;
      int cycles;
      int length;
      slot_record_t record;
      logic [31:0] fill;
      logic [383:0] expected;
      if (pending_done.size() == 0) begin
        fail("done without a slot");
      end else begin
        number = pending_done.pop_front();
        record = slot_record(number);
        fill = fill_mem[number];
        length = int'(fill[21:13]);
        expected = coded_mem[number];
        cycles = cycle - accept_cycle;
        if (done_chan != record.chan) begin
          fail($sformatf("slot %0d done on channel %0d, expected %0d", number, done_chan, record.chan));
        end
        if (done_underrun != record.underrun) begin
          fail($sformatf("slot %0d underrun %0d, expected %0d", number, done_underrun, record.underrun));
        end
        if (!fill_done || fill_chan != record.chan || fill_kind != fill_kind_of(record) || fill_first != record.first
            || fill_mcs != record.mcs) begin
          fail($sformatf("slot %0d handed over as channel %0d kind %0d first %0d MCS %0d", number, fill_chan, fill_kind,
                         fill_first, fill_mcs));
        end
        if (record.kind == KIND_PHR || record.kind == KIND_PSDU) begin
          if (fill_pilot != fill[12:4] || fill_set != fill[3:0]) begin
            fail($sformatf("slot %0d pilot state %h set %0d, expected %h set %0d", number, fill_pilot, fill_set,
                           fill[12:4], fill[3:0]));
          end
          coded_slots++;
          coded_bits += length;
          for (int p = 0; p < 384; p++) begin
            if (written[p] != (p < length)) begin
              fail($sformatf("slot %0d position %0d %s", number, p, written[p] ? "written past the slot" : "not written"));
              break;
            end
            if (p < length && coded[p] !== expected[p]) begin
              fail($sformatf("slot %0d (channel %0d, kind %0d, MCS %0d) coded bit %0d: %b, expected %b", number,
                             record.chan, record.kind, record.mcs, p, coded[p], expected[p]));
              break;
            end
          end
        end else if (writes != 0) begin
          fail($sformatf("slot %0d of kind %0d wrote %0d bits", number, record.kind, writes));
        end
        written = '0;
        writes = 0;
        if (record.kind == KIND_PSDU && cycles > worst_cycles[record.mcs]) begin
          worst_cycles[record.mcs] = cycles;
        end
        done_count <= done_count + 1;
      end
    end
  end

  // Channel buffers: serve one read at a time, mostly within 4 cycles
  int head [8];
  int tail [8];
  logic serving;
  int serve_delay;
  logic [2:0] serve_chan;
  logic serve_pop;
  int pops;

  always @(posedge clk) begin
    if (!rst_n[0]) begin
      serving <= 1'b0;
      rd_ack <= 1'b0;
      rd_empty <= 1'b0;
    end else begin
      rd_ack <= 1'b0;
      rd_empty <= 1'b0;
      if (!serving && rd_req) begin
        serving <= 1'b1;
        serve_delay <= ($urandom_range(9) == 0) ? $urandom_range(20, 5) : $urandom_range(4);
        serve_chan <= rd_chan;
        serve_pop <= rd_pop;
      end else if (serving) begin
        if (rd_req && (rd_chan != serve_chan || rd_pop != serve_pop)) begin
          fail("read request changed while pending");
        end
        if (serve_delay != 0) begin
          serve_delay <= serve_delay - 1;
        end else begin
          serving <= 1'b0;
          if (head[serve_chan] >= tail[serve_chan]) begin
            fail($sformatf("read of channel %0d past its words", serve_chan));
            rd_empty <= 1'b1;
          end else if (word_mem[head[serve_chan]][32]) begin
            rd_empty <= 1'b1;
            head[serve_chan] <= head[serve_chan] + 1;
          end else begin
            rd_ack <= 1'b1;
            rd_data <= word_mem[head[serve_chan]][31:0];
            if (serve_pop) begin
              head[serve_chan] <= head[serve_chan] + 1;
              pops <= pops + 1;
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n[0] && rd_req && (rd_ack || rd_empty)) begin
      fail("read request still raised in the answer cycle");
    end
  end

  // State memory: random grants, read data two or three cycles later
  logic [63:0] state_mem [64];
  logic [1:0]  read_stage;
  logic [63:0] read_word;

  logic        grant_open;

  assign st_gnt = st_req && grant_open;

  always @(posedge clk) begin
    if (!rst_n[0]) begin
      grant_open <= 1'b0;
      read_stage <= 2'd0;
      st_rvalid <= 1'b0;
    end else begin
      grant_open <= ($urandom_range(2) == 0);
      read_stage <= {1'b0, read_stage[1]};
      st_rvalid <= read_stage[0];
      st_rdata <= read_word;
      if (st_gnt) begin
        if (st_addr[2:0] != 3'd0) begin
          fail($sformatf("state access at word %0d", st_addr));
        end
        if (st_we) begin
          state_mem[st_addr] <= st_wdata;
        end else begin
          read_stage <= $urandom_range(1) ? 2'b10 : 2'b01;
          read_word <= state_mem[st_addr];
        end
      end
    end
  end

  // IFFT: room for up to two slots, taken at each slot start
  int received;
  int tone_count;
  int current;
  int space;

  always @(posedge clk) begin
    if (!rst_n[0]) begin
      ifft_ready <= 1'b0;
      space <= 0;
      tone_count <= 0;
      received <= 0;
    end else begin
      int room;
      room = space;
      if (room < 2 && $urandom_range(7) == 0) begin
        room++;
      end
      if (tone_valid) begin
        logic [31:0] expected;
        slot_record_t record;
        if (tone_first != (tone_count == 0)) begin
          fail($sformatf("tone_first at bin %0d", tone_count));
        end
        if (tone_first) begin
          if (room == 0) begin
            fail("slot sent while the IFFT had no room");
          end else begin
            room--;
          end
          current = received;
          record = slot_record(current);
          if (tone_desc != {record.chan, fill_kind_of(record), record.first}) begin
            fail($sformatf("slot %0d descriptor %h", current, tone_desc));
          end
        end
        record = slot_record(current);
        expected = tone_mem[current * 128 + tone_count];
        if ({tone_i, tone_q} !== expected) begin
          fail($sformatf("slot %0d (channel %0d, kind %0d) bin %0d: %h, expected %h", current,
                         record.chan, record.kind, tone_count, {tone_i, tone_q}, expected));
        end
        if (tone_count == 127) begin
          tone_count <= 0;
          received <= received + 1;
          if ((received + 1) % 50 == 0) begin
            $display("fe_tb: %0d of %0d slots mapped", received + 1, slot_count);
          end
        end else begin
          tone_count <= tone_count + 1;
        end
      end else if (tone_count != 0) begin
        fail($sformatf("gap in slot %0d at bin %0d", current, tone_count));
      end
      space <= room;
      ifft_ready <= (room != 0);
    end
  end

  // Run
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/fe_vectors";
    end
    $readmemh({folder, "/slots.hex"}, slot_mem);
    $readmemh({folder, "/tones.hex"}, tone_mem);
    $readmemh({folder, "/coded.hex"}, coded_mem);
    $readmemh({folder, "/fills.hex"}, fill_mem);
    $readmemh({folder, "/words.hex"}, word_mem);
    $readmemh({folder, "/chans.hex"}, chan_mem);
    $readmemh({folder, "/count.hex"}, count_mem);
    slot_count = count_mem[0];
    if (slot_count <= 0 || slot_count > MAX_SLOTS) begin
      $fatal(1, "fe_tb: no slots in %s", folder);
    end
    for (int c = 0; c < 8; c++) begin
      head[c] = int'(chan_mem[c][31:16]);
      tail[c] = int'(chan_mem[c][15:0]);
    end
    for (int m = 0; m < 7; m++) begin
      worst_cycles[m] = 0;
    end
    for (int a = 0; a < 64; a++) begin
      state_mem[a] = {$urandom, $urandom};
    end
    $display("fe_tb: %0d slots from %s", slot_count, folder);
    cycle = 0;
    done_count = 0;
    coded_slots = 0;
    coded_bits = 0;
    pops = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    fork
      wait (received == slot_count);
      begin
        repeat (slot_count * 1000) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (10) @(posedge clk);

    // Check that every word was taken
    for (int c = 0; c < 8; c++) begin
      if (head[c] != tail[c]) begin
        fail($sformatf("channel %0d left %0d words", c, tail[c] - head[c]));
      end
    end
    if (done_count != slot_count) begin
      fail($sformatf("%0d done reports for %0d slots", done_count, slot_count));
    end
    if (fe_busy || intlv_busy || mapper_busy) begin
      fail("a unit is still busy");
    end
    for (int m = 0; m < 7; m++) begin
      $display("fe_tb: MCS %0d longest PSDU slot %0d cycles", m, worst_cycles[m]);
      if (worst_cycles[m] > 500) begin
        fail($sformatf("MCS %0d slot took %0d cycles", m, worst_cycles[m]));
      end
    end
    $display("fe_tb: %0d slots, %0d tones, %0d words popped", received, received * 128, pops);
    $display("fe_tb: %0d coded bits of %0d header and data slots checked", coded_bits, coded_slots);
    if (errors != 0) begin
      $fatal(1, "fe_tb: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

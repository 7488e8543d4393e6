// Unit testbench of mac_if

`timescale 1ns / 1ps

module mac_if_tb;

  localparam int RESETS = 10;
  localparam int SEEK = 0;
  localparam int FRAME = 1;
  localparam int ABORT = 2;
  localparam int RACE_CHAN = 5;
  localparam int FULL_CHAN = 3;

  typedef struct packed {
    logic        first;
    logic [31:0] data;
  } word_t;

  typedef struct packed {
    logic        first;
    logic [31:0] data;
    logic [31:0] decided;
  } entry_t;

  logic              clk = 1'b0;
  logic              root_clk;
  logic              root_en;
  logic [RESETS-1:0] rst_n;

  logic              mac_valid;
  logic              mac_first;
  logic [2:0]        mac_tag;
  logic [31:0]       mac_data;
  logic [7:0]        mac_ready;
  logic [7:0]        mac_busy;
  logic              cfg_configured;
  logic              cfg_status_clear;
  logic [7:0]        status_underrun;
  logic [7:0]        status_bad_header;
  logic              sched_rd_req;
  logic [2:0]        sched_rd_chan;
  logic              sched_rd_pop;
  logic              sched_rd_ack;
  logic              sched_rd_empty;
  logic              fe_rd_req;
  logic [2:0]        fe_rd_chan;
  logic              fe_rd_pop;
  logic              fe_rd_ack;
  logic              fe_rd_empty;
  logic [31:0]       rd_data;
  logic [7:0]        head_valid;
  logic [7:0]        frame_active;
  logic              wake;
  logic              busy;
  logic              mem_clk;
  logic              mem_a_men;
  logic              mem_a_wen;
  logic [8:0]        mem_a_addr;
  logic [31:0]       mem_a_din;
  logic [31:0]       mem_a_bm;
  logic              mem_b_men;
  logic              mem_b_ren;
  logic [8:0]        mem_b_addr;
  logic [31:0]       mem_b_dout_q;

  always #5 clk = ~clk;

  // Root gate opened only by the unit's own requests and the requesters
  assign root_en = wake || busy || sched_rd_req || fe_rd_req || cfg_status_clear;

  clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_en),
    .test_en (1'b0),
    .gclk    (root_clk)
  );

  mac_if #(
    .RESETS (RESETS)
  ) dut (
    .clk_ao            (clk),
    .clk               (root_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .mac_valid         (mac_valid),
    .mac_first         (mac_first),
    .mac_tag           (mac_tag),
    .mac_data          (mac_data),
    .mac_ready         (mac_ready),
    .mac_busy          (mac_busy),
    .cfg_configured    (cfg_configured),
    .cfg_status_clear  (cfg_status_clear),
    .status_underrun   (status_underrun),
    .status_bad_header (status_bad_header),
    .sched_rd_req      (sched_rd_req),
    .sched_rd_chan     (sched_rd_chan),
    .sched_rd_pop      (sched_rd_pop),
    .sched_rd_ack      (sched_rd_ack),
    .sched_rd_empty    (sched_rd_empty),
    .fe_rd_req         (fe_rd_req),
    .fe_rd_chan        (fe_rd_chan),
    .fe_rd_pop         (fe_rd_pop),
    .fe_rd_ack         (fe_rd_ack),
    .fe_rd_empty       (fe_rd_empty),
    .rd_data           (rd_data),
    .head_valid        (head_valid),
    .frame_active      (frame_active),
    .wake              (wake),
    .busy              (busy),
    .mem_clk           (mem_clk),
    .mem_a_men         (mem_a_men),
    .mem_a_wen         (mem_a_wen),
    .mem_a_addr        (mem_a_addr),
    .mem_a_din         (mem_a_din),
    .mem_a_bm          (mem_a_bm),
    .mem_b_men         (mem_b_men),
    .mem_b_ren         (mem_b_ren),
    .mem_b_addr        (mem_b_addr),
    .mem_b_dout_q      (mem_b_dout_q)
  );

  sram_2p_512x32 u_in_buf (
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

  // Bench state
  int     cycle = 0;
  int     errors = 0;
  bit     in_reset = 1'b1;
  bit     manual = 1'b0;
  int     offer_rate = 70;
  int     junk_rate = 5;
  int     fe_rate = 40;
  int     fe_deadline = 300;
  word_t  mac_queue [8][$];
  int     frame_count [8];

  // Reference of the buffers
  entry_t ref_queue [8][$];
  int     ref_state [8];
  int     ref_remaining [8];
  bit     ref_underrun [8];
  bit     ref_bad [8];
  bit     pipe1_valid;
  word_t  pipe1_word;
  int     pipe1_tag;
  bit     pipe2_valid;
  word_t  pipe2_word;
  int     pipe2_tag;
  bit     clear_seen;
  bit     configured_seen;
  bit     busy_expect_valid;
  logic [7:0] busy_expect;
  int     max_fill [8];
  int     taken_words [8];

  // Requester models
  int     reader_state [8];
  int     reader_left [8];
  bit     reader_hold [8];
  int     fe_wait [8];
  bit     sched_answered;
  bit     fe_answered;
  bit     sched_got_header;
  int     fe_answers;
  int     fe_empties;
  bit     last_fe_empty;
  logic [31:0] answer_data;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit header_good(logic [31:0] data);
    return (data[18:16] != 3'd7) && (data[10:0] != 11'd0);
  endfunction

  function automatic int header_words(logic [31:0] data);
    return (int'(data[10:0]) + 3) / 4;
  endfunction

  // Reference: apply one word at its decision edge
  function automatic void ref_word(int tag, word_t word, int decided);
    entry_t entry;
    entry.first = word.first;
    entry.data = word.data;
    entry.decided = decided;
    if (word.first) begin
      if (ref_state[tag] == SEEK && header_good(word.data)) begin
        ref_queue[tag].push_back(entry);
        ref_state[tag] = FRAME;
        ref_remaining[tag] = header_words(word.data);
      end else begin
        ref_bad[tag] = 1'b1;
        if (ref_state[tag] == FRAME) begin
          ref_state[tag] = ABORT;
        end
      end
    end else if (ref_state[tag] == FRAME) begin
      ref_queue[tag].push_back(entry);
      ref_remaining[tag]--;
      if (ref_remaining[tag] == 0) begin
        ref_state[tag] = SEEK;
      end
    end
    if (ref_queue[tag].size() > max_fill[tag]) begin
      max_fill[tag] = ref_queue[tag].size();
    end
    if (ref_queue[tag].size() > 64 + ((fe_rd_req && fe_rd_pop && fe_rd_chan == 3'(tag)) ? 1 : 0)) begin
      fail($sformatf("channel %0d buffer holds %0d words", tag, ref_queue[tag].size()));
    end
  endfunction

  // Reference: check a read answer against the buffer
  function automatic void ref_answer(int chan, bit pop, bit ack, bit from_sched);
    entry_t entry;
    if (ack) begin
      if (ref_queue[chan].size() == 0 || int'(ref_queue[chan][0].decided) > cycle - 4) begin
        fail($sformatf("read of channel %0d answered with a word that was not there", chan));
        return;
      end
      entry = ref_queue[chan][0];
      if (entry.data !== rd_data) begin
        fail($sformatf("channel %0d read %08h, expected %08h", chan, rd_data, entry.data));
      end
      if (from_sched && !entry.first) begin
        fail($sformatf("channel %0d head is not a header", chan));
      end
      if (!from_sched && entry.first) begin
        fail($sformatf("channel %0d payload read returned a header", chan));
      end
      if (pop) begin
        void'(ref_queue[chan].pop_front());
      end
    end else begin
      if (ref_queue[chan].size() != 0 && int'(ref_queue[chan][0].decided) <= cycle - 2) begin
        fail($sformatf("channel %0d answered empty while holding %0d words", chan, ref_queue[chan].size()));
      end
      if (!from_sched) begin
        ref_state[chan] = SEEK;
        ref_underrun[chan] = 1'b1;
      end
    end
  endfunction

  function automatic void ref_reset();
    for (int c = 0; c < 8; c++) begin
      ref_queue[c].delete();
      ref_state[c] = SEEK;
      ref_remaining[c] = 0;
      ref_underrun[c] = 1'b0;
      ref_bad[c] = 1'b0;
      reader_state[c] = 0;
      reader_left[c] = 0;
      fe_wait[c] = 0;
    end
    pipe1_valid = 1'b0;
    pipe2_valid = 1'b0;
    clear_seen = 1'b0;
    busy_expect_valid = 1'b0;
  endfunction

  // Check every edge against the reference
  always @(posedge clk) begin
    logic [7:0] ref_status_underrun;
    logic [7:0] ref_status_bad;
    cycle++;
    sched_answered = 1'b0;
    fe_answered = 1'b0;
    answer_data = rd_data;
    if (in_reset) begin
      if (rst_n === '0 && (mac_ready !== 8'd0 || mac_busy !== 8'd0 || head_valid !== 8'd0)) begin
        fail("port not quiet in reset");
      end
    end else begin
      if (clear_seen) begin
        for (int c = 0; c < 8; c++) begin
          ref_underrun[c] = 1'b0;
          ref_bad[c] = 1'b0;
        end
      end

      // Answers registered at the previous edge
      if (sched_rd_ack === 1'b1 || sched_rd_empty === 1'b1) begin
        if (!sched_rd_req) begin
          fail("sched answer without a request");
        end
        ref_answer(sched_rd_chan, sched_rd_pop, sched_rd_ack, 1'b1);
        sched_answered = 1'b1;
        sched_got_header = sched_rd_ack;
      end
      if (fe_rd_ack === 1'b1 || fe_rd_empty === 1'b1) begin
        if (!fe_rd_req) begin
          fail("fe answer without a request");
        end
        ref_answer(fe_rd_chan, fe_rd_pop, fe_rd_ack, 1'b0);
        fe_answered = 1'b1;
        last_fe_empty = fe_rd_empty;
        fe_answers++;
        if (fe_rd_empty) begin
          fe_empties++;
        end
      end
      if ((sched_rd_ack && sched_rd_empty) || (fe_rd_ack && fe_rd_empty)) begin
        fail("ack and empty together");
      end

      // Word taken two edges ago, decided at the previous edge
      if (pipe2_valid) begin
        ref_word(pipe2_tag, pipe2_word, cycle - 1);
      end

      for (int c = 0; c < 8; c++) begin
        ref_status_underrun[c] = ref_underrun[c];
        ref_status_bad[c] = ref_bad[c];
      end
      if (status_underrun !== ref_status_underrun) begin
        fail($sformatf("status_underrun %02h, expected %02h", status_underrun, ref_status_underrun));
      end
      if (status_bad_header !== ref_status_bad) begin
        fail($sformatf("status_bad_header %02h, expected %02h", status_bad_header, ref_status_bad));
      end
      if (!configured_seen && mac_ready !== 8'd0) begin
        fail("mac_ready high before configuration");
      end
      if (busy_expect_valid && mac_busy !== busy_expect) begin
        fail($sformatf("mac_busy %02h, expected %02h", mac_busy, busy_expect));
      end
      busy_expect = head_valid | frame_active;
      busy_expect_valid = 1'b1;
    end

    // Word moving at this edge
    pipe2_valid = pipe1_valid;
    pipe2_word = pipe1_word;
    pipe2_tag = pipe1_tag;
    pipe1_valid = 1'b0;
    if (!in_reset && mac_valid && mac_ready[mac_tag]) begin
      pipe1_valid = 1'b1;
      pipe1_word.first = mac_first;
      pipe1_word.data = mac_data;
      pipe1_tag = mac_tag;
      taken_words[mac_tag]++;
      if (!manual) begin
        if (mac_queue[mac_tag].size() == 0 || mac_queue[mac_tag][0] != pipe1_word) begin
          fail("taken word is not the offered one");
        end else begin
          void'(mac_queue[mac_tag].pop_front());
        end
      end
    end
    clear_seen = cfg_status_clear;
    configured_seen = cfg_configured;
  end

  // Memory enables never stay high while the memory clock is stopped
  time last_edge;
  time last_memory_edge;
  bit  enabled_at_edge;

  always @(posedge clk) begin
    last_edge = $time;
    enabled_at_edge = mem_a_men || mem_b_men;
  end

  always @(posedge mem_clk) begin
    last_memory_edge = $time;
  end

  always @(negedge clk) begin
    if (!in_reset && enabled_at_edge && last_memory_edge != last_edge) begin
      fail("memory enabled while its clock is stopped");
    end
  end

  // MAC: offer a word of a channel whose ready it sees, or junk to a busy one
  always @(posedge clk) begin
    int ready_list [$];
    int busy_list [$];
    int pick;
    #1;
    if (!manual) begin
      ready_list.delete();
      busy_list.delete();
      mac_valid = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (mac_queue[c].size() != 0) begin
          if (mac_ready[c]) begin
            ready_list.push_back(c);
          end else begin
            busy_list.push_back(c);
          end
        end
      end
      if (ready_list.size() != 0 && $urandom_range(99) < offer_rate) begin
        pick = ready_list[$urandom_range(ready_list.size() - 1)];
        mac_valid = 1'b1;
        mac_tag = 3'(pick);
        mac_first = mac_queue[pick][0].first;
        mac_data = mac_queue[pick][0].data;
      end else if (busy_list.size() != 0 && $urandom_range(99) < junk_rate) begin
        pick = busy_list[$urandom_range(busy_list.size() - 1)];
        mac_valid = 1'b1;
        mac_tag = 3'(pick);
        mac_first = 1'b0;
        mac_data = 32'hdead0000 | 32'(cycle & 16'hffff);
      end else begin
        mac_first = 1'($urandom_range(1));
        mac_data = $urandom;
      end
    end
  end

  // sched and fe models
  always @(posedge clk) begin
    int list [$];
    int pick;
    #1;
    if (in_reset) begin
      sched_rd_req = 1'b0;
      fe_rd_req = 1'b0;
      frame_active = '0;
    end else if (!manual) begin
      // Take the header answer
      if (sched_answered) begin
        sched_rd_req = 1'b0;
        if (sched_got_header) begin
          reader_state[sched_rd_chan] = 1;
          reader_left[sched_rd_chan] = header_words(answer_data);
          fe_wait[sched_rd_chan] = 0;
        end
      end

      // Take the payload answer
      if (fe_answered) begin
        fe_rd_req = 1'b0;
        if (last_fe_empty) begin
          reader_state[fe_rd_chan] = 0;
        end else if (fe_rd_pop) begin
          reader_left[fe_rd_chan]--;
          fe_wait[fe_rd_chan] = 0;
          if (reader_left[fe_rd_chan] == 0) begin
            reader_state[fe_rd_chan] = 0;
          end
        end
      end

      // Start a header read
      if (!sched_rd_req && !sched_answered) begin
        list.delete();
        for (int c = 0; c < 8; c++) begin
          if (reader_state[c] == 0 && !reader_hold[c] && head_valid[c]) begin
            list.push_back(c);
          end
        end
        if (list.size() != 0 && $urandom_range(99) < 50) begin
          pick = list[$urandom_range(list.size() - 1)];
          sched_rd_req = 1'b1;
          sched_rd_chan = 3'(pick);
          sched_rd_pop = 1'b1;
        end
      end

      // Read payload, or run out at the deadline
      for (int c = 0; c < 8; c++) begin
        if (reader_state[c] == 1) begin
          fe_wait[c]++;
        end
      end
      if (!fe_rd_req && !fe_answered) begin
        list.delete();
        for (int c = 0; c < 8; c++) begin
          if (reader_state[c] == 1 && (head_valid[c] || fe_wait[c] > fe_deadline)) begin
            list.push_back(c);
          end
        end
        if (list.size() != 0 && $urandom_range(99) < fe_rate) begin
          pick = list[$urandom_range(list.size() - 1)];
          fe_rd_req = 1'b1;
          fe_rd_chan = 3'(pick);
          fe_rd_pop = $urandom_range(9) != 0;
        end
      end
      for (int c = 0; c < 8; c++) begin
        frame_active[c] = reader_state[c] != 0;
      end
    end
  end

  // Frame builders
  task automatic queue_frame(int chan, int mcs, int length, int keep = -1);
    word_t word;
    int words;
    frame_count[chan]++;
    word.first = 1'b1;
    word.data = $urandom;
    word.data[18:16] = 3'(mcs);
    word.data[10:0] = 11'(length);
    mac_queue[chan].push_back(word);
    words = (length + 3) / 4;
    if (keep >= 0 && keep < words) begin
      words = keep;
    end
    for (int w = 0; w < words; w++) begin
      word.first = 1'b0;
      word.data = {5'(chan), 8'(frame_count[chan]), 19'(w)};
      mac_queue[chan].push_back(word);
    end
  endtask

  task automatic queue_junk(int chan, int count);
    word_t word;
    for (int w = 0; w < count; w++) begin
      word.first = 1'b0;
      word.data = 32'hbad00000 | 32'(w);
      mac_queue[chan].push_back(word);
    end
  endtask

  function automatic bit all_quiet();
    for (int c = 0; c < 8; c++) begin
      if (mac_queue[c].size() != 0 || ref_queue[c].size() != 0 || reader_state[c] != 0) begin
        return 1'b0;
      end
    end
    return !pipe1_valid && !pipe2_valid && !sched_rd_req && !fe_rd_req;
  endfunction

  task automatic drain(string name, int limit);
    int waited;
    waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (!all_quiet()) begin
      fail($sformatf("%s did not drain", name));
      for (int c = 0; c < 8; c++) begin
        $display("  channel %0d: mac %0d ref %0d reader %0d", c, mac_queue[c].size(), ref_queue[c].size(), reader_state[c]);
      end
    end else if (head_valid !== 8'd0 || mac_busy !== 8'd0) begin
      fail($sformatf("%s left head_valid %02h mac_busy %02h", name, head_valid, mac_busy));
    end
  endtask

  task automatic random_frames(int frames, int max_length);
    for (int f = 0; f < frames; f++) begin
      for (int c = 0; c < 8; c++) begin
        queue_frame(c, $urandom_range(6), $urandom_range(max_length - 1) + 1);
      end
    end
  endtask

  task automatic apply_reset(int length);
    @(posedge clk);
    #2;
    rst_n = '0;
    in_reset = 1'b1;
    cfg_configured = 1'b0;
    ref_reset();
    repeat (length) @(posedge clk);
    #2;
    rst_n = '1;
    @(posedge clk);
    #2;
    in_reset = 1'b0;
  endtask

  task automatic configure();
    repeat (3) @(posedge clk);
    #2;
    cfg_configured = 1'b1;
  endtask

  // Race an offered word against an empty answer
  task automatic race(int offset, bit header);
    bit found;
    bit early;
    word_t word;

    manual = 1'b1;
    @(posedge clk);
    #1;
    mac_valid = 1'b0;
    frame_count[RACE_CHAN]++;

    // Start a frame of three words and read the first two
    word.first = 1'b1;
    word.data = (32'd3 << 16) | 32'd12;
    drive_word(RACE_CHAN, word);
    for (int w = 0; w < 2; w++) begin
      word.first = 1'b0;
      word.data = {5'(RACE_CHAN), 8'(frame_count[RACE_CHAN]), 19'(w)};
      drive_word(RACE_CHAN, word);
    end
    read_word(1'b1, RACE_CHAN, 1'b1, found);
    read_word(1'b0, RACE_CHAN, 1'b1, found);
    read_word(1'b0, RACE_CHAN, 1'b1, found);

    // The request is taken at edge 5 and the word moves at edge 5 + offset
    if (header) begin
      word.first = 1'b1;
      word.data = (32'd2 << 16) | 32'd4;
    end else begin
      word.first = 1'b0;
      word.data = {5'(RACE_CHAN), 8'(frame_count[RACE_CHAN]), 19'd2};
    end
    fork
      begin
        repeat (4 + offset) @(posedge clk);
        #1;
        mac_valid = 1'b1;
        mac_tag = 3'(RACE_CHAN);
        mac_first = word.first;
        mac_data = word.data;
        @(posedge clk);
        if (!mac_ready[RACE_CHAN]) begin
          fail("race word offered while ready low");
        end
        #1;
        mac_valid = 1'b0;
      end
      begin
        repeat (4) @(posedge clk);
        #1;
        read_word(1'b0, RACE_CHAN, 1'b1, found);
      end
    join

    // A word taken two edges before the request's edge is in the buffer
    early = offset <= -2;
    if (found != (early && !header)) begin
      fail($sformatf("race offset %0d: word found %0d", offset, found));
    end
    repeat (6) @(posedge clk);
    if (status_underrun[RACE_CHAN] !== !(early && !header)) begin
      fail($sformatf("race offset %0d: underrun status %0d", offset, status_underrun[RACE_CHAN]));
    end
    if (header) begin
      if (head_valid[RACE_CHAN] !== !early) begin
        fail($sformatf("race offset %0d: racing header kept %0d", offset, head_valid[RACE_CHAN]));
      end
      if (status_bad_header[RACE_CHAN] !== early) begin
        fail($sformatf("race offset %0d: bad header status %0d", offset, status_bad_header[RACE_CHAN]));
      end
      if (!early) begin
        read_word(1'b1, RACE_CHAN, 1'b1, found);
        word.first = 1'b0;
        word.data = 32'h0000_5555;
        drive_word(RACE_CHAN, word);
        read_word(1'b0, RACE_CHAN, 1'b1, found);
        if (!found) begin
          fail("frame after the racing header lost its word");
        end
      end
    end
    $display("race offset %2d %s: %s, underrun %0d, bad header %0d", offset, header ? "header " : "payload",
             (early == header) ? "word dropped" : "word kept", status_underrun[RACE_CHAN],
             status_bad_header[RACE_CHAN]);
    clear_status();
    manual = 1'b0;
  endtask

  task automatic drive_word(int chan, word_t word);
    #0;
    while (!mac_ready[chan]) begin
      @(posedge clk);
      #1;
    end
    mac_valid = 1'b1;
    mac_tag = 3'(chan);
    mac_first = word.first;
    mac_data = word.data;
    @(posedge clk);
    #1;
    mac_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
  endtask

  task automatic read_word(bit from_sched, int chan, bit pop, output bit found);
    if (from_sched) begin
      sched_rd_req = 1'b1;
      sched_rd_chan = 3'(chan);
      sched_rd_pop = pop;
      do begin
        @(posedge clk);
        #1;
      end while (!sched_answered);
      found = sched_got_header;
      sched_rd_req = 1'b0;
    end else begin
      fe_rd_req = 1'b1;
      fe_rd_chan = 3'(chan);
      fe_rd_pop = pop;
      do begin
        @(posedge clk);
        #1;
      end while (!fe_answered);
      found = !last_fe_empty;
      fe_rd_req = 1'b0;
    end
  endtask

  task automatic clear_status();
    @(posedge clk);
    #1;
    cfg_status_clear = 1'b1;
    @(posedge clk);
    #1;
    cfg_status_clear = 1'b0;
    repeat (2) @(posedge clk);
    if (status_underrun !== 8'd0 || status_bad_header !== 8'd0) begin
      fail("status not cleared");
    end
  endtask

  initial begin
    rst_n = '1;
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_tag = '0;
    mac_data = '0;
    cfg_configured = 1'b0;
    cfg_status_clear = 1'b0;
    sched_rd_req = 1'b0;
    sched_rd_chan = '0;
    sched_rd_pop = 1'b0;
    fe_rd_req = 1'b0;
    fe_rd_chan = '0;
    fe_rd_pop = 1'b0;
    frame_active = '0;
    for (int c = 0; c < 8; c++) begin
      frame_count[c] = 0;
      reader_hold[c] = 1'b0;
      max_fill[c] = 0;
      taken_words[c] = 0;
    end
    ref_reset();
    fe_answers = 0;
    fe_empties = 0;

    // Nothing is taken before configuration
    $display("reset and unconfigured port");
    apply_reset(4);
    queue_frame(0, 1, 8);
    repeat (40) @(posedge clk);
    if (taken_words[0] != 0 || mac_ready !== 8'd0) begin
      fail("word taken before configuration");
    end
    configure();
    drain("first frame", 2000);

    // Frames on every channel
    $display("random frames on eight channels");
    random_frames(6, 120);
    drain("random frames", 60000);
    $display("  %0d fe answers, %0d empty", fe_answers, fe_empties);

    // A slow MAC against short deadlines
    $display("random frames with underruns");
    offer_rate = 15;
    fe_deadline = 40;
    fe_empties = 0;
    random_frames(4, 120);
    drain("underrun frames", 60000);
    $display("  %0d empty answers", fe_empties);
    if (fe_empties < 8) begin
      fail("too few underruns");
    end
    offer_rate = 70;
    fe_deadline = 300;
    clear_status();

    // One channel full while the others keep flowing
    $display("full channel %0d", FULL_CHAN);
    reader_hold[FULL_CHAN] = 1'b1;
    queue_frame(FULL_CHAN, 0, 2047);
    offer_rate = 100;
    random_frames(2, 60);
    repeat (3000) @(posedge clk);
    if (max_fill[FULL_CHAN] != 64) begin
      fail($sformatf("full channel held %0d words, expected 64", max_fill[FULL_CHAN]));
    end
    if (mac_ready[FULL_CHAN] !== 1'b0) begin
      fail("full channel still ready");
    end
    for (int c = 0; c < 8; c++) begin
      if (c != FULL_CHAN && mac_queue[c].size() != 0) begin
        fail($sformatf("channel %0d blocked behind the full channel", c));
      end
    end
    $display("  channel %0d holds %0d words, ready %0d", FULL_CHAN, max_fill[FULL_CHAN], mac_ready[FULL_CHAN]);
    reader_hold[FULL_CHAN] = 1'b0;
    fe_deadline = 2000;
    drain("full channel", 60000);
    fe_deadline = 300;
    offer_rate = 70;
    clear_status();

    // Underrun against a word in every cycle around it
    $display("underrun races");
    for (int offset = -4; offset <= 4; offset++) begin
      race(offset, 1'b0);
    end
    for (int offset = -4; offset <= 4; offset++) begin
      race(offset, 1'b1);
    end
    drain("races", 2000);

    // Rejected headers
    $display("bad headers");
    queue_frame(1, 7, 20);
    queue_frame(2, 2, 0);
    queue_junk(1, 3);
    queue_frame(1, 4, 9);
    queue_frame(2, 5, 30);
    drain("bad headers", 4000);
    if (status_bad_header !== 8'h06) begin
      fail($sformatf("bad header status %02h", status_bad_header));
    end
    clear_status();

    // Header before the last word of a frame
    $display("early header");
    fe_deadline = 150;
    queue_frame(4, 6, 40, 4);
    queue_frame(4, 1, 8);
    queue_junk(4, 2);
    repeat (400) @(posedge clk);
    queue_frame(4, 2, 16);
    drain("early header", 4000);
    if (status_bad_header[4] !== 1'b1 || status_underrun[4] !== 1'b1) begin
      fail("early header did not end by underrun");
    end
    fe_deadline = 300;
    clear_status();

    // Reset in mid-traffic
    $display("reset in mid-traffic");
    random_frames(3, 200);
    repeat (700) @(posedge clk);
    apply_reset(4);
    configure();
    drain("traffic after reset", 60000);
    random_frames(2, 60);
    drain("frames after reset", 60000);

    $display("%0d fe answers, %0d empty; words taken per channel: %p", fe_answers, fe_empties, taken_words);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "mac_if unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule

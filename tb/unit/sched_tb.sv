// Unit testbench of sched

`timescale 1ns / 1ps

module sched_tb;

  localparam int RESETS = 10;
  localparam int CASES = 4096;
  localparam int KIND_STF = 0;
  localparam int KIND_LTF2 = 2;
  localparam int KIND_PHR = 3;
  localparam int KIND_PSDU = 4;
  localparam int KIND_END = 5;

  logic              clk = 1'b0;
  logic              root_clk;
  logic              root_en;
  logic [RESETS-1:0] rst_n;

  logic              cfg_configured;
  logic [7:0]        cfg_load;
  logic [11:0]       cfg_depth;
  logic [11:0]       cfg_margin;
  logic [7:0]        credit_pulse;
  logic [7:0]        head_valid;
  logic              rd_req;
  logic [2:0]        rd_chan;
  logic              rd_pop;
  logic              rd_ack;
  logic              rd_empty;
  logic [31:0]       rd_data;
  logic [7:0]        frame_active;
  logic              slot_valid;
  logic              slot_ready;
  logic [2:0]        slot_chan;
  logic [2:0]        slot_kind;
  logic [1:0]        slot_index;
  logic              slot_first;
  logic [2:0]        slot_mcs;
  logic [8:0]        slot_ndata;
  logic [2:0]        slot_ntail;
  logic [8:0]        slot_npad;
  logic              slot_firstdata;
  logic [35:0]       slot_phr;
  logic              done_valid;
  logic [2:0]        done_chan;
  logic              done_underrun;
  logic              eof_sent_valid;
  logic [2:0]        eof_sent_chan;
  logic              busy;

  always #5 clk = ~clk;

  // Root gate opened by the unit's busy and by the events that the integration wakes it for
  logic memory_wake;

  assign root_en = busy || (|credit_pulse) || (|cfg_load) || done_valid || eof_sent_valid || memory_wake;

  clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_en),
    .test_en (1'b0),
    .gclk    (root_clk)
  );

  sched #(
    .RESETS (RESETS)
  ) dut (
    .clk            (root_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_load       (cfg_load),
    .cfg_depth      (cfg_depth),
    .cfg_margin     (cfg_margin),
    .credit_pulse   (credit_pulse),
    .head_valid     (head_valid),
    .rd_req         (rd_req),
    .rd_chan        (rd_chan),
    .rd_pop         (rd_pop),
    .rd_ack         (rd_ack),
    .rd_empty       (rd_empty),
    .rd_data        (rd_data),
    .frame_active   (frame_active),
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
    .eof_sent_valid (eof_sent_valid),
    .eof_sent_chan  (eof_sent_chan),
    .busy           (busy)
  );

  // Expected plans
  logic [71:0] cases [CASES];
  int          frame_mcs [$];
  int          frame_length [$];
  int          frame_slot0 [$];
  int          frame_slots [$];
  int          frame_underrun [$];
  int          chan_frames [8][$];
  logic [66:0] slot_table [$];

  // Bench state
  int   cycle = 0;
  int   errors = 0;
  bit   in_reset = 1'b1;
  int   ready_rate = 30;
  int   done_delay = 20;
  int   credit_rate = 100;
  bit   credit_manual = 1'b0;
  int   credit_gap = 12;

  // Channel progress
  int   cur_frame [8];
  int   cur_slot [8];
  bit   released [8];
  bit   header_read [8];
  bit   in_frame [8];
  bit   eof_due [8];
  int   outstanding [8];
  int   owed [8];
  int   frames_done [8];
  int   slots_taken;

  // Space model
  int   space [8];
  int   space_before [8];
  int   margin_before;
  int   given [8];
  int   admit_wait;
  int   admissions;
  int   credits_total;
  bit   check_needed;
  bit   prev_valid;
  bit   prev_ready;

  // Memory side and fe queues
  bit   mac_taking;
  int   mac_wait;
  int   mac_chan;
  bit   mac_answer;
  int   done_chan_q [$];
  int   done_time_q [$];
  bit   done_flag_q [$];
  int   eof_chan_q [$];
  int   eof_time_q [$];
  int   order [$];
  bit   rotation_on;

  // Turn order: channels not admissible per cycle since the last admission
  logic [7:0] blocked_mask [$];
  int   blocked_cycle [$];
  bit   turn_known;
  int   skips_before;
  int   skips_window;
  int   turn_chan;
  int   turn_cycle;
  int   turn_skips;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int signed12(logic [11:0] value);
    return value[11] ? int'(value) - 4096 : int'(value);
  endfunction

  // Samples that a slot sends: a slot's last seven go out with the channel's next slot
  function automatic int slot_cost(int kind, bit first);
    if (kind == KIND_END) begin
      return 71;
    end
    return first ? 633 : 640;
  endfunction

  // Next slot of a channel admissible, as the flow control rules give it
  function automatic bit admissible(int chan, bit in_register);
    int frame;
    int next;
    int kind;
    bit first;
    frame = cur_frame[chan];
    next = cur_slot[chan] + int'(in_register);
    if (!in_frame[chan] || frame < 0 || next >= frame_slots[frame]) begin
      return 1'b0;
    end
    kind = int'(slot_table[frame_slot0[frame] + next][66:64]);
    first = slot_table[frame_slot0[frame] + next][61];
    if (kind >= KIND_PHR && (outstanding[chan] != 0 || in_register)) begin
      return 1'b0;
    end
    return space[chan] >= slot_cost(kind, first) + signed12(cfg_margin);
  endfunction

  // Load the plans
  task automatic load_cases();
    int n;
    logic [71:0] record;
    $readmemh("tb/unit/sched_cases.hex", cases);
    n = 0;
    while (cases[n][71:68] != 4'd0) begin
      record = cases[n];
      if (record[71:68] == 4'd1) begin
        chan_frames[record[67:65]].push_back(frame_mcs.size());
        frame_mcs.push_back(int'(record[64:62]));
        frame_length.push_back(int'(record[61:51]));
        frame_slots.push_back(int'(record[50:40]));
        frame_underrun.push_back(int'(record[39:29]));
        frame_slot0.push_back(slot_table.size());
      end else begin
        slot_table.push_back(record[66:0]);
      end
      n++;
    end
    $display("loaded %0d frames, %0d slots", frame_mcs.size(), slot_table.size());
    if (frame_mcs.size() < 50) begin
      fail("slot plans missing: run tb/unit/sched_cases.py from the repository root");
    end
  endtask

  // Per-edge checks
  always @(posedge clk) begin
    int chan;
    int frame;
    int kind;
    bit fresh;
    logic [66:0] got;
    logic [66:0] want;
    cycle++;
    if (!in_reset) begin
      // Frame activity follows the frame
      for (int c = 0; c < 8; c++) begin
        if (in_frame[c] && !frame_active[c]) begin
          fail($sformatf("channel %0d frame active low in a frame", c));
        end
        if (!in_frame[c] && !header_read[c] && frame_active[c] && !(rd_req && rd_chan == 3'(c))) begin
          fail($sformatf("channel %0d frame active high after its frame", c));
        end
      end

      // New descriptor loaded at the previous edge
      fresh = slot_valid && (!prev_valid || prev_ready);
      if (fresh) begin
        chan = slot_chan;
        kind = slot_kind;
        if (space_before[chan] < slot_cost(kind, slot_first) + margin_before) begin
          fail($sformatf("channel %0d admitted with space %0d, margin %0d", chan, space_before[chan], margin_before));
        end
        space[chan] -= slot_cost(kind, slot_first);
        owed[chan] += slot_cost(kind, slot_first);
        if (check_needed && chan == 0) begin
          admissions++;
          credits_total += given[0];
        end
        given[chan] = 0;
        if (rotation_on) begin
          order.push_back(chan);
        end
        check_turn(chan, cycle - 1);
      end

      // Slot taken at this edge
      if (slot_valid && slot_ready) begin
        chan = slot_chan;
        frame = cur_frame[chan];
        got = {slot_kind, slot_index, slot_first, slot_mcs, slot_ndata, slot_ntail, slot_npad, slot_firstdata, slot_phr};
        if (!in_frame[chan] || frame < 0 || cur_slot[chan] >= frame_slots[frame]) begin
          fail($sformatf("channel %0d issued a slot outside a frame", chan));
        end else begin
          want = slot_table[frame_slot0[frame] + cur_slot[chan]];
          if (got !== want) begin
            fail($sformatf("channel %0d frame %0d slot %0d: got %017h, expected %017h", chan, frame, cur_slot[chan], got, want));
          end
          if (slot_kind >= KIND_PHR && outstanding[chan] != 0) begin
            fail($sformatf("channel %0d slot kind %0d issued before the previous slot was done", chan, slot_kind));
          end
          done_chan_q.push_back(chan);
          done_time_q.push_back(cycle + 1 + $urandom_range(done_delay));
          done_flag_q.push_back(frame_underrun[frame] == cur_slot[chan] + 1);
          outstanding[chan]++;
          slots_taken++;
          cur_slot[chan]++;
        end
      end
      prev_valid = slot_valid;
      prev_ready = slot_ready;

      // Done returned at this edge
      if (done_valid) begin
        outstanding[done_chan]--;
        if (cur_slot[done_chan] == frame_slots[cur_frame[done_chan]] && outstanding[done_chan] == 0) begin
          eof_chan_q.push_back(done_chan);
          eof_time_q.push_back(cycle + 5 + $urandom_range(150));
          eof_due[done_chan] = 1'b1;
        end
      end

      // End of frame seen at this edge
      if (eof_sent_valid) begin
        in_frame[eof_sent_chan] = 1'b0;
        header_read[eof_sent_chan] = 1'b0;
        eof_due[eof_sent_chan] = 1'b0;
        frames_done[eof_sent_chan]++;
        cur_frame[eof_sent_chan] = -1;
      end

      // Space before this edge's updates
      for (int c = 0; c < 8; c++) begin
        space_before[c] = space[c];
      end
      margin_before = signed12(cfg_margin);
      if (cfg_load != 8'd0) begin
        for (int c = 0; c < 8; c++) begin
          space[c] = int'(cfg_depth);
        end
      end else if (cfg_configured) begin
        for (int c = 0; c < 8; c++) begin
          if (credit_pulse[c]) begin
            space[c]++;
            given[c]++;
          end
        end
      end
      if (!cfg_configured && (slot_valid || rd_req)) begin
        fail("activity before configuration");
      end
    end
  end

  // Record the channels that are not admissible in the cycle after each edge
  always @(posedge clk) begin
    logic [7:0] mask;
    #4;
    if (in_reset || !cfg_configured) begin
      blocked_mask.delete();
      blocked_cycle.delete();
      turn_known = 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        mask[c] = !admissible(c, slot_valid && slot_chan == 3'(c));
      end
      blocked_mask.push_back(mask);
      blocked_cycle.push_back(cycle);
    end
  end

  // Check that an admission skipped only channels that were not admissible when passed
  function automatic void check_turn(int chan, int loaded);
    logic [7:0] seen;
    int skipped;
    seen = '0;
    for (int k = 0; k < blocked_cycle.size(); k++) begin
      if (blocked_cycle[k] >= turn_cycle && blocked_cycle[k] <= loaded - 2) begin
        seen = seen | blocked_mask[k];
      end
    end
    if (turn_known) begin
      for (int step = 1; step < 8; step++) begin
        skipped = (turn_chan + step) % 8;
        if (skipped == chan) begin
          break;
        end
        turn_skips++;
        if (!seen[skipped]) begin
          fail($sformatf("channel %0d admitted after channel %0d while channel %0d stayed admissible", chan, turn_chan,
                         skipped));
        end
      end
    end

    // Drop the cycles before this admission
    while (blocked_cycle.size() != 0 && blocked_cycle[0] < loaded) begin
      void'(blocked_cycle.pop_front());
      void'(blocked_mask.pop_front());
    end
    turn_known = 1'b1;
    turn_chan = chan;
    turn_cycle = loaded;
  endfunction

  // Memory side: answer a header read two edges after taking it
  always @(posedge clk) begin
    int frame;
    if (in_reset) begin
      rd_ack <= 1'b0;
      rd_empty <= 1'b0;
      mac_taking = 1'b0;
      mac_answer = 1'b0;
    end else begin
      rd_ack <= 1'b0;
      rd_empty <= 1'b0;
      if (mac_taking) begin
        mac_wait--;
        if (mac_wait == 0) begin
          mac_taking = 1'b0;
          mac_answer = 1'b1;
          frame = chan_frames[mac_chan][0];
          rd_ack <= 1'b1;
          rd_data <= {13'($urandom), 3'(frame_mcs[frame]), 5'($urandom), 11'(frame_length[frame])};
        end
      end else if (mac_answer) begin
        mac_answer = 1'b0;
      end else if (rd_req) begin
        mac_chan = rd_chan;
        if (!rd_pop) begin
          fail("header read without pop");
        end
        if (!released[mac_chan] || header_read[mac_chan] || in_frame[mac_chan] || eof_due[mac_chan]) begin
          fail($sformatf("header read of channel %0d without a header", mac_chan));
          rd_empty <= 1'b1;
          mac_answer = 1'b1;
        end else begin
          mac_taking = 1'b1;
          mac_wait = 2;
          header_read[mac_chan] = 1'b1;
        end
      end
      if (rd_ack) begin
        frame = chan_frames[mac_chan].pop_front();
        cur_frame[mac_chan] = frame;
        cur_slot[mac_chan] = 0;
        in_frame[mac_chan] = 1'b1;
        released[mac_chan] = 1'b0;
        header_read[mac_chan] = 1'b0;
      end
    end
  end

  // Buffer side: a header waits while released; payload words come and go in a frame
  always @(posedge clk) begin
    #1;
    memory_wake = 1'b0;
    for (int c = 0; c < 8; c++) begin
      logic was;
      was = head_valid[c];
      head_valid[c] = (released[c] && !header_read[c]) || (in_frame[c] && ($urandom_range(3) == 0));
      if (head_valid[c] && !was) begin
        memory_wake = 1'b1;
      end
    end
    memory_wake = memory_wake || mac_taking || mac_answer;
  end

  // fe: take slots at random, return done in order
  always @(posedge clk) begin
    #1;
    if (in_reset) begin
      slot_ready = 1'b0;
      done_valid = 1'b0;
      eof_sent_valid = 1'b0;
      credit_pulse = '0;
    end else begin
      slot_ready = $urandom_range(99) < ready_rate;
      done_valid = 1'b0;
      done_underrun = 1'b0;
      if (done_time_q.size() != 0 && done_time_q[0] <= cycle) begin
        done_valid = 1'b1;
        done_chan = 3'(done_chan_q.pop_front());
        done_underrun = done_flag_q.pop_front();
        void'(done_time_q.pop_front());
      end

      // Back end reports the last sample of a frame
      eof_sent_valid = 1'b0;
      if (eof_time_q.size() != 0 && eof_time_q[0] <= cycle) begin
        eof_sent_valid = 1'b1;
        eof_sent_chan = 3'(eof_chan_q.pop_front());
        void'(eof_time_q.pop_front());
      end

      // DFE returns the places that samples took
      for (int c = 0; c < 8; c++) begin
        credit_pulse[c] = 1'b0;
        if (credit_manual) begin
          owed[c] = 0;
        end else if (owed[c] > 0 && $urandom_range(99) < credit_rate) begin
          credit_pulse[c] = 1'b1;
          owed[c]--;
        end
      end
    end
  end

  task automatic apply_reset(int depth, int margin);
    @(posedge clk);
    #2;
    rst_n = '0;
    in_reset = 1'b1;
    cfg_configured = 1'b0;
    cfg_load = 8'd0;
    for (int c = 0; c < 8; c++) begin
      cur_frame[c] = -1;
      cur_slot[c] = 0;
      released[c] = 1'b0;
      header_read[c] = 1'b0;
      in_frame[c] = 1'b0;
      eof_due[c] = 1'b0;
      outstanding[c] = 0;
      owed[c] = 0;
      space[c] = 0;
      given[c] = 0;
    end
    done_chan_q.delete();
    done_time_q.delete();
    done_flag_q.delete();
    eof_chan_q.delete();
    eof_time_q.delete();
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    repeat (4) @(posedge clk);
    #2;
    rst_n = '1;
    in_reset = 1'b0;

    // Pulses before configuration must not count
    for (int k = 0; k < 6; k++) begin
      @(posedge clk);
      #2;
      credit_pulse = 8'hff;
    end
    @(posedge clk);
    #2;
    cfg_depth = 12'(depth);
    cfg_margin = 12'(margin);
    cfg_configured = 1'b1;
    // Load every channel's copy, as the ring does
    cfg_load = 8'hff;
    @(posedge clk);
    #2;
    cfg_load = 8'd0;
  endtask

  // Release headers until every listed frame is done
  task automatic run_frames(string name, int limit);
    int waited;
    bit left;
    waited = 0;
    do begin
      @(posedge clk);
      #3;
      left = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (chan_frames[c].size() != 0 || in_frame[c] || eof_due[c]) begin
          left = 1'b1;
        end
        if (!released[c] && !header_read[c] && chan_frames[c].size() != 0) begin
          released[c] = 1'b1;
        end
      end
      waited++;
    end while (left && waited < limit);
    repeat (20) @(posedge clk);
    if (left) begin
      fail($sformatf("%s did not finish", name));
      for (int c = 0; c < 8; c++) begin
        $display("  channel %0d: frames left %0d, in frame %0d, slot %0d, outstanding %0d", c, chan_frames[c].size(),
                 in_frame[c], cur_slot[c], outstanding[c]);
      end
    end
  endtask

  task automatic expect_idle(string name);
    int owed_total;
    do begin
      @(posedge clk);
      owed_total = 0;
      for (int c = 0; c < 8; c++) begin
        owed_total += owed[c];
      end
    end while (owed_total != 0);
    repeat (10) @(posedge clk);
    for (int k = 0; k < 50; k++) begin
      @(posedge clk);
      if (root_en || frame_active !== 8'd0) begin
        fail($sformatf("%s: clock still enabled in idle", name));
        break;
      end
    end
  endtask

  // Add a frame of a channel with its plan from the model
  function automatic void add_frame(int chan, int mcs, int length);
    int frame;
    frame = -1;
    for (int f = 0; f < frame_mcs.size(); f++) begin
      if (frame_mcs[f] == mcs && frame_length[f] == length && frame_underrun[f] == 0) begin
        frame = f;
        break;
      end
    end
    if (frame < 0) begin
      fail($sformatf("no plan for MCS %0d LENGTH %0d", mcs, length));
    end else begin
      chan_frames[chan].push_back(frame);
    end
  endfunction

  // Channel 0 gets credits only while short, and must be admitted soon after
  always @(posedge clk) begin
    int kind;
    bit first;
    int frame;
    bit pending;
    bit short;
    #4;
    if (check_needed) begin
      frame = cur_frame[0];
      pending = frame >= 0 && cur_slot[0] < frame_slots[frame] && !(slot_valid && slot_chan == 3'd0);
      kind = pending ? int'(slot_table[frame_slot0[frame] + cur_slot[0]][66:64]) : 0;
      first = pending && slot_table[frame_slot0[frame] + cur_slot[0]][61];
      short = pending && space[0] < slot_cost(kind, first) + signed12(cfg_margin);
      credit_pulse[0] = short && (cycle % credit_gap) == 0;
      if (pending && !short && (kind < KIND_PHR || outstanding[0] == 0) && !slot_valid) begin
        admit_wait++;
        if (admit_wait == 12) begin
          fail($sformatf("slot %0d not admitted 12 cycles after its credits", cur_slot[0]));
        end
      end else begin
        admit_wait = 0;
      end
    end
  end

  task automatic arithmetic(int depth, int margin, int mcs, int length);
    $display("admission with depth %0d and margin %0d", depth, margin);
    apply_reset(depth, margin);
    credit_manual = 1'b1;
    check_needed = 1'b1;
    ready_rate = 100;
    done_delay = 2;
    add_frame(0, mcs, length);
    admissions = 0;
    credits_total = 0;
    run_frames("admission", 200000);
    $display("  %0d slots admitted after %0d credits", admissions, credits_total);
    check_needed = 1'b0;
    credit_manual = 1'b0;
  endtask

  initial begin
    rst_n = '1;
    cfg_configured = 1'b0;
    cfg_load = 8'd0;
    cfg_depth = 12'd1024;
    cfg_margin = 12'd0;
    credit_pulse = '0;
    head_valid = '0;
    slot_ready = 1'b0;
    done_valid = 1'b0;
    done_chan = '0;
    done_underrun = 1'b0;
    eof_sent_valid = 1'b0;
    eof_sent_chan = '0;
    rd_data = '0;
    memory_wake = 1'b0;
    check_needed = 1'b0;
    rotation_on = 1'b0;
    slots_taken = 0;
    turn_known = 1'b0;
    turn_skips = 0;
    for (int c = 0; c < 8; c++) begin
      frames_done[c] = 0;
    end
    load_cases();

    // Every plan of the model, eight channels at once
    $display("slot plans on eight channels");
    apply_reset(4095, -2048);
    run_frames("slot plans", 400000);
    expect_idle("slot plans");
    $display("  %0d slots, frames per channel %p", slots_taken, frames_done);

    // Admission arithmetic against exact credit counts
    arithmetic(700, -100, 6, 1);
    arithmetic(0, -2048, 6, 1);
    arithmetic(4095, 2047, 0, 1);
    arithmetic(4095, -2048, 6, 1);
    arithmetic(640, 0, 3, 13);
    expect_idle("admission");

    // Slow done: header and data slots must wait for it
    $display("slow done");
    apply_reset(4095, -2048);
    ready_rate = 100;
    done_delay = 400;
    for (int c = 0; c < 8; c++) begin
      add_frame(c, 6, 1);
      add_frame(c, 0, 2);
    end
    run_frames("slow done", 200000);
    done_delay = 20;
    expect_idle("slow done");

    // Round robin with every channel admissible
    $display("round robin");
    apply_reset(4095, -2048);
    ready_rate = 100;
    done_delay = 4;
    for (int c = 0; c < 8; c++) begin
      add_frame(c, 0, 80);
    end
    fork
      run_frames("round robin", 400000);
      begin
        wait (frame_active == 8'hff);
        repeat (20) @(posedge clk);
        rotation_on = 1'b1;
        ready_rate = 1;
        skips_before = turn_skips;
        repeat (12000) @(posedge clk);
        rotation_on = 1'b0;
        skips_window = turn_skips - skips_before;
        ready_rate = 100;
      end
    join
    for (int k = 1; k < order.size(); k++) begin
      if (order[k] != (order[k - 1] + 1) % 8) begin
        fail($sformatf("round robin went from channel %0d to %0d", order[k - 1], order[k]));
        break;
      end
    end
    $display("  %0d slots in rotation, %0d channels passed over", order.size(), skips_window);
    if (order.size() < 64) begin
      fail("too few slots in the rotation window");
    end
    expect_idle("round robin");

    $display("turn order checked at every admission, %0d channels passed over in all", turn_skips);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "sched unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40ms;
    $fatal(1, "watchdog");
  end

endmodule

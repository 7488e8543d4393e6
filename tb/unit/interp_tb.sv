// Interpolator bench

module interp_tb;

  localparam int MAX_SLOTS = 256;
  localparam int MAX_INPUTS = MAX_SLOTS * 160;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic clk_back;
  logic [0:0] rst_n;
  logic scan_en = 1'b0;
  logic stall_q = 1'b0;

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
  logic        busy;

  logic [7:0]  slot_table [0:MAX_SLOTS];
  logic [23:0] input_table [0:MAX_INPUTS - 1];
  logic [24:0] expected_table [0:4 * MAX_INPUTS - 1];
  string       cases;
  int          slot_count;
  int          input_count;
  int          output_count;
  int          slot_first_input [0:MAX_SLOTS];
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
  interp u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (busy),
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

  // Back-end clock for the driver and the sink
  clock_gate u_back_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (1'b0),
    .gclk    (clk_back)
  );

  // Cases
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "interp_tb: +cases=DIR is missing");
    end
    void'($value$plusargs("stall_percent=%d", stall_percent));
    for (int k = 0; k < 4 * MAX_INPUTS; k++) begin
      expected_table[k] = 'x;
    end
    $readmemh({cases, "/interp_slots.hex"}, slot_table);
    $readmemh({cases, "/interp_inputs.hex"}, input_table);
    $readmemh({cases, "/interp_expected.hex"}, expected_table);
    slot_count = int'(slot_table[0]);
    if (slot_count < 1 || slot_count > MAX_SLOTS) begin
      $fatal(1, "interp_tb: no slots read from %s", cases);
    end
    // A slot's run: the previous slot's last four inputs replayed, unless it starts a frame, then its own
    input_count = 0;
    output_count = 0;
    for (int k = 0; k < slot_count; k++) begin
      slot_first_input[k] = input_count;
      slot_first_output[k] = output_count;
      input_count += slot_table[k + 1][1] ? 16 : 160;
      output_count += (slot_table[k + 1][0] ? 0 : 16) + (slot_table[k + 1][1] ? 64 : 640);
    end
    slot_first_input[slot_count] = input_count;
    slot_first_output[slot_count] = output_count;
    if ($isunknown(expected_table[output_count - 1])) begin
      $fatal(1, "interp_tb: expected output is shorter than %0d samples", output_count);
    end
    $display("interp_tb: %0d slots, %0d output samples, stall %0d%%", slot_count, output_count, stall_percent);
  end

  // Reset
  initial begin
    rst_n = '0;
    repeat (4) @(posedge clk);
    x_valid = 1'b0;
    x_start = 1'b0;
    x_sof = 1'b0;
    x_eof = 1'b0;
    x_hold_first = 1'b0;
    x_hold_rest = 1'b0;
    hist_clear = 1'b0;
    hist_restore = 1'b0;
    hist_save = 1'b0;
    rst_n = '1;
    @(negedge clk);
    if ($isunknown({y_valid, y_sof, y_eof, y_hold, y_block, busy})) begin
      $error("interp_tb: a control output is unknown after reset");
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

  // Driver in the window's place: restore or clear, replay, inputs every fourth cycle, wait, save
  typedef enum int {PREPARE, REPLAY, SEND, WAIT, SAVE, GAP, DONE} step_t;

  step_t       step = PREPARE;
  int          slot = 0;
  int          index = 0;
  int          pair = 0;
  int          delay = 0;
  logic [47:0] saved [0:7][0:2];
  int          replay_from [0:7];
  logic [7:0]  desc;
  logic        slot_end;
  logic        slot_first;

  assign desc = slot_table[slot + 1];
  assign slot_end = desc[1];
  assign slot_first = desc[0];

  always @(posedge clk_back) begin
    back_edge <= back_edge + 1;
    x_valid <= 1'b0;
    x_start <= 1'b0;
    x_sof <= 1'b0;
    x_eof <= 1'b0;
    hist_clear <= 1'b0;
    hist_restore <= 1'b0;
    hist_save <= 1'b0;
    if (hist_save) begin
      saved[desc[4:2]][pair - 1] <= hist_out;
    end
    if (!running || step == DONE) begin
      x_valid <= 1'b0;
    end else if (delay > 0) begin
      delay <= delay - 1;
    end else begin
      case (step)
        PREPARE: begin
          if (slot_first) begin
            hist_clear <= 1'b1;
            step <= SEND;
            delay <= $urandom_range(3);
          end else if (pair < 3) begin
            hist_restore <= 1'b1;
            hist_in <= saved[desc[4:2]][pair];
            pair <= pair + 1;
            delay <= $urandom_range(1) == 0 ? 0 : $urandom_range(4);
          end else begin
            step <= REPLAY;
          end
          index <= 0;
        end
        REPLAY: begin
          x_valid <= 1'b1;
          {x_i, x_q} <= input_table[replay_from[desc[4:2]] + index];
          x_chan <= desc[4:2];
          x_start <= index == 0;
          x_hold_first <= index < 3;
          x_hold_rest <= index < 2;
          index <= index == 3 ? 0 : index + 1;
          delay <= 3;
          if (index == 3) begin
            step <= SEND;
          end
        end
        SEND: begin
          x_valid <= 1'b1;
          {x_i, x_q} <= input_table[slot_first_input[slot] + index];
          x_chan <= desc[4:2];
          x_start <= index == 0 && slot_first;
          x_sof <= index == 0 && slot_first;
          x_eof <= slot_end && index == 15;
          x_hold_first <= !slot_end && index == 159;
          x_hold_rest <= !slot_end && index >= 158;
          index <= index + 1;
          delay <= 3;
          if (index == (slot_end ? 15 : 159)) begin
            step <= WAIT;
            delay <= 2;
          end
        end
        WAIT: begin
          pair <= 0;
          step <= slot_end ? GAP : SAVE;
          delay <= $urandom_range(6);
        end
        SAVE: begin
          if (pair < 3) begin
            hist_save <= 1'b1;
            hist_in <= 48'({$urandom, $urandom});
            pair <= pair + 1;
            delay <= $urandom_range(1) == 0 ? 0 : $urandom_range(4);
          end else begin
            replay_from[desc[4:2]] <= slot_first_input[slot] + 156;
            step <= GAP;
          end
        end
        GAP: begin
          pair <= 0;
          if (slot + 1 == slot_count) begin
            step <= DONE;
          end else begin
            slot <= slot + 1;
            step <= PREPARE;
            delay <= $urandom_range(3) == 0 ? $urandom_range(40) : 0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Sink: compare every output sample
  int   received = 0;
  int   slot_index = 0;
  int   last_edge = 0;
  logic block_seen = 1'b0;

  always @(posedge clk_back) begin
    if (y_valid) begin
      automatic logic [7:0] out_desc = slot_table[slot_index + 1];
      automatic int length = slot_first_output[slot_index + 1] - slot_first_output[slot_index];
      automatic int offset = received - slot_first_output[slot_index];
      if (received >= output_count) begin
        $error("interp_tb: sample beyond the %0d expected", output_count);
        errors++;
      end else begin
        if ({y_hold, y_i, y_q} !== expected_table[received]) begin
          if (errors < 10) begin
            $error("interp_tb: slot %0d sample %0d: got %0d %0d hold %b, expected %0d %0d hold %b", slot_index,
                   offset, $signed(y_i), $signed(y_q), y_hold, $signed(expected_table[received][23:12]),
                   $signed(expected_table[received][11:0]), expected_table[received][24]);
          end
          errors++;
        end
        if (y_chan !== out_desc[4:2] || y_sof !== (out_desc[0] && offset == 0)
            || y_eof !== (out_desc[1] && offset == length - 1)) begin
          $error("interp_tb: slot %0d sample %0d: chan %0d sof %b eof %b", slot_index, offset, y_chan, y_sof, y_eof);
          errors++;
        end
        if (offset == 0 && slot_index > 0 && y_block === block_seen) begin
          $error("interp_tb: slot %0d: block did not toggle", slot_index);
          errors++;
        end
        if (offset != 0 && (back_edge != last_edge + 1 || y_block !== block_seen)) begin
          $error("interp_tb: slot %0d sample %0d: not consecutive or block changed", slot_index, offset);
          errors++;
        end
        block_seen <= y_block;
        last_edge <= back_edge;
        received++;
        if (offset == length - 1) begin
          slot_index++;
          if (slot_index % 10 == 0 || slot_index == slot_count) begin
            $display("interp_tb: %0d of %0d slots checked at cycle %0d", slot_index, slot_count, cycle);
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
    repeat (20) @(posedge clk);
    if (received != output_count) begin
      $error("interp_tb: %0d of %0d samples received before the timeout", received, output_count);
      errors++;
    end
    if (busy || y_valid) begin
      $error("interp_tb: still busy after the last slot");
      errors++;
    end
    $display("interp_tb: %0d cycles, %0d stalled", cycle, stall_cycles);
    if (errors != 0) begin
      $fatal(1, "interp_tb: UNIT FAIL with %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule

// Frame sequencing and slot admission

module sched #(
  parameter int RESETS = 10,
  parameter int PASSES = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,

  input  logic [7:0]        cfg_load,
  input  logic [11:0]       cfg_depth,
  input  logic [11:0]       cfg_margin,
  input  logic [7:0]        credit_pulse,

  input  logic [7:0]        head_valid,
  output logic              rd_req,
  output logic [2:0]        rd_chan,
  output logic              rd_pop,
  input  logic              rd_ack,
  input  logic              rd_empty,
  input  logic [31:0]       rd_data,
  output logic [7:0]        frame_active,

  output logic              slot_valid,
  input  logic              slot_ready,
  output logic [2:0]        slot_chan,
  output logic [2:0]        slot_kind,
  output logic [1:0]        slot_index,
  output logic              slot_first,
  output logic [2:0]        slot_mcs,
  output logic [8:0]        slot_ndata,
  output logic [2:0]        slot_ntail,
  output logic [8:0]        slot_npad,
  output logic              slot_firstdata,
  output logic [35:0]       slot_phr,

  input  logic              done_valid,
  input  logic [2:0]        done_chan,
  input  logic              done_underrun,

  input  logic              eof_sent_valid,
  input  logic [2:0]        eof_sent_chan,

  output logic              busy
);

  // Channel steps: a slot kind, or one of the steps between slots
  localparam logic [3:0] STEP_STF = 4'd0;
  localparam logic [3:0] STEP_LTF1 = 4'd1;
  localparam logic [3:0] STEP_LTF2 = 4'd2;
  localparam logic [3:0] STEP_PHR = 4'd3;
  localparam logic [3:0] STEP_PSDU = 4'd4;
  localparam logic [3:0] STEP_END = 4'd5;
  localparam logic [3:0] STEP_IDLE = 4'd8;
  localparam logic [3:0] STEP_HEADER = 4'd9;
  localparam logic [3:0] STEP_TAIL = 4'd10;

  localparam logic [2:0] KIND_STF = 3'd0;
  localparam logic [2:0] KIND_PHR = 3'd3;
  localparam logic [2:0] KIND_PSDU = 3'd4;
  localparam logic [2:0] KIND_END = 3'd5;

  // Samples that each slot sends: a slot's last seven a pass go out with the channel's next slot
  localparam logic [12:0] FIRST_SAMPLES = 13'(640 - 7 * PASSES);
  localparam logic [12:0] SLOT_SAMPLES = 13'd640;
  localparam logic [12:0] END_SAMPLES = 13'(64 + 7 * PASSES);

  function automatic logic [8:0] data_bits(input logic [2:0] mcs);
    case (mcs)
      3'd0: data_bits = 9'd12;
      3'd1: data_bits = 9'd24;
      3'd2: data_bits = 9'd48;
      3'd3: data_bits = 9'd96;
      3'd4: data_bits = 9'd144;
      3'd5: data_bits = 9'd192;
      3'd6: data_bits = 9'd288;
      default: data_bits = 9'd0;
    endcase
  endfunction

  // Lay out PHR bits 21:0, RATE and LENGTH most significant bit first
  function automatic logic [21:0] header_fields(input logic [2:0] mcs, input logic [10:0] length);
    header_fields = '0;
    for (int b = 0; b < 3; b++) begin
      header_fields[4 - b] = mcs[b];
    end
    for (int b = 0; b < 11; b++) begin
      header_fields[16 - b] = length[b];
    end
  endfunction

  function automatic logic [7:0] header_check(input logic [2:0] mcs, input logic [10:0] length);
    logic [21:0] fields;
    logic [7:0]  crc;
    logic        feedback;
    fields = header_fields(mcs, length);
    crc = 8'hff;
    for (int b = 0; b < 22; b++) begin
      feedback = fields[b] ^ crc[7];
      crc = {crc[6:0], 1'b0} ^ {5'd0, {3{feedback}}};
    end
    for (int i = 0; i < 8; i++) begin
      header_check[i] = ~crc[7 - i];
    end
  endfunction

  // Channel state seen across channels
  logic [3:0]  step [8];
  logic [1:0]  index [8];
  logic [7:0]  quiet;
  logic [12:0] space [8];
  logic [13:0] left [8];
  logic [2:0]  mcs [8];
  logic [7:0]  active_all;

  // Round robin pointer, cloned for the three select groups
  logic [7:0]  rr_state_q;
  logic [7:0]  rr_space_q;
  logic [7:0]  rr_data_q;
  logic [2:0]  rr_chan_q;

  // Header read
  logic        rd_req_q;
  logic [2:0]  rd_chan_q;

  // Slot descriptor
  logic        slot_valid_q;
  logic [2:0]  slot_chan_q;
  logic [2:0]  slot_kind_q;
  logic [1:0]  slot_index_q;
  logic        slot_first_q;
  logic [2:0]  slot_mcs_q;
  logic [8:0]  slot_ndata_q;
  logic [2:0]  slot_ntail_q;
  logic [8:0]  slot_npad_q;
  logic        slot_firstdata_q;
  logic        slot_clk;
  logic [2:0]  phr_mcs_q;
  logic [10:0] phr_length_q;
  logic [7:0]  phr_hcs_q;
  logic        busy_q;

  logic        gclk;
  logic        gate_en;
  logic [3:0]  look_step;
  logic [2:0]  look_kind;
  logic [1:0]  look_index;
  logic        look_quiet;
  logic        look_head;
  logic [12:0] look_space;
  logic [13:0] look_left;
  logic [2:0]  look_mcs;
  logic [13:0] look_room;
  logic [12:0] look_cost;
  logic        look_fits;
  logic        look_admit;
  logic        look_header;
  logic        look_psdu;
  logic        look_phr;
  logic        slot_free;
  logic        issue_now;
  logic        start_now;
  logic        advance;
  logic        header_found;
  logic        header_missing;
  logic [8:0]  ndbps;
  logic        last_slot;
  logic        tail_only;
  logic        data_ends;
  logic [8:0]  left_low;
  logic [8:0]  left_data;
  logic [8:0]  slot_data;
  logic [8:0]  slot_take;
  logic [2:0]  slot_tail;
  logic [13:0] left_after;
  logic [3:0]  next_step;
  logic [1:0]  next_index;
  logic        look_pulse;
  logic [12:0] space_issue;

  // Unit clock gate
  assign gate_en = busy_q || (|credit_pulse) || (|cfg_load) || (|head_valid) || done_valid || eof_sent_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Look at one channel per cycle
  always_comb begin
    look_step = '0;
    look_index = '0;
    look_quiet = 1'b0;
    look_head = 1'b0;
    look_space = '0;
    look_left = '0;
    look_mcs = '0;
    look_pulse = 1'b0;
    for (int c = 0; c < 8; c++) begin
      look_step = look_step | (step[c] & {4{rr_state_q[c]}});
      look_index = look_index | (index[c] & {2{rr_state_q[c]}});
      look_quiet = look_quiet | (quiet[c] & rr_state_q[c]);
      look_head = look_head | (head_valid[c] & rr_state_q[c]);
      look_space = look_space | (space[c] & {13{rr_space_q[c]}});
      look_left = look_left | (left[c] & {14{rr_data_q[c]}});
      look_mcs = look_mcs | (mcs[c] & {3{rr_data_q[c]}});
      look_pulse = look_pulse | (credit_pulse[c] & rr_space_q[c]);
    end
  end

  assign look_kind = look_step[2:0];
  assign look_psdu = look_kind == KIND_PSDU;
  assign look_phr = look_kind == KIND_PHR;

  // Admit when space reaches the slot's samples plus the signed margin
  assign look_room = {look_space[12], look_space} - {{2{cfg_margin[11]}}, cfg_margin};
  assign look_cost = (look_kind == KIND_END) ? END_SAMPLES
                   : (look_kind == KIND_STF && look_index == 2'd0) ? FIRST_SAMPLES
                   : SLOT_SAMPLES;
  assign look_fits = !look_room[13] && (look_room[12:0] >= look_cost);

  // Slots after a header or data slot wait until that slot is done
  assign look_admit = !look_step[3] && (look_step < STEP_PHR || look_quiet) && look_fits;
  assign look_header = (look_step == STEP_IDLE) && look_head;

  // Stay on a channel until the resource it needs is free
  assign slot_free = !slot_valid_q || slot_ready;
  assign issue_now = look_admit && slot_free;
  assign start_now = look_header && !rd_req_q;
  assign advance = !(look_admit && !slot_free) && !(look_header && rd_req_q);

  always_ff @(posedge gclk or negedge rst_n[8]) begin
    if (!rst_n[8]) begin
      rr_state_q <= 8'd1;
      rr_data_q <= 8'd1;
      rr_chan_q <= '0;
      rd_req_q <= 1'b0;
      slot_valid_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (advance) begin
        rr_state_q <= {rr_state_q[6:0], rr_state_q[7]};
        rr_data_q <= {rr_data_q[6:0], rr_data_q[7]};
        rr_chan_q <= rr_chan_q + 3'd1;
      end
      if (start_now) begin
        rd_req_q <= 1'b1;
      end else if (rd_ack || rd_empty) begin
        rd_req_q <= 1'b0;
      end
      if (issue_now) begin
        slot_valid_q <= 1'b1;
      end else if (slot_ready) begin
        slot_valid_q <= 1'b0;
      end
      busy_q <= (|active_all) || (|head_valid) || rd_req_q || slot_valid_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n[9]) begin
    if (!rst_n[9]) begin
      rr_space_q <= 8'd1;
    end else if (advance) begin
      rr_space_q <= {rr_space_q[6:0], rr_space_q[7]};
    end
  end

  always_ff @(posedge gclk) begin
    if (start_now) begin
      rd_chan_q <= rr_chan_q;
    end
  end

  assign header_found = rd_req_q && rd_ack;
  assign header_missing = rd_req_q && rd_empty;

  // Split the remaining bits of a data slot into data, tail and pad
  assign ndbps = data_bits(look_mcs);
  assign last_slot = look_left <= {5'd0, ndbps};
  assign tail_only = look_left <= 14'd6;
  assign data_ends = look_left <= ({5'd0, ndbps} + 14'd6);
  assign left_low = look_left[8:0];
  assign left_data = left_low - 9'd6;
  assign slot_data = tail_only ? 9'd0 : (data_ends ? left_data : ndbps);
  assign slot_take = last_slot ? left_low : ndbps;
  assign slot_tail = 3'(slot_take - slot_data);
  assign left_after = look_left - {5'd0, ndbps};

  // Issue the descriptor on its own gate
  clock_gate u_slot_gate (
    .clk     (gclk),
    .en      (issue_now),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_chan_q <= rr_chan_q;
    slot_kind_q <= look_kind;
    slot_index_q <= (look_kind == KIND_STF || look_phr) ? look_index : 2'd0;
    slot_first_q <= (look_kind == KIND_STF) && (look_index == 2'd0);
    slot_mcs_q <= look_phr ? 3'd0 : look_mcs;
    slot_ndata_q <= look_psdu ? slot_data : 9'd0;
    slot_ntail_q <= look_psdu ? slot_tail : 3'd0;
    slot_npad_q <= look_psdu ? (ndbps - slot_take) : 9'd0;
    slot_firstdata_q <= look_psdu && (look_index == 2'd0);
    phr_mcs_q <= look_phr ? look_mcs : 3'd0;
    phr_length_q <= look_phr ? look_left[13:3] : 11'd0;
    phr_hcs_q <= look_phr ? header_check(look_mcs, look_left[13:3]) : 8'd0;
  end

  // Step after the issued slot
  always_comb begin
    next_step = look_step;
    next_index = 2'd0;
    case (look_step)
      STEP_STF: begin
        if (look_index == 2'd3) begin
          next_step = STEP_LTF1;
        end else begin
          next_index = look_index + 2'd1;
        end
      end
      STEP_LTF1: begin
        next_step = STEP_LTF2;
      end
      STEP_LTF2: begin
        next_step = STEP_PHR;
      end
      STEP_PHR: begin
        if (look_index == 2'd2) begin
          next_step = STEP_PSDU;
        end else begin
          next_index = look_index + 2'd1;
        end
      end
      STEP_PSDU: begin
        if (last_slot) begin
          next_step = STEP_END;
        end else begin
          next_index = 2'd1;
        end
      end
      default: begin
        next_step = STEP_TAIL;
      end
    endcase
  end

  assign space_issue = look_space - look_cost + {12'd0, look_pulse};

  for (genvar c = 0; c < 8; c++) begin : gen_chan
    logic [3:0]  step_q;
    logic [1:0]  index_q;
    logic [2:0]  outstanding_q;
    logic        active_q;
    logic [12:0] space_q;
    logic [13:0] left_q;
    logic [2:0]  mcs_q;
    logic        issue;
    logic        start;
    logic        found;
    logic        missing;
    logic        done;
    logic        underrun;
    logic        eof;
    logic        chan_en;
    logic        chan_clk;

    assign issue = issue_now && rr_state_q[c];
    assign start = start_now && rr_state_q[c];
    assign found = header_found && (rd_chan_q == 3'(c));
    assign missing = header_missing && (rd_chan_q == 3'(c));
    assign done = done_valid && (done_chan == 3'(c));
    assign underrun = done && done_underrun && (step_q == STEP_PSDU);
    assign eof = eof_sent_valid && (eof_sent_chan == 3'(c)) && (step_q == STEP_TAIL);

    // Clock the channel's context only in cycles that can change it
    assign chan_en = issue || start || found || missing || underrun || eof || done || cfg_load[c] || credit_pulse[c];

    clock_gate u_chan_gate (
      .clk     (gclk),
      .en      (chan_en),
      .test_en (scan_en),
      .gclk    (chan_clk)
    );

    always_ff @(posedge chan_clk or negedge rst_n[c]) begin
      if (!rst_n[c]) begin
        step_q <= STEP_IDLE;
        index_q <= '0;
        outstanding_q <= '0;
        active_q <= 1'b0;
        space_q <= '0;
      end else begin
        // Step through the frame
        if (issue) begin
          step_q <= next_step;
          index_q <= next_index;
        end else if (start) begin
          step_q <= STEP_HEADER;
        end else if (found) begin
          step_q <= STEP_STF;
          index_q <= '0;
        end else if (missing) begin
          step_q <= STEP_IDLE;
        end else if (underrun) begin
          step_q <= STEP_END;
          index_q <= '0;
        end else if (eof) begin
          step_q <= STEP_IDLE;
        end

        // Hold the frame active until its last sample has left
        if (start) begin
          active_q <= 1'b1;
        end else if (missing || eof) begin
          active_q <= 1'b0;
        end

        // Count slots not yet done
        outstanding_q <= outstanding_q + 3'(issue) - 3'(done);

        // Track the DFE space not yet promised
        if (cfg_load[c]) begin
          space_q <= {1'b0, cfg_depth};
        end else if (issue) begin
          space_q <= space_issue;
        end else if (credit_pulse[c]) begin
          space_q <= space_q + 13'd1;
        end
      end
    end

    // Keep the PSDU and tail bits still to be placed, so that the PHR can take LENGTH back from them
    always_ff @(posedge chan_clk) begin
      if (found) begin
        left_q <= {rd_data[10:0], 3'b110};
        mcs_q <= rd_data[18:16];
      end else if (issue && look_psdu) begin
        left_q <= left_after;
      end
    end

    assign step[c] = step_q;
    assign index[c] = index_q;
    assign quiet[c] = outstanding_q == 3'd0;
    assign space[c] = space_q;
    assign left[c] = left_q;
    assign mcs[c] = mcs_q;
    assign active_all[c] = active_q;
  end

  assign rd_req = rd_req_q;
  assign rd_chan = rd_chan_q;
  assign rd_pop = 1'b1;
  assign frame_active = active_all;
  assign slot_valid = slot_valid_q;
  assign slot_chan = slot_chan_q;
  assign slot_kind = slot_kind_q;
  assign slot_index = slot_index_q;
  assign slot_first = slot_first_q;
  assign slot_mcs = slot_mcs_q;
  assign slot_ndata = slot_ndata_q;
  assign slot_ntail = slot_ntail_q;
  assign slot_npad = slot_npad_q;
  assign slot_firstdata = slot_firstdata_q;
  assign slot_phr = {6'd0, phr_hcs_q, header_fields(phr_mcs_q, phr_length_q)};
  assign busy = busy_q;

endmodule

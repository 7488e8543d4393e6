// Window and overlap-add

module window #(
  parameter int RESETS = 2,
  parameter int PASSES = 1,
  parameter int ADDR_BITS = 6
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  input  logic              stall_q,
  output logic              busy,

  input  logic              slot_full,
  input  logic [6:0]        slot_desc,
  output logic              rd_en,
  output logic [6:0]        rd_addr,
  input  logic [31:0]       rd_data,
  output logic              rd_release,

  output logic              st_req,
  output logic              st_we,
  output logic [ADDR_BITS-1:0] st_addr,
  output logic [63:0]       st_wdata,
  input  logic              st_gnt,
  input  logic              st_rvalid,
  input  logic [63:0]       st_rdata,

  output logic              x_valid,
  output logic [11:0]       x_i,
  output logic [11:0]       x_q,
  output logic [2:0]        x_chan,
  output logic              x_start,
  output logic              x_sof,
  output logic              x_eof,
  output logic              x_hold_first,
  output logic              x_hold_rest,
  output logic              hist_clear,
  output logic              hist_restore,
  output logic              hist_save,
  output logic [47:0]       hist_in,
  input  logic [47:0]       hist_out
);

  localparam logic [2:0] KIND_STF = 3'd0;
  localparam logic [2:0] KIND_LTF1 = 3'd1;
  localparam logic [2:0] KIND_END = 3'd5;
  localparam logic [2:0] KIND_STF_LAST = 3'd6;
  localparam int STAGES = 6;

  // Replay and state words
  // A slot replays the previous slot's last REPLAY inputs, whose 4 REPLAY samples refill the clip filters of every
  // pass and rebuild the 7 PASSES deferred outputs. The replay field takes the top 16 bits of REPLAY_WORDS state
  // words, and its register is padded below the oldest input to a whole number of fields.
  localparam int REPLAY = 3 * PASSES + 1;
  localparam int REPLAY_WORDS = (24 * REPLAY + 15) / 16;
  localparam int REPLAY_BITS = 16 * REPLAY_WORDS;
  localparam int REPLAY_PAD = REPLAY_BITS - 24 * REPLAY;
  localparam int REPLAY_COUNT_BITS = $clog2(REPLAY);
  localparam int STATE_WORDS = REPLAY_WORDS > 7 ? REPLAY_WORDS : 7;
  localparam int WORD_BITS = ADDR_BITS - 3;

  if (PASSES < 1 || PASSES > 2) begin : gen_refuse_passes
    $fatal(1, "the window replays for one or two clip passes, not %0d", PASSES);
  end

  if (STATE_WORDS >= 2 ** WORD_BITS) begin : gen_refuse_state
    $fatal(1, "%0d clip passes need %0d state words a channel, more than %0d address bits give", PASSES,
           STATE_WORDS + 1, ADDR_BITS);
  end

  typedef enum logic [2:0] {
    IDLE,
    RESTORE,
    RUN,
    DRAIN,
    SAVE
  } state_t;

  state_t      state_q;
  logic [7:0]  count_q;
  logic [1:0]  pace_q;
  logic [3:0]  drain_q;
  logic [WORD_BITS-1:0] word_q;
  logic        st_req_q;
  logic        st_we_q;
  logic        busy_q;

  logic [2:0]  chan_q;
  logic        ltf1_q;
  logic        end_q;
  logic [3:0]  short_q;
  logic        short_last_q;
  logic        first_q;

  logic              rd_en_q;
  logic [6:0]        rd_addr_q;
  logic              release_q;
  logic [STAGES-1:0] valid_q;
  logic [3:0]        head_q;
  logic [3:0]        second_half_q;
  logic              negate_q;
  logic [STAGES-1:0] tail_q;
  logic [STAGES-1:0] start_q;
  logic [STAGES-1:0] last_x_q;
  logic [STAGES-1:0] odd_q;
  logic              last_read_q;
  logic              replay_q;
  logic [REPLAY_COUNT_BITS-1:0] replay_count_q;
  logic [STAGES-1:0] replaying_q;
  logic [3:0]        replay_select_q;
  logic [REPLAY_BITS/8-1:0] shift_select_q;
  logic [STAGES-1:0] hold_first_q;
  logic [STAGES-1:0] hold_rest_q;
  logic [2:0]        index_q [0:2];
  logic [3:0]        addend_load_q;
  logic [3:0]        factor_select_q;
  logic [1:0]        addend_select_q;

  logic [15:0]        factor_q;
  logic [15:0]        factor_copy_q;
  logic [15:0]        sample_q_q;
  logic [11:0]        weight_q;
  logic [11:0]        weight_copy_q;
  logic signed [27:0] product_q;
  logic signed [28:0] scaled;
  logic signed [15:0] block_low_low;
  logic signed [15:0] block_low_high;
  logic signed [15:0] block_high_low;
  logic signed [15:0] block_high_high;
  logic [11:0]        addend_i_q;
  logic [11:0]        tail_add_i;
  logic [11:0]        tail_add_q;
  logic [11:0]        addend;
  logic [11:0]        addend_q_q;
  logic [11:0]        result_i_q;

  logic [47:0] tail_word_q [0:3];
  logic [23:0] tail_even_q;
  logic [REPLAY_BITS-1:0] replay_data_q;

  logic        gclk;
  logic        gate_en;
  logic        capture_clk;
  logic        take_slot;
  logic        issue;
  logic        before_last_x;
  logic        last_x;
  logic        last_read;
  logic        head;
  logic        tail;
  logic        restore_step;
  logic        save_step;
  logic        tail_push;
  logic        tail_shift;
  logic        x_send;
  logic        replay_shift;
  logic        replay_clk;
  logic        start;
  logic        hold_first;
  logic        hold_rest;
  logic [23:0] x_data;
  logic [REPLAY_BITS-1:0] replay_by_input;
  logic [REPLAY_BITS-1:0] replay_by_word;
  logic [11:0] weight;
  logic [11:0] result;

  // Round a product by 2^13, negate, add the tail, saturate to 12 bits
  // The rounded value is negated rather than the product, since half to even rounds -p to minus what it rounds
  // p to. The +1 of ~r + 1 goes in as the carry of the tail's add, so no carry runs up from the product's low bits.
  function automatic logic [11:0] round_add(input logic signed [28:0] product,
                                            input logic [11:0] addend,
                                            input logic negated);
    logic signed [28:0] biased;
    logic signed [15:0] rounded;
    logic signed [16:0] total;
    biased = product + 29'sd4096;
    rounded = biased[28:13];
    if (product[12:0] == 13'h1000) begin
      rounded[0] = 1'b0;
    end
    total = ({rounded[15], rounded} ^ {17{negated}}) + {{5{addend[11]}}, addend} + {16'd0, negated};
    if (total > 17'sd2047) begin
      return 12'h7ff;
    end
    if (total < -17'sd2048) begin
      return 12'h800;
    end
    return total[11:0];
  endfunction

  // Raised-cosine weights, Q11
  function automatic logic [11:0] up_weight(input logic [2:0] index);
    case (index)
      3'd0: return 12'd20;
      3'd1: return 12'd173;
      3'd2: return 12'd455;
      3'd3: return 12'd824;
      3'd4: return 12'd1224;
      3'd5: return 12'd1593;
      3'd6: return 12'd1875;
      default: return 12'd2028;
    endcase
  endfunction

  // Gate the unit clock
  assign gate_en = !stall_q && (state_q != IDLE || slot_full);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= state_q != IDLE || slot_full;
    end
  end

  // Decode the read sequence
  assign take_slot = state_q == IDLE && slot_full;
  assign issue = state_q == RUN && pace_q == 2'd0;
  assign before_last_x = end_q ? count_q < 8'd15 : count_q < 8'd159;
  assign last_x = end_q ? count_q == 8'd15 : count_q == 8'd159;
  assign last_read = !replay_q && (end_q ? count_q == 8'd15 : count_q == 8'd167);
  assign head = !replay_q && count_q < 8'd8;
  assign tail = !end_q && count_q >= 8'd160;

  // Mark the inputs whose interpolated samples only fill the clip filters' taps
  // With one pass a slot starts by replaying the previous slot's last four inputs, and the first nine of their
  // sixteen outputs are held. So are the last seven outputs of every slot but END, which the channel's next slot
  // sends. With two passes seven inputs are replayed, and the first 14 of their 28 outputs and the last 14 of the
  // slot's own are held. The first hold bit marks phase 0 of an input (phases 0 and 1 with two passes), the other
  // the later phases.
  assign start = replay_q ? replay_count_q == '0 : count_q == 8'd0 && first_q;
  assign hold_first = PASSES == 1
                    ? (replay_q ? replay_count_q != 2'd3 : !end_q && count_q == 8'd159)
                    : (replay_q ? replay_count_q < 3'd4 : !end_q && count_q >= 8'd157 && count_q < 8'd160);
  assign hold_rest = PASSES == 1
                   ? (replay_q ? !replay_count_q[1] : !end_q && (count_q == 8'd158 || count_q == 8'd159))
                   : (replay_q ? replay_count_q < 3'd3 : !end_q && count_q >= 8'd156 && count_q < 8'd160);

  // Step through the state words
  assign restore_step = state_q == RESTORE && st_rvalid;
  assign save_step = state_q == SAVE && st_gnt;

  // Sequence the slot
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      state_q <= IDLE;
      count_q <= '0;
      pace_q <= '0;
      drain_q <= '0;
      word_q <= '0;
      st_req_q <= 1'b0;
      st_we_q <= 1'b0;
      replay_q <= 1'b0;
      replay_count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          count_q <= '0;
          pace_q <= '0;
          word_q <= '0;
          replay_q <= 1'b0;
          replay_count_q <= '0;
          if (slot_full) begin
            if (slot_desc[0]) begin
              state_q <= RUN;
            end else begin
              state_q <= RESTORE;
              st_req_q <= 1'b1;
              st_we_q <= 1'b0;
            end
          end
        end
        RESTORE: begin
          if (st_gnt) begin
            st_req_q <= 1'b0;
          end
          if (st_rvalid) begin
            word_q <= word_q + WORD_BITS'(1);
            if (word_q == WORD_BITS'(STATE_WORDS - 1)) begin
              state_q <= RUN;
              replay_q <= 1'b1;
            end else begin
              st_req_q <= 1'b1;
            end
          end
        end
        RUN: begin
          if (issue && replay_q) begin
            replay_count_q <= replay_count_q + REPLAY_COUNT_BITS'(1);
            replay_q <= replay_count_q != REPLAY_COUNT_BITS'(REPLAY - 1);
            pace_q <= 2'd3;
          end else if (issue) begin
            count_q <= count_q + 8'd1;
            pace_q <= before_last_x ? 2'd3 : 2'd1;
            // Drain for ten cycles: the last input needs six stages to reach the interpolator and
            // four more cycles before its sample line may be saved over or cleared.
            if (last_read) begin
              state_q <= DRAIN;
              drain_q <= 4'd9;
            end
          end else begin
            pace_q <= pace_q - 2'd1;
          end
        end
        DRAIN: begin
          if (drain_q == 4'd0) begin
            word_q <= '0;
            if (end_q) begin
              state_q <= IDLE;
            end else begin
              state_q <= SAVE;
              st_req_q <= 1'b1;
              st_we_q <= 1'b1;
            end
          end else begin
            drain_q <= drain_q - 4'd1;
          end
        end
        SAVE: begin
          if (st_gnt) begin
            word_q <= word_q + WORD_BITS'(1);
            if (word_q == WORD_BITS'(STATE_WORDS - 1)) begin
              state_q <= IDLE;
              st_req_q <= 1'b0;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Keep the slot descriptor
  always_ff @(posedge gclk) begin
    if (take_slot) begin
      chan_q <= slot_desc[6:4];
      ltf1_q <= slot_desc[3:1] == KIND_LTF1;
      end_q <= slot_desc[3:1] == KIND_END;
      short_q <= {4{slot_desc[3:1] == KIND_STF || slot_desc[3:1] == KIND_STF_LAST}};
      short_last_q <= slot_desc[3:1] == KIND_STF_LAST;
      first_q <= slot_desc[0];
    end
  end

  // Advance the stage valid bits
  // Wide enables and selects take their own copies of the stage valid bits.
  always_ff @(posedge gclk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      rd_en_q <= 1'b0;
      release_q <= 1'b0;
      valid_q <= '0;
      addend_load_q <= '0;
      factor_select_q <= '0;
      addend_select_q <= '0;
    end else begin
      rd_en_q <= issue && !replay_q;
      release_q <= valid_q[0] && last_read_q;
      valid_q <= {valid_q[STAGES-2:0], issue};
      addend_load_q <= {4{valid_q[2]}};
      factor_select_q <= {4{valid_q[2]}};
      addend_select_q <= {2{valid_q[4]}};
    end
  end

  // Carry the sample tags
  always_ff @(posedge gclk) begin
    rd_addr_q <= count_q[6:0] + (ltf1_q ? 7'd64 : 7'd96);
    head_q <= {head_q[2:0], head};
    second_half_q <= {second_half_q[2:0], count_q >= 8'd96};
    tail_q <= {tail_q[STAGES-2:0], tail};
    start_q <= {start_q[STAGES-2:0], start};
    replaying_q <= {replaying_q[STAGES-2:0], replay_q};
    hold_first_q <= {hold_first_q[STAGES-2:0], hold_first};
    hold_rest_q <= {hold_rest_q[STAGES-2:0], hold_rest};
    replay_select_q <= {4{replaying_q[STAGES-2]}};
    shift_select_q <= {(REPLAY_BITS/8){valid_q[STAGES-2] && !tail_q[STAGES-2]}};
    last_x_q <= {last_x_q[STAGES-2:0], last_x};
    odd_q <= {odd_q[STAGES-2:0], count_q[0]};
    last_read_q <= last_read;
    index_q[0] <= count_q[2:0];
    index_q[1] <= index_q[0];
    index_q[2] <= index_q[1];
  end

  // Select the weight: rising edge, flat (2048) or falling edge
  always_comb begin
    if (head_q[2]) begin
      weight = up_weight(index_q[2]);
    end else if (tail_q[2]) begin
      weight = up_weight(~index_q[2]);
    end else begin
      weight = 12'd2048;
    end
  end

  // Capture the weight and Q
  // A gate of its own keeps them for both multiplies without a wide enable.
  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (!stall_q && valid_q[2]),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sample_q_q <= rd_data[15:0];
    weight_q <= weight;
    weight_copy_q <= weight;
  end

  // Weight I, then Q one cycle later, in one multiplier
  // The product is split into four blocks, each on its own copy of the factor and the weight, so that no register
  // bit drives more than one block's rows.
  always_ff @(posedge gclk) begin
    factor_q[7:0] <= factor_select_q[0] ? sample_q_q[7:0] : rd_data[23:16];
    factor_q[15:8] <= factor_select_q[1] ? sample_q_q[15:8] : rd_data[31:24];
    factor_copy_q[7:0] <= factor_select_q[2] ? sample_q_q[7:0] : rd_data[23:16];
    factor_copy_q[15:8] <= factor_select_q[3] ? sample_q_q[15:8] : rd_data[31:24];
  end

  assign block_low_low = $signed({1'b0, factor_q[7:0]}) * $signed({1'b0, weight_q[5:0]});
  assign block_low_high = $signed({1'b0, factor_copy_q[7:0]}) * $signed({1'b0, weight_copy_q[11:6]});
  assign block_high_low = $signed(factor_copy_q[15:8]) * $signed({1'b0, weight_copy_q[5:0]});
  assign block_high_high = $signed(factor_q[15:8]) * $signed({1'b0, weight_q[11:6]});

  always_ff @(posedge gclk) begin
    product_q <= 28'(block_low_low) + (28'(block_low_high) <<< 6) + (28'(block_high_low) <<< 8)
                 + (28'(block_high_high) <<< 14);
  end

  // Take the saved tail, zero in a frame's first slot
  // Each half of an addend has its own load copy, so that no copy drives more than 23 pins with its scan link.
  assign tail_add_i = (head_q[3] && !first_q) ? (odd_q[3] ? tail_word_q[0][47:36] : tail_word_q[0][23:12]) : 12'd0;
  assign tail_add_q = (head_q[3] && !first_q) ? (odd_q[3] ? tail_word_q[0][35:24] : tail_word_q[0][11:0]) : 12'd0;

  always_ff @(posedge gclk) begin
    if (addend_load_q[0]) begin
      addend_i_q[5:0] <= tail_add_i[5:0];
    end
    if (addend_load_q[2]) begin
      addend_i_q[11:6] <= tail_add_i[11:6];
    end
    if (addend_load_q[1]) begin
      addend_q_q[5:0] <= tail_add_q[5:0];
    end
    if (addend_load_q[3]) begin
      addend_q_q[11:6] <= tail_add_q[11:6];
    end
  end

  // Negate the second half of the fourth STF symbol and its extension
  // Loaded with the addends, so that it holds for both the I and the Q product.
  always_ff @(posedge gclk) begin
    if (valid_q[3]) begin
      negate_q <= short_last_q && second_half_q[3];
    end
  end

  // Double the STF products, which then round by 2^12
  // Each copy of the STF flag steers seven bits, two loads each.
  assign scaled = {product_q[27],
                   short_q[3] ? product_q[26:20] : product_q[27:21],
                   short_q[2] ? product_q[19:13] : product_q[20:14],
                   short_q[1] ? product_q[12:6] : product_q[13:7],
                   short_q[0] ? {product_q[5:0], 1'b0} : product_q[6:0]};

  // Round and add the saved tail
  assign addend = {addend_select_q[1] ? addend_q_q[11:6] : addend_i_q[11:6],
                   addend_select_q[0] ? addend_q_q[5:0] : addend_i_q[5:0]};
  assign result = round_add(scaled, addend, negate_q);

  always_ff @(posedge gclk) begin
    result_i_q <= result;
  end

  // Shift the tail words: restored and consumed a word at a time, refilled in pairs
  // During the save the history pairs follow the tail through these words, so the write data is always word 0.
  assign tail_push = valid_q[5] && tail_q[5] && odd_q[5];
  assign tail_shift = (restore_step && word_q < WORD_BITS'(4))
                      || save_step
                      || (valid_q[3] && head_q[3] && odd_q[3])
                      || tail_push;
  assign hist_restore = restore_step && word_q >= WORD_BITS'(4) && (STATE_WORDS == 7 || word_q < WORD_BITS'(7));
  assign hist_save = save_step && word_q < WORD_BITS'(3);

  always_ff @(posedge gclk) begin
    if (valid_q[5] && tail_q[5] && !odd_q[5]) begin
      tail_even_q <= {result_i_q, result};
    end
    if (tail_shift) begin
      for (int k = 0; k < 3; k++) begin
        tail_word_q[k] <= tail_word_q[k + 1];
      end
      if (tail_push) begin
        tail_word_q[3] <= {result_i_q, result, tail_even_q};
      end else if (state_q == SAVE) begin
        tail_word_q[3] <= hist_out;
      end else begin
        tail_word_q[3] <= st_rdata[47:0];
      end
    end
  end

  // Send a replayed input in place of a windowed one
  // Each select copy steers six bits, two loads each.
  assign x_data = {replay_select_q[3] ? replay_data_q[REPLAY_PAD + 23 : REPLAY_PAD + 18] : result_i_q[11:6],
                   replay_select_q[2] ? replay_data_q[REPLAY_PAD + 17 : REPLAY_PAD + 12] : result_i_q[5:0],
                   replay_select_q[1] ? replay_data_q[REPLAY_PAD + 11 : REPLAY_PAD + 6] : result[11:6],
                   replay_select_q[0] ? replay_data_q[REPLAY_PAD + 5 : REPLAY_PAD] : result[5:0]};

  // Keep the last inputs sent, saved and restored sixteen bits a word from word 1 on
  // Every input shifts in, so the replayed ones rotate the register back to where it started.
  assign x_send = valid_q[5] && !tail_q[5];
  assign replay_shift = x_send || ((restore_step || save_step) && word_q < WORD_BITS'(REPLAY_WORDS));

  clock_gate u_replay_gate (
    .clk     (clk),
    .en      (!stall_q && replay_shift),
    .test_en (scan_en),
    .gclk    (replay_clk)
  );

  assign replay_by_input = {x_data, replay_data_q[REPLAY_BITS-1:24]};
  assign replay_by_word = {st_rdata[63:48], replay_data_q[REPLAY_BITS-1:16]};

  // Each select copy steers eight bits, two loads each.
  always_ff @(posedge replay_clk) begin
    for (int k = 0; k < REPLAY_BITS / 8; k++) begin
      replay_data_q[8 * k +: 8] <= shift_select_q[k] ? replay_by_input[8 * k +: 8] : replay_by_word[8 * k +: 8];
    end
  end

  // Outputs
  assign busy = busy_q;
  assign rd_en = rd_en_q;
  assign rd_addr = rd_addr_q;
  assign rd_release = release_q;
  assign st_req = st_req_q;
  assign st_we = st_we_q;
  assign st_addr = {chan_q, word_q + WORD_BITS'(1)};
  assign st_wdata = {replay_data_q[15:0], tail_word_q[0]};
  assign x_valid = x_send;
  assign x_i = x_data[23:12];
  assign x_q = x_data[11:0];
  assign x_chan = chan_q;
  assign x_start = valid_q[5] && start_q[5];
  assign x_sof = valid_q[5] && start_q[5] && first_q;
  assign x_eof = valid_q[5] && last_x_q[5] && end_q;
  assign x_hold_first = valid_q[5] && hold_first_q[5];
  assign x_hold_rest = valid_q[5] && hold_rest_q[5];
  assign hist_clear = take_slot && slot_desc[0];
  assign hist_in = st_rdata[47:0];

endmodule

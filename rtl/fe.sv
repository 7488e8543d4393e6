// Front end: scrambler, encoder, puncturing and interleaver writes

module fe #(
  parameter int RESETS = 1,
  parameter int ADDR_BITS = 6
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  output logic              busy,

  input  logic              slot_valid,
  output logic              slot_ready,
  input  logic [2:0]        slot_chan,
  input  logic [2:0]        slot_kind,
  input  logic [1:0]        slot_index,
  input  logic              slot_first,
  input  logic [2:0]        slot_mcs,
  input  logic [8:0]        slot_ndata,
  input  logic [2:0]        slot_ntail,
  input  logic [8:0]        slot_npad,
  input  logic              slot_firstdata,
  input  logic [35:0]       slot_phr,
  output logic              done_valid,
  output logic [2:0]        done_chan,
  output logic              done_underrun,

  output logic              rd_req,
  output logic [2:0]        rd_chan,
  output logic              rd_pop,
  input  logic              rd_ack,
  input  logic              rd_empty,
  input  logic [31:0]       rd_data,

  output logic              st_req,
  output logic              st_we,
  output logic [ADDR_BITS-1:0] st_addr,
  output logic [63:0]       st_wdata,
  input  logic              st_gnt,
  input  logic              st_rvalid,
  input  logic [63:0]       st_rdata,

  input  logic              fill_free,
  output logic              wr_valid,
  output logic [8:0]        wr_pos,
  output logic              wr_bit,
  output logic              fill_done,
  output logic [2:0]        fill_chan,
  output logic [2:0]        fill_kind,
  output logic              fill_first,
  output logic [2:0]        fill_mcs,
  output logic [8:0]        fill_pilot,
  output logic [3:0]        fill_set
);

  localparam logic [2:0] KIND_STF      = 3'd0;
  localparam logic [2:0] KIND_PHR      = 3'd3;
  localparam logic [2:0] KIND_PSDU     = 3'd4;
  localparam logic [2:0] KIND_STF_LAST = 3'd6;

  localparam logic [8:0] SCRAMBLER_SEED = 9'h017;
  localparam logic [8:0] PILOT_SEED     = 9'h1ff;

  typedef enum logic [2:0] {
    IDLE,
    STATE_READ,
    STATE_WAIT,
    RUN,
    FINISH,
    STATE_WRITE,
    COMMIT
  } phase_t;

  phase_t phase_q;
  phase_t phase_next;

  logic gclk;

  // Slot descriptor
  logic [2:0]  chan_q;
  logic [2:0]  kind_q;
  logic        first_q;
  logic [2:0]  mcs_q;
  logic        psdu_q;
  logic        firstdata_q;
  logic        data_ends_q;
  logic [11:0] phr_q;

  // Code parameters of the slot
  logic        rate34_q;
  logic        qam_q;
  logic [1:0]  last_copy_q;
  logic [2:0]  row_bits_q;
  logic [3:0]  column_last_q;
  logic [8:3]  copy_step_q;

  // Coder state
  logic [6:0]  encoder_q;
  logic [8:0]  scrambler_q;
  logic [8:0]  pilot_q;
  logic [3:0]  set_q;

  // Step counters
  logic [3:0]  column_q;
  logic [4:0]  row_q;
  logic [1:0]  k_low_q;
  logic [1:0]  copy_q;
  logic [8:0]  copy_base_q;
  logic [8:0]  data_left_q;
  logic        data_due_q;
  logic [2:0]  tail_left_q;

  // Word buffer
  logic [31:0] word0_q;
  logic [31:0] word1_q;
  logic        valid0_q;
  logic        valid1_q;
  logic [4:0]  bit_q;
  logic        underrun_q;

  // Word fetch
  logic        req_q;
  logic        pop_q;
  logic        fetch_first_q;
  logic [8:0]  fetch_left_q;
  logic        discard_q;

  logic        st_req_q;
  logic        commit_q;
  logic        wr_valid_q;
  logic        busy_q;

  logic [4:0]  row_last;
  logic        accept;
  logic        pass_kind;
  logic        phr_start;
  logic        state_load;
  logic        running_q;
  logic        consume;
  logic        need_data;
  logic        step;
  logic        last_step;
  logic        data_bit;
  logic        scrambler_bit;
  logic        input_bit;
  logic [6:0]  encoder_next;
  logic        coded;
  logic [8:0]  interleaved;
  logic [8:0]  permuted;
  logic        word_done;
  logic        response;
  logic        load;
  logic        valid0_shifted;
  logic        load0;
  logic        load1;
  logic        issue;
  logic [5:0]  usable;
  logic        pop_next;
  logic [8:0]  pilot_next;
  logic [3:0]  set_next;
  logic [4:0]  offset_saved;

  // Gate the unit clock
  clock_gate u_gate (
    .clk     (clk),
    .en      (phase_q != IDLE || slot_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Accept a slot
  assign slot_ready = (phase_q == IDLE) && fill_free;
  assign accept = slot_valid && slot_ready;
  assign pass_kind = (slot_kind != KIND_PHR) && (slot_kind != KIND_PSDU);
  assign phr_start = (slot_kind == KIND_PHR) && (slot_index == 2'd0);
  assign state_load = (phase_q == STATE_WAIT) && st_rvalid;

  // Sequence the slot
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE: begin
        if (accept) begin
          if (pass_kind) begin
            phase_next = COMMIT;
          end else if (phr_start) begin
            phase_next = RUN;
          end else begin
            phase_next = STATE_READ;
          end
        end
      end
      STATE_READ: begin
        if (st_gnt) begin
          phase_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (st_rvalid) begin
          phase_next = RUN;
        end
      end
      RUN: begin
        if (last_step) begin
          phase_next = FINISH;
        end
      end
      FINISH: begin
        if (!req_q) begin
          phase_next = STATE_WRITE;
        end
      end
      STATE_WRITE: begin
        if (st_gnt) begin
          phase_next = COMMIT;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      phase_q <= IDLE;
      running_q <= 1'b0;
      busy_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      running_q <= (phase_next == RUN);
      busy_q <= (phase_next != IDLE);
      commit_q <= (phase_next == COMMIT);
    end
  end

  // Capture the descriptor
  always_ff @(posedge gclk) begin
    if (accept) begin
      chan_q <= slot_chan;
      kind_q <= (slot_kind == KIND_STF && slot_index == 2'd3) ? KIND_STF_LAST : slot_kind;
      first_q <= slot_first;
      mcs_q <= slot_mcs;
      psdu_q <= (slot_kind == KIND_PSDU);
      firstdata_q <= slot_firstdata;
      data_ends_q <= (slot_kind == KIND_PSDU) && (slot_ntail != 3'd0 || slot_npad != 9'd0);
      case (slot_index)
        2'd1: phr_q <= slot_phr[23:12];
        2'd2: phr_q <= slot_phr[35:24];
        default: phr_q <= slot_phr[11:0];
      endcase
    end else if (step && consume) begin
      phr_q <= {1'b0, phr_q[11:1]};
    end
  end

  // Decode the code parameters
  // The copy step U is kept without its three low bits, which are always zero.
  always_ff @(posedge gclk) begin
    if (accept) begin
      rate34_q <= (slot_mcs == 3'd4) || (slot_mcs == 3'd6);
      qam_q <= (slot_mcs == 3'd5) || (slot_mcs == 3'd6);
      case (slot_mcs)
        3'd0: begin
          last_copy_q <= 2'd3;
          column_last_q <= 4'd2;
          row_bits_q <= 3'd3;
          copy_step_q <= 6'd3;
        end
        3'd1: begin
          last_copy_q <= 2'd1;
          column_last_q <= 4'd5;
          row_bits_q <= 3'd3;
          copy_step_q <= 6'd6;
        end
        3'd2: begin
          last_copy_q <= 2'd1;
          column_last_q <= 4'd5;
          row_bits_q <= 3'd4;
          copy_step_q <= 6'd12;
        end
        3'd3, 3'd4: begin
          last_copy_q <= 2'd0;
          column_last_q <= 4'd11;
          row_bits_q <= 3'd4;
          copy_step_q <= 6'd24;
        end
        default: begin
          last_copy_q <= 2'd0;
          column_last_q <= 4'd11;
          row_bits_q <= 3'd5;
          copy_step_q <= 6'd48;
        end
      endcase
    end
  end

  // Step through coded bits and copies
  // k runs as NROW row + column. With three rows its parity is no longer the
  // column's, so k mod 4, which sets the puncturing and whether the bit is a or
  // b, has its own counter.
  assign row_last = (5'd1 << row_bits_q) - 5'd1;
  assign consume = (copy_q == 2'd0) && (!k_low_q[0] || (rate34_q && k_low_q[1]));
  assign need_data = consume && psdu_q && data_due_q;
  assign step = running_q && (!need_data || valid0_q || underrun_q);
  assign last_step = step && (copy_q == last_copy_q) && (column_q == column_last_q) && (row_q == row_last);

  always_ff @(posedge gclk) begin
    if (accept) begin
      column_q <= 4'd0;
      row_q <= 5'd0;
      k_low_q <= 2'd0;
      copy_q <= 2'd0;
      copy_base_q <= 9'd0;
      data_left_q <= (slot_kind == KIND_PSDU) ? slot_ndata : 9'd0;
      data_due_q <= (slot_kind == KIND_PSDU) && (slot_ndata != 9'd0);
      tail_left_q <= slot_ntail;
    end else if (step) begin
      if (copy_q == last_copy_q) begin
        copy_q <= 2'd0;
        copy_base_q <= 9'd0;
        k_low_q <= k_low_q + 2'd1;
        if (column_q == column_last_q) begin
          column_q <= 4'd0;
          row_q <= row_q + 5'd1;
        end else begin
          column_q <= column_q + 4'd1;
        end
      end else begin
        copy_q <= copy_q + 2'd1;
        copy_base_q <= copy_base_q + {copy_step_q, 3'd0};
      end
      if (consume && psdu_q) begin
        if (data_due_q) begin
          data_left_q <= data_left_q - 9'd1;
          data_due_q <= (data_left_q != 9'd1);
        end else if (tail_left_q != 3'd0) begin
          tail_left_q <= tail_left_q - 3'd1;
        end
      end
    end
  end

  // Select and scramble the input bit
  assign data_bit = valid0_q && word0_q[bit_q];
  assign scrambler_bit = scrambler_q[5] ^ scrambler_q[0];

  always_comb begin
    if (!psdu_q) begin
      input_bit = phr_q[0];
    end else if (data_due_q) begin
      input_bit = data_bit ^ scrambler_bit;
    end else if (tail_left_q != 3'd0) begin
      input_bit = 1'b0;
    end else begin
      input_bit = scrambler_bit;
    end
  end

  // Encode with 133 and 171
  assign encoder_next = consume ? {encoder_q[5:0], input_bit} : encoder_q;

  always_comb begin
    if (k_low_q[0]) begin
      coded = encoder_next[0] ^ encoder_next[1] ^ encoder_next[2] ^ encoder_next[3] ^ encoder_next[6];
    end else begin
      coded = encoder_next[0] ^ encoder_next[2] ^ encoder_next[3] ^ encoder_next[5] ^ encoder_next[6];
    end
  end

  // Permute and repeat
  always_comb begin
    case (row_bits_q)
      3'd3: interleaved = {2'd0, column_q, row_q[2:0]};
      3'd4: interleaved = {1'd0, column_q, row_q[3:0]};
      default: interleaved = {column_q, row_q};
    endcase
  end

  assign permuted = qam_q ? {interleaved[8:1], interleaved[0] ^ column_q[0]} : interleaved;

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= step;
    end
  end

  always_ff @(posedge gclk) begin
    if (step) begin
      wr_pos <= copy_base_q + permuted;
      wr_bit <= coded;
    end
  end

  // Advance the pilot state by one slot
  always_comb begin
    pilot_next = pilot_q;
    for (int n = 0; n < 8; n++) begin
      pilot_next = {pilot_next[5] ^ pilot_next[0], pilot_next[8:1]};
    end
  end

  assign set_next = (set_q == 4'd12) ? 4'd0 : set_q + 4'd1;

  // Load or step the coder state
  always_ff @(posedge gclk) begin
    if (accept && phr_start) begin
      encoder_q <= 7'd0;
      scrambler_q <= SCRAMBLER_SEED;
      pilot_q <= PILOT_SEED;
      set_q <= 4'd0;
    end else if (state_load) begin
      pilot_q <= st_rdata[23:15];
      set_q <= st_rdata[27:24];
      if (firstdata_q) begin
        encoder_q <= 7'd0;
        scrambler_q <= SCRAMBLER_SEED;
      end else begin
        encoder_q <= {1'b0, st_rdata[14:9]};
        scrambler_q <= st_rdata[8:0];
      end
    end else if (step && consume) begin
      encoder_q <= encoder_next;
      if (psdu_q) begin
        scrambler_q <= {scrambler_bit, scrambler_q[8:1]};
      end
    end
  end

  // Consume the head word
  assign word_done = step && need_data && valid0_q && (bit_q == 5'd31);
  assign response = req_q && (rd_ack || rd_empty);

  always_ff @(posedge gclk) begin
    if (accept) begin
      bit_q <= 5'd0;
    end else if (state_load) begin
      bit_q <= firstdata_q ? 5'd0 : st_rdata[32:28];
    end else if (step && need_data) begin
      bit_q <= bit_q + 5'd1;
    end
  end

  assign load = response && rd_ack && !discard_q;
  assign valid0_shifted = word_done ? valid1_q : valid0_q;
  assign load0 = load && !valid0_shifted;
  assign load1 = load && valid0_shifted;

  always_ff @(posedge gclk) begin
    if (accept) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      underrun_q <= 1'b0;
    end else begin
      valid0_q <= valid0_shifted || load0;
      valid1_q <= (valid1_q && !word_done) || load1;
      if (response && rd_empty && !discard_q) begin
        underrun_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load0) begin
      word0_q <= rd_data;
    end else if (word_done) begin
      word0_q <= word1_q;
    end
    if (load1) begin
      word1_q <= rd_data;
    end
  end

  // Fetch the words of the slot
  assign usable = fetch_first_q ? (6'd32 - {1'b0, bit_q}) : 6'd32;
  assign pop_next = discard_q || (fetch_left_q >= {3'd0, usable}) || data_ends_q;
  assign issue = running_q && !req_q && (discard_q || (fetch_left_q != 9'd0 && !underrun_q && !(valid0_q && valid1_q)));

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      req_q <= 1'b0;
    end else if (issue) begin
      req_q <= 1'b1;
    end else if (response) begin
      req_q <= 1'b0;
    end
  end

  // Data that ended exactly at the previous slot's end leaves its last, partly
  // used word in the buffer. Pop it once without using it.
  always_ff @(posedge gclk) begin
    if (accept) begin
      fetch_left_q <= 9'd0;
      discard_q <= 1'b0;
    end else if (state_load) begin
      fetch_first_q <= 1'b1;
      fetch_left_q <= data_left_q;
      discard_q <= psdu_q && !firstdata_q && (data_left_q == 9'd0) && (st_rdata[32:28] != 5'd0);
    end else if (issue) begin
      pop_q <= pop_next;
      if (!discard_q) begin
        fetch_first_q <= 1'b0;
        fetch_left_q <= (fetch_left_q > {3'd0, usable}) ? fetch_left_q - {3'd0, usable} : 9'd0;
      end
    end else if (response && discard_q) begin
      discard_q <= 1'b0;
    end
  end

  // Drop the request in its answer cycle so that it is never served twice
  assign rd_req = req_q && !rd_ack && !rd_empty;
  assign rd_chan = chan_q;
  assign rd_pop = pop_q;

  // Save the state word
  // Fields: scrambler 8:0, encoder 14:9, pilot generator 23:15, pilot set 27:24
  // and bit offset 32:28. Data that ends in this slot has popped its last word,
  // so the offset restarts there.
  assign offset_saved = data_ends_q ? 5'd0 : bit_q;

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      st_req_q <= 1'b0;
    end else begin
      st_req_q <= (phase_next == STATE_READ) || (phase_next == STATE_WRITE);
    end
  end

  assign st_we = (phase_q == STATE_WRITE);
  assign st_addr = {chan_q, (ADDR_BITS - 3)'(0)};
  assign st_wdata = {31'd0, offset_saved, set_next, pilot_next, encoder_q[5:0], scrambler_q};
  assign st_req = st_req_q;

  // Hand over the slot
  assign done_valid = commit_q;
  assign done_chan = chan_q;
  assign done_underrun = underrun_q;
  assign fill_done = commit_q;
  assign fill_chan = chan_q;
  assign fill_kind = kind_q;
  assign fill_first = first_q;
  assign fill_mcs = mcs_q;
  assign fill_pilot = pilot_q;
  assign fill_set = set_q;
  assign wr_valid = wr_valid_q;
  assign busy = busy_q;

endmodule

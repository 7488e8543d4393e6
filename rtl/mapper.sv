// Tone mapper in IFFT bin order

module mapper #(
  parameter int RESETS = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  output logic              busy,

  input  logic              half_full,
  input  logic [2:0]        half_chan,
  input  logic [2:0]        half_kind,
  input  logic              half_first,
  input  logic [2:0]        half_mcs,
  input  logic [8:0]        half_pilot,
  input  logic [3:0]        half_set,
  output logic              half_rd_en,
  output logic [6:0]        half_rd_addr,
  input  logic [15:0]       half_rd_data,
  output logic              half_release,

  input  logic              ifft_ready,
  output logic              tone_valid,
  output logic [15:0]       tone_i,
  output logic [15:0]       tone_q,
  output logic              tone_first,
  output logic [6:0]        tone_desc
);

  localparam logic [2:0] KIND_STF      = 3'd0;
  localparam logic [2:0] KIND_LTF1     = 3'd1;
  localparam logic [2:0] KIND_LTF2     = 3'd2;
  localparam logic [2:0] KIND_PHR      = 3'd3;
  localparam logic [2:0] KIND_PSDU     = 3'd4;
  localparam logic [2:0] KIND_STF_LAST = 3'd6;

  // In-phase classes: fixed values, or a level chosen by the data bits
  localparam logic [2:0] IN_ZERO  = 3'd0;
  localparam logic [2:0] IN_PLUS  = 3'd1;
  localparam logic [2:0] IN_MINUS = 3'd2;
  localparam logic [2:0] IN_SHORT = 3'd3;
  localparam logic [2:0] IN_BPSK  = 3'd4;
  localparam logic [2:0] IN_QPSK  = 3'd5;
  localparam logic [2:0] IN_QAM   = 3'd6;

  // Quadrature classes
  localparam logic [1:0] QUAD_ZERO = 2'd0;
  localparam logic [1:0] QUAD_BPSK = 2'd1;
  localparam logic [1:0] QUAD_QPSK = 2'd2;
  localparam logic [1:0] QUAD_QAM  = 2'd3;

  localparam logic [1:0] MOD_BPSK  = 2'd0;
  localparam logic [1:0] MOD_QPSK  = 2'd1;
  localparam logic [1:0] MOD_QAM   = 2'd2;

  localparam logic signed [15:0] UNIT  = 16'sd16384;
  localparam logic signed [15:0] QPSK  = 16'sd11585;
  localparam logic signed [15:0] OUTER = 16'sd15543;
  localparam logic signed [15:0] INNER = 16'sd5181;
  localparam logic signed [15:0] SHORT = 16'sd24117;

  // LTF signs, 1 for +, from subcarrier -52 to -1 and from 1 to 52, the first on the left
  localparam logic [51:0] LTF_LOWER = 52'b0110000110011100110000011000001101001011110011011011;
  localparam logic [51:0] LTF_UPPER = 52'b1010110010111101111101010101101000111111000000101101;

  function automatic logic [127:0] ltf_by_bin();
    logic [127:0] signs;
    signs = '0;
    for (int k = 0; k < 52; k++) begin
      signs[76 + k] = LTF_LOWER[51 - k];
      signs[1 + k] = LTF_UPPER[51 - k];
    end
    return signs;
  endfunction

  localparam logic [127:0] LTF_PLUS = ltf_by_bin();

  typedef struct packed {
    logic       first;
    logic [2:0] in_class;
    logic [1:0] quad_class;
    logic       swap;
    logic       flip_i;
    logic       flip_q;
    logic [3:0] offset;
  } bin_t;

  logic        gclk;
  logic        start;
  logic        running_q;
  logic [6:0]  bin_q;
  logic        short_q;
  logic        long_q;
  logic        symbol_q;
  logic [1:0]  modulation_q;
  logic        spread2_q;
  logic        spread4_q;
  logic [25:0] pilot_mask_q;
  logic [7:0]  pilot_bits_q;
  logic [8:0]  bit_position_q;
  logic [6:0]  desc_q;

  logic [25:0] set_mask;
  logic [5:0]  upper_first_tone;
  logic [7:0]  pn_bits;
  logic [8:0]  pn_state;
  logic [7:0]  walk_bits;
  logic [8:0]  upper_position;

  logic        active;
  logic        candidate;
  logic        pilot;
  logic        data;
  logic [6:0]  tone_index;
  logic [1:0]  copy;
  logic [1:0]  exponent;
  bin_t        bin_next;

  bin_t        bin_d1_q;
  bin_t        bin_d2_q;
  bin_t        bin_d3_q;
  logic        valid_d1_q;
  logic        valid_d2_q;
  logic        valid_d3_q;
  logic        tone_valid_q;
  logic        tone_first_q;
  logic        busy_q;
  logic [15:0] shifted;
  logic [3:0]  data_bits;
  logic        plus_i;
  logic        plus_q;
  logic        quad_bit;
  logic [15:0] value_i;
  logic [15:0] value_q;

  // Gate the unit clock
  clock_gate u_gate (
    .clk     (clk),
    .en      (start || running_q || valid_d1_q || valid_d2_q || valid_d3_q || tone_valid_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Start a slot when the IFFT can take it
  assign start = !running_q && half_full && ifft_ready;

  // Look up the pilot set, 0 for the first
  // Mask bit 25 is subcarrier 2, the first candidate in bin order, and bit 0 is subcarrier -2. Candidates lie
  // 4 apart, from 2 to 50 and then from -50 to -2.
  always_comb begin
    case (half_set)
      default: set_mask = 26'b0010010010010_0001001001001;
      4'd1: set_mask = 26'b1001001001000_0100100100100;
      4'd2: set_mask = 26'b0100100100100_0010010010010;
      4'd3: set_mask = 26'b0010010000001_1001001001001;
      4'd4: set_mask = 26'b1001000010010_0100100100100;
      4'd5: set_mask = 26'b0100101001000_0010010010010;
      4'd6: set_mask = 26'b0000000100101_1001001001001;
      4'd7: set_mask = 26'b0010010010010_0100100100100;
      4'd8: set_mask = 26'b1001001001000_0010010010010;
      4'd9: set_mask = 26'b0100100100101_1001001000000;
      4'd10: set_mask = 26'b0010010010010_0100100001001;
      4'd11: set_mask = 26'b1001001001000_0010010100100;
      4'd12: set_mask = 26'b0100100100101_1000000010010;
    endcase
  end

  // Number the first positive data tone, 52 less the set's negative pilots
  always_comb begin
    case (half_set)
      4'd3, 4'd6: upper_first_tone = 6'd47;
      4'd9, 4'd12: upper_first_tone = 6'd49;
      default: upper_first_tone = 6'd48;
    endcase
  end

  // Unroll the slot's eight pilot generator steps
  always_comb begin
    pn_state = half_pilot;
    for (int k = 0; k < 8; k++) begin
      pn_bits[k] = pn_state[5] ^ pn_state[0];
      pn_state = {pn_bits[k], pn_state[8:1]};
    end
  end

  // Order the pilot bits as the bins are walked, positive subcarriers first
  // Bit 7 goes to the first pilot walked.
  always_comb begin
    case (upper_first_tone)
      6'd47: walk_bits = {pn_bits[5], pn_bits[6], pn_bits[7], pn_bits[0], pn_bits[1], pn_bits[2], pn_bits[3],
                          pn_bits[4]};
      6'd49: walk_bits = {pn_bits[3], pn_bits[4], pn_bits[5], pn_bits[6], pn_bits[7], pn_bits[0], pn_bits[1],
                          pn_bits[2]};
      default: walk_bits = {pn_bits[4], pn_bits[5], pn_bits[6], pn_bits[7], pn_bits[0], pn_bits[1], pn_bits[2],
                            pn_bits[3]};
    endcase
  end

  // Place the first positive data tone's bits
  always_comb begin
    if (half_mcs <= 3'd1) begin
      upper_position = {3'd0, upper_first_tone};
    end else if (half_mcs <= 3'd4) begin
      upper_position = {2'd0, upper_first_tone, 1'b0};
    end else begin
      upper_position = {1'b0, upper_first_tone, 2'd0};
    end
  end

  // Classify the bin
  assign active = (bin_q != 7'd0) && (bin_q <= 7'd52 || bin_q >= 7'd76);
  assign candidate = active && (bin_q[1:0] == 2'd2);
  assign pilot = symbol_q && candidate && pilot_mask_q[25];
  assign data = symbol_q && active && !pilot;

  // Rotate the copies of a repeated data tone
  assign tone_index = (modulation_q == MOD_BPSK) ? bit_position_q[6:0] : bit_position_q[7:1];

  always_comb begin
    if (spread4_q) begin
      if (tone_index >= 7'd72) begin
        copy = 2'd3;
      end else if (tone_index >= 7'd48) begin
        copy = 2'd2;
      end else if (tone_index >= 7'd24) begin
        copy = 2'd1;
      end else begin
        copy = 2'd0;
      end
    end else begin
      copy = {1'b0, tone_index >= 7'd48};
    end
  end

  always_comb begin
    exponent = 2'd0;
    if (spread2_q || spread4_q) begin
      case (copy)
        2'd0: exponent = {tone_index[0], 1'b1};
        2'd1: exponent = spread4_q ? {tone_index[1] ~^ tone_index[0], tone_index[0]} : 2'd0;
        2'd2: exponent = 2'd0;
        default: exponent = tone_index[1:0];
      endcase
    end
  end

  always_comb begin
    bin_next = '{first: (bin_q == 7'd0), in_class: IN_ZERO, quad_class: QUAD_ZERO, swap: exponent[0],
                 flip_i: exponent[1] ^ exponent[0], flip_q: exponent[1], offset: bit_position_q[3:0]};
    if (short_q && active && bin_q[2:0] == 3'd0) begin
      bin_next.in_class = IN_SHORT;
    end else if (long_q && active) begin
      bin_next.in_class = LTF_PLUS[bin_q] ? IN_PLUS : IN_MINUS;
    end else if (pilot) begin
      bin_next.in_class = pilot_bits_q[7] ? IN_PLUS : IN_MINUS;
    end else if (data) begin
      case (modulation_q)
        MOD_BPSK: begin
          bin_next.in_class = exponent[0] ? IN_ZERO : IN_BPSK;
          bin_next.quad_class = exponent[0] ? QUAD_BPSK : QUAD_ZERO;
        end
        MOD_QPSK: begin
          bin_next.in_class = IN_QPSK;
          bin_next.quad_class = QUAD_QPSK;
        end
        default: begin
          bin_next.in_class = IN_QAM;
          bin_next.quad_class = QUAD_QAM;
        end
      endcase
    end
  end

  // Read each word at its first data tone, and at the first one of the positive subcarriers
  // The word reaches the read register together with its bin three stages later and stays there
  // until the next read, so no data buffer is needed. Sets 10 and 13 put a read on bin 127, in the
  // cycle of the release, which the interleaver takes with the old half's address.
  assign half_rd_en = running_q && data && (bit_position_q[3:0] == 4'd0 || bin_q == 7'd1);
  assign half_rd_addr = {2'd0, bit_position_q[8:4]};
  assign half_release = running_q && (bin_q == 7'd127);

  // Step through the bins
  // The counters run on between slots because every start reloads them.
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (bin_q == 7'd127) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      bin_q <= 7'd0;
      desc_q <= {half_chan, half_kind, half_first};
      short_q <= half_kind == KIND_STF || half_kind == KIND_STF_LAST;
      long_q <= half_kind == KIND_LTF1 || half_kind == KIND_LTF2;
      symbol_q <= half_kind == KIND_PHR || half_kind == KIND_PSDU;
      spread4_q <= half_mcs == 3'd0;
      spread2_q <= half_mcs == 3'd1 || half_mcs == 3'd2;
      pilot_mask_q <= set_mask;
      pilot_bits_q <= walk_bits;
      bit_position_q <= upper_position;
      if (half_mcs <= 3'd1) begin
        modulation_q <= MOD_BPSK;
      end else if (half_mcs <= 3'd4) begin
        modulation_q <= MOD_QPSK;
      end else begin
        modulation_q <= MOD_QAM;
      end
    end else begin
      bin_q <= bin_q + 7'd1;
      if (candidate) begin
        pilot_mask_q <= {pilot_mask_q[24:0], 1'b0};
      end
      if (pilot) begin
        pilot_bits_q <= {pilot_bits_q[6:0], 1'b0};
      end
      if (bin_q == 7'd75) begin
        bit_position_q <= 9'd0;
      end else if (data) begin
        case (modulation_q)
          MOD_BPSK: bit_position_q <= bit_position_q + 9'd1;
          MOD_QPSK: bit_position_q <= bit_position_q + 9'd2;
          default: bit_position_q <= bit_position_q + 9'd4;
        endcase
      end
    end
  end

  // Delay the bin to meet its read data
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      valid_d1_q <= 1'b0;
      valid_d2_q <= 1'b0;
      valid_d3_q <= 1'b0;
    end else begin
      valid_d1_q <= running_q;
      valid_d2_q <= valid_d1_q;
      valid_d3_q <= valid_d2_q;
    end
  end

  always_ff @(posedge gclk) begin
    bin_d1_q <= bin_next;
    bin_d2_q <= bin_d1_q;
    bin_d3_q <= bin_d2_q;
  end

  // Take the tone's bits and apply the copy's rotation
  // A rotation by j**e swaps I and Q for odd e and negates I for e of 1 and 2, Q for e of 2 and 3.
  assign shifted = half_rd_data >> bin_d3_q.offset;
  assign data_bits = shifted[3:0];
  assign plus_i = (bin_d3_q.swap ? data_bits[1] : data_bits[0]) ^ bin_d3_q.flip_i;
  assign quad_bit = (bin_d3_q.quad_class == QUAD_QAM) ? data_bits[2] : (bin_d3_q.swap ? data_bits[0] : data_bits[1]);
  assign plus_q = quad_bit ^ bin_d3_q.flip_q;

  // Map the tone
  function automatic logic [15:0] level(input logic high, input logic low);
    if (high) begin
      return low ? INNER : OUTER;
    end else begin
      return low ? -INNER : -OUTER;
    end
  endfunction

  always_comb begin
    case (bin_d3_q.in_class)
      IN_PLUS: value_i = UNIT;
      IN_MINUS: value_i = -UNIT;
      IN_SHORT: value_i = SHORT;
      IN_BPSK: value_i = plus_i ? UNIT : -UNIT;
      IN_QPSK: value_i = plus_i ? QPSK : -QPSK;
      IN_QAM: value_i = level(plus_i, data_bits[1]);
      default: value_i = 16'd0;
    endcase
  end

  always_comb begin
    case (bin_d3_q.quad_class)
      QUAD_BPSK: value_q = plus_q ? UNIT : -UNIT;
      QUAD_QPSK: value_q = plus_q ? QPSK : -QPSK;
      QUAD_QAM: value_q = level(plus_q, data_bits[3]);
      default: value_q = 16'd0;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      tone_valid_q <= 1'b0;
      tone_first_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      tone_valid_q <= valid_d3_q;
      tone_first_q <= valid_d3_q && bin_d3_q.first;
      busy_q <= start || running_q || valid_d1_q || valid_d2_q || valid_d3_q;
    end
  end

  always_ff @(posedge gclk) begin
    tone_i <= value_i;
    tone_q <= value_q;
  end

  assign tone_valid = tone_valid_q;
  assign tone_first = tone_first_q;
  assign tone_desc = desc_q;
  assign busy = busy_q;

endmodule

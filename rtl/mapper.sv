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

  localparam logic [2:0] KIND_STF  = 3'd0;
  localparam logic [2:0] KIND_LTF1 = 3'd1;
  localparam logic [2:0] KIND_LTF2 = 3'd2;
  localparam logic [2:0] KIND_PHR  = 3'd3;
  localparam logic [2:0] KIND_PSDU = 3'd4;

  // Tone classes, TONE_UNIT being (+-16384, 0) for pilots and the LTF
  localparam logic [1:0] TONE_ZERO = 2'd0;
  localparam logic [1:0] TONE_DATA = 2'd1;
  localparam logic [1:0] TONE_UNIT = 2'd2;
  localparam logic [1:0] TONE_STF  = 2'd3;

  localparam logic [1:0] MOD_BPSK  = 2'd0;
  localparam logic [1:0] MOD_QPSK  = 2'd1;
  localparam logic [1:0] MOD_QAM   = 2'd2;

  // PN9 state after the 26 STF outputs
  localparam logic [8:0] LTF_SEED = 9'h0b9;

  localparam logic signed [15:0] UNIT  = 16'sd16384;
  localparam logic signed [15:0] QPSK  = 16'sd11585;
  localparam logic signed [15:0] OUTER = 16'sd15543;
  localparam logic signed [15:0] INNER = 16'sd5181;
  localparam logic signed [15:0] SHORT = 16'sd23170;

  typedef struct packed {
    logic       first;
    logic [1:0] tone;
    logic       sign;
    logic [3:0] offset;
    logic [1:0] modulation;
  } bin_t;

  logic        gclk;
  logic        start;
  logic        running_q;
  logic [6:0]  bin_q;
  logic [2:0]  kind_q;
  logic [1:0]  modulation_q;
  logic [8:0]  pn_q;
  logic [3:0]  pilot_count_q;
  logic [8:0]  bit_position_q;
  logic [6:0]  desc_q;

  logic        active;
  logic        pilot;
  logic        data;
  logic        use_pn;
  logic        pn_out;
  logic [1:0]  tone;
  logic [8:0]  bits_per_tone;

  bin_t        bin_d1_q;
  bin_t        bin_d2_q;
  bin_t        bin_d3_q;
  logic [1:0]  quadrature_d3_q;
  logic        valid_d1_q;
  logic        valid_d2_q;
  logic        valid_d3_q;
  logic        tone_valid_q;
  logic        tone_first_q;
  logic        busy_q;
  logic [15:0] shifted;
  logic [3:0]  data_bits;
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

  // Classify the bin
  // The pilot count runs over the active bins modulo 13, starting from the
  // pilot set, so a pilot sits wherever it reads 0.
  assign active = (bin_q != 7'd0) && (bin_q <= 7'd52 || bin_q >= 7'd76);
  assign pilot = active && (pilot_count_q == 4'd0);
  assign pn_out = pn_q[8] ^ pn_q[4];

  always_comb begin
    data = 1'b0;
    use_pn = 1'b0;
    tone = TONE_ZERO;
    case (kind_q)
      KIND_STF: begin
        use_pn = active && (bin_q[1:0] == 2'd0);
        tone = use_pn ? TONE_STF : TONE_ZERO;
      end
      KIND_LTF1, KIND_LTF2: begin
        use_pn = active;
        tone = active ? TONE_UNIT : TONE_ZERO;
      end
      KIND_PHR, KIND_PSDU: begin
        use_pn = pilot;
        data = active && !pilot;
        if (pilot) begin
          tone = TONE_UNIT;
        end else if (data) begin
          tone = TONE_DATA;
        end
      end
      default: begin
        tone = TONE_ZERO;
      end
    endcase
  end

  always_comb begin
    case (modulation_q)
      MOD_BPSK: bits_per_tone = 9'd1;
      MOD_QPSK: bits_per_tone = 9'd2;
      default: bits_per_tone = 9'd4;
    endcase
  end

  // Read each word at its first data tone
  // The word reaches the read register together with its bin three stages
  // later and stays there until the next read, so no data buffer is needed.
  assign half_rd_en = running_q && data && (bit_position_q[3:0] == 4'd0);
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
      kind_q <= half_kind;
      desc_q <= {half_chan, half_kind, half_first};
      bit_position_q <= 9'd0;
      pilot_count_q <= (half_set == 4'd0) ? 4'd0 : 4'd13 - half_set;
      if (half_mcs <= 3'd1) begin
        modulation_q <= MOD_BPSK;
      end else if (half_mcs <= 3'd4) begin
        modulation_q <= MOD_QPSK;
      end else begin
        modulation_q <= MOD_QAM;
      end
      if (half_kind == KIND_STF) begin
        pn_q <= 9'h1ff;
      end else if (half_kind == KIND_LTF1 || half_kind == KIND_LTF2) begin
        pn_q <= LTF_SEED;
      end else begin
        pn_q <= half_pilot;
      end
    end else begin
      bin_q <= bin_q + 7'd1;
      if (use_pn) begin
        pn_q <= {pn_q[7:0], pn_out};
      end
      if (active) begin
        pilot_count_q <= (pilot_count_q == 4'd12) ? 4'd0 : pilot_count_q + 4'd1;
      end
      if (data) begin
        bit_position_q <= bit_position_q + bits_per_tone;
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

  // Copy the tone class for the Q half to keep its fanout low
  always_ff @(posedge gclk) begin
    bin_d1_q <= '{first: (bin_q == 7'd0), tone: tone, sign: pn_out, offset: bit_position_q[3:0], modulation: modulation_q};
    bin_d2_q <= bin_d1_q;
    bin_d3_q <= bin_d2_q;
    quadrature_d3_q <= bin_d2_q.tone;
  end

  // Map the tone
  assign shifted = half_rd_data >> bin_d3_q.offset;
  assign data_bits = shifted[3:0];

  function automatic logic [15:0] level(input logic high, input logic low);
    if (high) begin
      return low ? INNER : OUTER;
    end else begin
      return low ? -INNER : -OUTER;
    end
  endfunction

  always_comb begin
    case (bin_d3_q.tone)
      TONE_DATA: begin
        case (bin_d3_q.modulation)
          MOD_BPSK: value_i = data_bits[0] ? UNIT : -UNIT;
          MOD_QPSK: value_i = data_bits[0] ? QPSK : -QPSK;
          default: value_i = level(data_bits[0], data_bits[1]);
        endcase
      end
      TONE_UNIT: value_i = bin_d3_q.sign ? -UNIT : UNIT;
      TONE_STF: value_i = bin_d3_q.sign ? -SHORT : SHORT;
      default: value_i = 16'd0;
    endcase
  end

  always_comb begin
    case (quadrature_d3_q)
      TONE_DATA: begin
        case (bin_d3_q.modulation)
          MOD_BPSK: value_q = 16'd0;
          MOD_QPSK: value_q = data_bits[1] ? QPSK : -QPSK;
          default: value_q = level(data_bits[2], data_bits[3]);
        endcase
      end
      TONE_STF: value_q = bin_d3_q.sign ? -SHORT : SHORT;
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

// Polyphase 4x interpolator

module interp #(
  parameter int RESETS = 1,
  parameter int PASSES = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  input  logic              stall_q,
  output logic              busy,

  input  logic              x_valid,
  input  logic [11:0]       x_i,
  input  logic [11:0]       x_q,
  input  logic [2:0]        x_chan,
  input  logic              x_start,
  input  logic              x_sof,
  input  logic              x_eof,
  input  logic              x_hold_first,
  input  logic              x_hold_rest,
  input  logic              hist_clear,
  input  logic              hist_restore,
  input  logic              hist_save,
  input  logic [47:0]       hist_in,
  output logic [47:0]       hist_out,

  output logic              y_valid,
  output logic [11:0]       y_i,
  output logic [11:0]       y_q,
  output logic [2:0]        y_chan,
  output logic              y_block,
  output logic              y_sof,
  output logic              y_eof,
  output logic              y_hold
);

  localparam int TAPS = 7;
  localparam int REPLAY = 3 * PASSES + 1;
  localparam int LINE = REPLAY + TAPS - 1;
  localparam int SUM_WIDTH = 24;

  // Coefficients h[4t + phase], Q10
  localparam logic signed [11:0] COEFFICIENT [0:27] = '{
    -12'sd3, -12'sd7, -12'sd5, 12'sd12,
    12'sd38, 12'sd46, 12'sd6, -12'sd81,
    -12'sd161, -12'sd140, 12'sd55, 12'sd411,
    12'sd807, 12'sd1069, 12'sd1069, 12'sd807,
    12'sd411, 12'sd55, -12'sd140, -12'sd161,
    -12'sd81, 12'sd6, 12'sd46, 12'sd38,
    12'sd12, -12'sd5, -12'sd7, -12'sd3
  };

  // Narrowest signed width that holds every phase of a tap
  localparam int COEFFICIENT_WIDTH [0:TAPS-1] = '{5, 8, 10, 12, 10, 8, 5};

  logic [23:0] line_q [0:LINE-1];
  logic [2:0]  chan_q;
  logic        sof_q;
  logic        eof_q;
  logic        hold_first_q;
  logic        hold_rest_q;
  logic        block_q;
  logic        run_q;
  logic [1:0]  phase_q;
  logic        busy_q;

  logic signed [SUM_WIDTH-1:0] sum_i_q;
  logic signed [SUM_WIDTH-1:0] sum_q_q;
  logic        sum_valid_q;
  logic        sum_sof_q;
  logic        sum_eof_q;
  logic        sum_hold_q;
  logic        sum_block_q;
  logic [2:0]  sum_chan_q;

  logic        y_valid_q;
  logic [11:0] y_i_q;
  logic [11:0] y_q_q;
  logic [2:0]  y_chan_q;
  logic        y_block_q;
  logic        y_sof_q;
  logic        y_eof_q;
  logic        y_hold_q;

  logic        gclk;
  logic        gate_en;
  logic        active;
  logic [1:0]  next_phase;
  logic signed [SUM_WIDTH-1:0] product_i [0:TAPS-1];
  logic signed [SUM_WIDTH-1:0] product_q [0:TAPS-1];
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  // Round by 2^10, with the bias already in the sum, and saturate to 12 bits
  function automatic logic [11:0] round_sat(input logic signed [SUM_WIDTH-1:0] biased);
    logic signed [SUM_WIDTH-11:0] rounded;
    rounded = biased[SUM_WIDTH-1:10];
    if (biased[9:0] == 10'd0) begin
      rounded[0] = 1'b0;
    end
    if (rounded > 2047) begin
      return 12'h7ff;
    end
    if (rounded < -2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Radix-4 Booth digits of a coefficient, four bits each: sign twice, two, one
  function automatic logic [23:0] booth(input logic signed [11:0] value, input int digits);
    logic [13:0] bits;
    logic [23:0] code;
    bits = {value[11], value, 1'b0};
    code = '0;
    for (int k = 0; k < digits; k++) begin
      code[4*k+3] = bits[2*k+2];
      code[4*k+2] = bits[2*k+2];
      code[4*k+1] = bits[2*k+2] != bits[2*k+1] && bits[2*k+1] == bits[2*k];
      code[4*k] = bits[2*k+1] != bits[2*k];
    end
    return code;
  endfunction

  // Sum of the Booth rows of a sample, modulo the sum width
  // Each row is a 14-bit signed value. Its sign bit is inverted and a constant of -2^13 per row is
  // added instead of extending the sign, and the +1 of a negative row joins the others as one addend.
  // Each copy of the digit's sign inverts one half of the row.
  function automatic logic [SUM_WIDTH-1:0] booth_product(input logic signed [11:0] sample,
                                                         input logic [23:0] code,
                                                         input int digits);
    logic [SUM_WIDTH-1:0] total;
    logic [13:0]          row;
    logic [SUM_WIDTH-1:0] carries;
    total = '0;
    carries = '0;
    for (int k = 0; k < digits; k++) begin
      if (code[4*k]) begin
        row = 14'(sample);
      end else if (code[4*k+1]) begin
        row = 14'(sample) << 1;
      end else begin
        row = '0;
      end
      row = row ^ {{7{code[4*k+3]}}, {7{code[4*k+2]}}};
      total = total + (SUM_WIDTH'({~row[13], row[12:0]}) << (2 * k)) - (SUM_WIDTH'(1) << (13 + 2 * k));
      carries[2*k] = code[4*k+3];
    end
    return total + carries;
  endfunction

  // Gate the unit clock
  assign active = run_q || sum_valid_q || y_valid_q;
  assign gate_en = !stall_q && (active || x_valid || hist_clear || hist_restore || hist_save);

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= active || x_valid;
    end
  end

  // Count the phases of each input
  assign next_phase = x_valid ? 2'd0 : phase_q + 2'd1;

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      run_q <= 1'b0;
      block_q <= 1'b0;
      phase_q <= 2'd0;
    end else if (x_valid) begin
      run_q <= 1'b1;
      block_q <= block_q ^ x_start;
      phase_q <= 2'd0;
    end else if (run_q) begin
      run_q <= phase_q != 2'd3;
      phase_q <= next_phase;
    end
  end

  // Shift the sample line: newest input first, restored and saved two samples a word
  // The positions beyond the taps keep the oldest inputs for the save, which stores the six inputs before the
  // REPLAY that the channel's next slot replays as their history. The restore leaves them in positions 0 to 5.
  always_ff @(posedge gclk) begin
    if (x_valid) begin
      line_q[0] <= {x_i, x_q};
      for (int t = 1; t < LINE; t++) begin
        line_q[t] <= line_q[t - 1];
      end
      chan_q <= x_chan;
      sof_q <= x_sof;
      eof_q <= x_eof;
      hold_first_q <= x_hold_first;
      hold_rest_q <= x_hold_rest;
    end else if (hist_clear) begin
      for (int t = 0; t < TAPS; t++) begin
        line_q[t] <= '0;
      end
    end else if (hist_restore || hist_save) begin
      for (int t = 0; t < LINE - 2; t++) begin
        line_q[t] <= line_q[t + 2];
      end
      if (hist_restore) begin
        line_q[4] <= hist_in[23:0];
        line_q[5] <= hist_in[47:24];
      end
    end
  end

  // Coefficients of the coming phase as radix-4 Booth digits, and the tap products
  // A digit register loads one row of one array only, so the digits are registered apart for I and Q.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int DIGITS = (COEFFICIENT_WIDTH[t] + 1) / 2;
    localparam int CODE_WIDTH = 4 * DIGITS;
    localparam logic [CODE_WIDTH-1:0] FIRST = CODE_WIDTH'(booth(COEFFICIENT[4 * t], DIGITS));
    localparam logic [CODE_WIDTH-1:0] CHANGING = (CODE_WIDTH'(booth(COEFFICIENT[4 * t + 1], DIGITS)) ^ FIRST)
                                               | (CODE_WIDTH'(booth(COEFFICIENT[4 * t + 2], DIGITS)) ^ FIRST)
                                               | (CODE_WIDTH'(booth(COEFFICIENT[4 * t + 3], DIGITS)) ^ FIRST);

    logic [CODE_WIDTH-1:0] digits;
    logic [CODE_WIDTH-1:0] tap_i;
    logic [CODE_WIDTH-1:0] tap_q;

    always_comb begin
      case (next_phase)
        2'd0: digits = CODE_WIDTH'(booth(COEFFICIENT[4 * t], DIGITS));
        2'd1: digits = CODE_WIDTH'(booth(COEFFICIENT[4 * t + 1], DIGITS));
        2'd2: digits = CODE_WIDTH'(booth(COEFFICIENT[4 * t + 2], DIGITS));
        default: digits = CODE_WIDTH'(booth(COEFFICIENT[4 * t + 3], DIGITS));
      endcase
    end

    // Register only the bits that change with the phase
    for (genvar b = 0; b < CODE_WIDTH; b++) begin : g_bit
      if (CHANGING[b]) begin : g_register
        logic digit_i_q;
        logic digit_q_q;

        always_ff @(posedge gclk) begin
          digit_i_q <= digits[b];
          digit_q_q <= digits[b];
        end

        assign tap_i[b] = digit_i_q;
        assign tap_q[b] = digit_q_q;
      end else begin : g_constant
        assign tap_i[b] = FIRST[b];
        assign tap_q[b] = FIRST[b];
      end
    end

    assign product_i[t] = booth_product(line_q[t][23:12], 24'(tap_i), DIGITS);
    assign product_q[t] = booth_product(line_q[t][11:0], 24'(tap_q), DIGITS);
  end

  // Advance the stage controls
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      sum_valid_q <= 1'b0;
      sum_sof_q <= 1'b0;
      sum_eof_q <= 1'b0;
      sum_hold_q <= 1'b0;
      sum_block_q <= 1'b0;
      y_valid_q <= 1'b0;
      y_sof_q <= 1'b0;
      y_eof_q <= 1'b0;
      y_hold_q <= 1'b0;
      y_block_q <= 1'b0;
    end else begin
      sum_valid_q <= run_q;
      sum_sof_q <= run_q && sof_q && phase_q == 2'd0;
      sum_eof_q <= run_q && eof_q && phase_q == 2'd3;
      sum_hold_q <= run_q && ((PASSES == 1 ? phase_q == 2'd0 : !phase_q[1]) ? hold_first_q : hold_rest_q);
      sum_block_q <= block_q;
      y_valid_q <= sum_valid_q;
      y_sof_q <= sum_sof_q;
      y_eof_q <= sum_eof_q;
      y_hold_q <= sum_hold_q;
      y_block_q <= sum_block_q;
    end
  end

  // Sum the taps with the rounding bias
  // The products and their sum form one adder tree, to avoid a register per product.
  always_comb begin
    sum_i = SUM_WIDTH'(512);
    sum_q = SUM_WIDTH'(512);
    for (int t = 0; t < TAPS; t++) begin
      sum_i = sum_i + product_i[t];
      sum_q = sum_q + product_q[t];
    end
  end

  always_ff @(posedge gclk) begin
    sum_i_q <= sum_i;
    sum_q_q <= sum_q;
    sum_chan_q <= chan_q;
  end

  // Round and saturate
  always_ff @(posedge gclk) begin
    y_i_q <= round_sat(sum_i_q);
    y_q_q <= round_sat(sum_q_q);
    y_chan_q <= sum_chan_q;
  end

  // Outputs
  assign busy = busy_q;
  assign hist_out = {line_q[REPLAY + 1], line_q[REPLAY]};
  assign y_valid = y_valid_q;
  assign y_i = y_i_q;
  assign y_q = y_q_q;
  assign y_chan = y_chan_q;
  assign y_block = y_block_q;
  assign y_sof = y_sof_q;
  assign y_eof = y_eof_q;
  assign y_hold = y_hold_q;

endmodule

// Clip gain of one pass

module clip_gain (
  input  logic               clk,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [11:0]        level,
  input  logic [23:0]        level_sq,
  output logic [16:0]        residue_i,
  output logic [16:0]        residue_i_copy,
  output logic [16:0]        residue_q,
  output logic [16:0]        residue_q_copy
);

  // Copies of the decoded shift, each steering nine bits of the shifter
  localparam int SHIFT_COPIES = 3;
  localparam int SHIFT_SPAN = 9;

  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic [23:0] power;
  logic [3:0]  half_shift;
  logic [23:0] normalized;
  logic [14:0] rsqrt_value;
  logic [14:0] rsqrt;
  logic [3:0]  rsqrt_shift;
  logic        rsqrt_above;
  logic [26:0] product;
  logic [2:0]  coarse_value;
  logic [3:0]  fine_value;
  logic [2:0]  coarse [SHIFT_COPIES];
  logic [3:0]  fine [SHIFT_COPIES];
  logic [26:0] coarse_shifted [SHIFT_COPIES];
  logic        product_above;
  logic [26:0] shifted_copy [SHIFT_COPIES];
  logic [26:0] shifted;
  logic [26:0] rounding;
  logic [16:0] gain;
  logic [16:0] residue;

  // Square and sum (stage 1)
  assign square_i = in_i * in_i;
  assign square_q = in_q * in_q;

  always_ff @(posedge clk) begin
    power <= square_i + square_q;
  end

  // Find the top nonzero bit pair
  always_comb begin
    half_shift = 4'd11;
    for (int k = 0; k < 12; k++) begin
      if (power[2 * k +: 2] != 2'b00) begin
        half_shift = 4'(11 - k);
      end
    end
  end

  // Normalize by an even shift
  assign normalized = power << {half_shift, 1'b0};

  clip_rsqrt u_rsqrt (
    .index (normalized[23:17]),
    .rsqrt (rsqrt_value)
  );

  // Look up and compare (stage 2)
  always_ff @(posedge clk) begin
    rsqrt <= rsqrt_value;
    rsqrt_shift <= half_shift;
    rsqrt_above <= power > level_sq;
  end

  // Decode the shift as 4 c + f, one-hot
  assign coarse_value = 3'(1 << rsqrt_shift[3:2]);
  assign fine_value = 4'(1 << rsqrt_shift[1:0]);

  // Level times table value (stage 3)
  always_ff @(posedge clk) begin
    product <= level * rsqrt;
    for (int k = 0; k < SHIFT_COPIES; k++) begin
      coarse[k] <= coarse_value;
      fine[k] <= fine_value;
    end
    product_above <= rsqrt_above;
  end

  // Scale back by the shift
  // The product keeps 27 bits after the shift because A R 2^(e/2) stays below 2^27 whenever the power is above the level.
  always_comb begin
    for (int k = 0; k < SHIFT_COPIES; k++) begin
      coarse_shifted[k] = ({27{coarse[k][0]}} & product)
        | ({27{coarse[k][1]}} & (product << 4))
        | ({27{coarse[k][2]}} & (product << 8));
      shifted_copy[k] = ({27{fine[k][0]}} & coarse_shifted[k])
        | ({27{fine[k][1]}} & (coarse_shifted[k] << 1))
        | ({27{fine[k][2]}} & (coarse_shifted[k] << 2))
        | ({27{fine[k][3]}} & (coarse_shifted[k] << 3));
      shifted[k * SHIFT_SPAN +: SHIFT_SPAN] = shifted_copy[k][k * SHIFT_SPAN +: SHIFT_SPAN];
    end
  end

  // Round to Q16
  assign rounding = shifted + 27'd512;
  assign gain = {rounding[26:11], rounding[10] & (rounding[9:0] != 10'd0)};

  // Residue, one minus the gain
  // The noise x - rne(x G, 16) is x (1 - G) rounded to the nearest, a tie going to the neighbour of the parity of x,
  // so it needs one multiply by the residue.
  always_comb begin
    if (!product_above) begin
      residue = 17'd0;
    end else if (gain >= 17'd65535) begin
      residue = 17'd1;
    end else begin
      residue = 17'd65536 - gain;
    end
  end

  // Two copies for each multiplier (stage 4)
  always_ff @(posedge clk) begin
    residue_i <= residue;
    residue_i_copy <= residue;
    residue_q <= residue;
    residue_q_copy <= residue;
  end

endmodule

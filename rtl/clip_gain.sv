// Clip gain of one pass

module clip_gain (
  input  logic               clk,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [11:0]        level,
  input  logic [23:0]        level_sq,
  output logic [16:0]        residue_i,
  output logic [16:0]        residue_q
);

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
  logic [3:0]  product_shift;
  logic        product_above;
  logic [26:0] shifted;
  logic [26:0] rounding;
  logic [16:0] gain;
  logic [16:0] residue;

  // Stage 1: power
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

  // Stage 2: table value and compare
  always_ff @(posedge clk) begin
    rsqrt <= rsqrt_value;
    rsqrt_shift <= half_shift;
    rsqrt_above <= power > level_sq;
  end

  // Stage 3: level times table value
  always_ff @(posedge clk) begin
    product <= level * rsqrt;
    product_shift <= rsqrt_shift;
    product_above <= rsqrt_above;
  end

  // Scale back and round to Q16
  // The product keeps 27 bits after the shift because A R 2^(e/2) stays below 2^27 whenever the power is above the level.
  assign shifted = product << product_shift;
  assign rounding = shifted + 27'd512;
  assign gain = {rounding[26:11], rounding[10] & (rounding[9:0] != 10'd0)};

  // Keep the rest of the sample, one minus the gain
  always_comb begin
    if (!product_above) begin
      residue = 17'd0;
    end else if (gain >= 17'd65535) begin
      residue = 17'd1;
    end else begin
      residue = 17'd65536 - gain;
    end
  end

  // Stage 4: one copy for each multiplier
  always_ff @(posedge clk) begin
    residue_i <= residue;
    residue_q <= residue;
  end

endmodule

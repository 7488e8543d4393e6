// Clipping noise and shaping filter of one component

module clip_filter (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] sample_copy,
  input  logic               parity,
  input  logic [16:0]        residue,
  input  logic [16:0]        residue_copy,
  input  logic [14:0]        tap_enable,
  input  logic signed [11:0] delayed,
  output logic signed [11:0] result
);

  localparam int TAPS = 15;
  localparam int CENTER = 7;
  localparam int PARTIALS = 4;

  // Coefficients by distance from the center tap
  localparam logic signed [9:0] COEFF [CENTER + 1] = '{
    10'sd488, 10'sd427, 10'sd280, 10'sd119, 10'sd11, -10'sd28, -10'sd22, -10'sd7
  };

  logic signed [6:0]  sample_low;
  logic signed [5:0]  sample_high;
  logic signed [6:0]  copy_low;
  logic signed [5:0]  copy_high;
  logic signed [16:0] block_low_low;
  logic signed [16:0] block_low_high;
  logic signed [15:0] block_high_low;
  logic signed [15:0] block_high_high;
  logic signed [27:0] scaled;
  logic               tie;
  logic signed [11:0] tap [TAPS];
  logic signed [11:0] masked [TAPS];
  logic signed [12:0] pair [CENTER + 1];
  logic signed [21:0] term [CENTER + 1];
  logic signed [22:0] partial_sum [PARTIALS];
  logic signed [22:0] partial [PARTIALS];
  logic signed [23:0] rounding;
  logic signed [12:0] filtered;
  logic signed [11:0] limited;
  logic signed [12:0] difference;

  // Noise, rounded with the half added inside the product (stage 5)
  // The product is split into four blocks, each on its own copy of the sample and the residue, so that no
  // register bit drives more than one block's row.
  assign sample_low = {1'b0, sample[5:0]};
  assign sample_high = sample[11:6];
  assign copy_low = {1'b0, sample_copy[5:0]};
  assign copy_high = sample_copy[11:6];
  assign block_low_low = sample_low * $signed({1'b0, residue[8:0]});
  assign block_low_high = copy_low * $signed({1'b0, residue_copy[16:9]});
  assign block_high_low = sample_high * $signed({1'b0, residue_copy[8:0]});
  assign block_high_high = copy_high * $signed({1'b0, residue[16:9]});

  // Round a tie to the neighbour of the sample's parity, as x - rne(x G, 16) does
  // An odd sample adds one less than the half, so that its tie lands on the lower neighbour and needs only its low
  // bit set. The parity comes from a register of its own, which keeps the sample's low bit within its load limit.
  assign scaled = 28'(block_low_low) + (28'(block_low_high) <<< 9) + (28'(block_high_low) <<< 6)
    + (28'(block_high_high) <<< 15) + 28'sd32767 + 28'(!parity);
  assign tie = scaled[15:0] == {16{parity}};

  always_ff @(posedge clk) begin
    tap[0] <= {scaled[27:17], tie ? parity : scaled[16]};
    for (int k = 1; k < TAPS; k++) begin
      tap[k] <= tap[k - 1];
    end
  end

  // Drop taps of other slots and empty cycles
  // The center tap is never masked, because the result of an empty center is not used.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      masked[k] = tap_enable[k] || k == CENTER ? tap[k] : 12'sd0;
    end
  end

  // Fold the symmetric taps
  always_comb begin
    pair[0] = 13'(masked[CENTER]);
    for (int t = 1; t <= CENTER; t++) begin
      pair[t] = 13'(masked[CENTER - t]) + 13'(masked[CENTER + t]);
    end
  end

  always_comb begin
    for (int t = 0; t <= CENTER; t++) begin
      term[t] = COEFF[t] * pair[t];
    end
    for (int k = 0; k < PARTIALS; k++) begin
      partial_sum[k] = 23'(term[2 * k]) + 23'(term[2 * k + 1]);
    end
  end

  // Products summed in pairs (stage 13)
  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTIALS; k++) begin
      partial[k] <= partial_sum[k];
    end
  end

  // Sum, round to Q0 and saturate
  assign rounding = 24'(partial[0]) + 24'(partial[1]) + 24'(partial[2]) + 24'(partial[3]) + 24'sd1024;
  assign filtered = {rounding[23:12], rounding[11] & (rounding[10:0] != 11'd0)};

  always_comb begin
    if (filtered > 13'sd2047) begin
      limited = 12'sd2047;
    end else if (filtered < -13'sd2048) begin
      limited = 12'sh800;
    end else begin
      limited = filtered[11:0];
    end
  end

  // Subtract from the delayed sample (stage 14)
  assign difference = 13'(delayed) - 13'(limited);

  always_ff @(posedge clk) begin
    if (difference > 13'sd2047) begin
      result <= 12'sd2047;
    end else if (difference < -13'sd2048) begin
      result <= 12'sh800;
    end else begin
      result <= difference[11:0];
    end
  end

endmodule

// IFFT twiddle multiplier

module ifft_twiddle #(
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic [6:0]  position,
  input  logic [31:0] sample_q,
  output logic [31:0] product
);

  logic [35:0]        factor;
  logic [53:0]        digits_q;
  logic [16:0]        pair_sum;
  logic [28:0]        k1;
  logic [27:0]        k2;
  logic [27:0]        k3;
  logic signed [26:0] real_sum;
  logic signed [26:0] imag_sum;
  logic [16:0]        real_high_q;
  logic [16:0]        imag_high_q;
  logic               real_tie_q;
  logic               imag_tie_q;

  // Recode a factor into radix-4 Booth digits of three bits: negate, one, two
  function automatic logic [17:0] recode(input logic [11:0] value);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      recode[3*k+2] = bits[2*k+2];
      recode[3*k+1] = bits[2*k+1] ^ bits[2*k];
      recode[3*k]   = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  endfunction

  // Clear the lowest bit on a tie, then saturate
  function automatic logic [15:0] finish(input logic [16:0] high, input logic tie);
    logic [16:0] rounded;
    rounded = {high[16:1], high[0] & ~tie};
    if (rounded[16] != rounded[15]) begin
      finish = rounded[16] ? 16'h8000 : 16'h7fff;
    end else begin
      finish = rounded[15:0];
    end
  endfunction

  // Look up the factors of the next sample
  ifft_twiddle_rom #(
    .STAGE (STAGE)
  ) u_rom (
    .position (position),
    .factor   (factor)
  );

  // Register the factors already recoded, so that every digit select drives a
  // single row of 18 or 19 cells. A plain signed multiply leaves the rows to
  // synthesis, which can load one factor bit with more than 30 pins.
  always_ff @(posedge clk) begin
    digits_q <= {recode(factor[35:24]), recode(factor[23:12]), recode(factor[11:0])};
  end

  // Form k1 = wr (xr + xi), k2 = xr (wi - wr) and k3 = xi (wr + wi)
  assign pair_sum = 17'(signed'(sample_q[31:16])) + 17'(signed'(sample_q[15:0]));

  ifft_booth #(
    .WIDTH (17)
  ) u_k1 (
    .operand (pair_sum),
    .digits  (digits_q[53:36]),
    .product (k1)
  );

  ifft_booth u_k2 (
    .operand (sample_q[31:16]),
    .digits  (digits_q[35:18]),
    .product (k2)
  );

  ifft_booth u_k3 (
    .operand (sample_q[15:0]),
    .digits  (digits_q[17:0]),
    .product (k3)
  );

  // Add half an LSB of Q10 inside the sums k1 - k3 and k1 + k2. Each sum is
  // below 1448 times 2^15 in magnitude, so 27 bits of the products are enough.
  assign real_sum = 27'(k1) - 27'(k3) + 27'sd512;
  assign imag_sum = 27'(k1) + 27'(k2) + 27'sd512;

  // Register the rounded-up quotient and the tie flag
  always_ff @(posedge clk) begin
    real_high_q <= real_sum[26:10];
    imag_high_q <= imag_sum[26:10];
    real_tie_q  <= real_sum[9:0] == 10'd0;
    imag_tie_q  <= imag_sum[9:0] == 10'd0;
  end

  assign product = {finish(real_high_q, real_tie_q), finish(imag_high_q, imag_tie_q)};

endmodule

// IFFT twiddle multiplier

module ifft_twiddle #(
  parameter int STAGE = 1
) (
  input  logic            clk,
  input  logic [6:0]      position,
  input  logic [1:0][31:0] sample_q,
  output logic [31:0]     product
);

  logic [23:0]        factor;
  logic [1:0][35:0]   digits_q;
  logic [27:0]        real_real;
  logic [27:0]        imag_imag;
  logic [27:0]        real_imag;
  logic [27:0]        imag_real;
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

  // Look up the factor of the next sample
  ifft_twiddle_rom #(
    .STAGE (STAGE)
  ) u_rom (
    .position (position),
    .factor   (factor)
  );

  // Register the factor already recoded, one copy for each product pair, so
  // that every digit select drives a single row of 18 cells. A plain signed
  // multiply leaves the rows to synthesis, which can load one factor bit with
  // more than 30 pins.
  always_ff @(posedge clk) begin
    digits_q[0] <= {recode(factor[23:12]), recode(factor[11:0])};
    digits_q[1] <= {recode(factor[23:12]), recode(factor[11:0])};
  end

  // Form the four real products
  ifft_booth u_real_real (
    .operand (sample_q[0][31:16]),
    .digits  (digits_q[0][35:18]),
    .product (real_real)
  );

  ifft_booth u_imag_imag (
    .operand (sample_q[0][15:0]),
    .digits  (digits_q[0][17:0]),
    .product (imag_imag)
  );

  ifft_booth u_real_imag (
    .operand (sample_q[1][31:16]),
    .digits  (digits_q[1][17:0]),
    .product (real_imag)
  );

  ifft_booth u_imag_real (
    .operand (sample_q[1][15:0]),
    .digits  (digits_q[1][35:18]),
    .product (imag_real)
  );

  // Add half an LSB of Q10 inside the product sums
  assign real_sum = 27'(real_real) - 27'(imag_imag) + 27'sd512;
  assign imag_sum = 27'(real_imag) + 27'(imag_real) + 27'sd512;

  // Register the rounded-up quotient and the tie flag
  always_ff @(posedge clk) begin
    real_high_q <= real_sum[26:10];
    imag_high_q <= imag_sum[26:10];
    real_tie_q  <= real_sum[9:0] == 10'd0;
    imag_tie_q  <= imag_sum[9:0] == 10'd0;
  end

  assign product = {finish(real_high_q, real_tie_q), finish(imag_high_q, imag_tie_q)};

endmodule

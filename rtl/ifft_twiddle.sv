// IFFT twiddle multiplier

module ifft_twiddle #(
  parameter int STAGE = 1
) (
  input  logic            clk,
  input  logic [6:0]      position,
  input  logic [1:0][31:0] sample_q,
  output logic [31:0]     product
);

  logic [31:0]        factor;
  logic [1:0][47:0]   digits_q;
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;
  logic [17:0]        real_high_q;
  logic [17:0]        imag_high_q;
  logic               real_tie_q;
  logic               imag_tie_q;

  // Recode a factor into radix-4 Booth digits of three bits: negate, one, two
  function automatic logic [23:0] recode(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      recode[3*k+2] = bits[2*k+2];
      recode[3*k+1] = bits[2*k+1] ^ bits[2*k];
      recode[3*k]   = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  endfunction

  // Add the eight Booth rows of a sample times a recoded factor
  function automatic logic signed [31:0] booth_product(input logic [15:0] sample, input logic [23:0] digits);
    logic [17:0] magnitude;
    logic [17:0] row;
    booth_product = 32'sd0;
    for (int k = 0; k < 8; k++) begin
      magnitude     = ({18{digits[3*k+1]}} & {{2{sample[15]}}, sample})
                    | ({18{digits[3*k]}} & {sample[15], sample, 1'b0});
      row           = magnitude ^ {18{digits[3*k+2]}};
      booth_product = booth_product + ((32'(signed'(row)) + 32'(digits[3*k+2])) <<< (2 * k));
    end
  endfunction

  // Clear the lowest bit on a tie, then saturate
  function automatic logic [15:0] finish(input logic [17:0] high, input logic tie);
    logic [17:0] rounded;
    rounded = {high[17:1], high[0] & ~tie};
    if (rounded[17:15] != 3'b000 && rounded[17:15] != 3'b111) begin
      finish = rounded[17] ? 16'h8000 : 16'h7fff;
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
    digits_q[0] <= {recode(factor[31:16]), recode(factor[15:0])};
    digits_q[1] <= {recode(factor[31:16]), recode(factor[15:0])};
  end

  // Add half an LSB of Q14 inside the product sums
  assign real_sum = booth_product(sample_q[0][31:16], digits_q[0][47:24])
                  - booth_product(sample_q[0][15:0], digits_q[0][23:0])
                  + 32'sd8192;
  assign imag_sum = booth_product(sample_q[1][31:16], digits_q[1][23:0])
                  + booth_product(sample_q[1][15:0], digits_q[1][47:24])
                  + 32'sd8192;

  // Register the rounded-up quotient and the tie flag
  always_ff @(posedge clk) begin
    real_high_q <= real_sum[31:14];
    imag_high_q <= imag_sum[31:14];
    real_tie_q  <= real_sum[13:0] == 14'd0;
    imag_tie_q  <= imag_sum[13:0] == 14'd0;
  end

  assign product = {finish(real_high_q, real_tie_q), finish(imag_high_q, imag_tie_q)};

endmodule

// IFFT twiddle multiplier of the span-4 stage

module ifft_twiddle_span4 (
  input  logic             clk,
  input  logic [6:0]       position,
  input  logic [1:0][31:0] sample_q,
  output logic [31:0]      product
);

  // Magnitudes of the factors W(e, 16) in Q10, other than 0 and 1024
  localparam logic [11:0] COS_PI_8 = 12'd946;
  localparam logic [11:0] COS_PI_4 = 12'd724;
  localparam logic [11:0] SIN_PI_8 = 12'd392;

  logic [35:0]        factor;
  logic signed [11:0] factor_real;
  logic signed [11:0] factor_imag;
  logic [19:0]        selects;
  logic [1:0][19:0]   selects_q;
  logic [3:0][26:0]   real_multiples;
  logic [3:0][26:0]   imag_multiples;
  logic [3:0][26:0]   terms;
  logic signed [26:0] real_sum;
  logic signed [26:0] imag_sum;
  logic [16:0]        real_high_q;
  logic [16:0]        imag_high_q;
  logic               real_tie_q;
  logic               imag_tie_q;

  // Code a factor part as negate and a one-hot magnitude (1024, cos pi/8, cos pi/4, sin pi/8)
  function automatic logic [4:0] select(input logic signed [11:0] value);
    logic [11:0] magnitude;
    magnitude = value < 0 ? 12'(-value) : 12'(value);
    select = {value < 0, magnitude == 12'd1024, magnitude == COS_PI_8, magnitude == COS_PI_4, magnitude == SIN_PI_8};
  endfunction

  // Take the selected multiple, inverted when negative
  function automatic logic [26:0] pick(input logic [4:0] code, input logic [3:0][26:0] multiples);
    pick = ({27{code[3]}} & multiples[3])
         | ({27{code[2]}} & multiples[2])
         | ({27{code[1]}} & multiples[1])
         | ({27{code[0]}} & multiples[0]);
    pick = pick ^ {27{code[4]}};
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
    .STAGE (5)
  ) u_rom (
    .position (position),
    .factor   (factor)
  );

  assign factor_real = factor[35:24];
  assign factor_imag = factor[23:12] + factor[35:24];

  // Code the four terms wr xr, -wi xi, wi xr and wr xi
  assign selects = {select(factor_real), select(-factor_imag), select(factor_imag), select(factor_real)};

  // Register two copies of the codes, one for the low bits of the terms and
  // one for the high bits, so that no code bit drives more than 14 cells
  always_ff @(posedge clk) begin
    selects_q[0] <= selects;
    selects_q[1] <= selects;
  end

  // Multiply each sample part by the four magnitudes, two from each sample
  // copy, so that no sample bit drives more than 24 cells
  always_comb begin
    real_multiples[3] = 27'(signed'(sample_q[0][31:16])) <<< 10;
    real_multiples[2] = 27'(signed'(sample_q[0][31:16])) * 27'(COS_PI_8);
    real_multiples[1] = 27'(signed'(sample_q[1][31:16])) * 27'(COS_PI_4);
    real_multiples[0] = 27'(signed'(sample_q[1][31:16])) * 27'(SIN_PI_8);
    imag_multiples[3] = 27'(signed'(sample_q[0][15:0])) <<< 10;
    imag_multiples[2] = 27'(signed'(sample_q[0][15:0])) * 27'(COS_PI_8);
    imag_multiples[1] = 27'(signed'(sample_q[1][15:0])) * 27'(COS_PI_4);
    imag_multiples[0] = 27'(signed'(sample_q[1][15:0])) * 27'(SIN_PI_8);
  end

  // Select the terms, low and high bits from their own code copies
  for (genvar k = 0; k < 4; k++) begin : gen_term
    logic [26:0] low;
    logic [26:0] high;

    assign low      = pick(selects_q[0][5*k+4:5*k], k % 2 == 1 ? real_multiples : imag_multiples);
    assign high     = pick(selects_q[1][5*k+4:5*k], k % 2 == 1 ? real_multiples : imag_multiples);
    assign terms[k] = {high[26:13], low[12:0]};
  end

  // Add half an LSB of Q10 and the carries of the inverted terms
  assign real_sum = terms[3] + terms[2] + 27'(selects_q[0][19]) + 27'(selects_q[0][14]) + 27'sd512;
  assign imag_sum = terms[1] + terms[0] + 27'(selects_q[0][9]) + 27'(selects_q[0][4]) + 27'sd512;

  // Register the rounded-up quotient and the tie flag
  always_ff @(posedge clk) begin
    real_high_q <= real_sum[26:10];
    imag_high_q <= imag_sum[26:10];
    real_tie_q  <= real_sum[9:0] == 10'd0;
    imag_tie_q  <= imag_sum[9:0] == 10'd0;
  end

  assign product = {finish(real_high_q, real_tie_q), finish(imag_high_q, imag_tie_q)};

endmodule

// IFFT Booth product

module ifft_booth #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]  operand,
  input  logic [17:0]       digits,
  output logic [WIDTH+11:0] product
);

  logic [5:0][WIDTH:0] magnitude;
  logic [5:0][WIDTH:0] row;

  // Select the operand or its double for each digit, then invert negative rows
  for (genvar k = 0; k < 6; k++) begin : gen_row
    assign magnitude[k] = ({(WIDTH + 1){digits[3*k+1]}} & {operand[WIDTH-1], operand})
                        | ({(WIDTH + 1){digits[3*k]}} & {operand, 1'b0});
    assign row[k]       = magnitude[k] ^ {(WIDTH + 1){digits[3*k+2]}};
  end

  // Add the rows, each inverted row completed by its carry-in
  always_comb begin
    product = '0;
    for (int k = 0; k < 6; k++) begin
      product = product + (((WIDTH + 12)'(signed'(row[k])) + (WIDTH + 12)'(digits[3*k+2])) << (2 * k));
    end
  end

endmodule

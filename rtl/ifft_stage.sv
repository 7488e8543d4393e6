// IFFT delay-feedback butterfly stage

module ifft_stage #(
  parameter int SPAN           = 32,
  parameter bit ROTATE         = 1'b0,
  parameter bit EXTERNAL_DELAY = 1'b0,
  parameter int COPIES         = 1
) (
  input  logic                   clk,
  input  logic [31:0]            sample,
  input  logic [7:0]             second_half,
  input  logic [7:0]             rotate,
  input  logic [31:0]            delayed_in,
  output logic [31:0]            feedback_q,
  output logic [COPIES-1:0][31:0] result_q
);

  logic [31:0]        delayed;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic signed [16:0] operand_sum_i;
  logic signed [16:0] operand_sum_q;
  logic signed [16:0] operand_difference_i;
  logic signed [16:0] operand_difference_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] negated_q;
  logic [31:0]        sum_word;
  logic [31:0]        difference_word;
  logic [31:0]        result_next;
  logic [31:0]        feedback_next;

  // Halve with ties to even, then saturate
  function automatic logic [15:0] halve(input logic signed [16:0] value);
    logic [16:0] rounded;
    rounded = {value[16], value[16:1]} + {16'd0, value[0] & value[1]};
    if (rounded[16] != rounded[15]) begin
      halve = rounded[16] ? 16'h8000 : 16'h7fff;
    end else begin
      halve = rounded[15:0];
    end
  endfunction

  // Delay line
  if (EXTERNAL_DELAY) begin : gen_external
    assign delayed = delayed_in;
  end else if (SPAN == 1) begin : gen_register
    assign delayed = feedback_q;
  end else begin : gen_line
    logic [SPAN-2:0][31:0] line_q;

    always_ff @(posedge clk) begin
      line_q[0] <= feedback_q;
      for (int k = 1; k < SPAN - 1; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end

    assign delayed = line_q[SPAN-2];
  end

  assign first_i  = delayed[31:16];
  assign first_q  = delayed[15:0];
  assign second_i = sample[31:16];
  assign second_q = sample[15:0];

  // Rotate the second input by +j at full width, one select copy a byte
  if (ROTATE) begin : gen_rotate
    assign negated_q = -17'(second_q);

    assign operand_sum_i[7:0]         = rotate[0] ? negated_q[7:0] : 8'(second_i);
    assign operand_sum_i[16:8]        = rotate[1] ? negated_q[16:8] : 9'(second_i >>> 8);
    assign operand_difference_i[7:0]  = rotate[2] ? negated_q[7:0] : 8'(second_i);
    assign operand_difference_i[16:8] = rotate[3] ? negated_q[16:8] : 9'(second_i >>> 8);
    assign operand_sum_q[7:0]         = rotate[4] ? 8'(second_i) : 8'(second_q);
    assign operand_sum_q[16:8]        = rotate[5] ? 9'(second_i >>> 8) : 9'(second_q >>> 8);
    assign operand_difference_q[7:0]  = rotate[6] ? 8'(second_i) : 8'(second_q);
    assign operand_difference_q[16:8] = rotate[7] ? 9'(second_i >>> 8) : 9'(second_q >>> 8);
  end else begin : gen_plain
    assign negated_q            = 17'd0;
    assign operand_sum_i        = 17'(second_i);
    assign operand_difference_i = 17'(second_i);
    assign operand_sum_q        = 17'(second_q);
    assign operand_difference_q = 17'(second_q);
  end

  assign sum_i        = 17'(first_i) + operand_sum_i;
  assign sum_q        = 17'(first_q) + operand_sum_q;
  assign difference_i = 17'(first_i) - operand_difference_i;
  assign difference_q = 17'(first_q) - operand_difference_q;

  assign sum_word        = {halve(sum_i), halve(sum_q)};
  assign difference_word = {halve(difference_i), halve(difference_q)};

  // Pass the first half on, butterfly the second, one select copy a byte
  for (genvar k = 0; k < 4; k++) begin : gen_select
    assign result_next[8*k+7:8*k]   = second_half[k] ? sum_word[8*k+7:8*k] : delayed[8*k+7:8*k];
    assign feedback_next[8*k+7:8*k] = second_half[k+4] ? difference_word[8*k+7:8*k] : sample[8*k+7:8*k];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COPIES; k++) begin
      result_q[k] <= result_next;
    end
    feedback_q <= feedback_next;
  end

endmodule

// IFFT sample position counter

module ifft_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active_q,
  output logic [6:0] count_q,
  output logic       next_active,
  output logic [6:0] next_count
);

  assign next_active = start | (active_q & (count_q != 7'd127));
  assign next_count  = start ? 7'd0 : count_q + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q  <= 7'd0;
    end else begin
      active_q <= next_active;
      count_q  <= next_count;
    end
  end

endmodule

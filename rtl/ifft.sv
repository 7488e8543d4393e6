// 128-point IFFT

module ifft #(
  parameter int RESETS = 4
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  output logic              busy,

  // mapper
  output logic              ifft_ready,
  input  logic              tone_valid,
  input  logic [15:0]       tone_i,
  input  logic [15:0]       tone_q,
  input  logic              tone_first,
  input  logic [6:0]        tone_desc,

  // reorder control
  input  logic              half_free,
  output logic              wr_alloc,
  output logic [6:0]        wr_desc,
  output logic              wr_valid,
  output logic [31:0]       wr_data,

  // delay memory
  output logic              mem_clk,
  output logic              mem_men,
  output logic              mem_wen,
  output logic              mem_ren,
  output logic [5:0]        mem_addr,
  output logic [63:0]       mem_din,
  output logic [63:0]       mem_bm,
  input  logic [63:0]       mem_dout_q
);

  logic                gclk;
  logic                start;
  logic                run_q;
  logic [1:0]          inflight_q;
  logic [1:0]          inflight_next;
  logic                run_next;
  logic                alloc_q;
  logic [6:0]          desc_q;

  logic                input_active;
  logic [6:0]          input_count;
  logic                input_next_active;
  logic [6:0]          input_next_count;
  logic                twiddle1_active;
  logic [6:0]          twiddle1_count;
  logic [6:0]          twiddle1_next_count;
  logic                stage3_active;
  logic [6:0]          stage3_count;
  logic                stage3_next_active;
  logic [6:0]          stage3_next_count;
  logic                twiddle3_active;
  logic [6:0]          twiddle3_count;
  logic [6:0]          twiddle3_next_count;
  logic                stage5_active;
  logic [6:0]          stage5_count;
  logic                stage5_next_active;
  logic [6:0]          stage5_next_count;
  logic                twiddle5_active;
  logic [6:0]          twiddle5_count;
  logic [6:0]          twiddle5_next_count;
  logic                stage7_active;
  logic [6:0]          stage7_count;
  logic                stage7_next_active;
  logic [6:0]          stage7_next_count;

  logic [7:0]          half1_q;
  logic [7:0]          half2_q;
  logic [7:0]          half3_q;
  logic [7:0]          half4_q;
  logic [7:0]          half5_q;
  logic [7:0]          half6_q;
  logic [7:0]          half7_q;
  logic [7:0]          rotate3_q;
  logic [7:0]          rotate5_q;
  logic [7:0]          rotate7_q;
  logic [1:0]          valid_pipe_q;
  logic [1:0]          last_pipe_q;

  logic                phase_q;
  logic [4:0]          pair_q;
  logic                mem_men_q;
  logic                mem_wen_q;
  logic                mem_ren_q;
  logic [4:0]          mem_addr_q;
  logic [3:0]          first_word_q;
  logic [31:0]         hold_first_q;
  logic [31:0]         hold_second_q;
  logic [31:0]         delayed1;

  logic [31:0]         feedback1_q;
  logic [0:0][31:0]    result1_q;
  logic [31:0]         product1;
  logic [0:0][31:0]    result2_q;
  logic [0:0][31:0]    result3_q;
  logic [31:0]         product3;
  logic [0:0][31:0]    result4_q;
  logic [1:0][31:0]    result5_q;
  logic [31:0]         product5;
  logic [0:0][31:0]    result6_q;
  logic [0:0][31:0]    result7_q;

  assign start = tone_valid & tone_first;

  // Gate the clock while no symbol is in flight
  clock_gate u_gate (
    .clk     (clk),
    .en      (tone_valid | run_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign mem_clk = gclk;

  // Count symbols from the first bin to the last output
  assign inflight_next = inflight_q + 2'(start) - 2'(last_pipe_q[1]);
  assign run_next      = inflight_next != 2'd0;

  always_ff @(posedge gclk or negedge rst_n[2]) begin
    if (!rst_n[2]) begin
      inflight_q <= 2'd0;
      run_q      <= 1'b0;
      alloc_q    <= 1'b0;
    end else begin
      inflight_q <= inflight_next;
      run_q      <= run_next;
      alloc_q    <= start;
    end
  end

  assign busy       = run_q;
  assign ifft_ready = half_free;
  assign wr_alloc   = alloc_q;
  assign wr_desc    = desc_q;

  always_ff @(posedge gclk) begin
    if (start) begin
      desc_q <= tone_desc;
    end
  end

  // Follow each symbol through the pipeline by position. The input counter
  // holds the position of the bin taken in the previous cycle.
  ifft_position u_position_input (
    .clk         (gclk),
    .rst_n       (rst_n[0]),
    .start       (start),
    .active_q    (input_active),
    .count_q     (input_count),
    .next_active (input_next_active),
    .next_count  (input_next_count)
  );

  ifft_position u_position_twiddle1 (
    .clk         (gclk),
    .rst_n       (rst_n[0]),
    .start       (input_active && input_count == 7'd63),
    .active_q    (twiddle1_active),
    .count_q     (twiddle1_count),
    .next_active (),
    .next_count  (twiddle1_next_count)
  );

  ifft_position u_position_stage3 (
    .clk         (gclk),
    .rst_n       (rst_n[0]),
    .start       (twiddle1_active && twiddle1_count == 7'd33),
    .active_q    (stage3_active),
    .count_q     (stage3_count),
    .next_active (stage3_next_active),
    .next_count  (stage3_next_count)
  );

  ifft_position u_position_twiddle3 (
    .clk         (gclk),
    .rst_n       (rst_n[1]),
    .start       (stage3_active && stage3_count == 7'd16),
    .active_q    (twiddle3_active),
    .count_q     (twiddle3_count),
    .next_active (),
    .next_count  (twiddle3_next_count)
  );

  ifft_position u_position_stage5 (
    .clk         (gclk),
    .rst_n       (rst_n[1]),
    .start       (twiddle3_active && twiddle3_count == 7'd9),
    .active_q    (stage5_active),
    .count_q     (stage5_count),
    .next_active (stage5_next_active),
    .next_count  (stage5_next_count)
  );

  ifft_position u_position_twiddle5 (
    .clk         (gclk),
    .rst_n       (rst_n[1]),
    .start       (stage5_active && stage5_count == 7'd4),
    .active_q    (twiddle5_active),
    .count_q     (twiddle5_count),
    .next_active (),
    .next_count  (twiddle5_next_count)
  );

  ifft_position u_position_stage7 (
    .clk         (gclk),
    .rst_n       (rst_n[2]),
    .start       (twiddle5_active && twiddle5_count == 7'd3),
    .active_q    (stage7_active),
    .count_q     (stage7_count),
    .next_active (stage7_next_active),
    .next_count  (stage7_next_count)
  );

  // Reset the stage-1 select, since the first bin after a reset arrives with
  // the first edge of the gated clock
  always_ff @(posedge gclk or negedge rst_n[3]) begin
    if (!rst_n[3]) begin
      half1_q <= 8'd0;
    end else begin
      half1_q <= {8{input_next_active && input_next_count >= 7'd63 && input_next_count != 7'd127}};
    end
  end

  // Decode the other butterfly selects one cycle ahead, one copy a byte
  always_ff @(posedge gclk) begin
    half2_q   <= {8{twiddle1_active & twiddle1_count[5]}};
    half3_q   <= {8{stage3_next_active & stage3_next_count[4]}};
    half4_q   <= {8{twiddle3_active & twiddle3_count[3]}};
    half5_q   <= {8{stage5_next_active & stage5_next_count[2]}};
    half6_q   <= {8{twiddle5_active & twiddle5_count[1]}};
    half7_q   <= {8{stage7_next_active & stage7_next_count[0]}};
    rotate3_q <= {8{stage3_next_count[5]}};
    rotate5_q <= {8{stage5_next_count[3]}};
    rotate7_q <= {8{stage7_next_count[1]}};
  end

  // Mark the outputs two cycles behind the stage-7 input
  always_ff @(posedge gclk or negedge rst_n[2]) begin
    if (!rst_n[2]) begin
      valid_pipe_q <= 2'd0;
      last_pipe_q  <= 2'd0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[0], stage7_active};
      last_pipe_q  <= {last_pipe_q[0], stage7_active && stage7_count == 7'd127};
    end
  end

  assign wr_valid = valid_pipe_q[1];

  // Stage 1 with its delay line in the memory. The bins come straight from
  // the mapper's registers. Between symbols they only enter the delay line and
  // never reach an output, so they need no zeroing.
  ifft_stage #(
    .SPAN           (64),
    .EXTERNAL_DELAY (1'b1)
  ) u_stage1 (
    .clk         (gclk),
    .sample      ({tone_i, tone_q}),
    .second_half (half1_q),
    .rotate      (8'd0),
    .delayed_in  (delayed1),
    .feedback_q  (feedback1_q),
    .result_q    (result1_q)
  );

  // Write pairs in even cycles and read them in odd cycles. A word is read 59
  // cycles after it is written, so the read address leads the write address
  // by three.
  always_ff @(posedge gclk or negedge rst_n[3]) begin
    if (!rst_n[3]) begin
      phase_q    <= 1'b0;
      pair_q     <= 5'd0;
      mem_men_q  <= 1'b0;
      mem_wen_q  <= 1'b0;
      mem_ren_q  <= 1'b0;
      mem_addr_q <= 5'd0;
    end else begin
      phase_q    <= ~phase_q;
      pair_q     <= phase_q ? pair_q + 5'd1 : pair_q;
      mem_men_q  <= run_next;
      mem_wen_q  <= run_next & phase_q;
      mem_ren_q  <= run_next & ~phase_q;
      mem_addr_q <= phase_q ? pair_q : pair_q + 5'd2;
    end
  end

  // Hold the last two feedback samples as the pair to write
  always_ff @(posedge gclk) begin
    hold_second_q <= feedback1_q;
    hold_first_q  <= hold_second_q;
    first_word_q  <= {4{~phase_q}};
  end

  // Take the first sample of a read pair in odd cycles
  for (genvar k = 0; k < 4; k++) begin : gen_delayed1
    assign delayed1[8*k+7:8*k] = first_word_q[k] ? mem_dout_q[8*k+39:8*k+32] : mem_dout_q[8*k+7:8*k];
  end

  assign mem_men  = mem_men_q;
  assign mem_wen  = mem_wen_q;
  assign mem_ren  = mem_ren_q;
  assign mem_addr = {1'b0, mem_addr_q};
  assign mem_din  = {hold_first_q, hold_second_q};
  assign mem_bm   = {64{1'b1}};

  ifft_twiddle #(
    .STAGE (1)
  ) u_twiddle1 (
    .clk      (gclk),
    .position (twiddle1_next_count),
    .sample_q (result1_q[0]),
    .product  (product1)
  );

  ifft_stage #(
    .SPAN (32)
  ) u_stage2 (
    .clk         (gclk),
    .sample      (product1),
    .second_half (half2_q),
    .rotate      (8'd0),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result2_q)
  );

  ifft_stage #(
    .SPAN   (16),
    .ROTATE (1'b1)
  ) u_stage3 (
    .clk         (gclk),
    .sample      (result2_q[0]),
    .second_half (half3_q),
    .rotate      (rotate3_q),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result3_q)
  );

  ifft_twiddle #(
    .STAGE (3)
  ) u_twiddle3 (
    .clk      (gclk),
    .position (twiddle3_next_count),
    .sample_q (result3_q[0]),
    .product  (product3)
  );

  ifft_stage #(
    .SPAN (8)
  ) u_stage4 (
    .clk         (gclk),
    .sample      (product3),
    .second_half (half4_q),
    .rotate      (8'd0),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result4_q)
  );

  ifft_stage #(
    .SPAN   (4),
    .ROTATE (1'b1),
    .COPIES (2)
  ) u_stage5 (
    .clk         (gclk),
    .sample      (result4_q[0]),
    .second_half (half5_q),
    .rotate      (rotate5_q),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result5_q)
  );

  ifft_twiddle_span4 u_twiddle5 (
    .clk      (gclk),
    .position (twiddle5_next_count),
    .sample_q (result5_q),
    .product  (product5)
  );

  ifft_stage #(
    .SPAN (2)
  ) u_stage6 (
    .clk         (gclk),
    .sample      (product5),
    .second_half (half6_q),
    .rotate      (8'd0),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result6_q)
  );

  ifft_stage #(
    .SPAN   (1),
    .ROTATE (1'b1)
  ) u_stage7 (
    .clk         (gclk),
    .sample      (result6_q[0]),
    .second_half (half7_q),
    .rotate      (rotate7_q),
    .delayed_in  (32'd0),
    .feedback_q  (),
    .result_q    (result7_q)
  );

  assign wr_data = result7_q[0];

endmodule

// Clip and filter pass

module clip_pass #(
  parameter int RESETS = 1,
  parameter bit LAST = 1,
  localparam int LATENCY = 14
) (
  input  logic               clk,
  input  logic [RESETS-1:0]  rst_n,
  input  logic               scan_en,
  input  logic               stall_q,
  input  logic [11:0]        cfg_clip_level,
  input  logic [23:0]        cfg_clip_level_sq,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [2:0]         in_chan,
  input  logic               in_block,
  input  logic               in_sof,
  input  logic               in_eof,
  input  logic               in_hold,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic [2:0]         out_chan,
  output logic               out_block,
  output logic               out_sof,
  output logic               out_eof,
  output logic               out_hold,
  output logic               busy
);

  // Stages at which the filter reads the sample, its taps and the delayed sample
  localparam int NOISE_STAGE = 4;
  localparam int TAP_STAGE = 5;
  localparam int TAPS = 15;
  localparam int CENTER_STAGE = TAP_STAGE + 7;
  localparam int FLAG_STAGES = TAP_STAGE + TAPS - 1;
  localparam int SUBTRACT_STAGE = LATENCY - 1;

  logic gclk;

  logic [FLAG_STAGES:1] valid;
  logic [FLAG_STAGES:1] block;
  logic [LATENCY:1]     sof;
  logic [LATENCY:1]     eof;
  logic [LATENCY:1]     hold;
  logic [2:0]           chan [1:LATENCY];
  logic signed [11:0]   line_i [1:SUBTRACT_STAGE];
  logic signed [11:0]   line_q [1:SUBTRACT_STAGE];
  logic signed [11:0]   copy_i;
  logic signed [11:0]   copy_q;
  logic                 parity_i;
  logic                 parity_q;
  logic [TAPS-1:0]      tap_enable;
  logic [16:0]          residue_i;
  logic [16:0]          residue_i_copy;
  logic [16:0]          residue_q;
  logic [16:0]          residue_q_copy;

  clock_gate u_gate (
    .clk     (clk),
    .en      (~stall_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Sample flags, kept beyond the output for the oldest filter taps
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      valid <= '0;
      busy <= 1'b0;
    end else begin
      valid <= {valid[FLAG_STAGES-1:1], in_valid};
      busy <= in_valid | (|valid[FLAG_STAGES-1:1]);
    end
  end

  always_ff @(posedge gclk) begin
    block <= {block[FLAG_STAGES-1:1], in_block};
    sof <= {sof[LATENCY-1:1], in_sof};
    eof <= {eof[LATENCY-1:1], in_eof};
    hold <= {hold[LATENCY-1:1], in_hold};
    chan[1] <= in_chan;
    for (int k = 2; k <= LATENCY; k++) begin
      chan[k] <= chan[k - 1];
    end
  end

  // Delay the sample to the subtraction
  always_ff @(posedge gclk) begin
    line_i[1] <= in_i;
    line_q[1] <= in_q;
    for (int k = 2; k <= SUBTRACT_STAGE; k++) begin
      line_i[k] <= line_i[k - 1];
      line_q[k] <= line_q[k - 1];
    end
  end

  // Copy the sample for the second half of the noise multiplier, and its low bit for the tie rounding
  always_ff @(posedge gclk) begin
    copy_i <= line_i[NOISE_STAGE - 1];
    copy_q <= line_q[NOISE_STAGE - 1];
    parity_i <= line_i[NOISE_STAGE - 1][0];
    parity_q <= line_q[NOISE_STAGE - 1][0];
  end

  clip_gain u_gain (
    .clk       (gclk),
    .in_i      (in_i),
    .in_q      (in_q),
    .level     (cfg_clip_level),
    .level_sq  (cfg_clip_level_sq),
    .residue_i      (residue_i),
    .residue_i_copy (residue_i_copy),
    .residue_q      (residue_q),
    .residue_q_copy (residue_q_copy)
  );

  // Keep taps of the center sample's own run
  // A run is one slot's samples, led by the replayed end of the channel's slot before.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_enable[k] = valid[TAP_STAGE + k] & (block[TAP_STAGE + k] == block[CENTER_STAGE]);
    end
  end

  clip_filter u_filter_i (
    .clk         (gclk),
    .sample      (line_i[NOISE_STAGE]),
    .sample_copy (copy_i),
    .parity      (parity_i),
    .residue     (residue_i),
    .residue_copy (residue_i_copy),
    .tap_enable  (tap_enable),
    .delayed     (line_i[SUBTRACT_STAGE]),
    .result      (out_i)
  );

  clip_filter u_filter_q (
    .clk         (gclk),
    .sample      (line_q[NOISE_STAGE]),
    .sample_copy (copy_q),
    .parity      (parity_q),
    .residue     (residue_q),
    .residue_copy (residue_q_copy),
    .tap_enable  (tap_enable),
    .delayed     (line_q[SUBTRACT_STAGE]),
    .result      (out_q)
  );

  // Send every sample but the held ones, which only fill the taps of their neighbours
  // A pass ahead of the last sends them on with their hold bit, because the next pass needs them for its taps.
  assign out_valid = LAST ? valid[LATENCY] & ~hold[LATENCY] : valid[LATENCY];
  assign out_hold = hold[LATENCY];
  assign out_chan = chan[LATENCY];
  assign out_block = block[LATENCY];
  assign out_sof = sof[LATENCY];
  assign out_eof = eof[LATENCY];

  // Latency in cycles of the pass clock, which the stall stops
  assert property (@(posedge gclk) disable iff (!rst_n[0])
    out_valid |-> $past(in_valid, LATENCY) && out_chan == $past(in_chan, LATENCY)
      && out_block == $past(in_block, LATENCY) && out_sof == $past(in_sof, LATENCY)
      && out_eof == $past(in_eof, LATENCY));

  // Skip the forward check where busy was low in between, because only a reset clears it with samples inside
  assert property (@(posedge gclk) disable iff (!rst_n[0])
    $past(in_valid && !in_hold, LATENCY) && busy && $past(busy, 1) && $past(busy, 2) && $past(busy, 3) && $past(busy, 4)
      && $past(busy, 5) && $past(busy, 6) && $past(busy, 7) && $past(busy, 8) && $past(busy, 9)
      && $past(busy, 10) && $past(busy, 11) && $past(busy, 12) && $past(busy, 13)
      |-> out_valid);

endmodule

// Output stage, credits and stall

module out_stage #(
  parameter int RESETS = 7,
  parameter int STALLS = 1
) (
  input  logic               clk,
  input  logic               clk_ao,
  input  logic [RESETS-1:0]  rst_n,
  input  logic               scan_en,
  input  logic [11:0]        cfg_depth,
  input  logic               cfg_load,
  input  logic               cfg_configured,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [2:0]         in_chan,
  input  logic               in_sof,
  input  logic               in_eof,
  output logic [STALLS-1:0]  stall_q,
  input  logic [7:0]         dfe_credit,
  output logic [7:0]         credit_pulse,
  output logic               dfe_valid,
  output logic [2:0]         dfe_tag,
  output logic signed [11:0] dfe_i,
  output logic signed [11:0] dfe_q,
  output logic               dfe_sof,
  output logic               dfe_eof,
  output logic               eof_sent_valid,
  output logic [2:0]         eof_sent_chan,
  output logic               busy
);

  localparam int CHANNELS = 8;
  // Three entries are enough, because the back end delivers at most two more samples after the head blocks.
  localparam int SKID = 3;

  logic [7:0]  credit_port;
  logic [2*CHANNELS-1:0] load;
  logic [CHANNELS/2-1:0] credit_clk;
  logic        loading;
  logic        configured;
  logic        counting;
  logic [11:0] credit [CHANNELS];
  logic [CHANNELS-1:0] has_credit;

  logic signed [11:0] skid_i [SKID];
  logic signed [11:0] skid_q [SKID];
  logic [2:0]  skid_chan [SKID];
  logic [SKID-1:0] skid_sof;
  logic [SKID-1:0] skid_eof;
  logic [2:0]  count;
  logic [2:0]  position;
  logic        fresh;
  logic        stall_local;

  logic        push;
  logic        pop;
  logic        blocked;

  // Register the credit pulses at the port
  always_ff @(posedge clk_ao or negedge rst_n[4]) begin
    if (!rst_n[4]) begin
      credit_port <= '0;
      credit_pulse <= '0;
      loading <= 1'b0;
      configured <= 1'b0;
    end else begin
      credit_port <= dfe_credit;
      credit_pulse <= counting ? credit_port : 8'd0;
      loading <= cfg_load;
      configured <= cfg_configured;
    end
  end

  // Count pulses once configured, from the cycle after the depth is loaded
  // The load is taken one cycle late through two copies per channel, and the pulses passed on are masked alike, so the
  // scheduler's space and these counters drop the same pulses.
  assign counting = configured & ~loading;

  // Head of the skid buffer
  assign blocked = count != 3'd0 && !has_credit[skid_chan[0]];
  assign pop = count != 3'd0 && has_credit[skid_chan[0]];

  // Credit gates, one for each pair of channels
  // A pair's counters and load copies change only with a returned credit, a sent sample, the ring's load
  // request or one of the pair's own load copies.
  for (genvar p = 0; p < CHANNELS / 2; p++) begin : gen_pair
    logic credit_en;

    assign credit_en = (counting & (credit_port[2 * p] | credit_port[2 * p + 1]))
                     | (pop & (skid_chan[0][2:1] == 2'(p)))
                     | cfg_load
                     | (|load[4 * p +: 4]);

    clock_gate u_credit_gate (
      .clk     (clk_ao),
      .en      (credit_en),
      .test_en (scan_en),
      .gclk    (credit_clk[p])
    );

    always_ff @(posedge credit_clk[p] or negedge rst_n[5]) begin
      if (!rst_n[5]) begin
        load[4 * p +: 4] <= '0;
      end else begin
        load[4 * p +: 4] <= {4{cfg_load}};
      end
    end
  end

  // Credit counters
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_credit
    logic [11:0] value;
    logic [11:0] stored;
    logic        returned;
    logic        sent;

    assign returned = counting & credit_port[c];
    assign sent = pop && skid_chan[0] == 3'(c);

    // Hold at full scale, which only a DFE that returns more places than its depth can reach
    always_comb begin
      value = credit[c];
      if (returned && !sent && credit[c] != 12'hfff) begin
        value = credit[c] + 12'd1;
      end else if (sent && !returned) begin
        value = credit[c] - 12'd1;
      end
      if (load[2 * c]) begin
        value[5:0] = cfg_depth[5:0];
      end
      if (load[2 * c + 1]) begin
        value[11:6] = cfg_depth[11:6];
      end
    end

    always_ff @(posedge credit_clk[c / 2] or negedge rst_n[c / 2]) begin
      if (!rst_n[c / 2]) begin
        stored <= '0;
      end else begin
        stored <= value;
      end
    end

    assign credit[c] = stored;
    assign has_credit[c] = stored != 12'd0;
  end

  // Take each sample once
  // The last pass holds its output through a stall, so a sample is new only after an edge that the stall let through.
  assign push = in_valid & fresh;
  assign position = count - 3'(pop);

  always_ff @(posedge clk or negedge rst_n[4]) begin
    if (!rst_n[4]) begin
      count <= '0;
      fresh <= 1'b0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      fresh <= ~stall_local;
    end
  end

  // Skid buffer, head at entry 0, each entry on a gate of its own
  for (genvar k = 0; k < SKID; k++) begin : gen_skid
    logic               entry_en;
    logic               entry_clk;
    logic               take;
    logic signed [11:0] entry_i;
    logic signed [11:0] entry_q;
    logic [2:0]         entry_chan;
    logic               entry_sof;
    logic               entry_eof;

    assign take = push && position == 3'(k);
    assign entry_en = take || (pop && k < SKID - 1);

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take) begin
        entry_i <= in_i;
        entry_q <= in_q;
        entry_chan <= in_chan;
        entry_sof <= in_sof;
        entry_eof <= in_eof;
      end else begin
        entry_i <= skid_i[(k + 1) % SKID];
        entry_q <= skid_q[(k + 1) % SKID];
        entry_chan <= skid_chan[(k + 1) % SKID];
        entry_sof <= skid_sof[(k + 1) % SKID];
        entry_eof <= skid_eof[(k + 1) % SKID];
      end
    end

    assign skid_i[k] = entry_i;
    assign skid_q[k] = entry_q;
    assign skid_chan[k] = entry_chan;
    assign skid_sof[k] = entry_sof;
    assign skid_eof[k] = entry_eof;
  end

  // Stall the back end while the head has no credit
  always_ff @(posedge clk_ao or negedge rst_n[4]) begin
    if (!rst_n[4]) begin
      stall_local <= 1'b0;
    end else begin
      stall_local <= blocked;
    end
  end

  always_ff @(posedge clk_ao or negedge rst_n[6]) begin
    if (!rst_n[6]) begin
      stall_q <= '0;
    end else begin
      stall_q <= {STALLS{blocked}};
    end
  end

  // Port registers and reports
  // Busy covers the cycle after a push, because a pop without a root edge would send the head twice.
  always_ff @(posedge clk_ao or negedge rst_n[5]) begin
    if (!rst_n[5]) begin
      dfe_valid <= 1'b0;
      dfe_sof <= 1'b0;
      dfe_eof <= 1'b0;
      eof_sent_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      dfe_valid <= pop;
      dfe_sof <= pop & skid_sof[0];
      dfe_eof <= pop & skid_eof[0];
      eof_sent_valid <= pop & skid_eof[0];
      busy <= count != 3'd0 || push || credit_port != 8'd0;
    end
  end

  always_ff @(posedge clk_ao or negedge rst_n[6]) begin
    if (!rst_n[6]) begin
      dfe_tag <= '0;
      eof_sent_chan <= '0;
    end else if (pop) begin
      dfe_tag <= skid_chan[0];
      eof_sent_chan <= skid_chan[0];
    end
  end

  // Zero the samples while idle
  always_ff @(posedge clk_ao) begin
    if (pop) begin
      dfe_i <= skid_i[0];
      dfe_q <= skid_q[0];
    end else begin
      dfe_i <= '0;
      dfe_q <= '0;
    end
  end

  // The stall must close the back end before the skid buffer is full
  assert property (@(posedge clk) disable iff (!rst_n[4]) !(push && !pop && count == 3'(SKID)));

endmodule

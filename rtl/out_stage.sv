// Output stage: credits, skid buffer and DFE port registers

module out_stage #(
  parameter int RESETS = 6
) (
  input  logic               clk_ao,
  input  logic               clk,
  input  logic [RESETS-1:0]  rst_n,
  input  logic               scan_en,

  input  logic               cfg_configured,
  input  logic               cfg_load,
  input  logic [11:0]        cfg_depth,

  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [2:0]         in_chan,
  input  logic               in_sof,
  input  logic               in_eof,

  input  logic [7:0]         dfe_credit,
  output logic               dfe_valid,
  output logic [2:0]         dfe_tag,
  output logic [11:0]        dfe_i,
  output logic [11:0]        dfe_q,
  output logic               dfe_sof,
  output logic               dfe_eof,

  output logic [7:0]         credit_pulse,
  output logic               eof_sent_valid,
  output logic [2:0]         eof_sent_chan,
  output logic               stall_q,
  output logic               busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [11:0] i;
    logic [11:0] q;
    logic [2:0]  chan;
    logic        sof;
    logic        eof;
  } sample_t;

  sample_t     fifo_q [DEPTH];
  logic [1:0]  rd_ptr_q;
  logic [1:0]  wr_ptr_q;
  logic [2:0]  count_q;
  logic        took_q;
  logic        push;
  logic        pop;
  logic [2:0]  count_next;
  sample_t     head;
  logic        head_credit;
  logic [7:0]  pulse_q;
  logic [7:0]  pulse_sched_q;
  logic [3:0]  load_q;
  logic [11:0] credit_q [8];
  logic [7:0]  sent;
  logic        valid_q;
  logic [11:0] out_i_q;
  logic [11:0] out_q_q;
  logic [2:0]  out_chan_q;
  logic        out_sof_q;
  logic        out_eof_q;
  logic        eof_sent_q;
  logic [2:0]  eof_chan_q;

  // Register the credit pulses at the port
  always_ff @(posedge clk_ao or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      pulse_q <= '0;
      pulse_sched_q <= '0;
      load_q <= '0;
    end else begin
      pulse_q <= dfe_credit;
      pulse_sched_q <= dfe_credit;
      load_q <= {4{cfg_load}};
    end
  end

  assign credit_pulse = pulse_sched_q & {8{cfg_configured}};

  // Count credits per channel
  for (genvar c = 0; c < 8; c++) begin : gen_credit
    logic counted;
    assign counted = pulse_q[c] && cfg_configured;
    always_ff @(posedge clk_ao or negedge rst_n[1 + c / 2]) begin
      if (!rst_n[1 + c / 2]) begin
        credit_q[c] <= '0;
      end else if (load_q[c / 2]) begin
        credit_q[c] <= cfg_depth;
      end else if (counted != sent[c]) begin
        credit_q[c] <= counted ? credit_q[c] + 12'd1 : credit_q[c] - 12'd1;
      end
    end
  end

  // Skid buffer: a sample is new only after a back-end edge
  assign head = fifo_q[rd_ptr_q];
  assign head_credit = credit_q[head.chan] != 12'd0;
  assign push = in_valid && took_q;
  assign pop = (count_q != 3'd0) && head_credit;
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  for (genvar c = 0; c < 8; c++) begin : gen_sent
    assign sent[c] = pop && (head.chan == 3'(c));
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[wr_ptr_q] <= '{i: in_i, q: in_q, chan: in_chan, sof: in_sof, eof: in_eof};
    end
    if (pop) begin
      out_i_q <= head.i;
      out_q_q <= head.q;
    end
  end

  // Stall before the buffer can overflow
  always_ff @(posedge clk or negedge rst_n[5]) begin
    if (!rst_n[5]) begin
      out_chan_q <= '0;
      out_sof_q <= 1'b0;
      out_eof_q <= 1'b0;
      rd_ptr_q <= '0;
      wr_ptr_q <= '0;
      count_q <= '0;
      took_q <= 1'b0;
      stall_q <= 1'b0;
      valid_q <= 1'b0;
      eof_sent_q <= 1'b0;
      eof_chan_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 2'd1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 2'd1;
      end
      count_q <= count_next;
      took_q <= !stall_q;
      stall_q <= count_next >= 3'(DEPTH - 2);
      valid_q <= pop;
      if (pop) begin
        out_chan_q <= head.chan;
        out_sof_q <= head.sof;
        out_eof_q <= head.eof;
      end
      eof_sent_q <= pop && head.eof;
      if (pop && head.eof) begin
        eof_chan_q <= head.chan;
      end
    end
  end

  assign dfe_valid = valid_q;
  assign dfe_tag = out_chan_q;
  assign dfe_i = out_i_q;
  assign dfe_q = out_q_q;
  assign dfe_sof = out_sof_q;
  assign dfe_eof = out_eof_q;
  assign eof_sent_valid = eof_sent_q;
  assign eof_sent_chan = eof_chan_q;
  assign busy = (count_q != 3'd0) || valid_q || eof_sent_q || stall_q;

endmodule

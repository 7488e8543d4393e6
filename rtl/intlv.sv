// Interleaver ping-pong control

module intlv #(
  parameter int RESETS = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  output logic              busy,

  output logic              fill_free,
  input  logic              wr_valid,
  input  logic [8:0]        wr_pos,
  input  logic              wr_bit,
  input  logic              fill_done,
  input  logic [2:0]        fill_chan,
  input  logic [2:0]        fill_kind,
  input  logic              fill_first,
  input  logic [2:0]        fill_mcs,
  input  logic [8:0]        fill_pilot,
  input  logic [3:0]        fill_set,

  output logic              half_full,
  output logic [2:0]        half_chan,
  output logic [2:0]        half_kind,
  output logic              half_first,
  output logic [2:0]        half_mcs,
  output logic [8:0]        half_pilot,
  output logic [3:0]        half_set,
  input  logic              half_rd_en,
  input  logic [6:0]        half_rd_addr,
  output logic [15:0]       half_rd_data,
  input  logic              half_release,

  output logic              mem_clk,
  output logic              mem_a_men,
  output logic              mem_a_wen,
  output logic [7:0]        mem_a_addr,
  output logic [15:0]       mem_a_din,
  output logic [15:0]       mem_a_bm,
  output logic              mem_b_men,
  output logic              mem_b_ren,
  output logic [7:0]        mem_b_addr,
  input  logic [15:0]       mem_b_dout_q
);

  localparam int DESC_BITS = 23;

  logic                 gclk;
  logic [1:0]           count_q;
  logic                 fill_half_q;
  logic                 drain_half_q;
  logic [DESC_BITS-1:0] head_q;
  logic [DESC_BITS-1:0] next_q;
  logic [DESC_BITS-1:0] fill_desc;
  logic [1:0]           kept;
  logic                 write_q;
  logic                 din_q;
  logic                 read_q;
  logic                 read_late_q;
  logic                 busy_q;
  logic [1:0]           count_next;

  // Gate the unit and macro clock
  clock_gate u_gate (
    .clk     (clk),
    .en      (wr_valid || fill_done || half_rd_en || half_release || write_q || read_q || read_late_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign mem_clk = gclk;

  // Count the full halves
  assign kept = count_q - {1'b0, half_release};
  assign count_next = kept + {1'b0, fill_done};

  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      count_q <= 2'd0;
      fill_half_q <= 1'b0;
      drain_half_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (fill_done) begin
        fill_half_q <= !fill_half_q;
      end
      if (half_release) begin
        drain_half_q <= !drain_half_q;
      end
      busy_q <= (count_next != 2'd0) || wr_valid || half_rd_en || write_q || read_q;
    end
  end

  // Queue the descriptors in fill order
  assign fill_desc = {fill_chan, fill_kind, fill_first, fill_mcs, fill_pilot, fill_set};

  always_ff @(posedge gclk) begin
    if (fill_done && kept == 2'd0) begin
      head_q <= fill_desc;
    end else if (half_release) begin
      head_q <= next_q;
    end
    if (fill_done && kept != 2'd0) begin
      next_q <= fill_desc;
    end
  end

  assign fill_free = (count_q != 2'd2);
  assign half_full = (count_q != 2'd0);
  assign {half_chan, half_kind, half_first, half_mcs, half_pilot, half_set} = head_q;

  // Register the memory enables
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_late_q <= 1'b0;
    end else begin
      write_q <= wr_valid;
      read_q <= half_rd_en;
      read_late_q <= read_q;
    end
  end

  // Register the bit writes
  // Loaded in every cycle, because only write_q enables the memory; an enable here would give wr_valid 50 loads.
  always_ff @(posedge gclk) begin
    mem_a_addr <= {fill_half_q, 2'b00, wr_pos[8:4]};
    mem_a_bm <= 16'd1 << wr_pos[3:0];
    din_q <= wr_bit;
  end

  assign mem_a_men = write_q;
  assign mem_a_wen = write_q;
  assign mem_a_din = {16{din_q}};

  // Register the word reads
  always_ff @(posedge gclk) begin
    if (half_rd_en) begin
      mem_b_addr <= {drain_half_q, half_rd_addr};
    end
  end

  assign mem_b_men = read_q;
  assign mem_b_ren = read_q;
  assign half_rd_data = mem_b_dout_q;
  assign busy = busy_q;

endmodule

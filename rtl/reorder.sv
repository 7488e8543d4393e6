// Reorder memory control

module reorder #(
  parameter int RESETS = 2
) (
  input  logic              clk,
  input  logic              clk_back,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  output logic              busy,

  // IFFT side
  output logic              half_free,
  input  logic              wr_alloc,
  input  logic [6:0]        wr_desc,
  input  logic              wr_valid,
  input  logic [31:0]       wr_data,

  // back end
  output logic              slot_full,
  output logic [6:0]        slot_desc,
  input  logic              rd_en,
  input  logic [6:0]        rd_addr,
  output logic [31:0]       rd_data,
  input  logic              rd_release,

  // reorder memory
  output logic              mem_a_clk,
  output logic              mem_a_men,
  output logic              mem_a_wen,
  output logic [7:0]        mem_a_addr,
  output logic [31:0]       mem_a_din,
  output logic [31:0]       mem_a_bm,
  output logic              mem_b_clk,
  output logic              mem_b_men,
  output logic              mem_b_ren,
  output logic [7:0]        mem_b_addr,
  input  logic [31:0]       mem_b_dout_q
);

  logic             wclk;
  logic [1:0]       alloc_ptr_q;
  logic [1:0]       write_ptr_q;
  logic [1:0]       read_ptr_q;
  logic             release_seen_q;
  logic [6:0]       position_q;
  logic [1:0][6:0]  desc_q;
  logic             busy_q;
  logic [6:0]       reversed;

  // Gate the write side on IFFT activity
  clock_gate u_gate (
    .clk     (clk),
    .en      (wr_alloc | wr_valid),
    .test_en (scan_en),
    .gclk    (wclk)
  );

  // Reserve halves and count written positions
  always_ff @(posedge wclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      alloc_ptr_q <= 2'd0;
      write_ptr_q <= 2'd0;
      position_q  <= 7'd0;
    end else begin
      if (wr_alloc) begin
        alloc_ptr_q <= alloc_ptr_q + 2'd1;
      end
      if (wr_valid) begin
        position_q <= position_q + 7'd1;
      end
      if (wr_valid && position_q == 7'd127) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
    end
  end

  // Keep the descriptor of each reserved half
  always_ff @(posedge wclk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      desc_q <= '0;
    end else if (wr_alloc) begin
      desc_q[alloc_ptr_q[0]] <= wr_desc;
    end
  end

  // Release a half on the rising edge of the release, which can stay high
  // for several edges of this clock while the requester's own gate is shut
  always_ff @(posedge clk_back or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      read_ptr_q     <= 2'd0;
      release_seen_q <= 1'b0;
    end else begin
      release_seen_q <= rd_release;
      if (rd_release && !release_seen_q) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= wr_alloc | wr_valid;
    end
  end

  // Decode the free half from the pointers alone, so that a release shows at
  // once even when no clock but the back end's runs
  assign half_free = (alloc_ptr_q - read_ptr_q) != 2'd2;
  assign busy      = busy_q;
  assign slot_full = write_ptr_q != read_ptr_q;
  assign slot_desc = desc_q[read_ptr_q[0]];

  // Write each position at its bit-reversed word
  for (genvar k = 0; k < 7; k++) begin : gen_reverse
    assign reversed[k] = position_q[6-k];
  end

  assign mem_a_clk  = wclk;
  assign mem_a_men  = wr_valid;
  assign mem_a_wen  = wr_valid;
  assign mem_a_addr = {write_ptr_q[0], reversed};
  assign mem_a_din  = wr_data;
  assign mem_a_bm   = {32{1'b1}};

  assign mem_b_clk  = clk_back;
  assign mem_b_men  = rd_en;
  assign mem_b_ren  = rd_en;
  assign mem_b_addr = {read_ptr_q[0], rd_addr};
  assign rd_data    = mem_b_dout_q;

endmodule

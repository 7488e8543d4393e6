// State memory arbiter

module state_arb #(
  parameter int RESETS = 1,
  parameter int ADDR_BITS = 6
) (
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,
  input  logic              stall_q,
  output logic              busy,

  input  logic              fe_st_req,
  input  logic              fe_st_we,
  input  logic [ADDR_BITS-1:0] fe_st_addr,
  input  logic [63:0]       fe_st_wdata,
  output logic              fe_st_gnt,
  output logic              fe_st_rvalid,
  output logic [63:0]       fe_st_rdata,

  input  logic              be_st_req,
  input  logic              be_st_we,
  input  logic [ADDR_BITS-1:0] be_st_addr,
  input  logic [63:0]       be_st_wdata,
  output logic              be_st_gnt,
  output logic              be_st_rvalid,
  output logic [63:0]       be_st_rdata,

  output logic              mem_clk,
  output logic              mem_men,
  output logic              mem_wen,
  output logic              mem_ren,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [63:0]       mem_din,
  output logic [63:0]       mem_bm,
  input  logic [63:0]       mem_dout_q
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [63:0] din_q;
  logic [2:0]  fe_read_q;
  logic [2:0]  be_read_q;
  logic        be_hold_q;
  logic [63:0] be_rdata_q;
  logic        busy_q;

  logic        gclk;
  logic        gate_en;
  logic        hold_clk;
  logic        active;
  logic        be_pending;
  logic        be_take;
  logic        fe_take;
  logic        take;

  // Grant: back end first, never while the stall holds its clock or its read is outstanding
  assign be_pending = |be_read_q || be_hold_q;
  assign be_take = be_st_req && !stall_q && !be_pending;
  assign fe_take = fe_st_req && !be_take;
  assign take = be_take || fe_take;

  // Gate the unit clock
  assign active = men_q || |fe_read_q || |be_read_q || be_hold_q;
  assign gate_en = active || fe_st_req || be_st_req;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= gate_en;
    end
  end

  // Issue the request and track reads
  always_ff @(posedge gclk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      fe_read_q <= '0;
      be_read_q <= '0;
      be_hold_q <= 1'b0;
    end else begin
      men_q <= take;
      wen_q <= be_take ? be_st_we : fe_take && fe_st_we;
      ren_q <= be_take ? !be_st_we : fe_take && !fe_st_we;
      fe_read_q <= {fe_read_q[1:0], fe_take && !fe_st_we};
      be_read_q <= {be_read_q[1:0], be_take && !be_st_we};
      if (be_read_q[2]) begin
        be_hold_q <= 1'b1;
      end else if (!stall_q) begin
        be_hold_q <= 1'b0;
      end
    end
  end

  // Register the address and write data
  always_ff @(posedge gclk) begin
    addr_q <= be_take ? be_st_addr : fe_st_addr;
    din_q <= be_take ? be_st_wdata : fe_st_wdata;
  end

  // Hold the back end's read data until its clock runs
  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (be_read_q[2]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    be_rdata_q <= mem_dout_q;
  end

  // Outputs
  assign busy = busy_q;
  assign mem_clk = gclk;
  assign mem_men = men_q;
  assign mem_wen = wen_q;
  assign mem_ren = ren_q;
  assign mem_addr = addr_q;
  assign mem_din = din_q;
  assign mem_bm = '1;
  assign fe_st_gnt = fe_take;
  assign fe_st_rvalid = fe_read_q[2];
  assign fe_st_rdata = mem_dout_q;
  assign be_st_gnt = be_take;
  assign be_st_rvalid = be_hold_q;
  assign be_st_rdata = be_rdata_q;

endmodule

// Configuration ring and its crossings

module ring #(
  parameter int PASSES = 2,
  parameter int RING_RESETS = 9,
  parameter int TX_RESETS = 3 + 3 * PASSES
) (
  // ring_clk domain
  input  logic                   ring_clk,
  input  logic [RING_RESETS-1:0] ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_out,

  // tx_clk domain, always-on clock
  input  logic                   clk_ao,
  input  logic [TX_RESETS-1:0]   rst_n,
  input  logic                   scan_en,

  output logic [11:0]            cfg_depth_sched,
  output logic [11:0]            cfg_depth_out,
  output logic [11:0]            cfg_margin,
  output logic [11:0]            cfg_clip_level [PASSES],
  output logic [23:0]            cfg_clip_level_sq [PASSES],
  output logic                   cfg_configured,
  output logic                   cfg_load,
  output logic [7:0]             cfg_load_sched,
  output logic                   cfg_status_clear,
  output logic                   busy,

  input  logic [7:0]             status_underrun,
  input  logic [7:0]             status_bad_header
);

  localparam int CFG_BITS = 49;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {1'b0, 12'd1024, 12'd1024, 12'd0, 12'd1024};

  // Ring side state
  logic [79:0]         shift_q;
  logic [CFG_BITS-1:0] shadow_q;
  logic [CFG_BITS-1:0] hold_q;
  logic                pending_q;
  logic                req_q;
  logic                ack_sync;
  logic                unconfigured_sync;
  logic [15:0]         status_sync;
  logic [15:0]         status_all;
  logic [79:0]         shift_next;
  logic [79:0]         update_next;
  logic                start_transfer;

  // tx side state
  logic                req_sync;
  logic                ack_q;
  logic [1:0]          awake_q;
  logic                configured_q;
  logic                capture;
  logic                square_q;
  logic                load_q;
  logic [7:0]          load_sched_q;
  logic                clear_q;
  logic                cfg_clk;
  logic [11:0]         depth_sched_q;
  logic [11:0]         depth_out_q;
  logic [11:0]         margin_q;
  logic [11:0]         level_q [PASSES];
  logic [23:0]         level_sq_q [PASSES];

  // Shift register, split over reset leaves
  assign shift_next = {ring_in, shift_q[79:1]};
  assign update_next = {status_sync, shift_q[63:0]};

  for (genvar g = 0; g < 4; g++) begin : gen_shift
    logic [19:0] part_q;
    always_ff @(posedge ring_clk or negedge ring_rst_n[g]) begin
      if (!ring_rst_n[g]) begin
        part_q <= '0;
      end else if (ring_shift) begin
        part_q <= shift_next[g*20 +: 20];
      end else if (ring_update) begin
        part_q <= update_next[g*20 +: 20];
      end
    end
    assign shift_q[g*20 +: 20] = part_q;
  end

  assign ring_out = shift_q[0];

  // Held configuration and transfer request
  assign start_transfer = !req_q && !ack_sync && (pending_q || unconfigured_sync);

  for (genvar g = 0; g < 3; g++) begin : gen_shadow
    localparam int LOW = 17 * g;
    localparam int WIDTH = (g == 2) ? CFG_BITS - 34 : 17;
    logic [WIDTH-1:0] part_q;
    always_ff @(posedge ring_clk or negedge ring_rst_n[4 + g]) begin
      if (!ring_rst_n[4 + g]) begin
        part_q <= CFG_RESET[LOW +: WIDTH];
      end else if (ring_update && !ring_shift) begin
        part_q <= shift_q[LOW +: WIDTH];
      end
    end
    assign shadow_q[LOW +: WIDTH] = part_q;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n[6]) begin
    if (!ring_rst_n[6]) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      if (ring_update && !ring_shift) begin
        pending_q <= 1'b1;
      end else if (start_transfer) begin
        pending_q <= 1'b0;
      end
      if (start_transfer) begin
        req_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  // Held data needs no reset: the tx side reads it only while req is high
  always_ff @(posedge ring_clk) begin
    if (start_transfer) begin
      hold_q <= shadow_q;
    end
  end

  // Returns from the tx side
  sync_cell u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n[7]),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync_cell u_unconfigured_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n[7]),
    .d     (!configured_q),
    .q     (unconfigured_sync)
  );

  assign status_all = {status_bad_header, status_underrun};

  for (genvar s = 0; s < 16; s++) begin : gen_status_sync
    sync_cell u_status_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n[(s < 10) ? 7 : 8]),
      .d     (status_all[s]),
      .q     (status_sync[s])
    );
  end

  // Request into the tx side
  sync_cell u_req_sync (
    .clk   (clk_ao),
    .rst_n (rst_n[0]),
    .d     (req_q),
    .q     (req_sync)
  );

  assign capture = req_sync && !ack_q;

  // Hold the acknowledge high in reset so that the ring ends any request and starts the first transfer
  // only after the reset, with what it holds then, including writes made during the reset. It falls once
  // the request synchronizer has filled, because its reset value says nothing about the request.
  always_ff @(posedge clk_ao or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      ack_q <= 1'b1;
      awake_q <= '0;
    end else begin
      awake_q <= {awake_q[0], 1'b1};
      if (capture) begin
        ack_q <= 1'b1;
      end else if (awake_q[1] && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Gate the configuration registers to the capture cycles
  clock_gate u_cfg_gate (
    .clk     (clk_ao),
    .en      (capture || square_q),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  // Raise the pulses on the gated clock
  // The gate passes the capture edge, which raises a pulse, and the next edge, which ends it, so each
  // pulse lasts exactly one cycle and these registers take no always-on clock.
  always_ff @(posedge cfg_clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      configured_q <= 1'b0;
      square_q <= 1'b0;
      load_q <= 1'b0;
      load_sched_q <= '0;
      clear_q <= 1'b0;
    end else begin
      if (capture) begin
        configured_q <= 1'b1;
      end
      square_q <= capture;
      load_q <= capture && !configured_q;
      load_sched_q <= {8{capture && !configured_q}};
      clear_q <= capture && hold_q[48];
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      depth_sched_q <= CFG_RESET[11:0];
      depth_out_q <= CFG_RESET[11:0];
    end else if (capture) begin
      depth_sched_q <= hold_q[11:0];
      depth_out_q <= hold_q[11:0];
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n[2]) begin
    if (!rst_n[2]) begin
      margin_q <= CFG_RESET[23:12];
    end else if (capture) begin
      margin_q <= hold_q[23:12];
    end
  end

  for (genvar p = 0; p < PASSES; p++) begin : gen_level
    logic [11:0] one_level_q;
    logic [11:0] square_base_q;
    logic [11:0] square_other_q;
    logic [23:0] one_square_q;

    // Keep two more copies of the level for the squarer, so that the output copy drives only the pass
    always_ff @(posedge cfg_clk or negedge rst_n[3 + 3 * p]) begin
      if (!rst_n[3 + 3 * p]) begin
        one_level_q <= 12'd1024;
        square_base_q <= 12'd1024;
      end else if (capture) begin
        one_level_q <= hold_q[24 + 12 * p +: 12];
        square_base_q <= hold_q[24 + 12 * p +: 12];
      end
    end

    always_ff @(posedge cfg_clk or negedge rst_n[5 + 3 * p]) begin
      if (!rst_n[5 + 3 * p]) begin
        square_other_q <= 12'd1024;
      end else if (capture) begin
        square_other_q <= hold_q[24 + 12 * p +: 12];
      end
    end

    // Square on every gated edge, one cycle after the capture. At the capture edge the copy still holds
    // the old level and the square keeps its value, so no enable has to fan out to these 24 registers.
    always_ff @(posedge cfg_clk or negedge rst_n[4 + 3 * p]) begin
      if (!rst_n[4 + 3 * p]) begin
        one_square_q <= 24'd1048576;
      end else begin
        one_square_q <= square_base_q * square_other_q;
      end
    end

    assign level_q[p] = one_level_q;
    assign level_sq_q[p] = one_square_q;
  end

  assign cfg_depth_sched = depth_sched_q;
  assign cfg_depth_out = depth_out_q;
  assign cfg_margin = margin_q;
  assign cfg_configured = configured_q;
  assign cfg_load = load_q;
  assign cfg_load_sched = load_sched_q;
  assign cfg_status_clear = clear_q;
  // Open the root gate only for the pulses
  // The held configuration lies outside the root gate, so the units behind it need its edges only where
  // a pulse must be seen, not for the whole handshake.
  assign busy = load_q || clear_q;

  for (genvar p = 0; p < PASSES; p++) begin : gen_level_out
    assign cfg_clip_level[p] = level_q[p];
    assign cfg_clip_level_sq[p] = level_sq_q[p];
  end

endmodule

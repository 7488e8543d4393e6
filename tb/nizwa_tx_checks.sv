// Internal checks of gating, resets and pacing

// Top that the checks bind to, nizwa_tx unless TOP_MODULE names another
`ifndef TOP_MODULE
`define TOP_MODULE nizwa_tx
`endif

module nizwa_tx_checks #(
  parameter int TX_LEAVES = 1,
  parameter int RING_LEAVES = 1,
  parameter int CLIP_PASSES = 1
) (
  input logic                   tx_clk,
  input logic                   tx_rst_n,
  input logic                   ring_clk,
  input logic                   ring_rst_n,
  input logic                   mac_valid,
  input logic [7:0]             mac_busy,
  input logic [7:0]             dfe_credit,
  input logic                   ring_update,
  input logic                   root_en,
  input logic [14:0]            openers,
  input logic [7:0]             memory_enables,
  input logic [TX_LEAVES-1:0]   tx_leaf_n,
  input logic [RING_LEAVES-1:0] ring_leaf_n,
  input logic                   request_sync,
  input logic [17:0]            ring_syncs,
  input logic                   stall_q,
  input logic                   hist_clear,
  input logic                   hist_restore,
  input logic                   x_valid,
  input logic                   x_start,
  input logic                   tree_en,
  input logic                   tree_sync_n,
  input logic                   tree_root,
  input logic [2:0]             tree_branch,
  input logic [TX_LEAVES-1:0]   tree_leaf
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE_CYCLES = 256;
  localparam realtime SETTLE = 0.05;
  localparam int MISSING_CYCLES = 64;

  // First input of a run after a frame's first slot and after the last restored history pair
  // The window reads one state word every five back-end cycles. With two passes it reads the four words of replay
  // field after the last history pair (word 7), which puts a restored run's first input 20 cycles later.
  localparam int FIRST_INPUT_CYCLES = 7;
  localparam int BACK_WORDS = CLIP_PASSES == 1 ? 7 : 11;
  localparam int RESTORED_INPUT_CYCLES = FIRST_INPUT_CYCLES + 5 * (BACK_WORDS - 7);

  // Names of the root gate's opening conditions, bit 14 first
  localparam string OPENER_NAMES [15] = '{"mac_if", "sched", "fe", "intlv", "mapper", "ifft", "reorder", "window",
                                          "interp", "state_arb", "clip", "out", "ring", "wake", "credit pulse"};
  localparam string MEMORY_NAMES [8] = '{"u_in_buf A", "u_in_buf B", "u_intlv A", "u_intlv B", "u_ifft_dly",
                                         "u_reorder A", "u_reorder B", "u_state"};

  int  quiet;
  bit  seen_reset;
  int  restored;
  int  since_start;
  bit  awaiting_input;
  int  expected_cycles;
  string origin;

  function automatic string named(input logic [14:0] bits, input int count, input bit memories);
    string text;
    text = "";
    for (int k = 0; k < count; k++) begin
      if (bits[count - 1 - k] !== 1'b0) begin
        text = {text, text == "" ? "" : ", ", memories ? MEMORY_NAMES[k] : OPENER_NAMES[k]};
      end
    end
    return text == "" ? "no listed condition" : text;
  endfunction

  // Count cycles with no frame, word, credit or ring update
  always @(posedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      seen_reset <= 1'b1;
      quiet <= 0;
    end else if (mac_busy !== 8'h00 || mac_valid !== 1'b0 || dfe_credit !== 8'h00 || ring_update !== 1'b0) begin
      quiet <= 0;
    end else if (seen_reset && quiet < IDLE_CYCLES) begin
      quiet <= quiet + 1;
    end
  end

  // Root gate and memories closed in idle
  always @(negedge tx_clk) begin
    if (tx_rst_n === 1'b1 && quiet >= IDLE_CYCLES) begin
      if (root_en !== 1'b0) begin
        $error("root clock gate open after %0d idle cycles, opened by %s", quiet, named(openers, 15, 1'b0));
      end
      if (memory_enables !== 8'h00) begin
        $error("memory enabled after %0d idle cycles: %s", quiet, named({7'd0, memory_enables}, 8, 1'b1));
      end
    end
  end

  // Leaves and synchronizers at once when a reset falls
  always @(negedge tx_rst_n) begin
    #(SETTLE);
    if (tx_rst_n === 1'b0 && (tx_leaf_n !== '0 || request_sync !== 1'b0)) begin
      $error("tx_rst_n fell %0.2f ns ago, but reset leaves %b and request synchronizer %b are released", SETTLE,
             tx_leaf_n, request_sync);
    end
  end

  always @(negedge ring_rst_n) begin
    #(SETTLE);
    if (ring_rst_n === 1'b0 && (ring_leaf_n !== '0 || ring_syncs !== '0)) begin
      $error("ring_rst_n fell %0.2f ns ago, but reset leaves %b and synchronizers %b are not cleared", SETTLE,
             ring_leaf_n, ring_syncs);
    end
  end

  // Leaves and synchronizers held while a reset is low
  always @(negedge tx_clk) begin
    if (tx_rst_n === 1'b0 && (tx_leaf_n !== '0 || request_sync !== 1'b0)) begin
      $error("reset leaves %b or request synchronizer %b released while tx_rst_n is low", tx_leaf_n, request_sync);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0 && (ring_leaf_n !== '0 || ring_syncs !== '0)) begin
      $error("reset leaves %b or synchronizers %b not cleared while ring_rst_n is low", ring_leaf_n, ring_syncs);
    end
  end

  // Reset tree held only where it would load what it holds
  // The tree's gate takes the place of its registers' enables, and its count has no twin in the ungated tree,
  // so each edge that the gate stops must be one at which every tree register would keep its value.
  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b1 && tree_en === 1'b0) begin
      if (tree_root !== !tree_sync_n) begin
        $error("reset tree gate closed while its root register changes");
      end
      for (int b = 0; b < 3; b++) begin
        if (b * 23 < TX_LEAVES && tree_branch[b] !== tree_root) begin
          $error("reset tree gate closed while branch %0d changes", b);
        end
      end
      for (int l = 0; l < TX_LEAVES; l++) begin
        if (tree_leaf[l] !== tree_branch[l / 23]) begin
          $error("reset tree gate closed while leaf %0d changes", l);
          break;
        end
      end
    end
  end

  // First input of a run a fixed number of back-end cycles after its start
  // Only edges that both the root gate and the stall let through reach the window, so only they count.
  always @(posedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      restored = 0;
      awaiting_input = 1'b0;
    end else if (root_en === 1'b1 && stall_q === 1'b0) begin
      // Count to the first input
      if (awaiting_input) begin
        since_start++;
        if (x_valid === 1'b1 && x_start === 1'b1) begin
          awaiting_input = 1'b0;
          if (since_start != expected_cycles) begin
            $error("first input of a run %0d back-end cycles after %s, not %0d", since_start, origin,
                   expected_cycles);
          end
        end else if (since_start >= MISSING_CYCLES) begin
          awaiting_input = 1'b0;
          $error("first input of a run missing %0d back-end cycles after %s", since_start, origin);
        end
      end

      // Start at a first slot or the last restored pair
      if (hist_clear === 1'b1) begin
        restored = 0;
        since_start = 0;
        awaiting_input = 1'b1;
        expected_cycles = FIRST_INPUT_CYCLES;
        origin = "the window took a frame's first slot";
      end
      if (hist_restore === 1'b1) begin
        restored++;
        if (restored == 3) begin
          restored = 0;
          since_start = 0;
          awaiting_input = 1'b1;
          expected_cycles = RESTORED_INPUT_CYCLES;
          origin = "the last restored history pair";
        end
      end
    end
  end

endmodule

bind `TOP_MODULE nizwa_tx_checks #(
  .TX_LEAVES   (TX_LEAVES),
  .RING_LEAVES (RING_LEAVES),
  .CLIP_PASSES (CLIP_PASSES)
) u_checks (
  .tx_clk         (tx_clk),
  .tx_rst_n       (tx_rst_n),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .mac_valid      (mac_valid),
  .mac_busy       (mac_busy),
  .dfe_credit     (dfe_credit),
  .ring_update    (ring_update),
  .root_en        (root_en),
  .openers        ({busy_mac_if, busy_sched, busy_fe, busy_intlv, busy_mapper, busy_ifft, busy_reorder, busy_window,
                    busy_interp, busy_arb, |busy_clip, busy_out, busy_ring, wake, |credit_pulse}),
  .memory_enables ({in_buf_a_men, in_buf_b_men, intlv_a_men, intlv_b_men, dly_men, reorder_a_men, reorder_b_men,
                    state_men}),
  .tx_leaf_n      (tx_leaf_n),
  .ring_leaf_n    (ring_leaf_n),
  .request_sync   (u_ring.req_sync),
  .ring_syncs     ({u_ring.status_sync, u_ring.ack_sync, u_ring.unconfigured_sync}),
  .stall_q        (stall_q),
  .hist_clear     (hist_clear),
  .hist_restore   (hist_restore),
  .x_valid        (x_valid),
  .x_start        (x_start),
  .tree_en        (u_tx_reset.gen_gate.tree_en),
  .tree_sync_n    (u_tx_reset.sync_n),
  .tree_root      (u_tx_reset.root_q),
  .tree_branch    (u_tx_reset.branch_q),
  .tree_leaf      (u_tx_reset.leaf_q)
);

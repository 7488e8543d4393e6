// Reset synchronizer and register tree

module reset_tree #(
  parameter int LEVELS = 3,
  parameter int LEAVES = 24,
  parameter bit GATED = 0
) (
  input  logic              clk,
  input  logic              rst_port_n,
  input  logic              test_mode,
  input  logic              test_en,
  output logic [LEAVES-1:0] rst_n
);

  localparam int BRANCHES = (LEAVES + 22) / 23;

  // Tree registers hold 1 while in reset, so that a simulation that starts
  // from zeros still sees every leaf fall when the port reset is asserted
  logic sync_n;
  logic tree_clk;
  logic root_q;
  logic [BRANCHES-1:0] branch_q;
  logic [LEAVES-1:0] leaf_q;

  // Release through two stages
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_port_n),
    .d     (1'b1),
    .q     (sync_n)
  );

  // Clock the tree only while a release runs through it
  // The count shifts the synchronizer's output in, one bit a level, and the port clears it. The gate passes
  // exactly the LEVELS edges that carry the release down to the leaves and then stays closed. A shift rather
  // than a binary count keeps the count a follower of the synchronizer, as the reset tree's registers are.
  if (GATED) begin : gen_gate
    logic [LEVELS-1:0] count_q;
    logic              tree_en;

    always_ff @(posedge clk or negedge rst_port_n) begin
      if (!rst_port_n) begin
        count_q <= '0;
      end else begin
        count_q <= {count_q[LEVELS-2:0], sync_n};
      end
    end

    assign tree_en = !(sync_n && count_q[LEVELS - 1]);

    clock_gate u_tree_gate (
      .clk     (clk),
      .en      (tree_en),
      .test_en (test_en),
      .gclk    (tree_clk)
    );
  end else begin : gen_free
    assign tree_clk = clk;
  end

  // Release one level at a time
  always_ff @(posedge tree_clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      root_q <= 1'b1;
    end else begin
      root_q <= !sync_n;
    end
  end

  generate
    if (LEVELS == 3) begin : gen_three
      for (genvar b = 0; b < BRANCHES; b++) begin : gen_branch
        always_ff @(posedge tree_clk or negedge rst_port_n) begin
          if (!rst_port_n) begin
            branch_q[b] <= 1'b1;
          end else begin
            branch_q[b] <= root_q;
          end
        end
      end
      for (genvar l = 0; l < LEAVES; l++) begin : gen_leaf
        always_ff @(posedge tree_clk or negedge rst_port_n) begin
          if (!rst_port_n) begin
            leaf_q[l] <= 1'b1;
          end else begin
            leaf_q[l] <= branch_q[l / 23];
          end
        end
      end
    end else begin : gen_two
      assign branch_q = '0;
      for (genvar l = 0; l < LEAVES; l++) begin : gen_leaf
        always_ff @(posedge tree_clk or negedge rst_port_n) begin
          if (!rst_port_n) begin
            leaf_q[l] <= 1'b1;
          end else begin
            leaf_q[l] <= root_q;
          end
        end
      end
    end
  endgenerate

  // Bypass the tree in test
  for (genvar l = 0; l < LEAVES; l++) begin : gen_bypass
    assign rst_n[l] = test_mode ? rst_port_n : !leaf_q[l];
  end

endmodule

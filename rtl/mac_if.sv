// MAC port and channel buffers

module mac_if #(
  parameter int RESETS = 10
) (
  input  logic              clk_ao,
  input  logic              clk,
  input  logic [RESETS-1:0] rst_n,
  input  logic              scan_en,

  input  logic              mac_valid,
  input  logic              mac_first,
  input  logic [2:0]        mac_tag,
  input  logic [31:0]       mac_data,
  output logic [7:0]        mac_ready,
  output logic [7:0]        mac_busy,

  input  logic              cfg_configured,
  input  logic              cfg_status_clear,
  output logic [7:0]        status_underrun,
  output logic [7:0]        status_bad_header,

  input  logic              sched_rd_req,
  input  logic [2:0]        sched_rd_chan,
  input  logic              sched_rd_pop,
  output logic              sched_rd_ack,
  output logic              sched_rd_empty,
  input  logic              fe_rd_req,
  input  logic [2:0]        fe_rd_chan,
  input  logic              fe_rd_pop,
  output logic              fe_rd_ack,
  output logic              fe_rd_empty,
  output logic [31:0]       rd_data,
  output logic [7:0]        head_valid,
  input  logic [7:0]        frame_active,

  output logic              wake,
  output logic              busy,

  output logic              mem_clk,
  output logic              mem_a_men,
  output logic              mem_a_wen,
  output logic [8:0]        mem_a_addr,
  output logic [31:0]       mem_a_din,
  output logic [31:0]       mem_a_bm,
  output logic              mem_b_men,
  output logic              mem_b_ren,
  output logic [8:0]        mem_b_addr,
  input  logic [31:0]       mem_b_dout_q
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] FRAME = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;

  // Port registers
  logic        port_valid_q;
  logic        port_first_q;
  logic [2:0]  port_tag_q;
  logic [31:0] port_data_q;
  logic [7:0]  ready_q;
  logic [7:0]  ready_seen_q;
  logic [7:0]  mac_busy_q;

  // Channel state seen across channels
  logic [5:0]  wr_ptr [8];
  logic [5:0]  rd_ptr [8];
  logic [7:0]  head_valid_all;
  logic [7:0]  underrun_all;
  logic [7:0]  bad_header_all;

  // Memory ports and read answers
  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic        read_wait_q;
  logic        read_fe_q;
  logic [8:0]  read_addr_q;
  logic        sched_ack_q;
  logic        sched_empty_q;
  logic        fe_ack_q;
  logic        fe_empty_q;
  logic        busy_q;

  logic        gclk;
  logic        gate_en;
  logic        port_clk;
  logic        accept;
  logic [7:0]  hit;
  logic        header_bad;
  logic [9:0]  header_words;
  logic        sched_live;
  logic        fe_live;
  logic        take;
  logic        take_fe;
  logic [2:0]  take_chan;
  logic        take_pop;
  logic        take_found;
  logic        issue;
  logic        underrun_now;
  logic [7:0]  pick;
  logic [7:0]  write;
  logic [7:0]  pop;
  logic [7:0]  ready_next;
  logic        write_any;
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;

  // Open the gate for a word in the port register, because the next edge overwrites it
  assign gate_en = port_valid_q || sched_rd_req || fe_rd_req || busy_q || cfg_status_clear;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Capture the port every cycle
  always_ff @(posedge clk_ao or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      port_valid_q <= 1'b0;
      ready_q <= '0;
      mac_busy_q <= '0;
    end else begin
      port_valid_q <= mac_valid;
      ready_q <= ready_next;
      mac_busy_q <= head_valid_all | frame_active;
    end
  end

  // Keep the ready that the MAC saw with its word
  always_ff @(posedge clk_ao) begin
    ready_seen_q <= ready_q;
  end

  // Clock the offered word only with the port's strobe
  clock_gate u_port_gate (
    .clk     (clk_ao),
    .en      (mac_valid),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_first_q <= mac_first;
    port_tag_q <= mac_tag;
    port_data_q <= mac_data;
  end

  // Take a word only if its channel was ready in the cycle it was offered
  assign accept = port_valid_q && ready_seen_q[port_tag_q];

  // Check the header word
  assign header_bad = (port_data_q[18:16] == 3'd7) || (port_data_q[10:0] == 11'd0);
  assign header_words = 10'((12'(port_data_q[10:0]) + 12'd3) >> 2);

  // Pick the read request, sched first
  assign sched_live = sched_rd_req && !(sched_ack_q || sched_empty_q);
  assign fe_live = fe_rd_req && !(fe_ack_q || fe_empty_q);
  assign take = !(read_q || read_wait_q) && (sched_live || fe_live);
  assign take_fe = !sched_live;
  assign take_chan = sched_live ? sched_rd_chan : fe_rd_chan;
  assign take_pop = sched_live ? sched_rd_pop : fe_rd_pop;
  assign take_found = head_valid_all[take_chan];
  assign issue = take && take_found;

  // An empty answer to fe ends the frame in the same cycle
  assign underrun_now = take && take_fe && !take_found;

  for (genvar c = 0; c < 8; c++) begin : gen_chan
    logic [1:0] state_q;
    logic [5:0] wr_ptr_q;
    logic [5:0] rd_ptr_q;
    logic [6:0] count_q;
    logic [9:0] remaining_q;
    logic       head_valid_q;
    logic       underrun_q;
    logic       bad_header_q;
    logic [1:0] state_now;
    logic [1:0] state_next;
    logic       header_ok;
    logic       payload;
    logic       reject;
    logic       underrun_hit;
    logic [6:0] count_next;
    logic [7:0] room_sum;

    assign hit[c] = accept && (port_tag_q == 3'(c));
    assign pick[c] = take_chan == 3'(c);
    assign underrun_hit = underrun_now && pick[c];
    assign pop[c] = issue && take_pop && pick[c];

    // Apply the underrun before the word of the same edge
    assign state_now = underrun_hit ? SEEK : state_q;
    assign header_ok = hit[c] && port_first_q && (state_now == SEEK) && !header_bad;
    assign payload = hit[c] && !port_first_q && (state_now == FRAME);
    assign reject = hit[c] && port_first_q && !header_ok;
    assign write[c] = header_ok || payload;

    always_comb begin
      state_next = state_now;
      if (header_ok) begin
        state_next = FRAME;
      end else if (reject && (state_now == FRAME)) begin
        state_next = ABORT;
      end else if (payload && (remaining_q == 10'd1)) begin
        state_next = SEEK;
      end
    end

    // Count buffered words
    assign count_next = count_q + 7'(write[c]) - 7'(pop[c]);

    // Leave room for the word in the port register and the one the MAC may send now
    assign room_sum = {1'b0, count_q} + 8'(hit[c]) + 8'(ready_q[c]);
    assign ready_next[c] = cfg_configured && (room_sum <= 8'd63);

    always_ff @(posedge gclk or negedge rst_n[1 + c]) begin
      if (!rst_n[1 + c]) begin
        state_q <= SEEK;
        wr_ptr_q <= '0;
        rd_ptr_q <= '0;
        count_q <= '0;
        head_valid_q <= 1'b0;
        underrun_q <= 1'b0;
        bad_header_q <= 1'b0;
      end else begin
        state_q <= state_next;
        count_q <= count_next;
        head_valid_q <= count_next != 7'd0;
        if (write[c]) begin
          wr_ptr_q <= wr_ptr_q + 6'd1;
        end
        if (pop[c]) begin
          rd_ptr_q <= rd_ptr_q + 6'd1;
        end
        if (underrun_hit) begin
          underrun_q <= 1'b1;
        end else if (cfg_status_clear) begin
          underrun_q <= 1'b0;
        end
        if (reject) begin
          bad_header_q <= 1'b1;
        end else if (cfg_status_clear) begin
          bad_header_q <= 1'b0;
        end
      end
    end

    assign wr_ptr[c] = wr_ptr_q;
    assign rd_ptr[c] = rd_ptr_q;
    assign head_valid_all[c] = head_valid_q;
    assign underrun_all[c] = underrun_q;
    assign bad_header_all[c] = bad_header_q;

    // Count the frame's payload words
    always_ff @(posedge gclk) begin
      if (header_ok) begin
        remaining_q <= header_words;
      end else if (payload) begin
        remaining_q <= remaining_q - 10'd1;
      end
    end
  end

  // Select pointers by one-hot channel
  always_comb begin
    write_ptr = '0;
    read_ptr = '0;
    for (int c = 0; c < 8; c++) begin
      write_ptr = write_ptr | (wr_ptr[c] & {6{hit[c]}});
      read_ptr = read_ptr | (rd_ptr[c] & {6{pick[c]}});
    end
  end

  assign write_any = |write;

  // Memory control and answers
  always_ff @(posedge gclk or negedge rst_n[9]) begin
    if (!rst_n[9]) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_wait_q <= 1'b0;
      sched_ack_q <= 1'b0;
      sched_empty_q <= 1'b0;
      fe_ack_q <= 1'b0;
      fe_empty_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      write_q <= write_any;
      read_q <= issue;
      read_wait_q <= read_q;
      sched_ack_q <= read_wait_q && !read_fe_q;
      fe_ack_q <= read_wait_q && read_fe_q;
      sched_empty_q <= take && !take_fe && !take_found;
      fe_empty_q <= underrun_now;
      busy_q <= write_any || take || read_q || read_wait_q;
    end
  end

  // Memory address and data
  always_ff @(posedge gclk) begin
    if (write_any) begin
      write_addr_q <= {port_tag_q, write_ptr};
      write_data_q <= port_data_q;
    end
    if (issue) begin
      read_addr_q <= {take_chan, read_ptr};
      read_fe_q <= take_fe;
    end
  end

  assign mac_ready = ready_q;
  assign mac_busy = mac_busy_q;
  assign status_underrun = underrun_all;
  assign status_bad_header = bad_header_all;
  assign sched_rd_ack = sched_ack_q;
  assign sched_rd_empty = sched_empty_q;
  assign fe_rd_ack = fe_ack_q;
  assign fe_rd_empty = fe_empty_q;
  assign rd_data = mem_b_dout_q;
  assign head_valid = head_valid_all;
  assign wake = port_valid_q;
  assign busy = busy_q;
  assign mem_clk = gclk;
  assign mem_a_men = write_q;
  assign mem_a_wen = write_q;
  assign mem_a_addr = write_addr_q;
  assign mem_a_din = write_data_q;
  assign mem_a_bm = '1;
  assign mem_b_men = read_q;
  assign mem_b_ren = read_q;
  assign mem_b_addr = read_addr_q;

endmodule

// Nizwa-TX transmit baseband

module nizwa_tx #(
  parameter int CLIP_PASSES = 1
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic [2:0]  mac_tag,
  input  logic [31:0] mac_data,
  output logic [7:0]  mac_ready,
  output logic [7:0]  mac_busy,

  output logic        dfe_valid,
  output logic [2:0]  dfe_tag,
  output logic [11:0] dfe_i,
  output logic [11:0] dfe_q,
  output logic        dfe_sof,
  output logic        dfe_eof,
  input  logic [7:0]  dfe_credit,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // State memory words
  // One pass keeps eight words a channel in a 64x64 memory. A second pass replays more samples and needs twelve,
  // so the two-pass top gives each channel 32 words of a 256x64 memory, and the address grows to 8 bits.
  localparam int STATE_WORDS = 64;
  localparam int STATE_ADDR_BITS = CLIP_PASSES == 1 ? 6 : 8;

  // Refuse a pass count that the chain or the state memory cannot take
  // The assertion stops a simulator that reports the elaboration check only as a warning.
  if (CLIP_PASSES < 1 || CLIP_PASSES > 2 || 2 ** STATE_ADDR_BITS != STATE_WORDS) begin : gen_refuse_passes
    $fatal(1, "CLIP_PASSES is %0d, but the state memory has %0d words", CLIP_PASSES, STATE_WORDS);
  end

  assert property (@(posedge tx_clk) CLIP_PASSES >= 1 && CLIP_PASSES <= 2 && 2 ** STATE_ADDR_BITS == STATE_WORDS);

  // Reset leaves of the tx_clk domain
  localparam int R_MAC_IF  = 10;
  localparam int R_SCHED   = 10;
  localparam int R_FE      = 1;
  localparam int R_INTLV   = 1;
  localparam int R_MAPPER  = 1;
  localparam int R_IFFT    = 4;
  localparam int R_REORDER = 2;
  localparam int R_WINDOW  = 2;
  localparam int R_INTERP  = 1;
  localparam int R_ARB     = 1;
  localparam int R_CLIP    = 1;
  localparam int R_OUT     = 7;
  localparam int R_RING    = 3 + 3 * CLIP_PASSES;

  localparam int O_MAC_IF  = 0;
  localparam int O_SCHED   = O_MAC_IF + R_MAC_IF;
  localparam int O_FE      = O_SCHED + R_SCHED;
  localparam int O_INTLV   = O_FE + R_FE;
  localparam int O_MAPPER  = O_INTLV + R_INTLV;
  localparam int O_IFFT    = O_MAPPER + R_MAPPER;
  localparam int O_REORDER = O_IFFT + R_IFFT;
  localparam int O_WINDOW  = O_REORDER + R_REORDER;
  localparam int O_INTERP  = O_WINDOW + R_WINDOW;
  localparam int O_ARB     = O_INTERP + R_INTERP;
  localparam int O_CLIP    = O_ARB + R_ARB;
  localparam int O_OUT     = O_CLIP + R_CLIP * CLIP_PASSES;
  localparam int O_RING    = O_OUT + R_OUT;
  localparam int TX_LEAVES = O_RING + R_RING;

  localparam int RING_LEAVES = 9;

  logic [TX_LEAVES-1:0]   tx_leaf_n;
  logic [RING_LEAVES-1:0] ring_leaf_n;

  // Clocks
  logic clk_root;
  logic clk_back;
  logic root_en;

  // Configuration
  logic [11:0] cfg_depth_sched;
  logic [11:0] cfg_depth_out;
  logic [11:0] cfg_margin;
  logic [11:0] cfg_clip_level [CLIP_PASSES];
  logic [23:0] cfg_clip_level_sq [CLIP_PASSES];
  logic        cfg_configured;
  logic        cfg_load;
  logic [7:0]  cfg_load_sched;
  logic        cfg_status_clear;
  logic [7:0]  status_underrun;
  logic [7:0]  status_bad_header;

  // Unit activity
  logic wake;
  logic busy_mac_if;
  logic busy_sched;
  logic busy_fe;
  logic busy_intlv;
  logic busy_mapper;
  logic busy_ifft;
  logic busy_reorder;
  logic busy_window;
  logic busy_interp;
  logic busy_arb;
  logic busy_out;
  logic busy_ring;
  logic [CLIP_PASSES-1:0] busy_clip;

  // mac_if read port
  logic        sched_rd_req;
  logic [2:0]  sched_rd_chan;
  logic        sched_rd_pop;
  logic        sched_rd_ack;
  logic        sched_rd_empty;
  logic        fe_rd_req;
  logic [2:0]  fe_rd_chan;
  logic        fe_rd_pop;
  logic        fe_rd_ack;
  logic        fe_rd_empty;
  logic [31:0] rd_data;
  logic [7:0]  head_valid;
  logic [7:0]  frame_active;

  // Slot issue
  logic        slot_valid;
  logic        slot_ready;
  logic [2:0]  slot_chan;
  logic [2:0]  slot_kind;
  logic [1:0]  slot_index;
  logic        slot_first;
  logic [2:0]  slot_mcs;
  logic [8:0]  slot_ndata;
  logic [2:0]  slot_ntail;
  logic [8:0]  slot_npad;
  logic        slot_firstdata;
  logic [35:0] slot_phr;
  logic        done_valid;
  logic [2:0]  done_chan;
  logic        done_underrun;

  // Credits and sent samples
  logic [7:0]  credit_pulse;
  logic        eof_sent_valid;
  logic [2:0]  eof_sent_chan;
  logic        stall_q;

  // State memory ports
  logic        fe_st_req;
  logic        fe_st_we;
  logic [STATE_ADDR_BITS-1:0] fe_st_addr;
  logic [63:0] fe_st_wdata;
  logic        fe_st_gnt;
  logic        fe_st_rvalid;
  logic [63:0] fe_st_rdata;
  logic        be_st_req;
  logic        be_st_we;
  logic [STATE_ADDR_BITS-1:0] be_st_addr;
  logic [63:0] be_st_wdata;
  logic        be_st_gnt;
  logic        be_st_rvalid;
  logic [63:0] be_st_rdata;

  // Interleaver fill and read
  logic        fill_free;
  logic        fill_wr_valid;
  logic [8:0]  fill_wr_pos;
  logic        fill_wr_bit;
  logic        fill_done;
  logic [2:0]  fill_chan;
  logic [2:0]  fill_kind;
  logic        fill_first;
  logic [2:0]  fill_mcs;
  logic [8:0]  fill_pilot;
  logic [3:0]  fill_set;
  logic        half_full;
  logic [2:0]  half_chan;
  logic [2:0]  half_kind;
  logic        half_first;
  logic [2:0]  half_mcs;
  logic [8:0]  half_pilot;
  logic [3:0]  half_set;
  logic        half_rd_en;
  logic [6:0]  half_rd_addr;
  logic [15:0] half_rd_data;
  logic        half_release;

  // Tones into the IFFT
  logic        ifft_ready;
  logic        tone_valid;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic        tone_first;
  logic [6:0]  tone_desc;

  // IFFT into reorder
  logic        half_free;
  logic        wr_alloc;
  logic [6:0]  wr_desc;
  logic        wr_valid;
  logic [31:0] wr_data;

  // Reorder into window
  logic        slot_full;
  logic [6:0]  slot_desc;
  logic        re_rd_en;
  logic [6:0]  re_rd_addr;
  logic [31:0] re_rd_data;
  logic        re_rd_release;

  // Window into interpolator
  logic        x_valid;
  logic [11:0] x_i;
  logic [11:0] x_q;
  logic [2:0]  x_chan;
  logic        x_start;
  logic        x_sof;
  logic        x_eof;
  logic        x_hold_first;
  logic        x_hold_rest;
  logic        hist_clear;
  logic        hist_restore;
  logic        hist_save;
  logic [47:0] hist_in;
  logic [47:0] hist_out;

  // Back-end sample stream, index 0 from the interpolator
  logic               s_valid [CLIP_PASSES+1];
  logic signed [11:0] s_i     [CLIP_PASSES+1];
  logic signed [11:0] s_q     [CLIP_PASSES+1];
  logic [2:0]         s_chan  [CLIP_PASSES+1];
  logic               s_block [CLIP_PASSES+1];
  logic               s_sof   [CLIP_PASSES+1];
  logic               s_eof   [CLIP_PASSES+1];
  logic               s_hold  [CLIP_PASSES+1];
  logic               interp_hold;

  // Memory pins
  logic        in_buf_clk;
  logic        in_buf_a_men;
  logic        in_buf_a_wen;
  logic [8:0]  in_buf_a_addr;
  logic [31:0] in_buf_a_din;
  logic [31:0] in_buf_a_bm;
  logic        in_buf_b_men;
  logic        in_buf_b_ren;
  logic [8:0]  in_buf_b_addr;
  logic [31:0] in_buf_b_dout_q;

  logic        intlv_clk;
  logic        intlv_a_men;
  logic        intlv_a_wen;
  logic [7:0]  intlv_a_addr;
  logic [15:0] intlv_a_din;
  logic [15:0] intlv_a_bm;
  logic        intlv_b_men;
  logic        intlv_b_ren;
  logic [7:0]  intlv_b_addr;
  logic [15:0] intlv_b_dout_q;

  logic        dly_clk;
  logic        dly_men;
  logic        dly_wen;
  logic        dly_ren;
  logic [5:0]  dly_addr;
  logic [63:0] dly_din;
  logic [63:0] dly_bm;
  logic [63:0] dly_dout_q;

  logic        reorder_a_clk;
  logic        reorder_a_men;
  logic        reorder_a_wen;
  logic [7:0]  reorder_a_addr;
  logic [31:0] reorder_a_din;
  logic [31:0] reorder_a_bm;
  logic        reorder_b_clk;
  logic        reorder_b_men;
  logic        reorder_b_ren;
  logic [7:0]  reorder_b_addr;
  logic [31:0] reorder_b_dout_q;

  logic        state_clk;
  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [STATE_ADDR_BITS-1:0] state_addr;
  logic [63:0] state_din;
  logic [63:0] state_bm;
  logic [63:0] state_dout_q;

  // Reset trees
  reset_tree #(
    .LEVELS (3),
    .LEAVES (TX_LEAVES),
    .GATED  (1)
  ) u_tx_reset (
    .clk        (tx_clk),
    .rst_port_n (tx_rst_n),
    .test_mode  (test_mode),
    .test_en    (scan_en),
    .rst_n      (tx_leaf_n)
  );

  reset_tree #(
    .LEVELS (2),
    .LEAVES (RING_LEAVES)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_port_n (ring_rst_n),
    .test_mode  (test_mode),
    .test_en    (scan_en),
    .rst_n      (ring_leaf_n)
  );

  // Root gate and the back end's stall gate
  assign root_en = wake
                 | (|credit_pulse)
                 | busy_mac_if
                 | busy_sched
                 | busy_fe
                 | busy_intlv
                 | busy_mapper
                 | busy_ifft
                 | busy_reorder
                 | busy_window
                 | busy_interp
                 | busy_arb
                 | (|busy_clip)
                 | busy_out
                 | busy_ring;

  clock_gate u_root_gate (
    .clk     (tx_clk),
    .en      (root_en),
    .test_en (scan_en),
    .gclk    (clk_root)
  );

  clock_gate u_back_gate (
    .clk     (clk_root),
    .en      (!stall_q),
    .test_en (scan_en),
    .gclk    (clk_back)
  );

  // Configuration ring
  ring #(
    .PASSES      (CLIP_PASSES),
    .RING_RESETS (RING_LEAVES),
    .TX_RESETS   (R_RING)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_leaf_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .clk_ao            (tx_clk),
    .rst_n             (tx_leaf_n[O_RING +: R_RING]),
    .scan_en           (scan_en),
    .cfg_depth_sched   (cfg_depth_sched),
    .cfg_depth_out     (cfg_depth_out),
    .cfg_margin        (cfg_margin),
    .cfg_clip_level    (cfg_clip_level),
    .cfg_clip_level_sq (cfg_clip_level_sq),
    .cfg_configured    (cfg_configured),
    .cfg_load          (cfg_load),
    .cfg_load_sched    (cfg_load_sched),
    .cfg_status_clear  (cfg_status_clear),
    .busy              (busy_ring),
    .status_underrun   (status_underrun),
    .status_bad_header (status_bad_header)
  );

  // MAC port and channel buffers
  mac_if #(
    .RESETS (R_MAC_IF)
  ) u_mac_if (
    .clk_ao            (tx_clk),
    .clk               (clk_root),
    .rst_n             (tx_leaf_n[O_MAC_IF +: R_MAC_IF]),
    .scan_en           (scan_en),
    .mac_valid         (mac_valid),
    .mac_first         (mac_first),
    .mac_tag           (mac_tag),
    .mac_data          (mac_data),
    .mac_ready         (mac_ready),
    .mac_busy          (mac_busy),
    .cfg_configured    (cfg_configured),
    .cfg_status_clear  (cfg_status_clear),
    .status_underrun   (status_underrun),
    .status_bad_header (status_bad_header),
    .sched_rd_req      (sched_rd_req),
    .sched_rd_chan     (sched_rd_chan),
    .sched_rd_pop      (sched_rd_pop),
    .sched_rd_ack      (sched_rd_ack),
    .sched_rd_empty    (sched_rd_empty),
    .fe_rd_req         (fe_rd_req),
    .fe_rd_chan        (fe_rd_chan),
    .fe_rd_pop         (fe_rd_pop),
    .fe_rd_ack         (fe_rd_ack),
    .fe_rd_empty       (fe_rd_empty),
    .rd_data           (rd_data),
    .head_valid        (head_valid),
    .frame_active      (frame_active),
    .wake              (wake),
    .busy              (busy_mac_if),
    .mem_clk           (in_buf_clk),
    .mem_a_men         (in_buf_a_men),
    .mem_a_wen         (in_buf_a_wen),
    .mem_a_addr        (in_buf_a_addr),
    .mem_a_din         (in_buf_a_din),
    .mem_a_bm          (in_buf_a_bm),
    .mem_b_men         (in_buf_b_men),
    .mem_b_ren         (in_buf_b_ren),
    .mem_b_addr        (in_buf_b_addr),
    .mem_b_dout_q      (in_buf_b_dout_q)
  );

  sram_2p_512x32 u_in_buf (
    .a_clk    (in_buf_clk),
    .a_men    (in_buf_a_men),
    .a_wen    (in_buf_a_wen),
    .a_addr   (in_buf_a_addr),
    .a_din    (in_buf_a_din),
    .a_bm     (in_buf_a_bm),
    .b_clk    (in_buf_clk),
    .b_men    (in_buf_b_men),
    .b_ren    (in_buf_b_ren),
    .b_addr   (in_buf_b_addr),
    .b_dout_q (in_buf_b_dout_q)
  );

  // Frame sequencing and admission
  sched #(
    .RESETS (R_SCHED),
    .PASSES (CLIP_PASSES)
  ) u_sched (
    .clk            (clk_root),
    .rst_n          (tx_leaf_n[O_SCHED +: R_SCHED]),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load_sched),
    .cfg_depth      (cfg_depth_sched),
    .cfg_margin     (cfg_margin),
    .credit_pulse   (credit_pulse),
    .head_valid     (head_valid),
    .rd_req         (sched_rd_req),
    .rd_chan        (sched_rd_chan),
    .rd_pop         (sched_rd_pop),
    .rd_ack         (sched_rd_ack),
    .rd_empty       (sched_rd_empty),
    .rd_data        (rd_data),
    .frame_active   (frame_active),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_chan      (slot_chan),
    .slot_kind      (slot_kind),
    .slot_index     (slot_index),
    .slot_first     (slot_first),
    .slot_mcs       (slot_mcs),
    .slot_ndata     (slot_ndata),
    .slot_ntail     (slot_ntail),
    .slot_npad      (slot_npad),
    .slot_firstdata (slot_firstdata),
    .slot_phr       (slot_phr),
    .done_valid     (done_valid),
    .done_chan      (done_chan),
    .done_underrun  (done_underrun),
    .eof_sent_valid (eof_sent_valid),
    .eof_sent_chan  (eof_sent_chan),
    .busy           (busy_sched)
  );

  // Scrambler, encoder and interleaver fill
  fe #(
    .RESETS    (R_FE),
    .ADDR_BITS (STATE_ADDR_BITS)
  ) u_fe (
    .clk            (clk_root),
    .rst_n          (tx_leaf_n[O_FE +: R_FE]),
    .scan_en        (scan_en),
    .busy           (busy_fe),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_chan      (slot_chan),
    .slot_kind      (slot_kind),
    .slot_index     (slot_index),
    .slot_first     (slot_first),
    .slot_mcs       (slot_mcs),
    .slot_ndata     (slot_ndata),
    .slot_ntail     (slot_ntail),
    .slot_npad      (slot_npad),
    .slot_firstdata (slot_firstdata),
    .slot_phr       (slot_phr),
    .done_valid     (done_valid),
    .done_chan      (done_chan),
    .done_underrun  (done_underrun),
    .rd_req         (fe_rd_req),
    .rd_chan        (fe_rd_chan),
    .rd_pop         (fe_rd_pop),
    .rd_ack         (fe_rd_ack),
    .rd_empty       (fe_rd_empty),
    .rd_data        (rd_data),
    .st_req         (fe_st_req),
    .st_we          (fe_st_we),
    .st_addr        (fe_st_addr),
    .st_wdata       (fe_st_wdata),
    .st_gnt         (fe_st_gnt),
    .st_rvalid      (fe_st_rvalid),
    .st_rdata       (fe_st_rdata),
    .fill_free      (fill_free),
    .wr_valid       (fill_wr_valid),
    .wr_pos         (fill_wr_pos),
    .wr_bit         (fill_wr_bit),
    .fill_done      (fill_done),
    .fill_chan      (fill_chan),
    .fill_kind      (fill_kind),
    .fill_first     (fill_first),
    .fill_mcs       (fill_mcs),
    .fill_pilot     (fill_pilot),
    .fill_set       (fill_set)
  );

  intlv #(
    .RESETS (R_INTLV)
  ) u_intlv_ctl (
    .clk          (clk_root),
    .rst_n        (tx_leaf_n[O_INTLV +: R_INTLV]),
    .scan_en      (scan_en),
    .busy         (busy_intlv),
    .fill_free    (fill_free),
    .wr_valid     (fill_wr_valid),
    .wr_pos       (fill_wr_pos),
    .wr_bit       (fill_wr_bit),
    .fill_done    (fill_done),
    .fill_chan    (fill_chan),
    .fill_kind    (fill_kind),
    .fill_first   (fill_first),
    .fill_mcs     (fill_mcs),
    .fill_pilot   (fill_pilot),
    .fill_set     (fill_set),
    .half_full    (half_full),
    .half_chan    (half_chan),
    .half_kind    (half_kind),
    .half_first   (half_first),
    .half_mcs     (half_mcs),
    .half_pilot   (half_pilot),
    .half_set     (half_set),
    .half_rd_en   (half_rd_en),
    .half_rd_addr (half_rd_addr),
    .half_rd_data (half_rd_data),
    .half_release (half_release),
    .mem_clk      (intlv_clk),
    .mem_a_men    (intlv_a_men),
    .mem_a_wen    (intlv_a_wen),
    .mem_a_addr   (intlv_a_addr),
    .mem_a_din    (intlv_a_din),
    .mem_a_bm     (intlv_a_bm),
    .mem_b_men    (intlv_b_men),
    .mem_b_ren    (intlv_b_ren),
    .mem_b_addr   (intlv_b_addr),
    .mem_b_dout_q (intlv_b_dout_q)
  );

  sram_2p_256x16 u_intlv (
    .a_clk    (intlv_clk),
    .a_men    (intlv_a_men),
    .a_wen    (intlv_a_wen),
    .a_addr   (intlv_a_addr),
    .a_din    (intlv_a_din),
    .a_bm     (intlv_a_bm),
    .b_clk    (intlv_clk),
    .b_men    (intlv_b_men),
    .b_ren    (intlv_b_ren),
    .b_addr   (intlv_b_addr),
    .b_dout_q (intlv_b_dout_q)
  );

  // Tones
  mapper #(
    .RESETS (R_MAPPER)
  ) u_mapper (
    .clk          (clk_root),
    .rst_n        (tx_leaf_n[O_MAPPER +: R_MAPPER]),
    .scan_en      (scan_en),
    .busy         (busy_mapper),
    .half_full    (half_full),
    .half_chan    (half_chan),
    .half_kind    (half_kind),
    .half_first   (half_first),
    .half_mcs     (half_mcs),
    .half_pilot   (half_pilot),
    .half_set     (half_set),
    .half_rd_en   (half_rd_en),
    .half_rd_addr (half_rd_addr),
    .half_rd_data (half_rd_data),
    .half_release (half_release),
    .ifft_ready   (ifft_ready),
    .tone_valid   (tone_valid),
    .tone_i       (tone_i),
    .tone_q       (tone_q),
    .tone_first   (tone_first),
    .tone_desc    (tone_desc)
  );

  // IFFT
  ifft #(
    .RESETS (R_IFFT)
  ) u_ifft (
    .clk        (clk_root),
    .rst_n      (tx_leaf_n[O_IFFT +: R_IFFT]),
    .scan_en    (scan_en),
    .busy       (busy_ifft),
    .ifft_ready (ifft_ready),
    .tone_valid (tone_valid),
    .tone_i     (tone_i),
    .tone_q     (tone_q),
    .tone_first (tone_first),
    .tone_desc  (tone_desc),
    .half_free  (half_free),
    .wr_alloc   (wr_alloc),
    .wr_desc    (wr_desc),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .mem_clk    (dly_clk),
    .mem_men    (dly_men),
    .mem_wen    (dly_wen),
    .mem_ren    (dly_ren),
    .mem_addr   (dly_addr),
    .mem_din    (dly_din),
    .mem_bm     (dly_bm),
    .mem_dout_q (dly_dout_q)
  );

  sram_1p_64x64 u_ifft_dly (
    .clk    (dly_clk),
    .men    (dly_men),
    .wen    (dly_wen),
    .ren    (dly_ren),
    .addr   (dly_addr),
    .din    (dly_din),
    .bm     (dly_bm),
    .dout_q (dly_dout_q)
  );

  // Reorder ping-pong
  reorder #(
    .RESETS (R_REORDER)
  ) u_reorder_ctl (
    .clk          (clk_root),
    .clk_back     (clk_back),
    .rst_n        (tx_leaf_n[O_REORDER +: R_REORDER]),
    .scan_en      (scan_en),
    .busy         (busy_reorder),
    .half_free    (half_free),
    .wr_alloc     (wr_alloc),
    .wr_desc      (wr_desc),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .slot_full    (slot_full),
    .slot_desc    (slot_desc),
    .rd_en        (re_rd_en),
    .rd_addr      (re_rd_addr),
    .rd_data      (re_rd_data),
    .rd_release   (re_rd_release),
    .mem_a_clk    (reorder_a_clk),
    .mem_a_men    (reorder_a_men),
    .mem_a_wen    (reorder_a_wen),
    .mem_a_addr   (reorder_a_addr),
    .mem_a_din    (reorder_a_din),
    .mem_a_bm     (reorder_a_bm),
    .mem_b_clk    (reorder_b_clk),
    .mem_b_men    (reorder_b_men),
    .mem_b_ren    (reorder_b_ren),
    .mem_b_addr   (reorder_b_addr),
    .mem_b_dout_q (reorder_b_dout_q)
  );

  sram_2p_256x32 u_reorder (
    .a_clk    (reorder_a_clk),
    .a_men    (reorder_a_men),
    .a_wen    (reorder_a_wen),
    .a_addr   (reorder_a_addr),
    .a_din    (reorder_a_din),
    .a_bm     (reorder_a_bm),
    .b_clk    (reorder_b_clk),
    .b_men    (reorder_b_men),
    .b_ren    (reorder_b_ren),
    .b_addr   (reorder_b_addr),
    .b_dout_q (reorder_b_dout_q)
  );

  // Window
  window #(
    .RESETS    (R_WINDOW),
    .PASSES    (CLIP_PASSES),
    .ADDR_BITS (STATE_ADDR_BITS)
  ) u_window (
    .clk          (clk_root),
    .rst_n        (tx_leaf_n[O_WINDOW +: R_WINDOW]),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (busy_window),
    .slot_full    (slot_full),
    .slot_desc    (slot_desc),
    .rd_en        (re_rd_en),
    .rd_addr      (re_rd_addr),
    .rd_data      (re_rd_data),
    .rd_release   (re_rd_release),
    .st_req       (be_st_req),
    .st_we        (be_st_we),
    .st_addr      (be_st_addr),
    .st_wdata     (be_st_wdata),
    .st_gnt       (be_st_gnt),
    .st_rvalid    (be_st_rvalid),
    .st_rdata     (be_st_rdata),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_chan       (x_chan),
    .x_start      (x_start),
    .x_sof        (x_sof),
    .x_eof        (x_eof),
    .x_hold_first (x_hold_first),
    .x_hold_rest  (x_hold_rest),
    .hist_clear   (hist_clear),
    .hist_restore (hist_restore),
    .hist_save    (hist_save),
    .hist_in      (hist_in),
    .hist_out     (hist_out)
  );

  // Interpolator
  interp #(
    .RESETS (R_INTERP),
    .PASSES (CLIP_PASSES)
  ) u_interp (
    .clk          (clk_root),
    .rst_n        (tx_leaf_n[O_INTERP +: R_INTERP]),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (busy_interp),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_chan       (x_chan),
    .x_start      (x_start),
    .x_sof        (x_sof),
    .x_eof        (x_eof),
    .x_hold_first (x_hold_first),
    .x_hold_rest  (x_hold_rest),
    .hist_clear   (hist_clear),
    .hist_restore (hist_restore),
    .hist_save    (hist_save),
    .hist_in      (hist_in),
    .hist_out     (hist_out),
    .y_valid      (s_valid[0]),
    .y_i          (s_i[0]),
    .y_q          (s_q[0]),
    .y_chan       (s_chan[0]),
    .y_block      (s_block[0]),
    .y_sof        (s_sof[0]),
    .y_eof        (s_eof[0]),
    .y_hold       (interp_hold)
  );

  // State memory
  state_arb #(
    .RESETS    (R_ARB),
    .ADDR_BITS (STATE_ADDR_BITS)
  ) u_state_arb (
    .clk          (clk_root),
    .rst_n        (tx_leaf_n[O_ARB +: R_ARB]),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .busy         (busy_arb),
    .fe_st_req    (fe_st_req),
    .fe_st_we     (fe_st_we),
    .fe_st_addr   (fe_st_addr),
    .fe_st_wdata  (fe_st_wdata),
    .fe_st_gnt    (fe_st_gnt),
    .fe_st_rvalid (fe_st_rvalid),
    .fe_st_rdata  (fe_st_rdata),
    .be_st_req    (be_st_req),
    .be_st_we     (be_st_we),
    .be_st_addr   (be_st_addr),
    .be_st_wdata  (be_st_wdata),
    .be_st_gnt    (be_st_gnt),
    .be_st_rvalid (be_st_rvalid),
    .be_st_rdata  (be_st_rdata),
    .mem_clk      (state_clk),
    .mem_men      (state_men),
    .mem_wen      (state_wen),
    .mem_ren      (state_ren),
    .mem_addr     (state_addr),
    .mem_din      (state_din),
    .mem_bm       (state_bm),
    .mem_dout_q   (state_dout_q)
  );

  sram_1p_64x64 u_state (
    .clk    (state_clk),
    .men    (state_men),
    .wen    (state_wen),
    .ren    (state_ren),
    .addr   (state_addr),
    .din    (state_din),
    .bm     (state_bm),
    .dout_q (state_dout_q)
  );

  // Clip passes
  // The hold bit passes through every pass but the last, which drops the held samples.
  assign s_hold[0] = interp_hold;

  for (genvar p = 0; p < CLIP_PASSES; p++) begin : gen_clip
    clip_pass #(
      .RESETS (R_CLIP),
      .LAST   (p == CLIP_PASSES - 1)
    ) u_clip (
      .clk               (clk_root),
      .rst_n             (tx_leaf_n[O_CLIP + R_CLIP * p +: R_CLIP]),
      .scan_en           (scan_en),
      .stall_q           (stall_q),
      .cfg_clip_level    (cfg_clip_level[p]),
      .cfg_clip_level_sq (cfg_clip_level_sq[p]),
      .in_valid          (s_valid[p]),
      .in_i              (s_i[p]),
      .in_q              (s_q[p]),
      .in_chan           (s_chan[p]),
      .in_block          (s_block[p]),
      .in_sof            (s_sof[p]),
      .in_eof            (s_eof[p]),
      .in_hold           (s_hold[p]),
      .out_valid         (s_valid[p+1]),
      .out_i             (s_i[p+1]),
      .out_q             (s_q[p+1]),
      .out_chan          (s_chan[p+1]),
      .out_block         (s_block[p+1]),
      .out_sof           (s_sof[p+1]),
      .out_eof           (s_eof[p+1]),
      .out_hold          (s_hold[p+1]),
      .busy              (busy_clip[p])
    );
  end

  // Clip chain latency
  // Every pass keeps a sample 14 cycles of its own gated clock, which the stall stops as it does clk_back, so each
  // sample that leaves the last pass entered the first one exactly 14 CLIP_PASSES cycles before. With the output
  // stage's two cycles the chain takes 2 + 14 CLIP_PASSES cycles, within the 4 + 22 CLIP_PASSES allowed.
  localparam int CHAIN_PASSES_LATENCY = 14 * CLIP_PASSES;

  if (2 + CHAIN_PASSES_LATENCY > 4 + 22 * CLIP_PASSES) begin : gen_refuse_latency
    $fatal(1, "the clip chain takes %0d cycles, more than %0d", 2 + CHAIN_PASSES_LATENCY, 4 + 22 * CLIP_PASSES);
  end

  assert property (@(posedge clk_back) disable iff (!tx_leaf_n[O_CLIP])
    s_valid[CLIP_PASSES] |-> $past(s_valid[0] && !s_hold[0], CHAIN_PASSES_LATENCY));

  // Output stage
  out_stage #(
    .RESETS (R_OUT)
  ) u_out (
    .clk_ao         (tx_clk),
    .clk            (clk_root),
    .rst_n          (tx_leaf_n[O_OUT +: R_OUT]),
    .scan_en        (scan_en),
    .cfg_configured (cfg_configured),
    .cfg_load       (cfg_load),
    .cfg_depth      (cfg_depth_out),
    .in_valid       (s_valid[CLIP_PASSES]),
    .in_i           (s_i[CLIP_PASSES]),
    .in_q           (s_q[CLIP_PASSES]),
    .in_chan        (s_chan[CLIP_PASSES]),
    .in_sof         (s_sof[CLIP_PASSES]),
    .in_eof         (s_eof[CLIP_PASSES]),
    .dfe_credit     (dfe_credit),
    .dfe_valid      (dfe_valid),
    .dfe_tag        (dfe_tag),
    .dfe_i          (dfe_i),
    .dfe_q          (dfe_q),
    .dfe_sof        (dfe_sof),
    .dfe_eof        (dfe_eof),
    .credit_pulse   (credit_pulse),
    .eof_sent_valid (eof_sent_valid),
    .eof_sent_chan  (eof_sent_chan),
    .stall_q        (stall_q),
    .busy           (busy_out)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule

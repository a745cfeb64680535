// Zelkova-BP top level ports and body

(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        view_clk,
  input  logic        view_rst_n,
  input  logic [31:0] view_tdata,
  input  logic        view_tvalid,
  input  logic        view_tlast,
  output logic        view_tready,
  input  logic [63:0] img_in_tdata,
  input  logic        img_in_tvalid,
  input  logic        img_in_tlast,
  output logic        img_in_tready,
  output logic [63:0] img_out_tdata,
  output logic        img_out_tvalid,
  output logic        img_out_tlast,
  input  logic        img_out_tready,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 8 to 11 are stitched by the flow through the top's own registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int PASS_ANGLES = 4 * ANGLES;

  // Identify the product by its part number and the revision by its version
  localparam logic [3:0]  IDCODE_VERSION = (ANGLES == 4) ? 4'd1 : 4'd2;
  localparam logic [15:0] IDCODE_PART = (ANGLES == 4) ? 16'hB9C1 : 16'hB9C0;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h535;
  localparam logic [31:0] IDCODE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

  // Clocks and resets
  logic       clk_core;
  logic       clk_core_gated;
  logic [3:0] clk_part;
  logic       clk_view;
  logic       clk_view_gated;
  logic       clock_on_core;
  logic       clock_on_view;
  logic       core_rst_sync_n;
  logic       view_rst_sync_n;
  logic       tap_rst_sync_n;

  // View path
  logic        view_wake;
  logic        core_flush_wake;
  logic        wr_hold;
  logic        core_hold;
  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_last;
  logic        wr_room;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_ready;
  logic        fifo_flushed;

  // Parser, configuration and ring
  logic                        cfg_wr_valid;
  logic [11:0]                 cfg_wr_addr;
  logic [31:0]                 cfg_wr_data;
  logic                        cfg_wr_ready;
  logic                        bad_packet;
  logic                        pass_req_valid;
  logic [6:0]                  pass_req_release;
  logic                        pass_req_ready;
  logic                        view_start;
  logic                        view_word_valid;
  logic [31:0]                 view_word;
  logic                        view_word_ready;
  logic                        view_commit;
  logic                        view_abort;
  logic                        ring_full;
  logic                        ring_empty;
  logic                        parse_halted;
  logic                        copy_req;
  logic                        copy_done;
  logic [3:0]                  active_enable;
  logic [9:0]                  active_rows;
  logic                        cfg_wake;
  logic                        cfg_valid;
  logic [7:0]                  cfg_addr;
  logic [31:0]                 cfg_data;
  logic [31:0][31:0]           table_view;
  logic [31:0][31:0]           table_chan;
  logic [PASS_ANGLES-1:0][5:0] vbase;
  logic [15:0]                 status;
  logic [3:0]                  rd_en;
  logic [3:0][10:0]            rd_addr;
  logic                        rd_busy;
  logic [3:0]                  ring_ren;
  logic [3:0]                  ring_wen;
  logic [3:0][10:0]            ring_addr;
  logic [63:0]                 ring_din;
  logic [3:0][63:0]            ring_dout;

  // Rebinner to the partitions
  logic        row_valid;
  logic        row_first;
  logic [3:0]  row_angle;
  logic [15:0] row_sample;

  // Sequencer and image path
  logic       pass_pending;
  logic       pass_running;
  logic       reload_busy;
  logic       pass_busy;
  logic       req_valid;
  logic       req_first;
  logic [3:0] req_angle;
  logic [8:0] req_t;
  logic       release_valid;
  logic [6:0] release_count;
  logic       word_avail;
  logic       credit;
  logic       launch_valid;
  logic [3:0] launch_enable;
  logic       launch_last;
  logic [7:0] coord_x;
  logic [8:0] coord_y;
  logic [3:0] part_active;
  logic       seq_halted;
  logic       img_in_busy;
  logic       img_out_busy;
  logic [63:0] img_word;
  logic        img_framing;
  logic [3:0]  psum_due;
  logic        sum_valid;
  logic [63:0] sum_data;
  logic        sum_last;

  // Partitions
  logic [3:0]       psum_valid;
  logic [3:0][23:0] psum0;
  logic [3:0][23:0] psum1;
  logic [3:0]       part_done;
  logic [3:0]       part_fail;

  // BIST and TAP
  logic        bist_req;
  logic        bist_ack;
  logic        bist_wake;
  logic        halt_req;
  logic        ring_start;
  logic [3:0]  ring_done;
  logic [3:0]  ring_fail;
  logic [3:0]  ring_busy;
  logic        ring_march_clk;
  logic        part_start;
  logic        ring_clear;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        ring_failed;
  logic [3:0]  part_failed;
  logic [3:0]  ring_bist_en;
  logic [3:0]  ring_bist_ren;
  logic [3:0]  ring_bist_wen;
  logic [3:0][10:0] ring_bist_addr;
  logic [3:0][63:0] ring_bist_din;

  // Clock roots and gates
  zbp_clk_ctrl u_clk_ctrl (
    .core_clk       (core_clk),
    .view_clk       (view_clk),
    .tck            (tck),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_sync_n),
    .view_rst_n     (view_rst_sync_n),
    .view_tvalid    (view_tvalid),
    .view_wake      (view_wake),
    .view_pending   (fifo_valid),
    .core_flush_wake(core_flush_wake),
    .img_in_tvalid  (img_in_tvalid),
    .img_busy       (img_in_busy | img_out_busy),
    .pass_busy      (pass_busy),
    .cfg_wake       (cfg_wake),
    .bist_wake      (bist_wake),
    .part_active    (part_active),
    .clk_core       (clk_core),
    .clk_core_gated (clk_core_gated),
    .clk_part       (clk_part),
    .clk_view       (clk_view),
    .clk_view_gated (clk_view_gated),
    .clock_on_core  (clock_on_core),
    .clock_on_view  (clock_on_view)
  );

  // Reset synchronizers
  zbp_rst_sync u_core_rst_sync (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  zbp_rst_sync u_view_rst_sync (
    .clk      (clk_view),
    .rst_n_in (view_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(view_rst_sync_n)
  );

  zbp_rst_sync u_tap_rst_sync (
    .clk      (tck),
    .rst_n_in (trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tap_rst_sync_n)
  );

  // View link
  zbp_view_rx u_view_rx (
    .clk_view_free (clk_view),
    .clk_view_gated(clk_view_gated),
    .rst_n         (view_rst_sync_n),
    .core_hold     (core_hold),
    .scan_en       (scan_en),
    .clock_on_view (clock_on_view),
    .hold          (wr_hold),
    .view_tdata    (view_tdata),
    .view_tvalid   (view_tvalid),
    .view_tlast    (view_tlast),
    .view_tready   (view_tready),
    .view_wake     (view_wake),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_room       (wr_room)
  );

  zbp_view_fifo u_view_fifo (
    .clk_view_free (clk_view),
    .clk_view_gated(clk_view_gated),
    .clk_core_free (clk_core),
    .clk_core_gated(clk_core_gated),
    .view_rst_n    (view_rst_sync_n),
    .core_rst_n    (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .clock_on_core (clock_on_core),
    .wr_hold       (wr_hold),
    .core_hold     (core_hold),
    .core_wake     (core_flush_wake),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_room       (wr_room),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_ready    (fifo_ready),
    .fifo_flushed  (fifo_flushed)
  );

  zbp_pkt_parse u_pkt_parse (
    .clk             (clk_core_gated),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_flushed    (fifo_flushed),
    .fifo_ready      (fifo_ready),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_ready    (cfg_wr_ready),
    .bad_packet      (bad_packet),
    .pass_req_valid  (pass_req_valid),
    .pass_req_release(pass_req_release),
    .pass_req_ready  (pass_req_ready),
    .view_start      (view_start),
    .view_word_valid (view_word_valid),
    .view_word       (view_word),
    .view_word_ready (view_word_ready),
    .view_commit     (view_commit),
    .view_abort      (view_abort),
    .ring_full       (ring_full),
    .halt_req        (halt_req),
    .halted          (parse_halted)
  );

  zbp_cfg #(
    .PASS_ANGLES(PASS_ANGLES)
  ) u_cfg (
    .clk          (clk_core_gated),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_wr_ready (cfg_wr_ready),
    .bad_packet   (bad_packet),
    .img_framing  (img_framing),
    .copy_req     (copy_req),
    .pass_pending (pass_pending),
    .pass_running (pass_running),
    .reload_busy  (reload_busy),
    .copy_done    (copy_done),
    .active_enable(active_enable),
    .active_rows  (active_rows),
    .cfg_wake     (cfg_wake),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .table_view   (table_view),
    .table_chan   (table_chan),
    .vbase        (vbase),
    .ring_full    (ring_full),
    .ring_empty   (ring_empty),
    .clock_on     (clock_on_core),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .status       (status)
  );

  zbp_ring_ctrl u_ring_ctrl (
    .clk            (clk_core_gated),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .view_start     (view_start),
    .view_word_valid(view_word_valid),
    .view_word      (view_word),
    .view_commit    (view_commit),
    .view_abort     (view_abort),
    .view_word_ready(view_word_ready),
    .ring_full      (ring_full),
    .ring_empty     (ring_empty),
    .reload_busy    (reload_busy),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .ring_clear     (ring_clear),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_busy        (rd_busy),
    .ring_ren       (ring_ren),
    .ring_wen       (ring_wen),
    .ring_addr      (ring_addr),
    .ring_din       (ring_din)
  );

  // Clock the ring March engines from a start until they have finished
  // Left on the core clock, their registers drew 1.2 mW without a BIST run
  // in top run t4, with the delay chains of their late compares.
  zbp_icg u_ring_march_gate (
    .clk (clk_core_gated),
    .en  (ring_start || (ring_busy != '0)),
    .te  (scan_en),
    .gclk(ring_march_clk)
  );

  // Ring banks, each with its March engine
  zbp_sram_2048x64 u_ring0 (
    .clk      (clk_core_gated),
    .rst_n    (core_rst_sync_n),
    .scan_mode(scan_mode),
    .ren      (ring_ren[0]),
    .wen      (ring_wen[0]),
    .addr     (ring_addr[0]),
    .din      (ring_din),
    .dout     (ring_dout[0]),
    .bist_en  (ring_bist_en[0]),
    .bist_ren (ring_bist_ren[0]),
    .bist_wen (ring_bist_wen[0]),
    .bist_addr(ring_bist_addr[0]),
    .bist_din (ring_bist_din[0])
  );

  zbp_march #(
    .ADDR_WIDTH(11),
    .READ_STAGE(1'b1)
  ) u_ring_march0 (
    .clk      (ring_march_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (ring_start),
    .bist_en  (ring_bist_en[0]),
    .bist_ren (ring_bist_ren[0]),
    .bist_wen (ring_bist_wen[0]),
    .bist_addr(ring_bist_addr[0]),
    .bist_din (ring_bist_din[0]),
    .dout     (ring_dout[0]),
    .busy     (ring_busy[0]),
    .done     (ring_done[0]),
    .fail     (ring_fail[0])
  );

  zbp_sram_2048x64 u_ring1 (
    .clk      (clk_core_gated),
    .rst_n    (core_rst_sync_n),
    .scan_mode(scan_mode),
    .ren      (ring_ren[1]),
    .wen      (ring_wen[1]),
    .addr     (ring_addr[1]),
    .din      (ring_din),
    .dout     (ring_dout[1]),
    .bist_en  (ring_bist_en[1]),
    .bist_ren (ring_bist_ren[1]),
    .bist_wen (ring_bist_wen[1]),
    .bist_addr(ring_bist_addr[1]),
    .bist_din (ring_bist_din[1])
  );

  zbp_march #(
    .ADDR_WIDTH(11),
    .READ_STAGE(1'b1)
  ) u_ring_march1 (
    .clk      (ring_march_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (ring_start),
    .bist_en  (ring_bist_en[1]),
    .bist_ren (ring_bist_ren[1]),
    .bist_wen (ring_bist_wen[1]),
    .bist_addr(ring_bist_addr[1]),
    .bist_din (ring_bist_din[1]),
    .dout     (ring_dout[1]),
    .busy     (ring_busy[1]),
    .done     (ring_done[1]),
    .fail     (ring_fail[1])
  );

  zbp_sram_2048x64 u_ring2 (
    .clk      (clk_core_gated),
    .rst_n    (core_rst_sync_n),
    .scan_mode(scan_mode),
    .ren      (ring_ren[2]),
    .wen      (ring_wen[2]),
    .addr     (ring_addr[2]),
    .din      (ring_din),
    .dout     (ring_dout[2]),
    .bist_en  (ring_bist_en[2]),
    .bist_ren (ring_bist_ren[2]),
    .bist_wen (ring_bist_wen[2]),
    .bist_addr(ring_bist_addr[2]),
    .bist_din (ring_bist_din[2])
  );

  zbp_march #(
    .ADDR_WIDTH(11),
    .READ_STAGE(1'b1)
  ) u_ring_march2 (
    .clk      (ring_march_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (ring_start),
    .bist_en  (ring_bist_en[2]),
    .bist_ren (ring_bist_ren[2]),
    .bist_wen (ring_bist_wen[2]),
    .bist_addr(ring_bist_addr[2]),
    .bist_din (ring_bist_din[2]),
    .dout     (ring_dout[2]),
    .busy     (ring_busy[2]),
    .done     (ring_done[2]),
    .fail     (ring_fail[2])
  );

  zbp_sram_2048x64 u_ring3 (
    .clk      (clk_core_gated),
    .rst_n    (core_rst_sync_n),
    .scan_mode(scan_mode),
    .ren      (ring_ren[3]),
    .wen      (ring_wen[3]),
    .addr     (ring_addr[3]),
    .din      (ring_din),
    .dout     (ring_dout[3]),
    .bist_en  (ring_bist_en[3]),
    .bist_ren (ring_bist_ren[3]),
    .bist_wen (ring_bist_wen[3]),
    .bist_addr(ring_bist_addr[3]),
    .bist_din (ring_bist_din[3])
  );

  zbp_march #(
    .ADDR_WIDTH(11),
    .READ_STAGE(1'b1)
  ) u_ring_march3 (
    .clk      (ring_march_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (ring_start),
    .bist_en  (ring_bist_en[3]),
    .bist_ren (ring_bist_ren[3]),
    .bist_wen (ring_bist_wen[3]),
    .bist_addr(ring_bist_addr[3]),
    .bist_din (ring_bist_din[3]),
    .dout     (ring_dout[3]),
    .busy     (ring_busy[3]),
    .done     (ring_done[3]),
    .fail     (ring_fail[3])
  );

  zbp_rebin #(
    .PASS_ANGLES(PASS_ANGLES)
  ) u_rebin (
    .clk       (clk_core_gated),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_first (req_first),
    .req_angle (req_angle),
    .req_t     (req_t),
    .table_view(table_view),
    .table_chan(table_chan),
    .vbase     (vbase),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_busy   (rd_busy),
    .ring_dout (ring_dout),
    .row_valid (row_valid),
    .row_first (row_first),
    .row_angle (row_angle),
    .row_sample(row_sample)
  );

  // Passes and the image path
  zbp_seq #(
    .ANGLES(ANGLES)
  ) u_seq (
    .clk             (clk_core_gated),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pass_req_valid  (pass_req_valid),
    .pass_req_release(pass_req_release),
    .pass_req_ready  (pass_req_ready),
    .copy_req        (copy_req),
    .copy_done       (copy_done),
    .active_enable   (active_enable),
    .active_rows     (active_rows),
    .pass_pending    (pass_pending),
    .pass_running    (pass_running),
    .reload_busy     (reload_busy),
    .busy            (pass_busy),
    .req_valid       (req_valid),
    .req_first       (req_first),
    .req_angle       (req_angle),
    .req_t           (req_t),
    .release_valid   (release_valid),
    .release_count   (release_count),
    .word_avail      (word_avail),
    .credit          (credit),
    .launch_valid    (launch_valid),
    .launch_enable   (launch_enable),
    .launch_last     (launch_last),
    .coord_x         (coord_x),
    .coord_y         (coord_y),
    .part_active     (part_active),
    .halt_req        (halt_req),
    .halted          (seq_halted)
  );

  zbp_img_in u_img_in (
    .clk          (clk_core_gated),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .clock_on     (clock_on_core),
    .img_in_tdata (img_in_tdata),
    .img_in_tvalid(img_in_tvalid),
    .img_in_tlast (img_in_tlast),
    .img_in_tready(img_in_tready),
    .launch_valid (launch_valid),
    .launch_last  (launch_last),
    .word_avail   (word_avail),
    .fifo_busy    (img_in_busy),
    .word         (img_word),
    .framing_error(img_framing)
  );

  zbp_img_add u_img_add (
    .clk          (clk_core_gated),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .launch_valid (launch_valid),
    .launch_enable(launch_enable),
    .launch_last  (launch_last),
    .psum0        (psum0),
    .psum1        (psum1),
    .word         (img_word),
    .psum_due     (psum_due),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last)
  );

  zbp_img_out u_img_out (
    .clk           (clk_core_gated),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .clock_on      (clock_on_core),
    .reserve       (launch_valid),
    .credit        (credit),
    .busy          (img_out_busy),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_last      (sum_last),
    .img_out_tdata (img_out_tdata),
    .img_out_tvalid(img_out_tvalid),
    .img_out_tlast (img_out_tlast),
    .img_out_tready(img_out_tready)
  );

  // Partitions
  `ZBP_PART u_part0 (
    .core_clk   (clk_part[0]),
    .rst_n      (core_rst_sync_n),
    .part_id    (2'd0),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_angle  (row_angle),
    .row_sample (row_sample),
    .coord_valid(launch_enable[0]),
    .coord_x    (coord_x),
    .coord_y    (coord_y),
    .psum_valid (psum_valid[0]),
    .psum0      (psum0[0]),
    .psum1      (psum1[0]),
    .bist_start (part_start),
    .bist_done  (part_done[0]),
    .bist_fail  (part_fail[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  `ZBP_PART u_part1 (
    .core_clk   (clk_part[1]),
    .rst_n      (core_rst_sync_n),
    .part_id    (2'd1),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_angle  (row_angle),
    .row_sample (row_sample),
    .coord_valid(launch_enable[1]),
    .coord_x    (coord_x),
    .coord_y    (coord_y),
    .psum_valid (psum_valid[1]),
    .psum0      (psum0[1]),
    .psum1      (psum1[1]),
    .bist_start (part_start),
    .bist_done  (part_done[1]),
    .bist_fail  (part_fail[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  `ZBP_PART u_part2 (
    .core_clk   (clk_part[2]),
    .rst_n      (core_rst_sync_n),
    .part_id    (2'd2),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_angle  (row_angle),
    .row_sample (row_sample),
    .coord_valid(launch_enable[2]),
    .coord_x    (coord_x),
    .coord_y    (coord_y),
    .psum_valid (psum_valid[2]),
    .psum0      (psum0[2]),
    .psum1      (psum1[2]),
    .bist_start (part_start),
    .bist_done  (part_done[2]),
    .bist_fail  (part_fail[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  `ZBP_PART u_part3 (
    .core_clk   (clk_part[3]),
    .rst_n      (core_rst_sync_n),
    .part_id    (2'd3),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_angle  (row_angle),
    .row_sample (row_sample),
    .coord_valid(launch_enable[3]),
    .coord_x    (coord_x),
    .coord_y    (coord_y),
    .psum_valid (psum_valid[3]),
    .psum0      (psum0[3]),
    .psum1      (psum1[3]),
    .bist_start (part_start),
    .bist_done  (part_done[3]),
    .bist_fail  (part_fail[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  assign scan_out[11:8] = '0;

  // Memory BIST and the TAP
  zbp_mbist u_mbist (
    .clk         (clk_core_gated),
    .clk_free    (clk_core),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .bist_req    (bist_req),
    .bist_ack    (bist_ack),
    .bist_wake   (bist_wake),
    .halt_req    (halt_req),
    .parse_halted(parse_halted),
    .seq_halted  (seq_halted),
    .ring_start  (ring_start),
    .ring_done   (ring_done),
    .ring_fail   (ring_fail),
    .part_start  (part_start),
    .part_done   (part_done),
    .part_fail   (part_fail),
    .ring_clear  (ring_clear),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .ring_failed (ring_failed),
    .part_failed (part_failed)
  );

  zbp_tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck        (tck),
    .trst_n     (tap_rst_sync_n),
    .scan_en    (scan_en),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_req   (bist_req),
    .bist_ack   (bist_ack),
    .bist_status({part_failed, ring_failed, bist_fail, bist_done, bist_busy}),
    .status     (status)
  );

  // The check below is armed once the core reset has been seen asserted, so
  // that a start from random register contents is not judged before reset
  // acts. The flag reaches no output and synthesis drops it with the assertion.
  bit latency_check_armed = 1'b0;
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      latency_check_armed <= 1'b1;
    end else begin
      latency_check_armed <= latency_check_armed;
    end
  end

  // Check the coordinate to partial-sum latency: every partition enabled for
  // a pair shows its sums in cycle 9, so that the adder register takes them
  // exactly 10 cycles after the launch, and no partition shows sums otherwise
  always_ff @(posedge clk_core_gated) begin
    if (core_rst_sync_n && !scan_mode && latency_check_armed) begin
      for (int part = 0; part < 4; part++) begin
        assert (psum_valid[part] == psum_due[part])
          else $error("partition %0d: partial sums not 10 cycles after their launch", part);
      end
    end
  end

// Zelkova-BP top-level bench

`timescale 1ns / 1ps

module zbp_tb;

  // Product under test
  // ZBP_A4 selects the 16-angle derivative, whose partitions own four angles
  // each and whose IDCODE has its own part number.
`ifdef ZBP_A4
  localparam string PRODUCT = "zbp_top_a4";
  localparam int ANGLES_EACH = 4;
  localparam logic [31:0] IDCODE = 32'h1B9C1A6B;
`else
  localparam string PRODUCT = "zbp_top";
  localparam int ANGLES_EACH = 3;
  localparam logic [31:0] IDCODE = 32'h2B9C0A6B;
`endif

  localparam int CASE_DEPTH = 1 << 17;
  localparam logic [63:0] CASE_MAGIC = 64'h5A42505F43415345;
  localparam int LATENCY = 12;
  localparam int MAX_ERRORS = 8;
  localparam int STALL_LIMIT = 60000;
  localparam int HOLD_WINDOW = 40;
  localparam int TAP_RELEASE = 2;
  localparam int SCAN_READY = 2;
  localparam int RELOAD_FILL = 56;
  localparam int RING_FAULT_DELAY = 8000;
  localparam int RING_FAULT_CYCLES = 24;
  localparam logic [7:0] MBIST_RING_FAIL = 8'h0C;
  localparam logic [7:0] MBIST_FAIL_BITS = 8'hFC;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h0800;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WORD = 8'd1;
  localparam logic [7:0] OP_VIEW = 8'd2;
  localparam logic [7:0] OP_WAIT_OUT = 8'd3;
  localparam logic [7:0] OP_WAIT_CORE = 8'd4;
  localparam logic [7:0] OP_WAIT_VIEW = 8'd5;
  localparam logic [7:0] OP_OFFER = 8'd6;
  localparam logic [7:0] OP_RESET = 8'd7;
  localparam logic [7:0] OP_HOLD = 8'd8;
  localparam logic [7:0] OP_STATUS = 8'd9;
  localparam logic [7:0] OP_IDCODE = 8'd10;
  localparam logic [7:0] OP_BIST_START = 8'd11;
  localparam logic [7:0] OP_BIST_WAIT = 8'd12;
  localparam logic [7:0] OP_BYPASS = 8'd13;
  localparam logic [7:0] OP_GAPS = 8'd14;
  localparam logic [7:0] OP_OUT_READY = 8'd15;
  localparam logic [7:0] OP_WAKE = 8'd16;
  localparam logic [7:0] OP_TAP_CUT = 8'd17;
  localparam logic [7:0] OP_TAP_JOIN = 8'd18;
  localparam logic [7:0] OP_MARK = 8'd19;
  localparam logic [7:0] OP_SCAN_RESETS = 8'd20;
  localparam logic [7:0] OP_SCAN_WINDOW = 8'd21;

  // Script entries of the power state checks
  localparam logic [7:0] OP_ROOT_CLOSE = 8'd40;

  // Core resets around a BIST start
  localparam logic [7:0] OP_BIST_STRAND = 8'd70;
  localparam logic [7:0] OP_RESET_WAIT = 8'd71;
  localparam logic [7:0] OP_BIST_READ = 8'd72;
  localparam logic [7:0] OP_PASS_SPAN = 8'd73;

  // View resets where the parser takes a packet's last word
  localparam logic [7:0] OP_RACE = 8'd80;
  localparam logic [7:0] OP_RACE_CHECK = 8'd81;
  localparam logic [7:0] OP_RACE_END = 8'd82;
  localparam int RACE_KINDS = 3;
  localparam int RACE_PASS = 1;
  localparam real RACE_PHASE = 0.8;
  localparam int RACE_SETTLE = 32;

  // Sweep of a table write across the end of a reload
  localparam logic [7:0] OP_SWEEP_PASS = 8'd60;
  localparam logic [7:0] OP_SWEEP_WRITE = 8'd61;
  localparam logic [7:0] OP_SWEEP_STATUS = 8'd62;
  localparam logic [7:0] OP_SWEEP_CHECK = 8'd63;

  // Ports of the design
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        view_clk = 1'b0;
  logic        view_rst_n = 1'b1;
  logic [31:0] view_tdata = '0;
  logic        view_tvalid = 1'b0;
  logic        view_tlast = 1'b0;
  logic        view_tready;
  logic [63:0] img_in_tdata = '0;
  logic        img_in_tvalid = 1'b0;
  logic        img_in_tlast = 1'b0;
  logic        img_in_tready;
  logic [63:0] img_out_tdata;
  logic        img_out_tvalid;
  logic        img_out_tlast;
  logic        img_out_tready = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

`ifdef ZBP_A4
  zbp_top_a4 dut (
`else
  zbp_top dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .view_clk      (view_clk),
    .view_rst_n    (view_rst_n),
    .view_tdata    (view_tdata),
    .view_tvalid   (view_tvalid),
    .view_tlast    (view_tlast),
    .view_tready   (view_tready),
    .img_in_tdata  (img_in_tdata),
    .img_in_tvalid (img_in_tvalid),
    .img_in_tlast  (img_in_tlast),
    .img_in_tready (img_in_tready),
    .img_out_tdata (img_out_tdata),
    .img_out_tvalid(img_out_tvalid),
    .img_out_tlast (img_out_tlast),
    .img_out_tready(img_out_tready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection and case data
  string       test_name = "";
  string       case_file = "";
  string       case_dir = "tests/cases";
  logic [63:0] case_mem [CASE_DEPTH];
  int          script_base = 0;
  int          pass_base = 0;
  int          pass_count = 0;
  int          view_base = 0;
  longint      limit_us = 0;
  logic        workload_figures = 1'b0;
  int          seed = 1;
  real         core_period = 11.76;
  logic        loaded = 1'b0;
  logic        ring_fault_due = 1'b0;
  logic        ring_fault_shown = 1'b0;
  logic        no_faults = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 11.76;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("bench: seed %0d", seed);
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    // The run bist faults the ring SRAMs in its first BIST run, and the
    // partitions' SRAMs in the two after it
    if (test_name == "bist" || $test$plusargs("ring_fault")) begin
      ring_fault_due = 1'b1;
    end

    // With +no_faults the run opens none of its scan windows, so every BIST
    // run must end without a fail bit
    if ($test$plusargs("no_faults")) begin
      ring_fault_due = 1'b0;
      no_faults = 1'b1;
      $display("bench: no scan windows, every BIST run must pass");
    end
    if (ring_fault_due) begin
      $display("bench: ring fault in the first BIST run");
    end

    // Take the cases from another folder when given, such as a patched copy
    // of the tree that sign-off runs from the project's root
    void'($value$plusargs("cases=%s", case_dir));
    case_file = {case_dir, "/", test_name, ".hex"};
    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_mem[i] = '0;
    end
    $readmemh(case_file, case_mem);
    if (case_mem[0] != CASE_MAGIC) begin
      $display("BENCH FAIL %s is missing or not a case file", case_file);
      $finish;
    end
    script_base = int'(case_mem[1]);
    pass_base = int'(case_mem[2]);
    pass_count = int'(case_mem[3]);
    view_base = int'(case_mem[4]);
    limit_us = longint'(case_mem[5]);
    workload_figures = case_mem[6][0];
    if (int'(case_mem[7]) != ANGLES_EACH) begin
      $display("BENCH FAIL %s holds cases of %0d angles a partition, %s has %0d", case_file,
               int'(case_mem[7]), PRODUCT, ANGLES_EACH);
      $finish;
    end
    $display("bench: %s, run %s, %0d passes, core_clk %0.3f ns, limit %0d us", PRODUCT, test_name,
             pass_count, core_period, limit_us);
    loaded = 1'b1;
  end

  // Clocks with unrelated phases. The scan test stops core_clk and view_clk
  // while they are low.
  logic core_clock_on = 1'b1;
  logic view_clock_on = 1'b1;

  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    #4.7;
    forever begin
      #8.0;
      if (view_clock_on || view_clk) begin
        view_clk = ~view_clk;
      end
    end
  end

  // tck stops low when tck_on falls, as a TAP controller may leave it in
  // Run-Test/Idle
  logic tck_on = 1'b1;

  initial begin
    #11.1;
    forever begin
      #25.0;
      if (tck_on || tck) begin
        tck = ~tck;
      end
    end
  end

  // Pass descriptors
  function automatic int pass_rows(int number);
    return int'(case_mem[pass_base + 4 * number][9:0]);
  endfunction

  function automatic int pass_words(int number);
    return 256 * pass_rows(number);
  endfunction

  function automatic logic [3:0] pass_enable(int number);
    return case_mem[pass_base + 4 * number][19:16];
  endfunction

  function automatic int pass_seed(int number);
    return int'(case_mem[pass_base + 4 * number][31:20]);
  endfunction

  function automatic logic pass_signature(int number);
    return case_mem[pass_base + 4 * number][32];
  endfunction

  function automatic logic pass_undefined(int number);
    return case_mem[pass_base + 4 * number][33];
  endfunction

  function automatic logic pass_may_be_cut(int number);
    return case_mem[pass_base + 4 * number][34];
  endfunction

  function automatic int pass_epoch(int number);
    return int'(case_mem[pass_base + 4 * number][47:40]);
  endfunction

  function automatic int pass_mark(int number);
    return int'(case_mem[pass_base + 4 * number][55:48]);
  endfunction

  function automatic int pass_expect(int number);
    return int'(case_mem[pass_base + 4 * number + 1]);
  endfunction

  function automatic int pass_signatures(int number);
    return int'(case_mem[pass_base + 4 * number + 2]);
  endfunction

  function automatic int pass_checked(int number);
    return int'(case_mem[pass_base + 4 * number + 3][31:0]);
  endfunction

  function automatic int pass_framing(int number);
    return int'(case_mem[pass_base + 4 * number + 3][63:32]) - 1;
  endfunction

  // Running pixel offered on img_in
  function automatic logic [31:0] image_pixel(int pass_seed_value, int row, int pixel);
    logic [31:0] mixed;
    mixed = (32'(pass_seed_value & 'hFFF) << 20) ^ (32'(row & 'h3FF) << 10) ^ 32'(pixel & 'h3FF);
    mixed = mixed * 32'h9E3779B1;
    return mixed ^ (mixed >> 15);
  endfunction

  // Link word n of a stored view packet
  function automatic logic [31:0] view_word(int view, int position);
    logic [63:0] entry;
    int          sample_word;
    if (position == 0) begin
      return 32'h1000_0000;
    end
    sample_word = position - 1;
    entry = case_mem[view_base + 128 * view + sample_word / 2];
    return sample_word[0] ? entry[63:32] : entry[31:0];
  endfunction

  // Errors and the verdict
  int errors = 0;
  logic finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic error(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Core cycles and progress
  longint core_cycle = 0;
  longint progress_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Resets: all three at start, then as the script asks
  logic started = 1'b0;
  logic monitors_on = 1'b0;
  int   core_resets = 0;
  longint core_release_cycle = 0;
  int   core_low_edges = 0;
  int   view_low_edges = 0;
  int   core_low_view_edges = 0;

  // Let every reset synchronizer clock in a 1 first, so that the reset gives
  // a falling edge even to registers whose gated clock is stopped.
  initial begin
    #300.5;
    core_rst_n = 1'b0;
    view_rst_n = 1'b0;
    trst_n = 1'b0;
    #150.0;
    monitors_on = 1'b1;
    #100.3;
    trst_n = 1'b1;
    #20.0;
    view_rst_n = 1'b1;
    #13.1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    started = 1'b1;
  end

  always @(posedge core_clk) begin
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge view_clk) begin
    view_low_edges <= view_rst_n ? 0 : view_low_edges + 1;
    core_low_view_edges <= core_rst_n ? 0 : core_low_view_edges + 1;
  end

  // No port takes or offers a transfer while its logic is in reset
  always @(posedge core_clk) begin
    if (monitors_on && !finished && core_low_edges >= 2) begin
      if (img_in_tready) begin
        error("img_in_tready is 1 during a core reset");
      end
      if (img_out_tvalid) begin
        error("img_out_tvalid is 1 during a core reset");
      end
    end
  end

  always @(posedge view_clk) begin
    if (monitors_on && !finished && (view_low_edges >= 2 || core_low_view_edges >= 4)) begin
      if (view_tready) begin
        error($sformatf("view_tready is 1 during a %s reset", view_rst_n ? "core" : "view"));
      end
    end
  end

  // Watchdogs
  initial begin
    wait (loaded);
    #(real'(limit_us) * 1000.0);
    error($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (started && !finished && core_cycle - progress_cycle > STALL_LIMIT) begin
      error($sformatf("watchdog: no transfer on any port for %0d core cycles", STALL_LIMIT));
      finish_run();
    end
  end

  // img_in driver
  int          in_pass = 0;
  int          in_word = 0;
  int          offer_limit = 0;
  int          in_gap_percent = 0;
  logic        in_wake_check = 1'b0;
  int          in_wait_edges = 0;
  logic        in_valid_next = 1'b0;
  logic [63:0] in_data_next = '0;
  logic        in_last_next = 1'b0;
  int          in_row = 0;
  int          in_pair = 0;
  int          in_seed = 0;

  function automatic int first_pass_of_epoch(int epoch);
    for (int number = 0; number < pass_count; number++) begin
      if (pass_epoch(number) >= epoch) begin
        return number;
      end
    end
    return pass_count;
  endfunction

  always @(posedge core_clk) begin
    if (started && !finished) begin
      if (img_in_tvalid && img_in_tready) begin
        progress_cycle = core_cycle;
        if (in_wake_check) begin
          in_wake_check = 1'b0;
          if (in_wait_edges + 1 > 4) begin
            error($sformatf("img_in word after idle taken at edge %0d, later than 4", in_wait_edges + 1));
          end
        end
        in_wait_edges = 0;
        in_word++;
        if (in_word == pass_words(in_pass)) begin
          in_pass++;
          in_word = 0;
        end
      end else if (img_in_tvalid) begin
        in_wait_edges++;
      end

      // Restart at the first pass after a core reset
      if (!core_rst_n) begin
        in_pass = first_pass_of_epoch(core_resets);
        in_word = 0;
        in_wait_edges = 0;
      end

      // Keep an offered word until it is taken
      if (img_in_tvalid && !img_in_tready && core_rst_n) begin
        in_valid_next = 1'b1;
      end else begin
        in_valid_next = (in_pass < pass_count) && (in_pass < offer_limit);
        if (in_gap_percent != 0 && $urandom_range(99) < in_gap_percent) begin
          in_valid_next = 1'b0;
        end
      end
      in_row = in_word / 256;
      in_pair = in_word % 256;
      in_seed = in_pass < pass_count ? pass_seed(in_pass) : 0;
      in_data_next = {image_pixel(in_seed, in_row, 2 * in_pair + 1), image_pixel(in_seed, in_row, 2 * in_pair)};
      in_last_next = (in_pair == 255) ^ (in_pass < pass_count && in_word == pass_framing(in_pass));
    end
  end

  // Drive the inputs at the falling edge, clear of every gated clock
  always @(negedge core_clk) begin
    img_in_tvalid <= in_valid_next;
    img_in_tdata <= in_data_next;
    img_in_tlast <= in_last_next;
    img_out_tready <= out_ready_next;
  end

  // img_out checker
  int          out_pass = 0;
  int          out_word = 0;
  int          out_ready_percent = 0;
  logic        out_hold = 1'b0;
  logic [31:0] out_signature = 32'h811C9DC5;
  longint      pass_first_cycle [64];
  longint      pass_last_cycle [64];
  logic        out_ready_next = 1'b0;
  logic        out_stalled = 1'b0;
  logic [63:0] out_stalled_data = '0;
  logic        out_stalled_last = 1'b0;

  task automatic check_word(logic [63:0] data, logic last);
    int          row;
    int          pair;
    int          seed_value;
    logic [31:0] in0;
    logic [31:0] in1;
    logic [31:0] delta0;
    logic [31:0] delta1;
    logic [63:0] expected;
    logic [15:0] check;
    logic [31:0] signature;

    if (out_pass >= pass_count) begin
      error($sformatf("img_out word %h after the last expected pass", data));
      return;
    end
    row = out_word / 256;
    pair = out_word % 256;
    seed_value = pass_seed(out_pass);
    in0 = image_pixel(seed_value, row, 2 * pair);
    in1 = image_pixel(seed_value, row, 2 * pair + 1);
    delta0 = data[31:0] - in0;
    delta1 = data[63:32] - in1;

    if (last != (pair == 255)) begin
      error($sformatf("pass %0d row %0d word %0d: img_out_tlast is %0d", out_pass, row, pair, last));
    end

    if (out_word == 0) begin
      pass_first_cycle[out_pass] = core_cycle;
      if (pass_mark(out_pass) == 1) begin
        $display("FIGURE partial_start_ns %0d", $rtoi($realtime));
      end
    end

    // Compare the value unless BIST made it undefined
    if (!pass_undefined(out_pass) || out_word < pass_checked(out_pass)) begin
      if (!pass_signature(out_pass)) begin
        expected = case_mem[pass_expect(out_pass) + out_word];
        if ({delta1, delta0} != expected) begin
          error($sformatf("pass %0d row %0d word %0d: expected %h %h got %h %h (out - in)",
                          out_pass, row, pair, expected[63:32], expected[31:0], delta1, delta0));
        end
      end else begin
        check = 16'(case_mem[pass_expect(out_pass) + out_word / 4] >> (16 * (out_word % 4)));
        if ({delta1[7:0], delta0[7:0]} != check) begin
          error($sformatf("pass %0d row %0d word %0d: expected low bytes %h %h got %h %h (out - in, got %h %h)",
                          out_pass, row, pair, check[15:8], check[7:0], delta1[7:0], delta0[7:0],
                          delta1, delta0));
        end
        signature = pair == 0 ? 32'h811C9DC5 : out_signature;
        signature = (signature * 32'h01000193) ^ delta0;
        signature = (signature * 32'h01000193) ^ delta1;
        out_signature = signature;
        if (pair == 255 && signature != case_mem[pass_signatures(out_pass) + row][31:0]) begin
          error($sformatf("pass %0d row %0d: expected signature %h got %h",
                          out_pass, row, case_mem[pass_signatures(out_pass) + row][31:0], signature));
        end
      end
    end

    if (out_word + 1 == pass_words(out_pass)) begin
      pass_last_cycle[out_pass] = core_cycle;
      $display("bench: pass %0d done, %0d words at cycle %0d", out_pass, out_word + 1, core_cycle);
      if (pass_mark(out_pass) == 1) begin
        $display("FIGURE partial_end_ns %0d", $rtoi($realtime));
      end
      out_pass++;
      out_word = 0;
    end else begin
      out_word++;
    end
  endtask

  always @(posedge core_clk) begin
    if (started && !finished) begin
      if (img_out_tvalid && img_out_tready) begin
        progress_cycle = core_cycle;
        check_word(img_out_tdata, img_out_tlast);
      end

      // An offered word stays until it is taken
      if (out_stalled && core_rst_n) begin
        if (!img_out_tvalid || img_out_tdata != out_stalled_data || img_out_tlast != out_stalled_last) begin
          error("img_out word changed or was withdrawn before it was taken");
        end
      end
      out_stalled = img_out_tvalid && !img_out_tready && core_rst_n;
      out_stalled_data = img_out_tdata;
      out_stalled_last = img_out_tlast;

      // A core reset cuts the passes of the old epoch
      if (!core_rst_n) begin
        while (out_pass < pass_count && pass_epoch(out_pass) < core_resets) begin
          if (!pass_may_be_cut(out_pass)) begin
            error($sformatf("pass %0d was cut by a core reset that the case did not expect", out_pass));
          end
          out_pass++;
        end
        out_word = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (started && !finished) begin
      out_ready_next = !out_hold && (out_ready_percent == 0 || $urandom_range(99) >= out_ready_percent);
    end
  end

  // Test access port
  logic tap_at_reset = 1'b1;
  logic tap_busy = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    progress_cycle = core_cycle;
  endtask

  // Reach Run-Test/Idle. After trst_n only the release cycles of its
  // synchronizer pass with tms at 1, so that a TAP that missed the reset
  // leaves a scan with its old instruction and fails the IDCODE check.
  task automatic tap_idle();
    logic unused;
    repeat (tap_at_reset ? TAP_RELEASE : 5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_at_reset = 1'b0;
  endtask

  // Shift from Capture through Update to Run-Test/Idle, optionally leaving
  // Shift for two cycles of Pause after bit pause_after
  task automatic tap_shift(input int length, input logic [31:0] data, input int pause_after,
                           output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after, data[i], captured[i]);
      if (i == pause_after) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, input int pause_after = -1);
    logic        unused;
    logic [31:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, 32'(code), pause_after, captured);
    if (captured[3:0] != IR_CAPTURE) begin
      error($sformatf("TAP instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured,
                        input int pause_after = -1);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(length, data, pause_after, captured);
  endtask

  // Name the part number first, since it tells the products apart
  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_idle();
    tap_dr(32, '0, value);
    if (value[27:12] != IDCODE[27:12]) begin
      error($sformatf("IDCODE: expected part %h of %s got part %h (IDCODE %h)", IDCODE[27:12], PRODUCT,
                      value[27:12], value));
    end else if (value != IDCODE) begin
      error($sformatf("IDCODE: expected %h got %h", IDCODE, value));
    end else begin
      $display("bench: IDCODE %h", value);
    end
  endtask

  task automatic tap_status(input logic [15:0] mask, input logic [15:0] expected);
    logic [31:0] value;
    tap_idle();
    tap_ir(IR_STATUS);
    tap_dr(16, '0, value);
    if ((value[15:0] & mask) != expected) begin
      error($sformatf("STATUS: expected %h under mask %h, got %h", expected, mask, value[15:0]));
    end else begin
      $display("bench: STATUS %h", value[15:0]);
    end
  endtask

  task automatic tap_bypass();
    logic [31:0] value;
    logic [7:0]  pattern;
    logic        unused;

    // Scans that pause in the middle, and an empty one
    tap_idle();
    tap_ir(IR_IDCODE, 1);
    tap_dr(32, '0, value, 15);
    if (value != IDCODE) begin
      error($sformatf("IDCODE read with a pause: expected %h got %h", IDCODE, value));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr(32, '0, value);
    if (value != IDCODE) begin
      error($sformatf("IDCODE after an empty scan: expected %h got %h", IDCODE, value));
    end

    pattern = 8'b1011_0011;
    for (int round = 0; round < 2; round++) begin
      tap_idle();
      tap_ir(round == 0 ? IR_BYPASS : 4'b0110);
      tap_dr(9, {23'd0, 1'b0, pattern}, value);
      if (value[8:0] != {pattern, 1'b0}) begin
        error($sformatf("BYPASS with instruction %b: sent %b, got %b", round == 0 ? IR_BYPASS : 4'b0110,
                        pattern, value[8:0]));
      end
    end
  endtask

  task automatic tap_bist_start();
    logic [31:0] value;
    tap_idle();
    tap_ir(IR_MBIST);
    tap_dr(8, 32'h01, value);
    $display("bench: BIST started at %0t", $time);
  endtask

  task automatic tap_bist_wait(input logic [7:0] expected);
    logic [31:0] value;
    logic        busy_seen;
    realtime     started_at;
    busy_seen = 1'b0;
    started_at = $realtime;
    tap_idle();
    tap_ir(IR_MBIST);
    forever begin
      #2000.0;
      tap_dr(8, '0, value);
      if (value[0]) begin
        busy_seen = 1'b1;
      end
      if (!value[0] && value[1]) begin
        break;
      end
      if ($realtime - started_at > 2000000.0) begin
        error("BIST did not finish within 2 ms");
        return;
      end
    end
    if (!busy_seen) begin
      error("BIST never reported busy");
    end
    if (value[7:0] != expected) begin
      error($sformatf("BIST result: expected %h got %h", expected, value[7:0]));
    end else begin
      $display("bench: BIST done at %0t, result %h", $time, value[7:0]);
    end
  endtask

  task automatic tap_cut();
    logic unused;
    tap_idle();
    tap_ir(IR_STATUS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b0, 1'b1, unused);
    end
    #10.0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #10.0;
    trst_n = 1'b1;
    tap_at_reset = 1'b1;
    tap_check_idcode();
    tap_busy = 1'b0;
  endtask

  // Start BIST and stop tck in Run-Test/Idle after the edge that leaves
  // Update-DR, so that the TAP sees no answer from the core until tck runs
  // again. With a length, reset the core for that many cycles, delay core
  // cycles after that edge, while the script goes on.
  task automatic tap_bist_strand(input logic tck_runs, input int delay, input int length);
    logic [31:0] value;
    tap_idle();
    tap_ir(IR_MBIST);
    tap_dr(8, 32'h01, value);
    tck_on = tck_runs;
    $display("bench: BIST started at %0t, tck %s", $time, tck_runs ? "running" : "stopped");
    if (length != 0) begin
      fork
        automatic int cycles = delay;
        automatic int low = length;
        begin
          repeat (cycles) @(posedge core_clk);
          pulse_core_reset(low);
        end
      join_none
    end
  endtask

  // Run tck again and read MBIST once
  task automatic tap_bist_read(input logic [7:0] expected);
    logic [31:0] value;
    tck_on = 1'b1;
    tap_idle();
    tap_ir(IR_MBIST);
    tap_dr(8, '0, value);
    if (value[7:0] != expected) begin
      error($sformatf("MBIST after the core reset: expected %h got %h", expected, value[7:0]));
    end else begin
      $display("bench: MBIST %h", value[7:0]);
    end
  endtask

  // View link
  int   view_gap_percent = 0;
  int   hold_edges = 0;
  int   hold_words = 0;
  int   hold_longest = 0;
  logic view_wake_check = 1'b0;

  task automatic link_send(input logic [31:0] data, input logic last);
    int edges;
    if (view_gap_percent != 0 && $urandom_range(99) < view_gap_percent) begin
      @(negedge view_clk);
      view_tvalid = 1'b0;
      repeat ($urandom_range(4, 1)) @(posedge view_clk);
    end
    @(negedge view_clk);
    view_tdata = data;
    view_tlast = last;
    view_tvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge view_clk);
      if (view_tvalid) begin
        edges++;
      end
    end while (!(view_tvalid && view_tready));
    progress_cycle = core_cycle;

    // The view FIFO takes a few words before a held packet stalls the link
    if (hold_words != 0) begin
      hold_longest = edges > hold_longest ? edges : hold_longest;
      hold_words--;
      if (hold_words == 0 || hold_longest > hold_edges) begin
        if (hold_longest <= hold_edges) begin
          error($sformatf("the link did not stall over %0d view_clk cycles within %0d words",
                          hold_edges, HOLD_WINDOW));
        end else begin
          $display("bench: link stalled %0d view_clk cycles", hold_longest);
        end
        hold_words = 0;
      end
    end
    if (view_wake_check && edges > 4) begin
      error($sformatf("link word after idle taken at edge %0d, later than 4", edges));
    end
    view_wake_check = 1'b0;

    // Meet an armed packet's last word with a view reset, timed from this
    // transfer's edge
    if (race_armed && last) begin
      race_armed = 1'b0;
      race_fired = 1'b1;
      fork
        race_view_reset();
        link_idle();
      join
    end
  endtask

  task automatic link_idle();
    if (view_tvalid) begin
      @(negedge view_clk);
      view_tvalid = 1'b0;
    end
  endtask

  // Resets asked for by the script
  task automatic pulse_core_reset(int length);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    core_resets++;
    $display("bench: core reset %0d at %0t", core_resets, $time);
    repeat (length) @(posedge core_clk);
    #(core_period * 0.61);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic pulse_view_reset(int length);
    #5.9;
    view_rst_n = 1'b0;
    $display("bench: view reset at %0t", $time);
    repeat (length) @(posedge view_clk);
    #9.3;
    view_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(int length);
    @(negedge tck);
    #7.0;
    trst_n = 1'b0;
    $display("bench: TAP reset at %0t", $time);
    repeat (length) @(posedge tck);
    #13.0;
    trst_n = 1'b1;
    tap_at_reset = 1'b1;
  endtask

  // Scan mode
  // Change scan_mode only while tck and both functional clocks are low, so
  // that the root muxes make no clock edge of their own.
  task automatic scan_select(input logic value);
    forever begin
      if (core_clock_on) begin
        @(negedge core_clk);
      end else begin
        @(negedge tck);
      end
      #0.5;
      if (!core_clk && !view_clk && !tck) begin
        break;
      end
    end
    scan_mode = value;
  endtask

  // Raise scan_mode for some tck cycles in the middle of a BIST run. The
  // SRAM wrappers hold every access off in scan mode, so the March writes of
  // those cycles are lost, which makes faults for the engines to find.
  task automatic scan_window(input int delay, input int cycles);
    repeat (delay) @(posedge core_clk);
    scan_select(1'b1);
    $display("bench: scan_mode high for %0d tck cycles from %0t", cycles, $time);
    repeat (cycles) @(posedge tck);
    scan_select(1'b0);
  endtask

  // Reset all three domains in scan mode with the functional clocks stopped.
  // The reset synchronizers pass the pins, so every domain leaves its reset
  // with the pin and spends no edge in a synchronizer: the TAP follows tms
  // from the first rising edge of tck, and each stream takes its first word
  // by the second edge, when its ready has followed the release.
  task automatic scan_resets();
    logic [31:0] value;
    logic        unused;
    int          in_taken;
    int          in_first;
    int          link_first;

    // Stop core_clk and view_clk and select tck
    core_clock_on = 1'b0;
    view_clock_on = 1'b0;
    wait (!core_clk && !view_clk);
    scan_select(1'b1);
    $display("bench: scan mode from %0t", $time);

    // Assert the three resets together
    core_rst_n = 1'b0;
    view_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b0;
    repeat (3) @(posedge tck);
    if (img_in_tready || img_out_tvalid || view_tready) begin
      error("a stream port is ready or valid during the resets in scan mode");
    end

    // Release them in the low half of tck, with a word offered on each stream
    @(negedge tck);
    #5.0;
    trst_n = 1'b1;
    view_rst_n = 1'b1;
    core_rst_n = 1'b1;
    img_in_tdata = 64'h0123_4567_89AB_CDEF;
    img_in_tlast = 1'b0;
    img_in_tvalid = 1'b1;
    view_tdata = 32'h0000_0000;
    view_tlast = 1'b1;
    view_tvalid = 1'b1;
    in_taken = 0;
    in_first = 0;
    link_first = 0;

    fork
      // Read IDCODE without the release cycles of functional mode
      begin
        tap_step(1'b0, 1'b0, unused);
        tap_dr(32, '0, value);
        if (value != IDCODE) begin
          error($sformatf("IDCODE in scan mode right after trst_n: expected %h got %h", IDCODE, value));
        end else begin
          $display("bench: IDCODE %h in scan mode", value);
        end
      end

      // Take four img_in words and one NULL packet
      begin
        for (int edges = 1; edges <= 4 * SCAN_READY; edges++) begin
          @(posedge tck);
          if (img_in_tvalid && img_in_tready) begin
            in_taken++;
            in_first = in_first == 0 ? edges : in_first;
          end
          if (view_tvalid && view_tready) begin
            link_first = edges;
          end
          @(negedge tck);
          img_in_tvalid = in_taken < 4;
          img_in_tdata = ~img_in_tdata;
          view_tvalid = link_first == 0;
        end
      end
    join

    $display("bench: scan mode, img_in first taken at tck edge %0d, the link at %0d", in_first, link_first);
    if (in_taken != 4 || in_first == 0 || in_first > SCAN_READY) begin
      error($sformatf("img_in in scan mode: %0d of 4 words taken, the first at tck edge %0d, limit %0d",
                      in_taken, in_first, SCAN_READY));
    end
    if (link_first == 0 || link_first > SCAN_READY) begin
      error($sformatf("link in scan mode: NULL packet taken at tck edge %0d, limit %0d", link_first,
                      SCAN_READY));
    end

    // Leave scan mode through all three resets, as at power-on
    @(negedge tck);
    #2.0;
    img_in_tvalid = 1'b0;
    view_tvalid = 1'b0;
    view_tlast = 1'b0;
    core_rst_n = 1'b0;
    view_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    core_resets++;
    scan_select(1'b0);
    core_clock_on = 1'b1;
    view_clock_on = 1'b1;
    #250.3;
    trst_n = 1'b1;
    #20.0;
    view_rst_n = 1'b1;
    #13.1;
    core_rst_n = 1'b1;
    tap_at_reset = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Table write sweep
  // Each point measures a table write's distance from its pass, in core
  // cycles between the PASS word and the write's data word, and reads
  // STATUS.table_write_held after the pass. Both words take the same path
  // into the core, so the distance is also the one between their arrivals.
  // Aimed points halve the gap between the longest distance seen held and
  // the shortest seen written at once, and then alternate between the two,
  // so that the run ends with writes in the last held cycle and in the first
  // free one.
  longint  sweep_anchor = 0;
  logic    sweep_anchored = 1'b0;
  int      sweep_distance = -1;
  int      sweep_held_longest = -1;
  int      sweep_free_shortest = -1;
  int      sweep_points = 0;
  int      sweep_repeats = 0;
  realtime core_rise_time = 0.0;

  // The receiver registers a word before the crossing, so each word is timed
  // at the view_clk edge after its transfer. Timing it at the transfer
  // itself is off by one cycle at some clock phases.
  localparam realtime SWEEP_CROSSING_NS = 16.0;

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
  end

  // Time the word just sent at its crossing edge, without holding up the
  // script, which must not leave the word on the link for another edge
  task automatic sweep_pass(input logic [31:0] data, input logic last);
    link_send(data, last);
    sweep_anchored = 1'b0;
    fork
      begin
        @(posedge view_clk);
        sweep_anchor = core_cycle;
        sweep_anchored = 1'b1;
      end
    join_none
  endtask

  // Core cycles from the PASS word to a data word sent two view_clk cycles
  // after the transfer that just ended
  function automatic int sweep_forecast();
    realtime data_time;
    data_time = $realtime + 32.0 + SWEEP_CROSSING_NS;
    return int'(core_cycle - sweep_anchor) + $rtoi((data_time - core_rise_time) / core_period);
  endfunction

  task automatic sweep_write(input logic [11:0] address, input logic [31:0] data, input logic aim);
    int target;
    target = -1;
    if (aim && (sweep_held_longest < 0 || sweep_free_shortest < 0)) begin
      error("sweep: an aimed write needs a held point and a free point first, so it is sent at once");
    end else if (aim) begin
      if (sweep_free_shortest - sweep_held_longest > 1) begin
        target = (sweep_held_longest + sweep_free_shortest) / 2;
      end else begin
        target = sweep_repeats % 2 == 0 ? sweep_held_longest : sweep_free_shortest;
        sweep_repeats++;
      end

      // Pad with NULL packets, which the parser ignores and which keep the
      // view clock running, so that the distance steps by whole view cycles
      link_send(32'h0000_0000, 1'b1);
      wait (sweep_anchored);
      while (sweep_forecast() < target) begin
        link_send(32'h0000_0000, 1'b1);
      end
    end
    link_send({4'h2, 16'h0000, address}, 1'b0);
    link_send(data, 1'b1);
    fork
      begin
        automatic int aimed = target;
        @(posedge view_clk);
        sweep_distance = int'(core_cycle - sweep_anchor);
        if (aimed >= 0) begin
          $display("bench: sweep aimed at %0d cycles, data word at %0d", aimed, sweep_distance);
        end
      end
    join_none
  endtask

  task automatic sweep_status(input logic [15:0] mask, input logic [15:0] expected);
    logic [31:0] value;
    logic        held;
    string       verdict;
    tap_idle();
    tap_ir(IR_STATUS);
    tap_dr(16, '0, value);
    if ((value[15:0] & mask) != expected) begin
      error($sformatf("STATUS: expected %h under mask %h, got %h", expected, mask, value[15:0]));
    end
    held = value[1];
    verdict = held ? "held" : "written at once";
    $display("bench: sweep point %0d, table write %0d cycles after its PASS word, %s", sweep_points,
             sweep_distance, verdict);
    if (held) begin
      if (sweep_free_shortest >= 0 && sweep_distance >= sweep_free_shortest) begin
        error($sformatf("sweep: a write at %0d cycles was held, one at %0d was not", sweep_distance,
                        sweep_free_shortest));
      end
      sweep_held_longest = sweep_distance > sweep_held_longest ? sweep_distance : sweep_held_longest;
    end else begin
      if (sweep_distance <= sweep_held_longest) begin
        error($sformatf("sweep: a write at %0d cycles was not held, one at %0d was", sweep_distance,
                        sweep_held_longest));
      end
      if (sweep_free_shortest < 0 || sweep_distance < sweep_free_shortest) begin
        sweep_free_shortest = sweep_distance;
      end
    end
    sweep_points++;
  endtask

  task automatic sweep_check();
    if (sweep_held_longest < 0 || sweep_free_shortest != sweep_held_longest + 1) begin
      error($sformatf("sweep: %0d points did not meet the end of the hold, longest held %0d, shortest free %0d",
                      sweep_points, sweep_held_longest, sweep_free_shortest));
    end else begin
      $display("bench: sweep of %0d points: held at %0d cycles, in the last held cycle, and written at once at %0d",
               sweep_points, sweep_held_longest, sweep_free_shortest);
    end
  endtask

  // Script
  task automatic wait_out(int number, int words);
    while (!(out_pass > number || (out_pass == number && out_word >= words))) begin
      @(posedge core_clk);
    end
  endtask

  // Bound a pass from the core reset's release
  task automatic pass_span_check(input int number, input int limit);
    longint span;
    wait_out(number, pass_words(number));
    span = pass_last_cycle[number] - core_release_cycle;
    if (span > limit) begin
      error($sformatf("pass %0d ended %0d core cycles after the core reset, over its %0d", number, span, limit));
    end else begin
      $display("bench: pass %0d ended %0d core cycles after the core reset, limit %0d", number, span, limit);
    end
  endtask

  // View resets at a word's take
  // The reset falls RACE_PHASE of a core period after the last of race_edges
  // core_clk edges, counted from the view_clk edge that transfers the word,
  // so each sweep point is one core cycle later. STATUS then shows whether
  // the word was taken, and a packet that was not is sent again.
  int   race_edges = 0;
  int   race_length = 0;
  int   race_kind = 0;
  logic race_armed = 1'b0;
  logic race_fired = 1'b0;
  int   race_first = 0;
  int   race_end = 0;
  int   race_out_pass = 0;
  int   race_points [RACE_KINDS] = '{default: 0};
  int   race_taken_first [RACE_KINDS] = '{default: -1};
  int   race_kept_last [RACE_KINDS] = '{default: -1};

  function automatic string race_word(int kind);
    case (kind)
      0: return "last word of a VIEW packet";
      1: return "PASS word";
      default: return "data word of a CONFIG packet";
    endcase
  endfunction

  task automatic race_view_reset();
    repeat (race_edges) @(posedge core_clk);
    #(core_period * RACE_PHASE);
    view_rst_n = 1'b0;
    repeat (race_length) @(posedge view_clk);
    #9.3;
    view_rst_n = 1'b1;
  endtask

  task automatic race_check(input logic [15:0] mask, input logic [15:0] taken_value,
                            input logic [15:0] kept_value, output logic kept);
    logic [31:0] value;
    logic        pass_seen;
    string       verdict;
    tap_idle();
    tap_ir(IR_STATUS);
    tap_dr(16, '0, value);
    kept = 1'b0;
    verdict = "taken";
    if ((value[15:0] & mask) == taken_value) begin
      if (race_taken_first[race_kind] < 0 || race_edges < race_taken_first[race_kind]) begin
        race_taken_first[race_kind] = race_edges;
      end
    end else if ((value[15:0] & mask) == kept_value) begin
      verdict = "as it was";
      kept = 1'b1;
      race_kept_last[race_kind] = race_edges > race_kept_last[race_kind] ? race_edges : race_kept_last[race_kind];
    end else begin
      verdict = "neither";
      error($sformatf("view reset %0d core edges after the %s: STATUS %h under mask %h is neither the word taken (%h) nor as it was (%h)",
                      race_edges, race_word(race_kind), value[15:0], mask, taken_value, kept_value));
    end

    // A PASS word that was taken has given its pass on img_out by now
    if (race_kind == RACE_PASS && verdict != "neither") begin
      pass_seen = out_pass > race_out_pass || out_word != 0;
      if (pass_seen == kept) begin
        error($sformatf("view reset %0d core edges after the PASS word: STATUS shows the word %s, but img_out %s its pass",
                        race_edges, verdict, pass_seen ? "gave" : "did not give"));
      end
    end
    race_points[race_kind]++;
    $display("bench: view reset %0d core edges after the %s: %s, STATUS %h", race_edges, race_word(race_kind),
             verdict, value[15:0]);
  endtask

  // A sweep must keep the word out at its early points and take it at its
  // late ones. A clock phase moves the take by one edge at most, so a reset
  // over one edge later than one that let the word in must not keep it out.
  task automatic race_sweep_check();
    for (int kind = 0; kind < RACE_KINDS; kind++) begin
      if (race_points[kind] == 0) begin
        continue;
      end
      if (race_taken_first[kind] < 0 || race_kept_last[kind] < 0) begin
        error($sformatf("view resets at the %s: in %0d points the word was %s, so the sweep missed the cycle that takes it",
                        race_word(kind), race_points[kind], race_taken_first[kind] < 0 ? "never taken" : "always taken"));
      end else if (race_kept_last[kind] > race_taken_first[kind] + 1) begin
        error($sformatf("view resets at the %s: one %0d core edges after it kept the word out, one at %0d let it in",
                        race_word(kind), race_kept_last[kind], race_taken_first[kind]));
      end else begin
        $display("bench: view resets at the %s: kept out up to %0d core edges after its transfer, taken from %0d",
                 race_word(kind), race_kept_last[kind], race_taken_first[kind]);
      end
      race_points[kind] = 0;
      race_taken_first[kind] = -1;
      race_kept_last[kind] = -1;
    end
  endtask

  task automatic run_end();
    link_idle();
    wait_out(pass_count - 1, pass_words(pass_count - 1));
    repeat (200) @(posedge core_clk);
    if (workload_figures && pass_count >= 2) begin
      longint span;
      longint hundredths;
      longint reload;
      int     last;
      int     angles;
      last = pass_count - 1;
      span = pass_last_cycle[last] - pass_first_cycle[last] + 1;
      hundredths = (span * 100 + 256) / 512;
      reload = pass_first_cycle[last] - pass_last_cycle[last - 1] - LATENCY;
      angles = ANGLES_EACH * $countones(pass_enable(last));
      $display("FIGURE reload_cycles %0d", reload);
      $display("FIGURE pass_angles %0d", angles);
      $display("FIGURE row_cycles %0d.%02d", hundredths / 100, hundredths % 100);
      $display("FIGURE cycles %0d", core_cycle);

      // Check the reload against its samples and the fill
      if (reload >= 512 * angles + RELOAD_FILL) begin
        error($sformatf("reload of %0d angles took %0d cycles, over %0d samples and a fill under %0d",
                        angles, reload, 512 * angles, RELOAD_FILL));
      end
    end
    finish_run();
  endtask

  initial begin
    logic [63:0] entry;
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] a;
    logic [31:0] b;
    int          pc;
    int          replay_return;
    logic        replaying;
    logic        kept;

    wait (loaded && started);
    pc = script_base;
    replaying = 1'b0;
    forever begin
      // Go on after a packet sent again
      if (replaying && pc == race_end) begin
        pc = replay_return;
        replaying = 1'b0;
      end
      entry = case_mem[pc];
      pc++;
      op = entry[63:56];
      flags = entry[55:48];
      a = entry[47:32];
      b = entry[31:0];
      if (!(op inside {OP_WORD, OP_VIEW, OP_HOLD, OP_WAKE, OP_GAPS, OP_OFFER, OP_RESET, OP_MARK, OP_TAP_CUT})
          || (op == OP_RESET && flags == 2)) begin
        link_idle();
      end
      case (op)
        OP_END: begin
          run_end();
        end
        OP_WORD: begin
          link_send(b, flags[0]);
        end
        OP_VIEW: begin
          for (int position = int'(b[31:16]); position < int'(b[15:0]); position++) begin
            link_send(view_word(int'(a), position),
                      (position == 256 && !flags[1]) || (flags[0] && position == int'(b[15:0]) - 1));
          end
        end
        OP_WAIT_OUT: begin
          wait_out(int'(a), int'(b));
        end
        OP_WAIT_CORE: begin
          repeat (b) @(posedge core_clk);
        end
        OP_WAIT_VIEW: begin
          repeat (b) @(posedge view_clk);
        end
        OP_OFFER: begin
          offer_limit = int'(b);
        end
        OP_RESET: begin
          // Wait out the delay with the link idle, then let the link go on
          // only once the reset is asserted, so that every later word comes
          // after it. A forked call reads its arguments only when it starts,
          // so they are copied first.
          if (flags != 2 && a != 0) begin
            link_idle();
            repeat (a) @(posedge core_clk);
          end
          case (flags)
            0: begin
              fork
                automatic int length = int'(b);
                pulse_core_reset(length);
              join_none
              wait (!core_rst_n);
            end
            1: begin
              fork
                automatic int length = int'(b);
                pulse_view_reset(length);
              join_none
              wait (!view_rst_n);
            end
            default: pulse_tap_reset(int'(b));
          endcase
        end
        OP_HOLD: begin
          hold_edges = int'(b);
          hold_words = HOLD_WINDOW;
          hold_longest = 0;
        end
        OP_STATUS: begin
          if (no_faults) begin
            tap_status(a, b[15:0] & ~STATUS_BIST_FAIL);
          end else begin
            tap_status(a, ring_fault_shown ? b[15:0] | (a & STATUS_BIST_FAIL) : b[15:0]);
          end
        end
        OP_IDCODE: begin
          tap_check_idcode();
        end
        OP_BIST_START: begin
          tap_bist_start();

          // For the run bist or with +ring_fault, open a scan window in the
          // first BIST run after the partition engines have ended, in the
          // ring's third March element (up r1,w0). The ring words of those
          // cycles keep their ones, so only the ring engines fail, in the
          // next element, and the run expects their fail bits until the next
          // BIST start.
          ring_fault_shown = ring_fault_due;
          if (ring_fault_due) begin
            ring_fault_due = 1'b0;
            scan_window(RING_FAULT_DELAY, RING_FAULT_CYCLES);
          end
        end
        OP_BIST_WAIT: begin
          if (no_faults) begin
            tap_bist_wait(b[7:0] & ~MBIST_FAIL_BITS);
          end else begin
            tap_bist_wait(ring_fault_shown ? b[7:0] | MBIST_RING_FAIL : b[7:0]);
          end
        end
        OP_BYPASS: begin
          tap_bypass();
        end
        OP_GAPS: begin
          view_gap_percent = int'(b[23:16]);
          in_gap_percent = int'(b[15:8]);
          out_ready_percent = int'(b[7:0]);
        end
        OP_OUT_READY: begin
          out_hold = !b[0];
        end
        OP_WAKE: begin
          view_wake_check = flags[0];
          in_wake_check = flags[1];
        end
        OP_TAP_CUT: begin
          tap_busy = 1'b1;
          fork
            tap_cut();
          join_none
        end
        OP_TAP_JOIN: begin
          wait (!tap_busy);
        end
        OP_SCAN_RESETS: begin
          scan_resets();
        end
        OP_SCAN_WINDOW: begin
          if (!no_faults) begin
            scan_window(int'(a), int'(b));
          end
        end
        OP_MARK: begin
          if (a == 0) begin
            $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
          end else begin
            $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
          end
        end
        OP_ROOT_CLOSE: begin
          root_close_check();
        end

        // Core resets around a BIST start
        OP_BIST_STRAND: begin
          tap_bist_strand(flags[0], int'(a), int'(b));
        end
        OP_RESET_WAIT: begin
          if (flags[0] && core_resets >= int'(b)) begin
            error("the link was still held when the core reset came");
          end
          wait (core_resets >= int'(b));
          wait (core_rst_n);
        end
        OP_BIST_READ: begin
          tap_bist_read(b[7:0]);
        end
        OP_PASS_SPAN: begin
          pass_span_check(int'(a), int'(b));
        end

        // View resets at a word's take
        OP_RACE: begin
          // Let the parser take every word before the raced packet, so
          // that the reset meets no other word on its way
          repeat (RACE_SETTLE) @(posedge core_clk);
          race_kind = int'(flags);
          race_edges = int'(a);
          race_length = int'(b);
          race_first = pc;
          race_out_pass = out_pass;
          race_armed = 1'b1;
        end
        OP_RACE_CHECK: begin
          race_check(a, b[15:0], b[31:16], kept);
          if (kept) begin
            replay_return = pc;
            pc = race_first;
            replaying = 1'b1;
          end
        end
        OP_RACE_END: begin
          race_sweep_check();
        end

        // Table write sweep
        OP_SWEEP_PASS: begin
          sweep_pass(b, flags[0]);
        end
        OP_SWEEP_WRITE: begin
          sweep_write(a[11:0], b, flags[0]);
        end
        OP_SWEEP_STATUS: begin
          if (no_faults) begin
            sweep_status(a, b[15:0] & ~STATUS_BIST_FAIL);
          end else begin
            sweep_status(a, ring_fault_shown ? b[15:0] | (a & STATUS_BIST_FAIL) : b[15:0]);
          end
        end
        OP_SWEEP_CHECK: begin
          sweep_check();
        end
        default: begin
          error($sformatf("unknown script entry %h", entry));
          finish_run();
        end
      endcase

      // Mark where the raced packet ends
      if (race_fired) begin
        race_end = pc;
        race_fired = 1'b0;
      end
    end
  end

  // Root gate after a core reset
  // With nothing offered, the core root gate closes 16 cycles after the
  // reset has passed its two-flop synchronizer, and img_in_tready, which its
  // clock-on register qualifies, falls a cycle ahead of the gate. Counted
  // from the rising edge of core_rst_n, the ready must therefore fall at the
  // 18th core_clk edge, neither later nor before the 16 idle cycles.
  localparam int ROOT_CLOSE_EDGES = 2 + 16;
  localparam int ROOT_CHECK_EDGES = 100;

  task automatic root_close_check();
    int edges;
    int opened;
    int closed;
    wait (core_rst_n);
    opened = 0;
    closed = 0;
    for (edges = 1; edges <= ROOT_CHECK_EDGES && closed == 0; edges++) begin
      @(posedge core_clk);
      if (img_in_tvalid || view_tvalid) begin
        error("root gate check: a word was offered after the core reset");
        return;
      end
      if (opened == 0 && img_in_tready) begin
        opened = edges;
      end else if (opened != 0 && !img_in_tready) begin
        closed = edges;
      end
    end
    if (opened == 0 || closed == 0) begin
      error($sformatf("root gate check: img_in_tready rose at edge %0d and fell at edge %0d of %0d after the core reset",
                      opened, closed, ROOT_CHECK_EDGES));
    end else if (closed > ROOT_CLOSE_EDGES) begin
      error($sformatf("root gate open %0d core_clk edges after the core reset, limit %0d", closed,
                      ROOT_CLOSE_EDGES));
    end else if (closed < ROOT_CLOSE_EDGES) begin
      error($sformatf("root gate closed at edge %0d after the core reset, before the 16 idle cycles ended at edge %0d",
                      closed, ROOT_CLOSE_EDGES));
    end else begin
      $display("bench: root gate closed at edge %0d after the core reset", closed);
    end
  endtask

endmodule

// March C- engine

module zbp_march #(
  parameter int ADDR_WIDTH = 9,
  parameter bit READ_STAGE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  bist_en,
  output logic                  bist_ren,
  output logic                  bist_wen,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [63:0]           bist_din,
  input  logic [63:0]           dout,
  output logic                  busy,
  output logic                  done,
  output logic                  fail
);

  // ENTER and LEAVE keep every enable low for one cycle on each side of a
  // change of bist_en, as the SRAM datasheet requires.
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    EXIT
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                state;
  state_t                next_state;
  logic [2:0]            element;
  logic [2:0]            next_element;
  logic                  phase;
  logic                  next_phase;
  logic [ADDR_WIDTH-1:0] next_addr;
  logic                  two_ops;
  logic                  descending;
  logic                  last_addr;
  logic                  next_read;
  logic                  data_bit;
  logic                  check;
  logic                  expect_bit;
  logic                  compare_check;
  logic                  compare_expect;
  logic [63:0]           compare_word;
  logic                  finished;
  logic [7:0]            mismatch;

  // Walk the elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign two_ops    = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_addr  = descending ? (bist_addr == '0) : (bist_addr == '1);

  always_comb begin
    next_state   = state;
    next_element = element;
    next_phase   = phase;
    next_addr    = bist_addr;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = ENTER;
        end
      end
      ENTER: begin
        next_state   = RUN;
        next_element = 3'd0;
        next_addr    = '0;
      end
      RUN: begin
        if (two_ops && !phase) begin
          next_phase = 1'b1;
        end else if (!last_addr) begin
          next_phase = 1'b0;
          next_addr  = descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
        end else if (element != LAST_ELEMENT) begin
          next_element = element + 3'd1;
          next_phase   = 1'b0;
          next_addr    = (element == 3'd2) || (element == 3'd3) ? '1 : '0;
        end else begin
          next_state = LEAVE;
        end
      end
      LEAVE: begin
        next_state = EXIT;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // Every element but the first reads before it writes
  assign next_read = (next_element != 3'd0) && !next_phase;

  // Writes of odd elements store ones, and reads of even elements expect ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= 3'd0;
      phase     <= 1'b0;
      bist_addr <= '0;
      bist_en   <= 1'b0;
      bist_ren  <= 1'b0;
      bist_wen  <= 1'b0;
      data_bit  <= 1'b0;
    end else begin
      state     <= next_state;
      element   <= next_element;
      phase     <= next_phase;
      bist_addr <= next_addr;
      bist_en   <= (next_state == ENTER) || (next_state == RUN) || (next_state == LEAVE);
      bist_ren  <= (next_state == RUN) && next_read;
      bist_wen  <= (next_state == RUN) && !next_read;
      data_bit  <= next_element[0] ^ next_read;
    end
  end

  assign bist_din = {64{data_bit}};

  // Mark the cycle that has a read's word on dout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      check      <= bist_ren;
      expect_bit <= data_bit;
    end
  end

  // The 2048x64 macro gives its word 9.52 ns into the 11.76 ns period at the
  // slow corner (top run t4), so READ_STAGE registers dout with no logic
  // ahead of the flops and compares one cycle later. Done and busy wait for
  // that cycle too, to report a fault in the last read with done.
  if (READ_STAGE) begin : g_read_stage
    logic        read_clk;
    logic [63:0] read_word;
    logic        read_check;
    logic        read_expect;
    logic        exit_late;

    zbp_icg u_read_gate (
      .clk (clk),
      .en  (check),
      .te  (scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= dout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_check  <= 1'b0;
        read_expect <= 1'b0;
        exit_late   <= 1'b0;
      end else begin
        read_check  <= check;
        read_expect <= expect_bit;
        exit_late   <= (state == EXIT);
      end
    end

    assign compare_check  = read_check;
    assign compare_expect = read_expect;
    assign compare_word   = read_word;
    assign finished       = exit_late;
    assign busy           = (state != IDLE) || exit_late;
  end else begin : g_direct
    assign compare_check  = check;
    assign compare_expect = expect_bit;
    assign compare_word   = dout;
    assign finished       = (state == EXIT);
    assign busy           = (state != IDLE);
  end

  // Compare in byte groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        mismatch[group] <= compare_check && (compare_word[8*group +: 8] != {8{compare_expect}});
      end
    end
  end

  // Hold the result until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= done || finished;
      fail <= fail || (mismatch != '0);
    end
  end

  // Check that fail never rises while done is high, unless a start clears
  // both. The check is armed once a reset has been seen, so that a start
  // from random register contents is not judged before reset acts, and it
  // looks at the edge that would raise fail, because a partition's engine
  // has its clock stopped right after. Synthesis drops it.
  bit order_check_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_check_armed <= 1'b1;
    end else begin
      order_check_armed <= order_check_armed;
    end
  end

  always @(posedge clk) begin
    if (order_check_armed && done && !(state == IDLE && start)) begin
      assert (fail || mismatch == '0)
        else $error("March fail raised after done");
    end
  end

endmodule

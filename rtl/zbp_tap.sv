// Test access port

module zbp_tap #(
  parameter logic [31:0] IDCODE = 32'h2B9C0A6B
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic [7:0]  bist_status,
  input  logic [15:0] status
);

  typedef enum logic [3:0] {
    RESET,
    IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_STATUS  = 4'b1001;

  state_t      state;
  state_t      next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        ir_shift_gclk;
  logic        ir_gclk;
  logic        dr_gclk;
  logic [15:0] status_sync;
  logic [8:0]  bist_sync;
  logic        ack_sync;
  logic        start;

  // Follow the IEEE 1149.1 state diagram, one table for each value of tms
  always_comb begin
    if (tms) begin
      case (state)
        RESET:      next_state = RESET;
        IDLE:       next_state = SELECT_DR;
        SELECT_DR:  next_state = SELECT_IR;
        CAPTURE_DR: next_state = EXIT1_DR;
        SHIFT_DR:   next_state = EXIT1_DR;
        EXIT1_DR:   next_state = UPDATE_DR;
        PAUSE_DR:   next_state = EXIT2_DR;
        EXIT2_DR:   next_state = UPDATE_DR;
        UPDATE_DR:  next_state = SELECT_DR;
        SELECT_IR:  next_state = RESET;
        CAPTURE_IR: next_state = EXIT1_IR;
        SHIFT_IR:   next_state = EXIT1_IR;
        EXIT1_IR:   next_state = UPDATE_IR;
        PAUSE_IR:   next_state = EXIT2_IR;
        EXIT2_IR:   next_state = UPDATE_IR;
        default:    next_state = SELECT_DR;
      endcase
    end else begin
      case (state)
        RESET:      next_state = IDLE;
        IDLE:       next_state = IDLE;
        SELECT_DR:  next_state = CAPTURE_DR;
        CAPTURE_DR: next_state = SHIFT_DR;
        SHIFT_DR:   next_state = SHIFT_DR;
        EXIT1_DR:   next_state = PAUSE_DR;
        PAUSE_DR:   next_state = PAUSE_DR;
        EXIT2_DR:   next_state = SHIFT_DR;
        UPDATE_DR:  next_state = IDLE;
        SELECT_IR:  next_state = CAPTURE_IR;
        CAPTURE_IR: next_state = SHIFT_IR;
        SHIFT_IR:   next_state = SHIFT_IR;
        EXIT1_IR:   next_state = PAUSE_IR;
        PAUSE_IR:   next_state = PAUSE_IR;
        EXIT2_IR:   next_state = SHIFT_IR;
        default:    next_state = IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  zbp_icg u_ir_shift_gate (
    .clk (tck),
    .en  (state == CAPTURE_IR || state == SHIFT_IR),
    .te  (scan_en),
    .gclk(ir_shift_gclk)
  );

  always_ff @(posedge ir_shift_gclk or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  zbp_icg u_ir_gate (
    .clk (tck),
    .en  (state == UPDATE_IR || state == RESET),
    .te  (scan_en),
    .gclk(ir_gclk)
  );

  always_ff @(posedge ir_gclk or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == RESET) begin
      ir <= IR_IDCODE;
    end else begin
      ir <= ir_shift;
    end
  end

  // Bring the core's status to tck
  zbp_sync #(
    .WIDTH(16)
  ) u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (status),
    .q    (status_sync)
  );

  zbp_sync #(
    .WIDTH(9)
  ) u_bist_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    ({bist_ack, bist_status}),
    .q    (bist_sync)
  );

  assign ack_sync = bist_sync[8];

  // Capture and shift the selected data register
  // Busy shows a request only until the core answers it. After a core reset
  // the core answers a stale request without a run, and its own busy then
  // stays low.
  always_comb begin
    case (ir)
      IR_IDCODE: dr_capture = IDCODE;
      IR_MBIST:  dr_capture = {24'd0, bist_sync[7:1], bist_sync[0] | (bist_req & !ack_sync)};
      IR_STATUS: dr_capture = {16'd0, status_sync};
      default:   dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr[31:1]};
    case (ir)
      IR_IDCODE: dr_shifted[31] = tdi;
      IR_MBIST:  dr_shifted[7] = tdi;
      IR_STATUS: dr_shifted[15] = tdi;
      default:   dr_shifted[0] = tdi;
    endcase
  end

  zbp_icg u_dr_gate (
    .clk (tck),
    .en  (state == CAPTURE_DR || state == SHIFT_DR),
    .te  (scan_en),
    .gclk(dr_gclk)
  );

  always_ff @(posedge dr_gclk or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else begin
      dr <= dr_shifted;
    end
  end

  // Request a BIST run and hold the request until the core answers
  assign start = (state == UPDATE_DR) && (ir == IR_MBIST) && dr[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (ack_sync) begin
      bist_req <= 1'b0;
    end else if (start) begin
      bist_req <= 1'b1;
    end
  end

  // Drive tdo from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

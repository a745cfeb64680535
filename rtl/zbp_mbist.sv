// Memory BIST controller

module zbp_mbist (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_req,
  output logic       bist_ack,
  output logic       bist_wake,
  output logic       halt_req,
  input  logic       parse_halted,
  input  logic       seq_halted,
  output logic       ring_start,
  input  logic [3:0] ring_done,
  input  logic [3:0] ring_fail,
  output logic       part_start,
  input  logic [3:0] part_done,
  input  logic [3:0] part_fail,
  output logic       ring_clear,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic       ring_failed,
  output logic [3:0] part_failed
);

  typedef enum logic [2:0] {
    IDLE,
    HALT,
    DRAIN,
    RUN,
    REPORT,
    FINISH
  } state_t;

  // The reload pipeline takes 16 cycles to the last pad word, and the pixel
  // pipeline 12 to the output FIFO, so 32 cycles empty both.
  localparam logic [4:0] DRAIN_LAST = 5'd31;

  // A partition's done of the last run may still show for a few cycles after
  // the start, until the start has passed its port registers.
  localparam logic [4:0] GUARD_LAST = 5'd15;

  state_t     state;
  logic       request;
  logic       new_request;
  logic       after_reset;
  logic [4:0] wait_count;
  logic [3:0] ring_seen;
  logic [3:0] part_seen;
  logic       all_seen;
  logic       result_load;
  logic       result_gclk;

  // Bring the TAP's request to the core on the ungated clock, so that it can
  // open the root gate
  // The core reset leaves this synchronizer alone, because the TAP holds its
  // request through a core reset until it sees the answer. The first cycle
  // after the reset answers a request that is already high, without a run.
  zbp_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk_free),
    .rst_n(1'b1),
    .d    (bist_req),
    .q    (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  assign new_request = request && !bist_ack && !after_reset;
  assign bist_wake   = (request != bist_ack) || (state != IDLE);
  assign all_seen    = (ring_seen == 4'hF) && (part_seen == 4'hF);

  // Run the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= HALT;
          end
        end
        HALT: begin
          if (parse_halted && seq_halted) begin
            state      <= DRAIN;
            wait_count <= '0;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == DRAIN_LAST) begin
            state      <= RUN;
            wait_count <= '0;
          end
        end
        RUN: begin
          if (wait_count != GUARD_LAST) begin
            wait_count <= wait_count + 5'd1;
          end else if (all_seen) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer every request, and raise busy a cycle ahead of the answer, so the
  // TAP never sees the answer without busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
    end else if (after_reset) begin
      bist_ack <= request;
    end else if (request && !bist_ack) begin
      bist_ack <= (state != IDLE);
    end else if (!request) begin
      bist_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_req   <= 1'b0;
      ring_start <= 1'b0;
      part_start <= 1'b0;
      ring_clear <= 1'b0;
    end else begin
      halt_req   <= (state == IDLE && new_request) || (state != IDLE && state != FINISH);
      ring_start <= (state == DRAIN) && (wait_count == DRAIN_LAST);
      part_start <= (state == DRAIN) && (wait_count == DRAIN_LAST);
      ring_clear <= (state == REPORT);
    end
  end

  // Collect each engine's end after the guard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_seen <= '0;
      part_seen <= '0;
    end else if (state != RUN) begin
      ring_seen <= '0;
      part_seen <= '0;
    end else if (wait_count == GUARD_LAST) begin
      ring_seen <= ring_seen | ring_done;
      part_seen <= part_seen | part_done;
    end
  end

  // Hold the result until the next start: the fail bits first, then done,
  // then busy falls, one cycle apart
  logic       ring_failed_next;
  logic [3:0] part_failed_next;

  assign result_load = (state == IDLE && new_request) || (state == RUN && wait_count == GUARD_LAST);

  zbp_icg u_result_gate (
    .clk (clk),
    .en  (result_load),
    .te  (scan_en),
    .gclk(result_gclk)
  );

  assign ring_failed_next = (state == IDLE) ? 1'b0 : ring_failed | (|ring_fail);
  assign part_failed_next = (state == IDLE) ? 4'd0 : part_failed | part_fail;

  // Register the summary too, because it crosses to tck through a synchronizer
  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_failed <= 1'b0;
      part_failed <= '0;
      fail        <= 1'b0;
    end else begin
      ring_failed <= ring_failed_next;
      part_failed <= part_failed_next;
      fail        <= ring_failed_next || (part_failed_next != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (state == IDLE && new_request) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (state == REPORT) begin
      done <= 1'b1;
    end else if (state == FINISH) begin
      busy <= 1'b0;
    end
  end


endmodule

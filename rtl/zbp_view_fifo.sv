// View link clock-crossing FIFO

module zbp_view_fifo (
  input  logic        clk_view_free,
  input  logic        clk_view_gated,
  input  logic        clk_core_free,
  input  logic        clk_core_gated,
  input  logic        view_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        clock_on_core,
  output logic        wr_hold,
  output logic        core_hold,
  output logic        core_wake,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic        wr_room,
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_ready,
  output logic        fifo_flushed
);

  localparam int DEPTH = 16;
  localparam int ROOM = 3;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DISCARD,
    RELEASE
  } flush_t;

  flush_t      flush_state;
  logic        core_request;
  logic        core_request_view;
  logic        view_request;
  logic        view_answer;
  logic        view_request_core;
  logic        view_answer_core;
  logic        rd_discard;
  logic        rd_hold;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_binary;
  logic [4:0]  wr_gray_sync;
  logic [4:0]  wr_gray_core;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_binary;
  logic [4:0]  rd_gray_view;
  logic [4:0]  used;
  logic [32:0] mem [DEPTH];
  logic        empty;
  logic        load;
  logic        clk_write;
  logic        clk_out;

  // Flush handshake
  // A reset clears only its own side. The other side learns of it through a
  // synchronizer on its free-running clock, and the read side then discards
  // the contents by taking the write pointer. Scan mode bypasses the
  // handshake, because there both sides leave reset with their pins (review
  // R4).
  always_ff @(posedge clk_view_free or negedge view_rst_n) begin
    if (!view_rst_n) begin
      view_request <= 1'b1;
      view_answer  <= 1'b0;
    end else begin
      if (core_request_view) begin
        view_request <= 1'b0;
      end
      view_answer <= core_request_view && !wr_valid;
    end
  end

  zbp_sync #(.WIDTH(1)) u_core_request_sync (
    .clk   (clk_view_free),
    .rst_n (view_rst_n),
    .d     (core_request),
    .q     (core_request_view)
  );

  assign wr_hold = (view_request || core_request_view || view_answer) && !scan_mode;

  zbp_sync #(.WIDTH(2)) u_view_flush_sync (
    .clk   (clk_core_free),
    .rst_n (core_rst_n),
    .d     ({view_request, view_answer}),
    .q     ({view_request_core, view_answer_core})
  );

  always_ff @(posedge clk_core_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_state  <= REQUEST;
      core_request <= 1'b1;
    end else begin
      case (flush_state)
        IDLE: begin
          if (view_request_core) begin
            flush_state  <= REQUEST;
            core_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (view_answer_core) begin
            flush_state <= DISCARD;
          end
        end
        // Drop the request a cycle after the read pointer has moved, so that
        // the write side sees it settled before it opens
        DISCARD: begin
          if (rd_gray == wr_gray_core) begin
            flush_state  <= RELEASE;
            core_request <= 1'b0;
          end
        end
        default: begin
          if (!view_answer_core) begin
            flush_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_hold  = core_request && !scan_mode;
  assign rd_discard = (flush_state == DISCARD) && !scan_mode;
  assign rd_hold    = (view_request_core || (flush_state != IDLE)) && !scan_mode;
  // Wake the core gate for the pointer only once it is closing, so that a
  // flush after a core reset leaves the gate's 16 idle cycles as they are
  assign core_wake  = (view_request_core || (rd_discard && (rd_gray != wr_gray_core) && !clock_on_core)) && !scan_mode;

  // Step the write pointer
  assign wr_binary = gray_to_binary(wr_gray);

  zbp_icg u_icg_write (
    .clk  (clk_view_gated),
    .en   (wr_valid),
    .te   (scan_en),
    .gclk (clk_write)
  );

  always_ff @(posedge clk_write or negedge view_rst_n) begin
    if (!view_rst_n) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= binary_to_gray(wr_binary + 5'd1);
    end
  end

  // Write one entry through its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [32:0] entry;

    zbp_icg u_icg_entry (
      .clk  (clk_view_gated),
      .en   (wr_valid & (wr_binary[3:0] == i[3:0])),
      .te   (scan_en),
      .gclk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= {wr_last, wr_data};
    end

    assign mem[i] = entry;
  end

  // Room for the word in the receiver and two more
  zbp_sync #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (clk_view_gated),
    .rst_n (view_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_view)
  );

  assign used = wr_binary - gray_to_binary(rd_gray_view);
  assign wr_room = used <= 5'(DEPTH - ROOM);

  // Compare the pointers on the read side
  // A view reset clears the write pointer at once, and the third stage makes
  // sure that the read side sees the view request no later than that jump.
  // The write side answers a cycle after its last step, so the third stage
  // has settled when the read side takes the pointer.
  zbp_sync #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge clk_core_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_gray_core <= '0;
    end else begin
      wr_gray_core <= wr_gray_sync;
    end
  end

  assign rd_binary = gray_to_binary(rd_gray);
  assign empty = wr_gray_core == rd_gray;
  assign load = !empty & (!fifo_valid | fifo_ready) & !rd_hold;

  // Mark the cycles of a flush
  always_ff @(posedge clk_core_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_valid <= 1'b0;
      fifo_flushed <= 1'b1;
    end else begin
      fifo_valid <= (load | (fifo_valid & !fifo_ready)) & !rd_hold;
      fifo_flushed <= rd_hold;
    end
  end

  // Take the head word into the output register and step the read pointer
  zbp_icg u_icg_out (
    .clk  (clk_core_gated),
    .en   (load | rd_discard),
    .te   (scan_en),
    .gclk (clk_out)
  );

  always_ff @(posedge clk_out or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_gray <= '0;
    end else if (rd_discard) begin
      rd_gray <= wr_gray_core;
    end else begin
      rd_gray <= binary_to_gray(rd_binary + 5'd1);
    end
  end

  always_ff @(posedge clk_out) begin
    {fifo_last, fifo_data} <= mem[rd_binary[3:0]];
  end

  // Check that the flush request moves on core_clk only under the write
  // side's hold, which the timing bound on its path to view_tready rests on
  // The flag reaches no output and synthesis drops it with the assertion.
  bit request_check_armed = 1'b0;
  logic request_last;
  always @(posedge clk_core_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_check_armed <= 1'b1;
      request_last <= 1'b1;
    end else begin
      request_last <= core_request;
    end
  end

  always @(posedge clk_core_free) begin
    if (core_rst_n && request_check_armed && !scan_mode && core_request != request_last) begin
      assert (wr_hold)
        else $error("view FIFO flush request moved while the write side did not hold");
    end
  end

endmodule

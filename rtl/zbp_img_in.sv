// Image input FIFO and delay

module zbp_img_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_on,
  input  logic [63:0] img_in_tdata,
  input  logic        img_in_tvalid,
  input  logic        img_in_tlast,
  output logic        img_in_tready,
  input  logic        launch_valid,
  input  logic        launch_last,
  output logic        word_avail,
  output logic        fifo_busy,
  output logic [63:0] word,
  output logic        framing_error
);

  localparam int DEPTH = 16;

  // A word launched in cycle t is read in cycle t + 10, when the partial
  // sums meet it at the adder
  localparam int STAGES = 10;

  logic [63:0] store_data [DEPTH];
  logic        store_last [DEPTH];
  logic [DEPTH-1:0] store_gclk;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic        ready;
  logic        push;
  logic        pop;
  logic [4:0]  next_count;
  logic [3:0]  delay_ptr;
  logic [63:0] delay_data [STAGES];
  logic [STAGES-1:0] delay_gclk;

  // Take a word whenever there is room
  assign img_in_tready = ready && clock_on;
  assign push          = img_in_tvalid && img_in_tready;
  assign pop           = launch_valid;
  assign next_count    = count + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      ready     <= 1'b0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count     <= next_count;
      ready     <= (next_count != 5'(DEPTH));
      write_ptr <= write_ptr + {3'd0, push};
      read_ptr  <= read_ptr + {3'd0, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    zbp_icg u_gate (
      .clk (clk),
      .en  (push && write_ptr == 4'(entry)),
      .te  (scan_en),
      .gclk(store_gclk[entry])
    );

    logic [63:0] data;
    logic        last;

    always_ff @(posedge store_gclk[entry]) begin
      data <= img_in_tdata;
      last <= img_in_tlast;
    end

    assign store_data[entry] = data;
    assign store_last[entry] = last;

  end

  // Offer a word to the sequencer unless the last one is leaving
  assign word_avail = (count > {4'd0, pop});
  assign fifo_busy  = (count != 5'd0);

  // Check the row end of each consumed word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= pop && (store_last[read_ptr] != launch_last);
    end
  end

  // Delay each consumed word to the adder
  // The delay is a ring of STAGES entries, not a shifting line: a word is
  // written into the entry at delay_ptr, which advances every cycle, and is
  // read from it STAGES cycles later, when delay_ptr has come round again.
  // Only the written entry is clocked in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_ptr <= '0;
    end else begin
      delay_ptr <= (delay_ptr == 4'(STAGES - 1)) ? 4'd0 : delay_ptr + 4'd1;
    end
  end

  for (genvar entry = 0; entry < STAGES; entry++) begin : g_delay

    zbp_icg u_gate (
      .clk (clk),
      .en  (pop && delay_ptr == 4'(entry)),
      .te  (scan_en),
      .gclk(delay_gclk[entry])
    );

    logic [63:0] data;

    always_ff @(posedge delay_gclk[entry]) begin
      data <= store_data[read_ptr];
    end

    assign delay_data[entry] = data;

  end

  assign word = delay_data[delay_ptr];

endmodule

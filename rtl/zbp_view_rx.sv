// View link receiver

module zbp_view_rx (
  input  logic        clk_view_free,
  input  logic        clk_view_gated,
  input  logic        rst_n,
  input  logic        core_hold,
  input  logic        scan_en,
  input  logic        clock_on_view,
  input  logic        hold,
  input  logic [31:0] view_tdata,
  input  logic        view_tvalid,
  input  logic        view_tlast,
  output logic        view_tready,
  output logic        view_wake,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_last,
  input  logic        wr_room
);

  logic ready_q;
  logic room_open;
  logic accept;
  logic clk_word;

  // Request the view clock on any offered word
  always_ff @(posedge clk_view_free or negedge rst_n) begin
    if (!rst_n) begin
      view_wake <= 1'b0;
    end else begin
      view_wake <= view_tvalid;
    end
  end

  // Offer room only while the gate is open and the FIFO is not held
  // The port also closes at once with the core side's flush request, which
  // a core reset sets, and which reaches no register here. A word that the
  // receiver takes before it holds is discarded, and the sender offers it
  // again.
  assign room_open = ready_q & clock_on_view & !hold;
  assign view_tready = room_open & !core_hold;
  assign accept = view_tvalid & room_open;

  always_ff @(posedge clk_view_gated or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      ready_q <= wr_room;
      wr_valid <= accept;
    end
  end

  // Capture the accepted word
  zbp_icg u_icg_word (
    .clk  (clk_view_gated),
    .en   (accept),
    .te   (scan_en),
    .gclk (clk_word)
  );

  always_ff @(posedge clk_word) begin
    wr_data <= view_tdata;
    wr_last <= view_tlast;
  end

endmodule

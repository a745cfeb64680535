// Clock roots and gates

module zbp_clk_ctrl (
  input  logic       core_clk,
  input  logic       view_clk,
  input  logic       tck,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       view_rst_n,
  input  logic       view_tvalid,
  input  logic       view_wake,
  input  logic       view_pending,
  input  logic       core_flush_wake,
  input  logic       img_in_tvalid,
  input  logic       img_busy,
  input  logic       pass_busy,
  input  logic       cfg_wake,
  input  logic       bist_wake,
  input  logic [3:0] part_active,
  output logic       clk_core,
  output logic       clk_core_gated,
  output logic [3:0] clk_part,
  output logic       clk_view,
  output logic       clk_view_gated,
  output logic       clock_on_core,
  output logic       clock_on_view
);

  localparam logic [3:0] IDLE_LAST = 4'd15;

  logic       core_wake;
  logic [3:0] core_idle;
  logic       core_gate_en;
  logic       view_any;
  logic [3:0] view_idle;
  logic       view_gate_en;
  logic       view_active;
  logic [3:0] part_demand;
  logic [3:0] part_hold [4];
  logic [3:0] part_gate_en;

  // Select tck at both roots in scan mode
  zbp_clk_mux u_core_mux (
    .clk0   (core_clk),
    .clk1   (tck),
    .sel    (scan_mode),
    .clk_out(clk_core)
  );

  zbp_clk_mux u_view_mux (
    .clk0   (view_clk),
    .clk1   (tck),
    .sel    (scan_mode),
    .clk_out(clk_view)
  );

  // View root gate
  assign view_any = view_tvalid | view_wake;

  always_ff @(posedge clk_view or negedge view_rst_n) begin
    if (!view_rst_n) begin
      view_idle     <= '0;
      view_gate_en  <= 1'b1;
      clock_on_view <= 1'b1;
    end else if (view_any) begin
      view_idle     <= '0;
      view_gate_en  <= 1'b1;
      clock_on_view <= 1'b1;
    end else begin
      if (view_idle != IDLE_LAST) begin
        view_idle <= view_idle + 4'd1;
      end
      // Drop the qualifier one cycle ahead of the gate, so that no transfer
      // is taken at the last gated edge
      clock_on_view <= (view_idle < IDLE_LAST - 4'd1);
      view_gate_en  <= (view_idle != IDLE_LAST);
    end
  end

  zbp_icg u_view_gate (
    .clk (clk_view),
    .en  (view_gate_en),
    .te  (scan_en),
    .gclk(clk_view_gated)
  );

  // Bring view activity to the core side
  zbp_sync #(
    .WIDTH(1)
  ) u_view_active_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (view_gate_en),
    .q    (view_active)
  );

  // Core root gate
  assign core_wake = view_active | view_pending | core_flush_wake | img_in_tvalid | img_busy | pass_busy | cfg_wake | bist_wake;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle     <= '0;
      core_gate_en  <= 1'b1;
      clock_on_core <= 1'b1;
    end else if (core_wake) begin
      core_idle     <= '0;
      core_gate_en  <= 1'b1;
      clock_on_core <= 1'b1;
    end else begin
      if (core_idle != IDLE_LAST) begin
        core_idle <= core_idle + 4'd1;
      end
      clock_on_core <= (core_idle < IDLE_LAST - 4'd1);
      core_gate_en  <= (core_idle != IDLE_LAST);
    end
  end

  zbp_icg u_core_gate (
    .clk (clk_core),
    .en  (core_gate_en),
    .te  (scan_en),
    .gclk(clk_core_gated)
  );

  // Partition branch gates
  // A branch stays open 16 cycles after its last demand, which covers the
  // partial sums still in flight after the last pair of a pass.
  assign part_demand = part_active | {4{cfg_wake | bist_wake}};

  for (genvar p = 0; p < 4; p++) begin : g_part

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_hold[p]    <= '0;
        part_gate_en[p] <= 1'b0;
      end else if (part_demand[p]) begin
        part_hold[p]    <= IDLE_LAST;
        part_gate_en[p] <= 1'b1;
      end else begin
        if (part_hold[p] != '0) begin
          part_hold[p] <= part_hold[p] - 4'd1;
        end
        part_gate_en[p] <= (part_hold[p] != '0);
      end
    end

    zbp_icg u_part_gate (
      .clk (clk_core),
      .en  (part_gate_en[p]),
      .te  (scan_en),
      .gclk(clk_part[p])
    );

  end

endmodule

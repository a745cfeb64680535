// 512 x 64 SRAM wrapper

module zbp_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic read;
  logic write;
  logic bist_read;
  logic bist_write;
  logic access;
  logic access_last;
  logic bist_en_last;
  logic rst_n_last;

  // Hold every access off in scan mode, so that shifting never reads or
  // writes the array and adds no SRAM current to the test's switching.
  assign read       = ren & ~scan_mode;
  assign write      = wen & ~scan_mode;
  assign bist_read  = bist_ren & ~scan_mode;
  assign bist_write = bist_wen & ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_read | bist_write),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Check the enables around every change of bist_en
  assign access = read | write | bist_read | bist_write;

  always_ff @(posedge clk) begin
    access_last  <= access;
    bist_en_last <= bist_en;
  end

  // A reset stops a BIST run at once and may break the rule, which the
  // specification allows, so the first edge after a reset is not checked.
  // The clock can be stopped through the reset, hence the asynchronous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_last <= 1'b0;
    end else begin
      rst_n_last <= 1'b1;
    end
  end

  // Arm the check once a reset has been seen, so that a start from random
  // register contents is not judged before reset acts
  bit check_armed = 1'b0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else begin
      check_armed <= check_armed;
    end
  end

  always @(posedge clk) begin
    if (check_armed && rst_n_last && bist_en != bist_en_last) begin
      assert (!access_last && !access)
        else $error("memory enabled next to a change of bist_en");
    end
  end

endmodule

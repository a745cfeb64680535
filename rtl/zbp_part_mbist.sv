// Partition memory test

module zbp_part_mbist #(
  parameter int ANGLES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  output logic [ANGLES-1:0]       bist_en,
  output logic [ANGLES-1:0]       bist_ren,
  output logic [ANGLES-1:0]       bist_wen,
  output logic [ANGLES-1:0][8:0]  bist_addr,
  output logic [ANGLES-1:0][63:0] bist_din,
  input  logic [ANGLES-1:0][63:0] dout,
  output logic                    done,
  output logic                    fail
);

  logic [ANGLES-1:0] busy;
  logic [ANGLES-1:0] engine_done;
  logic [ANGLES-1:0] engine_fail;
  logic              march_clk;

  // Clock the engines from a start until they have finished
  zbp_icg u_march_gate (
    .clk (clk),
    .en  (start || (busy != '0)),
    .te  (scan_en),
    .gclk(march_clk)
  );

  // Run one engine beside each slice's SRAM
  for (genvar angle = 0; angle < ANGLES; angle++) begin : g_angle
    zbp_march #(
      .ADDR_WIDTH(9)
    ) u_march (
      .clk      (march_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .start    (start),
      .bist_en  (bist_en[angle]),
      .bist_ren (bist_ren[angle]),
      .bist_wen (bist_wen[angle]),
      .bist_addr(bist_addr[angle]),
      .bist_din (bist_din[angle]),
      .dout     (dout[angle]),
      .busy     (busy[angle]),
      .done     (engine_done[angle]),
      .fail     (engine_fail[angle])
    );
  end

  assign done = (engine_done == '1);
  assign fail = (engine_fail != '0);

endmodule

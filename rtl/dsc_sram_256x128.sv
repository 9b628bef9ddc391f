module dsc_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic [7:0] macro_addr;

  assign macro_addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (macro_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // single port, so a read and a write in one cycle would lose one of them
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en))
        else $error("dsc_sram_256x128: read and write in one cycle (rd_addr %0d, wr_addr %0d)", rd_addr, wr_addr);
    end
  end

endmodule

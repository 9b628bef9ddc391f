module dsc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  // both edges of raw_rst_n pass two flops, so the synchronized reset asserts
  // and releases on clock edges: two or three edges after raw_rst_n falls or
  // rises, and only while the clock runs. The raw reset enters only meta.
  always_ff @(posedge clk) begin
    meta <= raw_rst_n;
    held <= meta;
  end

  // in test mode the raw reset drives the block directly, for scan shift
  assign rst_sync_n = test_mode ? raw_rst_n : held;

endmodule

module persist_pointers #(
  parameter int TIGHTEN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [12:0] pair_tag,
  input  logic [15:0] pair_value0,
  input  logic [15:0] pair_value1,
  input  logic [1:0]  tile_start,
  input  logic [1:0]  tile_skip,
  input  logic [7:0]  alpha,
  input  logic        pi_valid,
  input  logic [63:0] pi_data,
  input  logic        po_ready
);

  dsc_persist dut (
    .clk, .rst_n, .pair_valid, .pair_ready(), .pair_tag, .pair_value0, .pair_value1, .tile_start, .tile_skip,
    .alpha, .pi_valid, .pi_data, .pi_ready(), .po_valid(), .po_data(), .po_ready, .loaded(), .tile_done(),
    .idle()
  );

  // from the first reset on; TIGHTEN > 0 lowers one bound by one, for the check's bad inputs
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      old_rd: assert (dut.old_rptr < 2'(dut.OLD_DEPTH - (TIGHTEN == 1)));
      old_wr: assert (dut.old_wptr < 2'(dut.OLD_DEPTH - (TIGHTEN == 2)));
    end
  end

endmodule

module win_ctrl_pointers #(
  parameter int WINDOW_DEPTH = 16,
  parameter int TIGHTEN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         map_valid,
  input  logic [12:0]  map_tag,
  input  logic [1:0]   map_in_sector,
  input  logic [15:0]  map_beam_int,
  input  logic [15:0]  map_beam_frac,
  input  logic [15:0]  map_sample_int,
  input  logic [15:0]  map_sample_frac,
  input  logic [15:0]  desc_first_beam,
  input  logic [15:0]  desc_first_sample,
  input  logic [9:0]   desc_beam_count,
  input  logic [11:0]  desc_words_per_beam,
  input  logic [511:0] refill_rd_data,
  input  logic         pair_ready
);

  dsc_win_ctrl #(.WINDOW_DEPTH(WINDOW_DEPTH)) dut (
    .clk, .rst_n, .map_valid, .map_tag, .map_in_sector, .map_beam_int, .map_beam_frac, .map_sample_int,
    .map_sample_frac, .map_en(), .desc_first_beam, .desc_first_sample, .desc_beam_count,
    .desc_words_per_beam, .refill_rd_en(), .refill_buffer(), .refill_addr(), .refill_rd_data, .rf_wr_en(),
    .rf_wr_slot(), .rf_wr_mask(), .rf_wr_data(), .rf_rd_slot(), .rf_rd_entry(), .pair_valid(), .pair_tag(),
    .pair_pixel_ok(), .pair_beam_frac(), .pair_sample_frac(), .pair_ready, .buffer_release(),
    .footprint_short(), .empty()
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
      store_rd: assert (dut.store_rd_q < 3'(dut.SKID_DEPTH - 1 - (TIGHTEN == 1)));
      store_wr: assert (dut.store_wr_q < 3'(dut.SKID_DEPTH - 1 - (TIGHTEN == 2)));
      queue_rd: assert (dut.queue_rd_q < 2'(dut.QUEUE_DEPTH - (TIGHTEN == 3)));
      queue_wr: assert (dut.queue_wr_q < 2'(dut.QUEUE_DEPTH - (TIGHTEN == 4)));
    end
  end

endmodule

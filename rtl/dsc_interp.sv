module dsc_interp #(
  parameter int TAG_W          = 13,
  parameter int INTERP_LATENCY = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic             pixel_ok,
  input  logic [7:0]       beam_frac,
  input  logic [7:0]       sample_frac,
  input  logic [15:0]      s00,
  input  logic [15:0]      s01,
  input  logic [15:0]      s10,
  input  logic [15:0]      s11,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      value
);

  localparam int DEPTH = 3;

  // valid and tag lines
  logic             valid_line [1:DEPTH];
  logic [TAG_W-1:0] tag_line   [1:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH; s++) begin
        valid_line[s] <= 1'b0;
      end
    end else if (en) begin
      valid_line[1] <= in_valid;
      for (int s = 2; s <= DEPTH; s++) begin
        valid_line[s] <= valid_line[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      tag_line[1] <= in_tag;
      for (int s = 2; s <= DEPTH; s++) begin
        tag_line[s] <= tag_line[s-1];
      end
    end
  end

  // stage 1: operand capture
  logic        tap_ok;
  logic [7:0]  beam_weight;
  logic [7:0]  sample_weight;
  logic [15:0] tap_00;
  logic [15:0] tap_01;
  logic [15:0] tap_10;
  logic [15:0] tap_11;

  always_ff @(posedge clk) begin
    if (en) begin
      tap_ok          <= pixel_ok;
      beam_weight     <= beam_frac;
      sample_weight   <= sample_frac;
      tap_00          <= s00;
      tap_01          <= s01;
      tap_10          <= s10;
      tap_11          <= s11;
    end
  end

  // stage 2: lerp along the samples
  logic signed [25:0] near_sum;
  logic signed [25:0] far_sum;
  logic        [15:0] near_value;
  logic        [15:0] far_value;
  logic        [7:0]  beam_weight_2;

  // a + (c - a) w is written as 256 a - a w + c w, so that the subtraction joins the product tree
  assign near_sum = $signed({2'b0, tap_00, 8'b0})
                  - $signed({1'b0, tap_00}) * $signed({1'b0, sample_weight})
                  + $signed({1'b0, tap_01}) * $signed({1'b0, sample_weight})
                  + 26'sd128;
  assign far_sum  = $signed({2'b0, tap_10, 8'b0})
                  - $signed({1'b0, tap_10}) * $signed({1'b0, sample_weight})
                  + $signed({1'b0, tap_11}) * $signed({1'b0, sample_weight})
                  + 26'sd128;

  // a lerp stays between its end points, so no sum leaves 0 to 65535 and no saturation is needed
  always_ff @(posedge clk) begin
    if (en) begin
      near_value    <= tap_ok ? near_sum[23:8] : '0;
      far_value     <= tap_ok ? far_sum[23:8] : '0;
      beam_weight_2 <= beam_weight;
    end
  end

  // stage 3: lerp across the beams
  logic signed [25:0] beam_sum;
  logic        [15:0] result_value;

  assign beam_sum = $signed({2'b0, near_value, 8'b0})
                  - $signed({1'b0, near_value}) * $signed({1'b0, beam_weight_2})
                  + $signed({1'b0, far_value}) * $signed({1'b0, beam_weight_2})
                  + 26'sd128;

  always_ff @(posedge clk) begin
    if (en) begin
      result_value <= beam_sum[23:8];
    end
  end

  assign out_valid = valid_line[DEPTH];
  assign out_tag   = tag_line[DEPTH];
  assign value     = result_value;

  // the latency is a parameter only so that the top can name it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (INTERP_LATENCY == DEPTH)
        else $error("dsc_interp: INTERP_LATENCY %0d differs from the pipeline depth %0d", INTERP_LATENCY, DEPTH);
    end
  end

endmodule

module dsc_map_lane #(
  parameter int TAG_W       = 13,
  parameter int MAP_LATENCY = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [17:0]      dx,
  input  logic [17:0]      dy,
  input  logic             row_ok,
  input  logic [23:0]      recip,
  input  logic [15:0]      angle0,
  input  logic [15:0]      beam_scale,
  input  logic [15:0]      offset,
  input  logic [15:0]      sample_scale,
  input  logic [8:0]       num_beams,
  input  logic [8:0]       num_samples,
  input  logic             virtual_apex,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic             in_sector,
  output logic [7:0]       beam_int,
  output logic [7:0]       beam_frac,
  output logic [7:0]       sample_int,
  output logic [7:0]       sample_frac
);

  localparam int SQRT_STAGES = 5;
  localparam int ROOT_STAGE  = SQRT_STAGES + 3;
  localparam int RECIP_LAST  = ROOT_STAGE;
  localparam int RANGE_LAST  = ROOT_STAGE + 3;
  localparam int BEAM_LAST   = 7;
  localparam int DEPTH       = ROOT_STAGE + 6;

  // root bits known after a number of root stages
  function automatic int root_bits(input int stages);
    case (stages)
      0:       return 0;
      1:       return 5;
      2:       return 9;
      3:       return 12;
      4:       return 15;
      default: return 18;
    endcase
  endfunction

  // valid, tag and reciprocal lines
  logic             valid_line [1:DEPTH];
  logic [TAG_W-1:0] tag_line   [1:DEPTH];
  logic [23:0]      recip_line [1:RECIP_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH; s++) begin
        valid_line[s] <= 1'b0;
      end
    end else begin
      valid_line[1] <= in_valid;
      for (int s = 2; s <= DEPTH; s++) begin
        valid_line[s] <= valid_line[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_line[1]   <= in_tag;
    recip_line[1] <= recip;
    for (int s = 2; s <= DEPTH; s++) begin
      tag_line[s] <= tag_line[s-1];
    end
    for (int s = 2; s <= RECIP_LAST; s++) begin
      recip_line[s] <= recip_line[s-1];
    end
  end

  // stage 1: tangent and square partial products
  logic signed [29:0] tangent_high;
  logic signed [29:0] tangent_low;
  logic signed [8:0]  dx_top;
  logic signed [8:0]  dy_top;
  logic signed [17:0] dx_top_square;
  logic signed [17:0] dy_top_square;
  logic        [16:0] dx_high_square;
  logic signed [17:0] dx_cross;
  logic        [17:0] dx_low_square;
  logic        [16:0] dy_high_square;
  logic signed [17:0] dy_cross;
  logic        [17:0] dy_low_square;
  logic               row_ok_1;

  assign dx_top        = dx[17:9];
  assign dy_top        = dy[17:9];
  assign dx_top_square = dx_top * dx_top;
  assign dy_top_square = dy_top * dy_top;

  always_ff @(posedge clk) begin
    tangent_high   <= $signed(dx) * $signed({1'b0, recip[23:12]});
    tangent_low    <= $signed(dx) * $signed({1'b0, recip[11:0]});
    dx_high_square <= dx_top_square[16:0];
    dx_cross       <= dx_top * $signed({1'b0, dx[8:0]});
    dx_low_square  <= dx[8:0] * dx[8:0];
    dy_high_square <= dy_top_square[16:0];
    dy_cross       <= dy_top * $signed({1'b0, dy[8:0]});
    dy_low_square  <= dy[8:0] * dy[8:0];
    row_ok_1       <= row_ok;
  end

  // stage 2: tangent and range square
  logic signed [41:0] tangent_sum;
  logic signed [35:0] square_sum;
  logic signed [27:0] tangent_raw;
  logic        [34:0] range_square;
  logic               row_ok_2;

  assign tangent_sum = (42'(tangent_high) <<< 12) + 42'(tangent_low) + 42'sd8192;
  assign square_sum  = $signed({1'b0, dx_high_square, dx_low_square})
                     + $signed({1'b0, dy_high_square, dy_low_square})
                     + ((36'(dx_cross) + 36'(dy_cross)) <<< 10);

  always_ff @(posedge clk) begin
    tangent_raw  <= tangent_sum[41:14];
    range_square <= square_sum[34:0];
    row_ok_2     <= row_ok_1;
  end

  // stage 3: tangent magnitude and table read
  logic        tangent_negative;
  logic [14:0] tangent_magnitude;
  logic [14:0] table_base;
  logic [8:0]  table_slope;
  logic [14:0] angle_base;
  logic [8:0]  angle_slope;
  logic [7:0]  angle_fraction;
  logic        angle_negative_3;
  logic        outside_3;

  assign tangent_negative  = tangent_raw[27];
  assign tangent_magnitude = tangent_negative ? 15'(-tangent_raw[14:0]) : tangent_raw[14:0];

  dsc_atan_table u_atan_table (
    .index (tangent_magnitude[14:8]),
    .base  (table_base),
    .slope (table_slope)
  );

  always_ff @(posedge clk) begin
    angle_base       <= table_base;
    angle_slope      <= table_slope;
    angle_fraction   <= tangent_magnitude[7:0];
    angle_negative_3 <= tangent_negative;
    outside_3        <= !row_ok_2 || tangent_raw > 28'sd16384 || tangent_raw < -28'sd16384;
  end

  // stage 4: table interpolation
  logic [16:0] slope_product;
  logic [14:0] angle_magnitude;
  logic        angle_negative_4;
  logic        outside_4;

  assign slope_product = angle_slope * angle_fraction + 17'd128;

  always_ff @(posedge clk) begin
    angle_magnitude  <= angle_base + 15'(slope_product[16:8]);
    angle_negative_4 <= angle_negative_3;
    outside_4        <= outside_3;
  end

  // stage 5: angle from beam 0
  logic signed [17:0] angle_up;
  logic signed [17:0] angle_down;
  logic signed [17:0] angle_delta;
  logic        [15:0] beam_delta;
  logic               outside_5;

  assign angle_up    = $signed({3'b0, angle_magnitude}) - 18'(signed'(angle0));
  assign angle_down  = -$signed({3'b0, angle_magnitude}) - 18'(signed'(angle0));
  assign angle_delta = angle_negative_4 ? angle_down : angle_up;

  always_ff @(posedge clk) begin
    beam_delta <= angle_delta[15:0];
    outside_5  <= outside_4 || angle_delta[17];
  end

  // stage 6: beam position products
  logic [23:0] beam_high;
  logic [23:0] beam_low;
  logic        outside_6;

  always_ff @(posedge clk) begin
    beam_high <= beam_delta * beam_scale[15:8];
    beam_low  <= beam_delta * beam_scale[7:0];
    outside_6 <= outside_5;
  end

  // stage 7: beam position and beam limit
  logic [32:0] beam_sum;
  logic [8:0]  beam_whole;
  logic [16:0] beam_line [BEAM_LAST:DEPTH-1];

  assign beam_sum   = {beam_high, 8'b0} + 33'(beam_low) + 33'd32768;
  assign beam_whole = beam_sum[32:24];

  always_ff @(posedge clk) begin
    beam_line[BEAM_LAST] <= {outside_6 || (10'(beam_whole) + 10'd2 > 10'(num_beams)), beam_whole[7:0], beam_sum[23:16]};
    for (int s = BEAM_LAST + 1; s < DEPTH; s++) begin
      beam_line[s] <= beam_line[s-1];
    end
  end

  // stages 3 to 7: square root, root bits msb first
  logic [17:0] root_line      [SQRT_STAGES];
  logic [18:0] remainder_line [SQRT_STAGES];
  logic [35:0] pairs_line     [SQRT_STAGES];

  for (genvar g = 0; g < SQRT_STAGES; g++) begin : g_root
    localparam int BEFORE = root_bits(g);
    localparam int AFTER  = root_bits(g + 1);
    localparam logic [18:0] REMAINDER_MASK = 19'((64'(1) << (AFTER + 1)) - 1);
    localparam logic [35:0] PAIRS_MASK     = 36'((64'(1) << (36 - 2 * AFTER)) - 1);

    logic [17:0] root_in;
    logic [18:0] remainder_in;
    logic [35:0] pairs_in;
    logic [17:0] root_work;
    logic [18:0] remainder_work;
    logic [20:0] widened;
    logic [21:0] trial;

    if (g == 0) begin : g_head
      assign root_in      = '0;
      assign remainder_in = '0;
      assign pairs_in     = {1'b0, range_square};
    end else begin : g_body
      assign root_in      = root_line[g-1];
      assign remainder_in = remainder_line[g-1];
      assign pairs_in     = pairs_line[g-1];
    end

    always_comb begin
      root_work      = root_in;
      remainder_work = remainder_in;
      widened        = '0;
      trial          = '0;
      for (int k = BEFORE; k < AFTER; k++) begin
        widened = {remainder_work, pairs_in[35-2*k -: 2]};
        trial   = {1'b0, widened} - {2'b0, root_work, 2'b01};
        if (!trial[21]) begin
          remainder_work = trial[18:0];
          root_work      = {root_work[16:0], 1'b1};
        end else begin
          remainder_work = widened[18:0];
          root_work      = {root_work[16:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      root_line[g]      <= root_work;
      remainder_line[g] <= remainder_work & REMAINDER_MASK;
      pairs_line[g]     <= pairs_in & PAIRS_MASK;
    end
  end

  // stage 8: rounded range
  logic [17:0] range_line [ROOT_STAGE:RANGE_LAST];
  logic [17:0] root;
  logic [18:0] root_remainder;

  assign root           = root_line[SQRT_STAGES-1];
  assign root_remainder = remainder_line[SQRT_STAGES-1];

  always_ff @(posedge clk) begin
    range_line[ROOT_STAGE] <= root + 18'(root_remainder > {1'b0, root});
    for (int s = ROOT_STAGE + 1; s <= RANGE_LAST; s++) begin
      range_line[s] <= range_line[s-1];
    end
  end

  // stage 9: range over dy products
  logic [29:0] ratio_high;
  logic [29:0] ratio_low;

  always_ff @(posedge clk) begin
    ratio_high <= range_line[ROOT_STAGE] * recip_line[RECIP_LAST][23:12];
    ratio_low  <= range_line[ROOT_STAGE] * recip_line[RECIP_LAST][11:0];
  end

  // stage 10: range over dy, Q2.14
  logic [41:0] ratio_sum;
  logic [15:0] ratio;

  assign ratio_sum = {ratio_high, 12'b0} + 42'(ratio_low) + 42'd8192;

  always_ff @(posedge clk) begin
    ratio <= (ratio_sum[41:30] != '0) ? 16'hFFFF : ratio_sum[29:14];
  end

  // stage 11: apex offset products
  logic [23:0] offset_high;
  logic [23:0] offset_low;

  // the convex offset is shaped as a product so that stage 12 serves both geometries
  always_ff @(posedge clk) begin
    if (virtual_apex) begin
      offset_high <= offset * ratio[15:8];
      offset_low  <= offset * ratio[7:0];
    end else begin
      offset_high <= {2'b0, offset, 6'b0};
      offset_low  <= '0;
    end
  end

  // stage 12: range from the apex
  logic signed [34:0] gated_sum;
  logic signed [20:0] gated_range;
  logic        [17:0] sample_range;
  logic               outside_12;

  // range - round(product / 2^14), folded into one sum
  assign gated_sum   = $signed({3'b0, range_line[RANGE_LAST], 14'b0}) + 35'sd8191
                     - $signed({3'b0, offset_high, 8'b0}) - $signed({11'b0, offset_low});
  assign gated_range = gated_sum[34:14];

  always_ff @(posedge clk) begin
    sample_range <= gated_range[17:0];
    outside_12   <= gated_range[20];
  end

  // stage 13: sample position products
  logic [25:0] sample_high;
  logic [25:0] sample_low;
  logic        outside_13;

  always_ff @(posedge clk) begin
    sample_high <= sample_range * sample_scale[15:8];
    sample_low  <= sample_range * sample_scale[7:0];
    outside_13  <= outside_12;
  end

  // stage 14: sample position, sample limit and result
  logic [34:0] sample_sum;
  logic [18:0] sample_whole;
  logic        outside_all;
  logic        result_in_sector;
  logic [31:0] result_fields;

  assign sample_sum   = {1'b0, sample_high, 8'b0} + 35'(sample_low) + 35'd128;
  assign sample_whole = sample_sum[34:16];
  assign outside_all  = beam_line[DEPTH-1][16] || outside_13 || (20'(sample_whole) + 20'd2 > 20'(num_samples));

  always_ff @(posedge clk) begin
    result_in_sector <= !outside_all;
    if (outside_all) begin
      result_fields <= '0;
    end else begin
      result_fields <= {beam_line[DEPTH-1][15:0], sample_whole[7:0], sample_sum[15:8]};
    end
  end

  assign out_valid = valid_line[DEPTH];
  assign out_tag   = tag_line[DEPTH];
  assign in_sector = result_in_sector;
  assign {beam_int, beam_frac, sample_int, sample_frac} = result_fields;

  // the latency is a parameter only so that the top can name it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (MAP_LATENCY == DEPTH)
        else $error("dsc_map_lane: MAP_LATENCY %0d differs from the pipeline depth %0d", MAP_LATENCY, DEPTH);
    end
  end

endmodule

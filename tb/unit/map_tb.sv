module map_tb;

  localparam int LATENCY = 14;
  localparam int TAG_W   = 13;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             in_valid;
  logic [TAG_W-1:0] in_tag;
  logic [17:0]      dx;
  logic [17:0]      dy;
  logic             row_ok;
  logic [23:0]      recip;
  logic [15:0]      angle0;
  logic [15:0]      beam_scale;
  logic [15:0]      offset;
  logic [15:0]      sample_scale;
  logic [8:0]       num_beams;
  logic [8:0]       num_samples;
  logic             virtual_apex;
  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic             in_sector;
  logic [7:0]       beam_int;
  logic [7:0]       beam_frac;
  logic [7:0]       sample_int;
  logic [7:0]       sample_frac;

  always #1 clk = ~clk;

  dsc_map_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .dx           (dx),
    .dy           (dy),
    .row_ok       (row_ok),
    .recip        (recip),
    .angle0       (angle0),
    .beam_scale   (beam_scale),
    .offset       (offset),
    .sample_scale (sample_scale),
    .num_beams    (num_beams),
    .num_samples  (num_samples),
    .virtual_apex (virtual_apex),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .in_sector    (in_sector),
    .beam_int     (beam_int),
    .beam_frac    (beam_frac),
    .sample_int   (sample_int),
    .sample_frac  (sample_frac)
  );

  typedef struct {
    int          index;
    longint      cycle;
    logic [TAG_W-1:0] tag;
    logic [32:0] expect_fields;
  } pending_t;

  pending_t pending [$];
  longint   cycle;
  int       checked;
  int       in_count;
  int       errors;
  int       model_checked;
  int       model_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // compare at the edge, before the lane moves on
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (pending.size() == 0) begin
        errors <= errors + 1;
        $display("ERROR map_tb: out_valid with nothing in flight at cycle %0d", cycle);
      end else begin
        pending_t head;
        logic [32:0] got;
        head = pending.pop_front();
        got  = {in_sector, beam_int, beam_frac, sample_int, sample_frac};
        checked <= checked + 1;
        if (in_sector) begin
          in_count <= in_count + 1;
        end
        if (got !== head.expect_fields || out_tag !== head.tag || cycle - head.cycle != longint'(LATENCY)) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR map_tb: vector %0d got in_sector %0d beam %0d.%0d sample %0d.%0d tag %0d after %0d cycles, expected in_sector %0d beam %0d.%0d sample %0d.%0d tag %0d after %0d",
                     head.index, got[32], got[31:24], got[23:16], got[15:8], got[7:0], out_tag, cycle - head.cycle,
                     head.expect_fields[32], head.expect_fields[31:24], head.expect_fields[23:16],
                     head.expect_fields[15:8], head.expect_fields[7:0], head.tag, LATENCY);
          end
        end
      end
    end
  end

  int     file;
  int     fields;
  int     count;
  int     seed;
  string  path;
  logic [17:0] v_dx;
  logic [17:0] v_dy;
  logic        v_row_ok;
  logic [23:0] v_recip;
  logic [15:0] v_angle0;
  logic [15:0] v_beam_scale;
  logic [15:0] v_offset;
  logic [15:0] v_sample_scale;
  logic [8:0]  v_num_beams;
  logic [8:0]  v_num_samples;
  logic        v_virtual_apex;
  logic        v_in_sector;
  logic [7:0]  v_beam_int;
  logic [7:0]  v_beam_frac;
  logic [7:0]  v_sample_int;
  logic [7:0]  v_sample_frac;
  logic [82:0] config_now;
  logic [82:0] config_next;

  // the same pixel through the reference model, where display coordinates can give its dx and dy
  task automatic model_check(input int index);
    dsc_model_pkg::dsc_config_t cfg;
    dsc_model_pkg::dsc_map_t    pixel;
    longint dx_value;
    longint dy_value;
    longint x_low;
    longint x_high;
    longint y_low;
    longint y_high;
    longint x;
    longint y;
    logic [32:0] model_fields;

    dx_value = longint'($signed(v_dx));
    dy_value = longint'($signed(v_dy));
    x_low  = (dx_value - 32768 + 15) >>> 4;
    x_high = (dx_value + 32767) >>> 4;
    y_low  = (dy_value - 32768 + 15) >>> 4;
    y_high = (dy_value + 32767) >>> 4;
    x_low  = x_low < 0 ? 0 : x_low;
    y_low  = y_low < 0 ? 0 : y_low;
    x_high = x_high > 1023 ? 1023 : x_high;
    y_high = y_high > 1023 ? 1023 : y_high;
    if (x_low > x_high || y_low > y_high || longint'(v_recip) != dsc_model_pkg::row_recip(dy_value)) begin
      return;
    end
    x = x_low + longint'($urandom_range(32'(x_high - x_low)));
    y = y_low + longint'($urandom_range(32'(y_high - y_low)));

    cfg = dsc_model_pkg::zero_config();
    cfg.virtual_apex = v_virtual_apex;
    cfg.apex_x       = int'(16 * x - dx_value);
    cfg.apex_y       = int'(16 * y - dy_value);
    cfg.offset       = int'(v_offset);
    cfg.angle0       = int'($signed(v_angle0));
    cfg.beam_scale   = int'(v_beam_scale);
    cfg.sample_scale = int'(v_sample_scale);
    cfg.num_beams    = int'(v_num_beams);
    cfg.num_samples  = int'(v_num_samples);
    pixel = dsc_model_pkg::map_pixel(cfg, int'(x), int'(y));

    model_fields = {pixel.in_sector, 8'(pixel.beam_int), 8'(pixel.beam_frac), 8'(pixel.sample_int), 8'(pixel.sample_frac)};
    if (!pixel.in_sector) begin
      model_fields = '0;
    end
    model_checked++;
    if (model_fields !== {v_in_sector, v_beam_int, v_beam_frac, v_sample_int, v_sample_frac}) begin
      model_errors++;
      if (model_errors <= 10) begin
        $display("ERROR map_tb: model and Python reference disagree on vector %0d (X %0d, Y %0d): model in_sector %0d beam %0d.%0d sample %0d.%0d",
                 index, x, y, model_fields[32], model_fields[31:24], model_fields[23:16], model_fields[15:8], model_fields[7:0]);
      end
    end
  endtask

  task automatic idle_cycle();
    in_valid <= 1'b0;
    dx       <= 18'($urandom);
    dy       <= 18'($urandom);
    row_ok   <= 1'($urandom);
    recip    <= 24'($urandom);
    in_tag   <= TAG_W'($urandom);
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "map_tb: no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "map_tb: cannot open %s", path);
    end

    cycle      = 0;
    checked    = 0;
    in_count     = 0;
    errors     = 0;
    count      = 0;
    model_checked = 0;
    model_errors  = 0;
    config_now = 'x;

    // reset with valid held high, nothing may come out
    rst_n <= 1'b0;
    @(negedge clk);
    repeat (LATENCY + 4) begin
      in_valid <= 1'b1;
      @(negedge clk);
    end
    rst_n <= 1'b1;
    repeat (LATENCY + 4) begin
      idle_cycle();
    end

    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v_dx, v_dy, v_row_ok, v_recip, v_angle0, v_beam_scale, v_offset, v_sample_scale,
                       v_num_beams, v_num_samples, v_virtual_apex,
                       v_in_sector, v_beam_int, v_beam_frac, v_sample_int, v_sample_frac);
      if (fields != 16) begin
        break;
      end
      model_check(count);
      config_next = {v_angle0, v_beam_scale, v_offset, v_sample_scale, v_num_beams, v_num_samples, v_virtual_apex};
      if (config_next !== config_now) begin
        // registers change only with the lane empty
        repeat (LATENCY) begin
          idle_cycle();
        end
        {angle0, beam_scale, offset, sample_scale, num_beams, num_samples, virtual_apex} <= config_next;
        config_now = config_next;
      end
      if ($urandom_range(7) == 0) begin
        repeat ($urandom_range(3)) begin
          idle_cycle();
        end
      end
      in_valid <= 1'b1;
      in_tag   <= TAG_W'(count);
      dx       <= v_dx;
      dy       <= v_dy;
      row_ok   <= v_row_ok;
      recip    <= v_recip;
      pending.push_back('{index: count, cycle: cycle, tag: TAG_W'(count),
                          expect_fields: {v_in_sector, v_beam_int, v_beam_frac, v_sample_int, v_sample_frac}});
      count++;
      @(negedge clk);
    end
    $fclose(file);

    repeat (LATENCY + 4) begin
      idle_cycle();
    end

    if (count == 0) begin
      $fatal(1, "map_tb: no vectors read from %s", path);
    end
    if (checked != count || pending.size() != 0) begin
      $fatal(1, "map_tb: %0d vectors sent, %0d results seen", count, checked);
    end
    if (model_checked == 0) begin
      $fatal(1, "map_tb: no vector could be checked against the model");
    end
    if (errors != 0 || model_errors != 0) begin
      $fatal(1, "map_tb: FAIL, %0d mismatches in %0d vectors, %0d disagreements with the model in %0d", errors, count, model_errors, model_checked);
    end
    $display("map_tb: PASS, %0d vectors, %0d in sector, %0d also checked against the model", count, in_count, model_checked);
    $finish;
  end

endmodule

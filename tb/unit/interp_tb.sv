module interp_tb;

  localparam int LATENCY = 3;
  localparam int TAG_W   = 13;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             en;
  logic             in_valid;
  logic [TAG_W-1:0] in_tag;
  logic             pixel_ok;
  logic [7:0]       beam_frac;
  logic [7:0]       sample_frac;
  logic [15:0]      s00;
  logic [15:0]      s01;
  logic [15:0]      s10;
  logic [15:0]      s11;
  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [15:0]      value;

  always #1 clk = ~clk;

  dsc_interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (en),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .pixel_ok    (pixel_ok),
    .beam_frac   (beam_frac),
    .sample_frac (sample_frac),
    .s00         (s00),
    .s01         (s01),
    .s10         (s10),
    .s11         (s11),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .value       (value)
  );

  typedef struct {
    int               index;
    longint           step;
    logic [TAG_W-1:0] tag;
    logic [15:0]      expect_value;
  } pending_t;

  pending_t pending [$];
  longint   steps;
  int       checked;
  int       errors;
  int       model_errors;

  // enabled edges only; a result is taken where out_valid and en are both 1
  always @(posedge clk) begin
    if (rst_n && en) begin
      steps <= steps + 1;
      if (out_valid) begin
        if (pending.size() == 0) begin
          errors <= errors + 1;
          $display("ERROR interp_tb: out_valid with nothing in flight at step %0d", steps);
        end else begin
          pending_t head;
          head = pending.pop_front();
          checked <= checked + 1;
          if (value !== head.expect_value || out_tag !== head.tag || steps - head.step != longint'(LATENCY)) begin
            errors <= errors + 1;
            if (errors < 10) begin
              $display("ERROR interp_tb: vector %0d got %0d tag %0d after %0d enabled edges, expected %0d tag %0d after %0d",
                       head.index, value, out_tag, steps - head.step, head.expect_value, head.tag, LATENCY);
            end
          end
        end
      end
    end
  end

  int          file;
  int          fields;
  int          count;
  int          seed;
  int          stall_percent;
  string       path;
  logic        v_ok;
  logic [7:0]  v_beam_frac;
  logic [7:0]  v_sample_frac;
  logic [15:0] v_s00;
  logic [15:0] v_s01;
  logic [15:0] v_s10;
  logic [15:0] v_s11;
  logic [15:0] v_value;

  // inputs change every cycle, a vector is held until an enabled edge takes it
  task automatic noise();
    in_tag      <= TAG_W'($urandom);
    pixel_ok    <= 1'($urandom);
    beam_frac   <= 8'($urandom);
    sample_frac <= 8'($urandom);
    s00         <= 16'($urandom);
    s01         <= 16'($urandom);
    s10         <= 16'($urandom);
    s11         <= 16'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "interp_tb: no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "interp_tb: cannot open %s", path);
    end
    steps   = 0;
    checked = 0;
    errors  = 0;
    count   = 0;
    model_errors = 0;

    rst_n    <= 1'b0;
    en       <= 1'b1;
    in_valid <= 1'b1;
    noise();
    repeat (LATENCY + 3) @(negedge clk);
    rst_n    <= 1'b1;
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(negedge clk);

    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h\n",
                       v_ok, v_beam_frac, v_sample_frac, v_s00, v_s01, v_s10, v_s11, v_value);
      if (fields != 8) begin
        break;
      end
      if (v_value != (v_ok ? 16'(dsc_model_pkg::interpolate(longint'(v_s00), longint'(v_s01), longint'(v_s10), longint'(v_s11),
                                                            int'(v_beam_frac), int'(v_sample_frac))) : 16'd0)) begin
        model_errors++;
        if (model_errors <= 10) begin
          $display("ERROR interp_tb: model and Python reference disagree on vector %0d", count);
        end
      end

      // stall rate changes in bursts
      if (count % 4096 == 0) begin
        stall_percent = $urandom_range(3) * 20;
      end
      while (1) begin
        en <= ($urandom_range(99) >= stall_percent);
        if ($urandom_range(5) == 0) begin
          in_valid <= 1'b0;
          noise();
          @(negedge clk);
          continue;
        end
        in_valid    <= 1'b1;
        in_tag      <= TAG_W'(count);
        pixel_ok    <= v_ok;
        beam_frac   <= v_beam_frac;
        sample_frac <= v_sample_frac;
        s00         <= v_s00;
        s01         <= v_s01;
        s10         <= v_s10;
        s11         <= v_s11;
        @(negedge clk);
        if (en) begin
          break;
        end
      end
      pending.push_back('{index: count, step: steps - 1, tag: TAG_W'(count), expect_value: v_value});
      count++;
    end
    $fclose(file);

    in_valid <= 1'b0;
    en       <= 1'b1;
    repeat (LATENCY + 3) @(negedge clk);

    if (count == 0) begin
      $fatal(1, "interp_tb: no vectors read from %s", path);
    end
    if (checked != count || pending.size() != 0) begin
      $fatal(1, "interp_tb: %0d vectors sent, %0d results seen", count, checked);
    end
    if (errors != 0 || model_errors != 0) begin
      $fatal(1, "interp_tb: FAIL, %0d mismatches in %0d vectors, %0d disagreements with the model", errors, count, model_errors);
    end
    $display("interp_tb: PASS, %0d vectors, each also checked against the model", count);
    $finish;
  end

endmodule

module recip_tb;

  localparam int LIMIT = 15;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic [17:0] dy;
  logic        busy;
  logic        done;
  logic [23:0] recip;
  logic        row_ok;

  always #1 clk = ~clk;

  dsc_row_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .dy     (dy),
    .busy   (busy),
    .done   (done),
    .recip  (recip),
    .row_ok (row_ok)
  );

  int          file;
  int          fields;
  int          count;
  int          errors;
  int          cycles;
  int          longest;
  int          restarts;
  int          model_errors;
  int          seed;
  string       path;
  logic [17:0] v_dy;
  logic        v_row_ok;
  logic [23:0] v_recip;
  logic [23:0] held_recip;
  logic        held_row_ok;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR recip_tb: %s", message);
    end
  endtask

  // start at the next edge, then count edges until done
  task automatic divide(input logic [17:0] value, output int taken);
    start <= 1'b1;
    dy    <= value;
    @(negedge clk);
    start <= 1'b0;
    dy    <= 18'($urandom);
    taken = 1;
    while (!done && taken <= LIMIT + 2) begin
      if (!busy) begin
        fail($sformatf("busy low before done, dy %0d", $signed(value)));
      end
      @(negedge clk);
      taken++;
    end
    taken--;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "recip_tb: no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "recip_tb: cannot open %s", path);
    end
    count    = 0;
    errors   = 0;
    longest  = 0;
    restarts = 0;
    model_errors = 0;

    rst_n = 1'b0;
    start = 1'b1;
    dy    = 18'd100;
    repeat (3) @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    if (busy || done) begin
      fail("busy or done after reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done) begin
      fail("busy or done without start");
    end

    forever begin
      fields = $fscanf(file, "%h %h %h\n", v_dy, v_row_ok, v_recip);
      if (fields != 3) begin
        break;
      end

      // sometimes abandon a division half way
      if ($urandom_range(15) == 0) begin
        start <= 1'b1;
        dy    <= 18'($urandom);
        @(negedge clk);
        start <= 1'b0;
        repeat ($urandom_range(15)) @(negedge clk);
        restarts++;
      end

      if (dsc_model_pkg::row_recip(longint'($signed(v_dy))) != longint'(v_recip)) begin
        model_errors++;
        if (model_errors <= 10) begin
          $display("ERROR recip_tb: model and Python reference disagree on dy %0d: model %0d, reference %0d",
                   $signed(v_dy), dsc_model_pkg::row_recip(longint'($signed(v_dy))), v_recip);
        end
      end

      divide(v_dy, cycles);
      if (cycles > longest) begin
        longest = cycles;
      end
      if (!done || cycles > LIMIT) begin
        fail($sformatf("dy %0d not done within %0d cycles", $signed(v_dy), LIMIT));
      end else if (row_ok !== v_row_ok || recip !== v_recip) begin
        fail($sformatf("dy %0d got row_ok %0d recip %0d, expected row_ok %0d recip %0d",
                       $signed(v_dy), row_ok, recip, v_row_ok, v_recip));
      end

      // the result holds until the next start
      held_recip  = recip;
      held_row_ok = row_ok;
      repeat ($urandom_range(2)) begin
        @(negedge clk);
        if (!done || busy || recip !== held_recip || row_ok !== held_row_ok) begin
          fail($sformatf("result of dy %0d not held", $signed(v_dy)));
        end
      end
      count++;
    end
    $fclose(file);

    if (count == 0) begin
      $fatal(1, "recip_tb: no vectors read from %s", path);
    end
    if (errors != 0 || model_errors != 0) begin
      $fatal(1, "recip_tb: FAIL, %0d errors in %0d vectors, %0d disagreements with the model", errors, count, model_errors);
    end
    $display("recip_tb: PASS, %0d vectors (each also checked against the model), %0d abandoned divisions, %0d cycles from start to done",
             count, restarts, longest);
    $finish;
  end

endmodule

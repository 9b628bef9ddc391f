module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.4445ns;
  localparam realtime HCLK_HALF = 1ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int ACT_CYCLES = 4;
  localparam int RUN_CYCLES = 1200;

  localparam logic [11:0] REGISTERS [14] = '{
    12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044
  };

  // ports

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ac_valid = 1'b0;
  logic         ac_sot = 1'b0;
  logic [127:0] ac_data = '0;
  logic         ac_ready;
  logic         pi_valid = 1'b0;
  logic [63:0]  pi_data = '0;
  logic         pi_ready;
  logic         po_valid;
  logic [63:0]  po_data;
  logic         po_ready = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         test_mode = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_out;

  // an unknown hreadyout is taken as ready, as from a bus that is still in its own reset
  assign hready = hreadyout !== 1'b0;

  mangart_dsc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ac_valid  (ac_valid),
    .ac_sot    (ac_sot),
    .ac_data   (ac_data),
    .ac_ready  (ac_ready),
    .pi_valid  (pi_valid),
    .pi_data   (pi_data),
    .pi_ready  (pi_ready),
    .po_valid  (po_valid),
    .po_data   (po_data),
    .po_ready  (po_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // clocks, hclk at a random phase
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #($urandom_range(0, 1999) * 1ps);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // checks

  logic [5:0] control;
  bit         armed = 1'b0;
  bit         traffic = 1'b0;
  int         errors = 0;
  longint     samples = 0;
  string      phase = "start";

  assign control = {ac_ready, pi_ready, po_valid, hreadyout, hresp, irq};

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $error("%s: %s", phase, message);
  endfunction

  // deferred, so glitches within a time step are not reported
  always_comb begin
    if (armed) begin
      assert #0 (!$isunknown(control))
        else report($sformatf("control output unknown (ac_ready %b pi_ready %b po_valid %b hreadyout %b hresp %b irq %b)",
                              ac_ready, pi_ready, po_valid, hreadyout, hresp, irq));
      assert #0 (po_valid !== 1'b1 || !$isunknown(po_data))
        else report($sformatf("po_data unknown while po_valid is 1 (%h)", po_data));
    end
  end

  // the same at every edge, counted so a run that checked nothing fails
  int high_count [6];

  task automatic sample(string edge_name);
    if (!armed)
      return;
    samples++;
    for (int i = 0; i < 6; i++)
      high_count[i] += int'(control[i] === 1'b1);
    if ($isunknown(control) || (po_valid === 1'b1 && $isunknown(po_data)))
      report($sformatf("unknown output at %s (control %b)", edge_name, control));
  endtask

  always @(posedge clk) sample("clk rise");
  always @(negedge clk) sample("clk fall");
  always @(posedge hclk) sample("hclk rise");
  always @(negedge hclk) sample("hclk fall");

  // acoustic and persistence streams, valid held until taken; after each core reset one
  // single-word tile goes first, so po_valid rises and po_data is checked, then random words
  localparam logic [127:0] TILE_DESCRIPTOR = (128'd1 << 64) | (128'd1 << 56) | (128'd1 << 48);

  int tile_word = 0;

  always @(posedge clk) begin
    bit ac_free;
    bit pi_free;

    ac_free = !ac_valid || ac_ready === 1'b1;
    pi_free = !pi_valid || pi_ready === 1'b1;
    #(DRIVE_DELAY);
    if (!traffic || !rst_n) begin
      ac_valid = 1'b0;
      pi_valid = 1'b0;
      po_ready = 1'b0;
      tile_word = 0;
    end else begin
      if (ac_free) begin
        if (tile_word < 2) begin
          ac_valid = 1'b1;
          ac_sot = tile_word == 0;
          ac_data = tile_word == 0 ? TILE_DESCRIPTOR : {$urandom, $urandom, $urandom, $urandom};
          tile_word++;
        end else begin
          ac_valid = $urandom_range(0, 3) == 0;
          ac_sot = $urandom_range(0, 1);
          ac_data = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      if (pi_free) begin
        pi_valid = $urandom_range(0, 3) != 0;
        pi_data = {$urandom, $urandom};
      end
      po_ready = $urandom_range(0, 1);
    end
  end

  // AHB master: random single transfers, one size in eight illegal; idle in reset
  bit read_phase = 1'b0;

  always @(posedge hclk) begin
    bit accepted;

    accepted = hready;
    if (armed && hresetn && accepted && read_phase && hresp === 1'b0 && $isunknown(hrdata))
      report($sformatf("hrdata unknown at the end of a read (%h)", hrdata));
    #(DRIVE_DELAY);
    if (!traffic || !hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      read_phase = 1'b0;
    end else if (accepted) begin
      read_phase = hsel && htrans[1] && !hwrite;
      hwdata = $urandom;
      hsel = $urandom_range(0, 1);
      htrans = $urandom_range(0, 1) ? 2'b10 : 2'b00;
      hwrite = $urandom_range(0, 1);
      hsize = $urandom_range(0, 7) == 0 ? 3'($urandom_range(0, 1)) : 3'b010;
      haddr = $urandom_range(0, 15) == 0 ? 12'($urandom) & 12'hFFC : REGISTERS[$urandom_range(0, 13)];
      hprot = 4'($urandom);
    end
  end

  // resets at random phases against both clocks
  task automatic apply_reset(string name, bit core, bit fabric, bit random_phase);
    int hold;

    phase = name;
    hold = $urandom_range(6, 20);
    if (random_phase)
      #($urandom_range(0, 1999) * 1ps);
    if (core)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;

    // the checks start a few edges of both clocks into the first reset
    fork
      repeat (ACT_CYCLES) @(posedge clk);
      repeat (ACT_CYCLES) @(posedge hclk);
    join
    armed = 1'b1;

    repeat (hold) @(posedge hclk);
    #($urandom_range(0, 1999) * 1ps);
    if ($urandom_range(0, 1)) begin
      rst_n = 1'b1;
      #($urandom_range(0, 1999) * 1ps);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      #($urandom_range(0, 1999) * 1ps);
      rst_n = 1'b1;
    end
    traffic = 1'b1;
    repeat (RUN_CYCLES) @(posedge hclk);
    $display("reset_x: %s reset held %0d hclk cycles, then %0d cycles run", name, hold, RUN_CYCLES);
  endtask

  initial begin
    // the run must start from unknown state, or it proves nothing
    #(DRIVE_DELAY);
    if (!$isunknown(control))
      report($sformatf("control outputs known before any reset (%b), so flops did not start unknown", control));

    // power-up: the synchronizer flops have no reset, and a four-state simulation cannot settle
    // them as real flops do, so the first reset comes through the test-mode bypass before any clock
    // edge and test_mode falls once both synchronizers hold 0. Without this the RTL's assertions,
    // which sit in the else branch of their reset test, fire on the unknown state.
    test_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge hclk);
    join
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    apply_reset("both", 1'b1, 1'b1, 1'b0);
    apply_reset("core", 1'b1, 1'b0, 1'b1);
    apply_reset("fabric", 1'b0, 1'b1, 1'b1);

    // overlapping: core first, fabric inside it, released in the other order
    phase = "overlap";
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    hresetn = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge hclk);
    $display("reset_x: overlap reset, then %0d cycles run", RUN_CYCLES);

    // every output must have been high, or the stimulus left part of the check idle
    $display("reset_x: samples high: ac_ready %0d, pi_ready %0d, po_valid %0d, hreadyout %0d, hresp %0d, irq %0d",
             high_count[5], high_count[4], high_count[3], high_count[2], high_count[1], high_count[0]);
    if (samples == 0)
      report("no output was sampled");
    for (int i = 0; i < 6; i++)
      if (high_count[i] == 0)
        report($sformatf("control output %0d (from irq up) never high", i));
    if (errors == 0)
      $display("reset_x: PASS, %0d samples", samples);
    else
      $error("reset_x: FAIL, %0d reports over %0d samples", errors, samples);
    $finish;
  end

endmodule

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift mode: both clocks at 10 ns, hclk a quarter period behind
  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime HCLK_OFFSET = 2.5ns;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        ac_ready;
  wire        pi_ready;
  wire        po_valid;
  wire [63:0] po_data;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  mangart_dsc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ac_valid  (1'b0),
    .ac_sot    (1'b0),
    .ac_data   (128'd0),
    .ac_ready  (ac_ready),
    .pi_valid  (1'b0),
    .pi_data   (64'd0),
    .pi_ready  (pi_ready),
    .po_valid  (po_valid),
    .po_data   (po_data),
    .po_ready  (1'b0),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain lengths, clocks and flop states, written from the stitching report
  `include "scan_chains.svh"

  // every bit passes the whole of the longest chain
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH + 8;

  // chains 0 to 6 shift on clk, chain 7 on hclk
  initial begin
    if (CHAIN_COUNT != 8)
      $fatal(1, "scan shift: FAIL, the stitching report lists %0d chains, not 8", CHAIN_COUNT);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_ON_HCLK[chain] != (chain == 7))
        $fatal(1, "scan shift: FAIL, chain %0d is on the wrong clock in the stitching report", chain);
  end

  // clocks stop low after the last shift
  bit clk_on = 1'b1;
  bit hclk_on = 1'b1;

  always begin
    #(HALF_PERIOD);
    if (clk_on)
      clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HALF_PERIOD);
      if (hclk_on)
        hclk = ~hclk;
    end
  end

  // a pseudo-random pattern of its own for each chain, so swapped chains differ
  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];

  initial begin
    int unsigned seed;
    int unsigned state;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (chain + 1);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // after shift n, scan_out shows bit n - length, inverted by an odd count of QN stages
  int checked [CHAIN_COUNT] = '{default: 0};
  int wrong [CHAIN_COUNT] = '{default: 0};
  int first_wrong [CHAIN_COUNT] = '{default: -1};

  task automatic shift(bit on_hclk);
    bit expected;

    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      if (on_hclk)
        @(negedge hclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_HCLK[chain] != on_hclk)
          continue;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
        if (cycle < SHIFT_CYCLES)
          scan_in[chain] = pattern[chain][cycle];
      end
    end
    if (on_hclk)
      hclk_on = 1'b0;
    else
      clk_on = 1'b0;
  endtask

  initial begin
    int failed;
    int misplaced;
    int first_misplaced;
    bit expected;
    string clock_name;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // flop p holds the bit shifted in p + 1 clocks before the end, inverted p + 1 times
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      misplaced = 0;
      first_misplaced = -1;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        expected = pattern[chain][SHIFT_CYCLES - 1 - position] ^ (position % 2 == 0);
        if (chain_state[chain][position] !== expected) begin
          if (misplaced == 0)
            first_misplaced = position;
          misplaced++;
        end
      end
      clock_name = CHAIN_ON_HCLK[chain] ? "hclk" : "clk";
      if (checked[chain] == 0 || wrong[chain] != 0 || misplaced != 0) begin
        failed++;
        $display("FAIL chain %0d (%s, %0d flops): %0d of %0d output bits wrong, first after shift %0d; %0d flops off their listed position, first at %0d",
                 chain, clock_name, CHAIN_LENGTH[chain], wrong[chain], checked[chain],
                 first_wrong[chain], misplaced, first_misplaced);
      end else begin
        $display("PASS chain %0d (%s, %0d flops): %0d output bits, every flop in its listed position",
                 chain, clock_name, CHAIN_LENGTH[chain], checked[chain]);
      end
    end

    if (failed != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: PASS, %0d chains, %0d shifts", CHAIN_COUNT, SHIFT_CYCLES);
    $finish;
  end

endmodule

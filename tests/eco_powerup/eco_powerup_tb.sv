module eco_powerup_case #(
  parameter string NAME = "",
  parameter int    LOW_EDGES = 2,
  parameter bit    META = 1'b0,
  parameter bit    HELD = 1'b0,
  parameter bit    COMMIT = 1'b0
) (
  output bit done,
  output int failures
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REGISTERS [15] = '{
    12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
    12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048
  };
  localparam logic [31:0] ID_VALUE = 32'h4D44_0110;
  localparam int IDLE_EDGES = 10;
  localparam int CORE_RELEASE_EDGE = LOW_EDGES + 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] ac_data = '0;
  logic         ac_ready;
  logic [63:0]  pi_data = '0;
  logic         pi_ready;
  logic         po_valid;
  logic [63:0]  po_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = 32'hFFFF_FFFF;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_out;

  // a single slave, so the fabric's hready is its own
  assign hready = hreadyout;

  mangart_dsc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ac_valid  (1'b0),
    .ac_sot    (1'b0),
    .ac_data   (ac_data),
    .ac_ready  (ac_ready),
    .pi_valid  (1'b0),
    .pi_data   (pi_data),
    .pi_ready  (pi_ready),
    .po_valid  (po_valid),
    .po_data   (po_data),
    .po_ready  (1'b0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // power-up state
  // A word write held as a valid phase, to ALPHA or to COMMIT. For COMMIT the commit state is idle and
  // the working set holds a value that no manager wrote, so a commit taken at the first edge carries it
  // into the transfer registers.
  initial begin
    dut.u_ahb_regs.phase_valid = 1'b1;
    dut.u_ahb_regs.phase_write = 1'b1;
    dut.u_ahb_regs.phase_size = 3'b010;
    dut.u_ahb_regs.phase_addr = COMMIT ? 10'h002 : 10'h00C;
    dut.u_fabric_reset.meta = META;
    dut.u_fabric_reset.held = HELD;
    if (COMMIT) begin
      dut.u_ahb_regs.settle_q = 3'd0;
      dut.u_ahb_regs.config_req = 1'b0;
      dut.u_ahb_regs.u_config_ack_sync.meta = 1'b0;
      dut.u_ahb_regs.u_config_ack_sync.q = 1'b0;
      dut.u_ahb_regs.work_apex_x = 16'hDEAD;
    end

    // the slave of release 1.1 holds a phase in reset with three more flops
`ifdef STALL_COUNTER
    dut.u_ahb_regs.phase_in_reset = 1'b1;
    dut.u_ahb_regs.stall_count = 2'd0;
    dut.u_ahb_regs.hrst_n_q = 1'b0;
`endif

    // the core's own assertions act whenever its reset is released, so it powers up asserted
    dut.u_core_reset.meta = 1'b0;
    dut.u_core_reset.held = 1'b0;
  end

  // clocks: hclk edge n at 2n - 1 ns
  initial begin
    #1.0;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.0;
    end
  end

  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.4445;
      clk = 1'b0;
      #0.4445;
    end
  end

  // edge checks
  int  hclk_edge = 0;
  int  rise_edge = 0;
  bit  bus_used = 1'b0;
  int  low_checked = 0;
  int  low_failed = 0;
  int  idle_checked = 0;
  int  idle_failed = 0;
  int  register_failed = 0;
  string low_first;
  string idle_first;

  always @(posedge hclk) begin
    hclk_edge++;
    if (hresetn)
      rise_edge++;
    if (!hresetn) begin
      low_checked++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        if (low_failed == 0)
          low_first = $sformatf("hreadyout=%b hresp=%b at edge %0d", hreadyout, hresp, hclk_edge);
        low_failed++;
      end
    end else if (!bus_used) begin
      idle_checked++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        if (idle_failed == 0)
          idle_first = $sformatf("hreadyout=%b hresp=%b at edge %0d, the edge %0d after hresetn rose", hreadyout, hresp,
                                 hclk_edge, rise_edge);
        idle_failed++;
      end
    end
  end

  // what the slave does with the phase, seen 50 ps before each edge, for the report only
  string seen = "";
  bit    phase_gone = 1'b0;

  initial begin
    #0.95;
    forever begin
      if (dut.u_ahb_regs.write_go === 1'b1)
        seen = {seen, $sformatf(" write to %03h takes effect at edge %0d, internal reset %s;", {dut.u_ahb_regs.phase_addr, 2'b00},
                                hclk_edge + 1, dut.hrst_sync_n ? "released" : "asserted")};
      if (dut.u_ahb_regs.commit_go === 1'b1)
        seen = {seen, $sformatf(" COMMIT taken at edge %0d;", hclk_edge + 1)};
      if (!phase_gone && dut.u_ahb_regs.phase_valid !== 1'b1) begin
        phase_gone = 1'b1;
        seen = {seen, $sformatf(" capture flops empty from edge %0d;", hclk_edge)};
      end
      #2.0;
    end
  end

  // bus
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output int waits, output bit error);
    @(posedge hclk);
    #0.25;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    waits = 0;
    error = 1'b0;
    do begin
      @(posedge hclk);
      if (!hready)
        waits++;
    end while (!hready && waits < 16);
    #0.25;
    hsel = 1'b0;
    htrans = 2'b00;
    forever begin
      @(posedge hclk);
      if (hresp)
        error = 1'b1;
      if (hready || waits >= 16)
        break;
      waits++;
    end
    data = hrdata;
  endtask

  task automatic result(bit passed, string what);
    if (!passed)
      failures++;
    $display("%s %s: %s", passed ? "PASS" : "FAIL", NAME, what);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    int waits;
    bit error;
    string wrong;
    failures = 0;
    done = 1'b0;

    // a state that did not take would pass every check below
    #0.5;
    if (dut.u_ahb_regs.phase_valid !== 1'b1 || dut.u_fabric_reset.meta !== META || dut.u_fabric_reset.held !== HELD)
      result(1'b0, $sformatf("power-up state not deposited: phase_valid=%b meta=%b held=%b", dut.u_ahb_regs.phase_valid,
                             dut.u_fabric_reset.meta, dut.u_fabric_reset.held));

    // power-on fabric reset, the core held until well after it
    wait (hclk_edge == LOW_EDGES);
    #0.6;
    hresetn = 1'b1;
    wait (hclk_edge == CORE_RELEASE_EDGE);
    #0.4;
    rst_n = 1'b1;

    // idle bus, then every register
    wait (hclk_edge == LOW_EDGES + IDLE_EDGES);
    bus_used = 1'b1;
    wrong = "";
    foreach (REGISTERS[i]) begin
      read_register(REGISTERS[i], data, waits, error);
      expected = REGISTERS[i] == 12'h000 ? ID_VALUE : 32'd0;
      if (data !== expected || waits != 0 || error) begin
        register_failed++;
        wrong = {wrong, $sformatf(" %03h reads %08h after %0d wait states%s;", REGISTERS[i], data, waits, error ? " with ERROR" : "")};
      end
    end

    result(low_failed == 0, low_failed == 0
           ? $sformatf("hreadyout 1 and hresp OKAY at the %0d edges with hresetn 0", low_checked)
           : $sformatf("reset response missing at %0d of the %0d edges with hresetn 0, first %s", low_failed, low_checked, low_first));
    result(idle_failed == 0, idle_failed == 0
           ? $sformatf("no wait state and no ERROR at the %0d edges of the idle bus after hresetn rose", idle_checked)
           : $sformatf("phase left from power-up still served after hresetn rose, %0d of the %0d edges of the idle bus, first %s",
                       idle_failed, idle_checked, idle_first));
    result(register_failed == 0, register_failed == 0 ? "every register at its reset value, OKAY with no wait state"
                                                      : $sformatf("registers not at their reset values:%s", wrong));
    result(irq === 1'b0, $sformatf("irq=%b after the reset", irq));
    if (COMMIT)
      seen = {seen, $sformatf(" transfer registers hold APEX_X=%04h, core loaded %b;", dut.u_ahb_regs.transfer_set[121:106],
                              dut.cfg_loaded)};
    $display("INFO %s:%s", NAME, seen.len() == 0 ? " nothing seen" : seen);
    done = 1'b1;
  end

endmodule

module eco_powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES = 8;

  bit done [CASES];
  int failures [CASES];

  eco_powerup_case #(.NAME("synchronizer asserted, ALPHA write, 2 edges"), .LOW_EDGES(2), .META(1'b0), .HELD(1'b0))
    u_asserted_2 (.done(done[0]), .failures(failures[0]));
  eco_powerup_case #(.NAME("synchronizer asserted, ALPHA write, 3 edges"), .LOW_EDGES(3), .META(1'b0), .HELD(1'b0))
    u_asserted_3 (.done(done[1]), .failures(failures[1]));
  eco_powerup_case #(.NAME("synchronizer released, ALPHA write, 2 edges"), .LOW_EDGES(2), .META(1'b1), .HELD(1'b1))
    u_released_2 (.done(done[2]), .failures(failures[2]));
  eco_powerup_case #(.NAME("synchronizer released, ALPHA write, 3 edges"), .LOW_EDGES(3), .META(1'b1), .HELD(1'b1))
    u_released_3 (.done(done[3]), .failures(failures[3]));
  eco_powerup_case #(.NAME("first flop released, second asserted, ALPHA write, 2 edges"), .LOW_EDGES(2), .META(1'b1), .HELD(1'b0))
    u_mixed_10 (.done(done[4]), .failures(failures[4]));
  eco_powerup_case #(.NAME("first flop asserted, second released, ALPHA write, 2 edges"), .LOW_EDGES(2), .META(1'b0), .HELD(1'b1))
    u_mixed_01 (.done(done[5]), .failures(failures[5]));
  eco_powerup_case #(.NAME("synchronizer released, COMMIT write, 2 edges"), .LOW_EDGES(2), .META(1'b1), .HELD(1'b1), .COMMIT(1'b1))
    u_commit_2 (.done(done[6]), .failures(failures[6]));
  eco_powerup_case #(.NAME("synchronizer released, COMMIT write, 3 edges"), .LOW_EDGES(3), .META(1'b1), .HELD(1'b1), .COMMIT(1'b1))
    u_commit_3 (.done(done[7]), .failures(failures[7]));

  initial begin
    int total;
    for (int i = 0; i < CASES; i++)
      wait (done[i]);
    total = 0;
    for (int i = 0; i < CASES; i++)
      total += failures[i];
    if (total == 0)
      $display("eco_powerup: PASS, %0d power-up states", CASES);
    else
      $display("eco_powerup: FAIL, %0d checks failed in %0d power-up states", total, CASES);
    $finish;
  end

  initial begin
    #2000.0;
    $display("eco_powerup: FAIL, timeout");
    $finish;
  end

endmodule

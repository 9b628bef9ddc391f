module commit_core_reset_tb;

  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] APEX_X = 12'h010;
  localparam logic [11:0] ALPHA  = 12'h030;

  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime RESET_LOW   = 24.0;

  // rise of rst_n over two hclk periods, which at 800 ps is every alignment of the two clocks; the
  // offset keeps the rise off the hclk edges
  localparam int      PHASES      = 80;
  localparam realtime PHASE_STEP  = 0.05;
  localparam realtime PHASE_FIRST = 0.025;

  // address phase of the swept COMMIT, in hclk edges after the rise of rst_n
  localparam int EDGE_FIRST = -6;
  localparam int EDGE_LAST  = 12;

  // later slots of a point, in hclk edges after the rise
  localparam int SLOT_SET_D    = 16;
  localparam int SLOT_COMMIT_D = 18;
  localparam int SLOT_COPY     = 21;
  localparam int SLOT_END      = 42;

  typedef struct packed {
    logic [15:0] apex_x;
    logic [7:0]  alpha;
  } set_t;

  localparam set_t SET_A = '{apex_x: 16'h0101, alpha: 8'h11};
  localparam set_t SET_B = '{apex_x: 16'h0202, alpha: 8'h22};
  localparam set_t SET_C = '{apex_x: 16'h0303, alpha: 8'h33};
  localparam set_t SET_D = '{apex_x: 16'h0404, alpha: 8'h44};

  // clocks and resets
  logic    hclk;
  logic    clk;
  logic    hresetn;
  logic    rst_n_raw;
  logic    hrst_n;
  logic    rst_n;
  realtime clk_period;

  // bus
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // core side
  logic        cfg_pending;
  logic        cfg_copy;
  logic        cfg_copy_done;
  logic        cfg_loaded;
  logic        cfg_virtual_apex;
  logic [15:0] cfg_apex_x;
  logic [15:0] cfg_apex_y;
  logic [15:0] cfg_offset;
  logic [15:0] cfg_angle0;
  logic [15:0] cfg_beam_scale;
  logic [15:0] cfg_sample_scale;
  logic [8:0]  cfg_num_beams;
  logic [8:0]  cfg_num_samples;
  logic [7:0]  cfg_alpha;
  logic [15:0] frame_count;
  logic [7:0]  desc_errors;
  logic        stray_toggle;
  logic        sot_toggle;
  logic        short_toggle;
  logic        frame_open;

  dsc_reset_sync u_hclk_reset (
    .clk        (hclk),
    .raw_rst_n  (hresetn),
    .test_mode  (1'b0),
    .rst_sync_n (hrst_n)
  );

  dsc_reset_sync u_core_reset (
    .clk        (clk),
    .raw_rst_n  (rst_n_raw),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  dsc_ahb_regs dut (.*);

  // the fabric holds hready at 1 while hresetn is 0
  assign hready = hreadyout || !hresetn;

  assign hsize        = 3'b010;
  assign hburst       = 3'b000;
  assign hprot        = 4'b0011;
  assign frame_count  = 16'd0;
  assign desc_errors  = 8'd0;
  assign stray_toggle = 1'b0;
  assign sot_toggle   = 1'b0;
  assign short_toggle = 1'b0;
  assign frame_open   = 1'b0;

  // clk edges are placed at their own times, so a period that is no whole number of ps does not drift
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.889;
    end
    for (longint half = 1; ; half++) begin
      #(half * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // state of the point in progress
  bit      measuring;
  realtime rise_time;
  realtime bound_time;
  realtime copy_time;
  set_t    working;
  set_t    expected;
  int      broken [1:4];
  int      details;
  logic    swept_read;
  bit      swept_done;

  // Release 2.1 refuses a COMMIT write with ERROR while the core is in reset or leaving it (rule 4).
  // Edges count from the rise of rst_n as edge_index does, and first_slot places the fall.
  bit           refusal;
  int           current_edge;
  int           point_first_slot;
  string        swept_resp;
  bit           flight_held;
  logic         flight_first_mux;
  int           flight_edge;
  logic [122:0] flight_transfer;
  bit           refused_check;
  logic [122:0] refused_transfer;

  function automatic logic [122:0] full_set(input set_t set);
    return {1'b0, set.apex_x, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 9'd0, 9'd0, set.alpha};
  endfunction

  function automatic logic [122:0] shadow_set();
    return {cfg_virtual_apex, cfg_apex_x, cfg_apex_y, cfg_offset, cfg_angle0,
            cfg_beam_scale, cfg_sample_scale, cfg_num_beams, cfg_num_samples, cfg_alpha};
  endfunction

  function automatic int edge_after_rise(input realtime edge_time);
    return int'($ceil((edge_time - rise_time) / HCLK_PERIOD));
  endfunction

  // 2 where a COMMIT write must be refused, 1 where it may be, 0 where it must complete with OKAY
  function automatic int refusal_region(input int edge_index);
    int after_fall;
    after_fall = edge_index + point_first_slot - 1;
    if (after_fall >= 6 && edge_index <= 7) begin
      return 2;
    end
    if (after_fall >= 2 && edge_index <= 10) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic report(input int rule, input string text);
    broken[rule]++;
    if (details < 4) begin
      $display("  rule %0d: %s (%0.3f ns after the rise of rst_n)", rule, text, $realtime - rise_time);
    end
    details++;
  endtask

  // rule 2: the transfer registers hold still while the core is out of reset with a copy pending
  always @(posedge hclk) begin
    logic [122:0] previous;
    bit           exposed;
    previous = dut.transfer_set;
    exposed  = measuring && rst_n === 1'b1 && cfg_pending === 1'b1;
    #0.01;
    if (exposed && dut.transfer_set !== previous) begin
      report(2, $sformatf("transfer registers changed from alpha %h to %h while the core has a copy pending",
                          previous[7:0], dut.transfer_set[7:0]));
    end
  end

  // bus master, one transfer a cycle, each address phase beside the data phase before it
  bit          flight_valid;
  bit          flight_write;
  logic [11:0] flight_addr;
  logic [31:0] flight_data;
  int          wait_states;
  logic [31:0] last_commit_read;

  task automatic complete(input logic [31:0] read_value, input logic mux_commit, input logic response);
    logic value;
    if (!flight_valid) begin
      return;
    end
    if (flight_write) begin
      case (flight_addr)
        APEX_X: working.apex_x = flight_data[15:0];
        ALPHA:  working.alpha  = flight_data[7:0];
        default: ;
      endcase
    end else if (flight_addr == COMMIT) begin
      last_commit_read = read_value;
    end
    if (flight_addr != COMMIT) begin
      return;
    end

    // a write reads what a read in its data phase would return
    value = flight_write ? mux_commit : read_value[0];
    if (flight_write && value === 1'b0 && !(refusal && response === 1'b1)) begin
      expected = working;
    end
    if (flight_write && measuring && !swept_done) begin
      swept_read = value;
      swept_done = 1'b1;
      swept_resp = response === 1'b1 ? "ERROR" : "OKAY";
    end

    // rule 4: ERROR in two cycles and no effect where the core may be in reset, COMMIT reads 1 there
    if (refusal) begin
      if (flight_write && response === 1'b1) begin
        if (refusal_region(flight_edge) == 0) begin
          report(4, $sformatf("COMMIT write at edge %0d refused with ERROR where it must be taken", flight_edge));
        end
        if (value !== 1'b1) begin
          report(4, $sformatf("COMMIT write at edge %0d refused with ERROR while COMMIT reads %b", flight_edge, value));
        end
        if (!flight_held) begin
          report(4, $sformatf("COMMIT write at edge %0d refused without the first cycle of its ERROR response", flight_edge));
        end
        refused_check    = 1'b1;
        refused_transfer = flight_transfer;
      end else if (flight_write) begin
        if (flight_held) begin
          report(4, $sformatf("COMMIT write at edge %0d ends OKAY after a cycle with hresp ERROR", flight_edge));
        end
        if (refusal_region(flight_edge) == 2) begin
          report(4, $sformatf("COMMIT write at edge %0d ends OKAY where it must be refused with ERROR", flight_edge));
        end
      end else if (refusal_region(flight_edge) == 2 && value !== 1'b1) begin
        report(4, $sformatf("COMMIT reads %b at edge %0d, where a COMMIT write must be refused", value, flight_edge));
      end
    end

    // rule 1: COMMIT reads 1 from the bound until the copy
    if (measuring && bound_time > 0.0 && $realtime > bound_time && (copy_time == 0.0 || $realtime <= copy_time)
        && value !== 1'b1) begin
      report(1, $sformatf("COMMIT %s %b before the copy, core pending %b loaded %b",
                          flight_write ? "write reads" : "reads", value, cfg_pending, cfg_loaded));
    end
  endtask

  // The first cycle of an ERROR response holds the data phase, so its write data stays, and the
  // address phase of the slot is not taken.
  task automatic slot(input bit valid, input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_value;
    logic        mux_commit;
    logic        ready;
    logic        response;
    hsel   = valid;
    htrans = valid ? 2'b10 : 2'b00;
    hwrite = write;
    haddr  = address;
    @(negedge hclk);
    ready      = hready;
    read_value = hrdata;
    mux_commit = dut.read_data[0];
    response   = hresp;
    if (refused_check) begin
      if (dut.transfer_set !== refused_transfer) begin
        report(4, $sformatf("transfer registers changed from alpha %h to %h by a COMMIT write refused with ERROR",
                            refused_transfer[7:0], dut.transfer_set[7:0]));
      end
      refused_check = 1'b0;
    end
    @(posedge hclk);
    if (!ready && refusal && response === 1'b1 && flight_valid && !flight_held) begin
      flight_held      = 1'b1;
      flight_first_mux = mux_commit;
    end else if (!ready) begin
      wait_states++;
    end else begin
      complete(read_value, flight_held ? flight_first_mux : mux_commit, response);
      flight_valid    = valid;
      flight_write    = write;
      flight_addr     = address;
      flight_data     = data;
      flight_edge     = current_edge;
      flight_held     = 1'b0;
      flight_transfer = dut.transfer_set;
    end
    #0.2;
    if (ready || !refusal) begin
      hwdata = write ? data : 32'd0;
    end
  endtask

  task automatic read_commit();
    slot(1'b1, 1'b0, COMMIT, 32'd0);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      slot(1'b0, 1'b0, 12'h000, 32'd0);
    end
  endtask

  task automatic core_copy();
    @(posedge clk);
    #0.1;
    cfg_copy = 1'b1;
    @(posedge clk);
    if (measuring && cfg_pending === 1'b1 && copy_time == 0.0) begin
      copy_time = $realtime;
    end
    #0.1;
    cfg_copy = 1'b0;
  endtask

  task automatic write_set(input set_t set);
    slot(1'b1, 1'b1, ALPHA, {24'd0, set.alpha});
    slot(1'b1, 1'b1, APEX_X, {16'd0, set.apex_x});
  endtask

  // commit and copy before the core reset; false if COMMIT does not clear
  task automatic commit_and_copy(input set_t set, output bit cleared);
    write_set(set);
    slot(1'b1, 1'b1, COMMIT, 32'd1);
    idle(4);
    core_copy();
    @(posedge hclk);
    #0.2;
    last_commit_read = 'x;
    cleared = 1'b0;
    for (int i = 0; i < 20 && !cleared; i++) begin
      read_commit();
      cleared = last_commit_read[0] === 1'b0;
    end
  endtask

  task automatic both_resets();
    idle(1);
    hresetn   = 1'b0;
    rst_n_raw = 1'b0;
    idle(6);
    hresetn   = 1'b1;
    rst_n_raw = 1'b1;
    idle(10);
  endtask

  int points;
  int failing;

  task automatic run_point(input int parity, input int phase_index, input int commit_edge);
    realtime phase;
    realtime start;
    realtime delay;
    int      first_slot;
    int      bound_edge;
    bit      cleared;
    string   rules;

    measuring   = 1'b0;
    rise_time   = 0.0;
    bound_time  = 0.0;
    copy_time   = 0.0;
    details     = 0;
    swept_done  = 1'b0;
    swept_read  = 1'bx;
    swept_resp  = "none";
    wait_states = 0;
    current_edge = 1000;
    broken      = '{0, 0, 0, 0};
    working     = '0;
    rules       = "";

    // fresh fabric and core, then the sets before the core reset
    both_resets();
    cleared = 1'b1;
    if (parity == 0) begin
      commit_and_copy(SET_A, cleared);
    end
    if (cleared) begin
      commit_and_copy(SET_B, cleared);
    end
    expected = SET_B;
    write_set(SET_C);
    idle(1);

    // core reset, with the swept COMMIT among COMMIT reads
    phase      = PHASE_FIRST + phase_index * PHASE_STEP;
    start      = $realtime - 0.2;
    rise_time  = start + RESET_LOW + phase;
    first_slot = int'($floor((RESET_LOW + phase) / HCLK_PERIOD)) + 1;
    point_first_slot = first_slot;
    measuring  = 1'b1;
    fork
      begin
        #0.1;
        rst_n_raw = 1'b0;
        #(rise_time - $realtime);
        rst_n_raw = 1'b1;

        // the internal release takes two or three clk edges and the core's first cycle one more, and its
        // acknowledge then crosses in two or three hclk edges, so COMMIT reads 1 after this edge
        repeat (4) @(posedge clk);
        repeat (3) @(posedge hclk);
        bound_time = $realtime;
      end
      begin
        for (int slot_index = 1; slot_index <= first_slot + SLOT_END - 1; slot_index++) begin
          int edge_index;
          edge_index = slot_index - first_slot + 1;
          current_edge = edge_index;
          if (edge_index == commit_edge) begin
            slot(1'b1, 1'b1, COMMIT, 32'd1);
          end else if (edge_index == SLOT_SET_D) begin
            slot(1'b1, 1'b1, ALPHA, {24'd0, SET_D.alpha});
          end else if (edge_index == SLOT_SET_D + 1) begin
            slot(1'b1, 1'b1, APEX_X, {16'd0, SET_D.apex_x});
          end else if (edge_index == SLOT_COMMIT_D) begin
            slot(1'b1, 1'b1, COMMIT, 32'd1);
          end else begin
            if (edge_index == SLOT_COPY) begin
              fork
                core_copy();
              join_none
            end
            read_commit();
          end
        end
        current_edge = 1000;
        idle(1);
      end
    join
    measuring = 1'b0;

    // rule 3: the first frame takes the set last seen taken, and COMMIT clears after the copy
    bound_edge = edge_after_rise(bound_time);
    if (!cleared) begin
      report(3, "COMMIT did not clear after a copy before the core reset");
    end
    if (copy_time == 0.0) begin
      report(3, "no copy at the frame start");
    end
    if (cfg_loaded !== 1'b1 || shadow_set() !== full_set(expected)) begin
      report(3, $sformatf("first frame takes alpha %h apex_x %h, loaded %b, expected alpha %h apex_x %h",
                          cfg_alpha, cfg_apex_x, cfg_loaded, expected.alpha, expected.apex_x));
    end
    if (last_commit_read[0] !== 1'b0) begin
      report(3, "COMMIT still reads 1 at the end of the point");
    end
    if (wait_states != 0) begin
      report(3, $sformatf("%0d wait states", wait_states));
    end

    for (int rule = 1; rule <= 4; rule++) begin
      if (broken[rule] != 0) begin
        rules = {rules, rules == "" ? "" : ",", $sformatf("%0d", rule)};
      end
    end
    points++;
    if (rules != "") begin
      failing++;
    end
    delay = start + (first_slot + commit_edge - 1) * HCLK_PERIOD - rise_time;
    if (refusal) begin
      $display("point parity=%0d phase=%0.3f edge=%0d delay=%0.3f bound=%0d reads=%b taken=%s resp=%s result=%s",
               parity, phase, commit_edge, delay, bound_edge, swept_read,
               expected == SET_D ? "D" : expected == SET_C ? "C" : "B", swept_resp, rules == "" ? "pass" : {"rules", rules});
    end else begin
      $display("point parity=%0d phase=%0.3f edge=%0d delay=%0.3f bound=%0d reads=%b taken=%s result=%s",
               parity, phase, commit_edge, delay, bound_edge, swept_read,
               expected == SET_D ? "D" : expected == SET_C ? "C" : "B", rules == "" ? "pass" : {"rules", rules});
    end
  endtask

  initial begin
    hresetn   = 1'b0;
    rst_n_raw = 1'b0;
    cfg_copy  = 1'b0;
    hsel      = 1'b0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    haddr     = 12'h000;
    hwdata    = 32'd0;
    points    = 0;
    failing   = 0;
    flight_valid = 1'b0;
    flight_held  = 1'b0;
    refused_check = 1'b0;
    current_edge = 1000;
    refusal = $test$plusargs("refusal");
    @(posedge hclk);
    #0.2;

    $display("commit_core_reset_tb: clk %0.3f ns, hclk %0.3f ns, edges %0d to %0d, %0d phases",
             clk_period, HCLK_PERIOD, EDGE_FIRST, EDGE_LAST, PHASES);
    for (int parity = 0; parity <= 1; parity++) begin
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        for (int commit_edge = EDGE_FIRST; commit_edge <= EDGE_LAST; commit_edge++) begin
          run_point(parity, phase_index, commit_edge);
        end
      end
    end
    $display("commit_core_reset_tb: DONE %0d points, %0d failing", points, failing);
    $finish;
  end

endmodule

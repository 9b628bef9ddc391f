module ahb_tb;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] COMMIT       = 12'h008;
  localparam logic [11:0] APEX_X       = 12'h010;
  localparam logic [11:0] APEX_Y       = 12'h014;
  localparam logic [11:0] OFFSET       = 12'h018;
  localparam logic [11:0] ANGLE0       = 12'h01C;
  localparam logic [11:0] BEAM_SCALE   = 12'h020;
  localparam logic [11:0] SAMPLE_SCALE = 12'h024;
  localparam logic [11:0] NUM_BEAMS    = 12'h028;
  localparam logic [11:0] NUM_SAMPLES  = 12'h02C;
  localparam logic [11:0] ALPHA        = 12'h030;
  localparam logic [11:0] STATUS       = 12'h040;
  localparam logic [11:0] FRAME_COUNT  = 12'h044;
  localparam logic [11:0] DESC_ERRORS  = 12'h048;
  localparam logic [31:0] ID_VALUE     = 32'h4D44_0110;

  // clocks and resets
  logic    hclk;
  logic    clk;
  logic    hresetn_raw;
  logic    rst_n_raw;
  logic    hrst_n;
  logic    rst_n;
  realtime hclk_half;
  realtime clk_half;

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
    .raw_rst_n  (hresetn_raw),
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

  assign hready = hreadyout;

  int unsigned seed;
  int          inject;
  int          errors;
  logic [31:0] rng;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  task automatic fail(input string text);
    $display("ERROR ahb_tb: %s (time %0t)", text, $realtime);
    errors++;
  endtask

  // clocks with random ratio and phase
  initial begin
    hclk = 1'b0;
    wait (hclk_half > 0.0);
    #(hclk_half * 0.37);
    forever begin
      #(hclk_half) hclk = ~hclk;
    end
  end

  initial begin
    clk = 1'b0;
    wait (clk_half > 0.0);
    #(clk_half * 0.81);
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  // register model of the fabric side
  logic [31:0] model_ctrl;
  logic [15:0] model_apex_x;
  logic [15:0] model_apex_y;
  logic [15:0] model_offset;
  logic [15:0] model_angle0;
  logic [15:0] model_beam_scale;
  logic [15:0] model_sample_scale;
  logic [8:0]  model_num_beams;
  logic [8:0]  model_num_samples;
  logic [7:0]  model_alpha;

  function automatic logic [122:0] model_set();
    return {model_ctrl[0], model_apex_x, model_apex_y, model_offset, model_angle0,
            model_beam_scale, model_sample_scale, model_num_beams, model_num_samples, model_alpha};
  endfunction

  function automatic logic [122:0] shadow_set();
    return {cfg_virtual_apex, cfg_apex_x, cfg_apex_y, cfg_offset, cfg_angle0,
            cfg_beam_scale, cfg_sample_scale, cfg_num_beams, cfg_num_samples, cfg_alpha};
  endfunction

  task automatic model_reset();
    model_ctrl         = 32'd0;
    model_apex_x       = 16'd0;
    model_apex_y       = 16'd0;
    model_offset       = 16'd0;
    model_angle0       = 16'd0;
    model_beam_scale   = 16'd0;
    model_sample_scale = 16'd0;
    model_num_beams    = 9'd0;
    model_num_samples  = 9'd0;
    model_alpha        = 8'd0;
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      CTRL:         model_ctrl         = data & 32'h0000_0301;
      APEX_X:       model_apex_x       = data[15:0];
      APEX_Y:       model_apex_y       = data[15:0];
      OFFSET:       model_offset       = data[15:0];
      ANGLE0:       model_angle0       = data[15:0];
      BEAM_SCALE:   model_beam_scale   = data[15:0];
      SAMPLE_SCALE: model_sample_scale = data[15:0];
      NUM_BEAMS:    model_num_beams    = data[8:0];
      NUM_SAMPLES:  model_num_samples  = data[8:0];
      ALPHA:        model_alpha        = data[7:0];
      default: ;
    endcase
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr)
      ID:           return ID_VALUE;
      CTRL:         return model_ctrl;
      APEX_X:       return {16'd0, model_apex_x};
      APEX_Y:       return {16'd0, model_apex_y};
      OFFSET:       return {16'd0, model_offset};
      ANGLE0:       return {16'd0, model_angle0};
      BEAM_SCALE:   return {16'd0, model_beam_scale};
      SAMPLE_SCALE: return {16'd0, model_sample_scale};
      NUM_BEAMS:    return {23'd0, model_num_beams};
      NUM_SAMPLES:  return {23'd0, model_num_samples};
      ALPHA:        return {24'd0, model_alpha};
      default:      return 32'd0;
    endcase
  endfunction

  // bus master, running a list of transfers back to back with each address
  // phase overlapping the data phase before it
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    logic        error_first;
    logic [7:0]  waits;
  } transfer_t;

  transfer_t xq [$];

  task automatic drive_phase(input int i);
    if (i < xq.size()) begin
      hsel   = xq[i].sel;
      htrans = xq[i].trans;
      hwrite = xq[i].write;
      haddr  = xq[i].addr;
      hsize  = xq[i].size;
      hburst = 3'(rand32());
      hprot  = 4'(rand32());
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      haddr  = 12'(rand32());
      hwrite = 1'(rand32());
    end
  endtask

  // drive just after a rising edge, sample on the falling edge before the next
  task automatic after_hclk_edge();
    @(posedge hclk);
    #0.01;
  endtask

  task automatic after_clk_edge();
    @(posedge clk);
    #0.01;
  endtask

  // the first phase may already be on the bus when this is called
  task automatic bus_steps(input bit sample_now);
    int          next;
    int          data;
    logic        ready_sample;
    logic        resp_sample;
    logic [31:0] rdata_sample;
    next = 0;
    data = -1;
    while (next < xq.size() || data >= 0) begin
      if (sample_now) begin
        #0.01;
        sample_now = 1'b0;
      end else begin
        @(negedge hclk);
      end
      ready_sample = hreadyout;
      resp_sample  = hresp;
      rdata_sample = hrdata;
      after_hclk_edge();
      if (data >= 0) begin
        if (ready_sample) begin
          xq[data].resp  = resp_sample;
          xq[data].rdata = rdata_sample;
          data = -1;
        end else begin
          xq[data].waits++;
          if (resp_sample) begin
            xq[data].error_first = 1'b1;
          end
        end
      end
      if (ready_sample && next < xq.size()) begin
        if (xq[next].sel && xq[next].trans[1]) begin
          data = next;
          hwdata = xq[next].write ? xq[next].wdata : 32'(rand32());
        end
        next++;
        drive_phase(next);
      end
    end
  endtask

  task automatic bus_run();
    after_hclk_edge();
    drive_phase(0);
    bus_steps(1'b0);
  endtask

  function automatic transfer_t make(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    transfer_t t;
    t.sel         = 1'b1;
    t.trans       = 2'b10;
    t.write       = write;
    t.addr        = addr;
    t.size        = size;
    t.wdata       = wdata;
    t.rdata       = 32'd0;
    t.resp        = 1'b0;
    t.error_first = 1'b0;
    t.waits       = 8'd0;
    return t;
  endfunction

  // an OKAY transfer with no wait states, reads compared when asked
  task automatic expect_okay(input int i, input logic [31:0] expected, input bit check_data);
    if (xq[i].resp || xq[i].waits != 0) begin
      fail($sformatf("transfer %0d to %h: response %b after %0d wait states, expected OKAY with none",
                     i, xq[i].addr, xq[i].resp, xq[i].waits));
    end
    if (check_data && !xq[i].write && xq[i].rdata !== expected) begin
      fail($sformatf("read of %h returned %h, expected %h", xq[i].addr, xq[i].rdata, expected));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    xq.delete();
    xq.push_back(make(1'b1, addr, data, 3'b010));
    bus_run();
    expect_okay(0, 32'd0, 1'b0);
    model_write(addr, data);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    xq.delete();
    xq.push_back(make(1'b0, addr, 32'd0, 3'b010));
    bus_run();
    expect_okay(0, 32'd0, 1'b0);
    data = xq[0].rdata;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    end
  endtask

  // compare every working-set register with the model, back to back
  task automatic check_working_set();
    logic [11:0] addresses [11];
    addresses = '{CTRL, APEX_X, APEX_Y, OFFSET, ANGLE0, BEAM_SCALE, SAMPLE_SCALE, NUM_BEAMS, NUM_SAMPLES, ALPHA, ID};
    xq.delete();
    foreach (addresses[i]) begin
      xq.push_back(make(1'b0, addresses[i], 32'd0, 3'b010));
    end
    bus_run();
    foreach (addresses[i]) begin
      expect_okay(i, model_read(addresses[i]), 1'b1);
    end
  endtask

  task automatic hclk_cycles(input int n);
    repeat (n) begin
      @(posedge hclk);
    end
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) begin
      @(posedge clk);
    end
  endtask

  // long enough for a snapshot or an acknowledge to cross both ways
  task automatic settle();
    hclk_cycles(12);
    clk_cycles(12);
    hclk_cycles(12);
  endtask

  // core model with events on request and copies on request or at random
  int          event_request [5];
  int          event_done [5];
  bit          copy_auto;
  int          copy_count;
  logic [122:0] expected_set;
  logic [122:0] shadow_before;
  bit          copy_was_pending;
  bit          copy_force;
  bit          reset_seen;
  bit          frame_open_want;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_count  <= 16'd0;
      desc_errors  <= 8'd0;
      stray_toggle <= 1'b0;
      sot_toggle   <= 1'b0;
      short_toggle <= 1'b0;
      frame_open   <= 1'b0;
      cfg_copy     <= 1'b0;
      reset_seen   <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
      frame_open <= frame_open_want;
      for (int e = 0; e < 5; e++) begin
        if (event_done[e] < event_request[e]) begin
          case (e)
            0: frame_count  <= frame_count + 16'd1;
            1: desc_errors  <= (desc_errors == 8'hFF) ? desc_errors : desc_errors + 8'd1;
            2: stray_toggle <= !stray_toggle;
            3: sot_toggle   <= !sot_toggle;
            default: short_toggle <= !short_toggle;
          endcase
          event_done[e]++;
          break;
        end
      end

      // copy results, one cycle after the request was sampled
      if (cfg_copy_done) begin
        copy_count++;
        if (copy_was_pending) begin
          if (shadow_set() !== expected_set) begin
            fail($sformatf("copy gave shadows %h, expected %h", shadow_set(), expected_set));
          end
          if (!cfg_loaded) begin
            fail("cfg_loaded low after a copy");
          end
        end else if (shadow_set() !== shadow_before) begin
          fail("copy without pending changed the shadows");
        end
      end
      if (!cfg_copy_done && !reset_seen && shadow_set() !== shadow_before) begin
        fail("shadows changed outside a copy");
      end
      shadow_before <= shadow_set();

      copy_was_pending <= cfg_pending;
      cfg_copy <= 1'b0;
      if (copy_force || (copy_auto && cfg_pending && (rand32() % 8 == 0))) begin
        cfg_copy <= 1'b1;
      end
    end
  end

  task automatic request_event(input int e);
    event_request[e]++;
  endtask

  task automatic check_status(input logic [4:0] expected_bits);
    logic [31:0] data;
    read_reg(STATUS, data);
    if (data[4:0] !== expected_bits) begin
      fail($sformatf("STATUS[4:0] %b, expected %b", data[4:0], expected_bits));
    end
    if (data[16] !== cfg_loaded || data[17] !== frame_open) begin
      fail($sformatf("STATUS[17:16] %b, core has frame_open %b loaded %b", data[17:16], frame_open, cfg_loaded));
    end
    if ((data & 32'hFFFC_FFE0) != 32'd0) begin
      fail($sformatf("STATUS reserved bits set: %h", data));
    end
  endtask

  task automatic check_irq(input logic [4:0] bits);
    logic expected;
    expected = (bits[0] && model_ctrl[8]) || ((bits[4:1] != 4'd0) && model_ctrl[9]);
    hclk_cycles(2);
    if (irq !== expected) begin
      fail($sformatf("irq %b with STATUS %b and CTRL %h", irq, bits, model_ctrl));
    end
  endtask

  // power-on values and every register
  task automatic test_registers();
    logic [11:0] rw [11];
    logic [11:0] unmapped [8];
    logic [31:0] value;
    rw = '{CTRL, APEX_X, APEX_Y, OFFSET, ANGLE0, BEAM_SCALE, SAMPLE_SCALE, NUM_BEAMS, NUM_SAMPLES, ALPHA, CTRL};
    unmapped = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h100, 12'h800, 12'hFFC};

    check_working_set();
    check_reg(COMMIT, 32'd0);
    check_reg(FRAME_COUNT, 32'd0);
    check_reg(DESC_ERRORS, 32'd0);
    check_status(5'd0);

    for (int round = 0; round < 6; round++) begin
      foreach (rw[i]) begin
        value = rand32();
        write_reg(rw[i], value);
        if (inject == 1 && round == 3 && i == 4) begin
          model_write(rw[i], value ^ 32'h0000_0100);
        end
      end
      check_working_set();

      // write and read back in consecutive cycles
      xq.delete();
      for (int i = 0; i < 6; i++) begin
        value = rand32();
        xq.push_back(make(1'b1, rw[i], value, 3'b010));
        xq.push_back(make(1'b0, rw[i], 32'd0, 3'b010));
        model_write(rw[i], value);
      end
      bus_run();
      for (int i = 0; i < 12; i++) begin
        expect_okay(i, model_read(xq[i].addr), 1'b1);
      end

      // read-only and unmapped addresses
      foreach (unmapped[i]) begin
        write_reg(unmapped[i], rand32());
        check_reg(unmapped[i], 32'd0);
      end
      write_reg(ID, rand32());
      write_reg(FRAME_COUNT, rand32());
      write_reg(DESC_ERRORS, rand32());
      check_reg(ID, ID_VALUE);
      check_reg(FRAME_COUNT, {16'd0, frame_count});
      check_reg(DESC_ERRORS, {24'd0, desc_errors});

      // unselected and idle or busy phases have no effect
      xq.delete();
      xq.push_back(make(1'b1, APEX_X, rand32(), 3'b010));
      xq[0].sel = 1'b0;
      xq.push_back(make(1'b1, APEX_Y, rand32(), 3'b010));
      xq[1].trans = 2'b01;
      xq.push_back(make(1'b1, OFFSET, rand32(), 3'b010));
      xq[2].trans = 2'b00;
      bus_run();
      check_working_set();
    end
    write_reg(CTRL, 32'd0);
  endtask

  // any size other than a word gives a two-cycle ERROR and no effect
  task automatic test_errors();
    logic [2:0]  sizes [7];
    logic [11:0] addresses [5];
    sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    addresses = '{APEX_X, COMMIT, STATUS, CTRL, 12'h034};
    foreach (sizes[s]) begin
      foreach (addresses[a]) begin
        xq.delete();
        xq.push_back(make(1'b1, addresses[a], 32'hFFFF_FFFF, sizes[s]));
        xq.push_back(make(1'b0, addresses[a], 32'd0, sizes[s]));
        xq.push_back(make(1'b0, APEX_X, 32'd0, 3'b010));
        bus_run();
        for (int i = 0; i < 2; i++) begin
          if (!(xq[i].resp && xq[i].error_first && xq[i].waits == 1)) begin
            fail($sformatf("size %b at %h: response %b first %b waits %0d, expected a two-cycle ERROR",
                           sizes[s], addresses[a], xq[i].resp, xq[i].error_first, xq[i].waits));
          end
          if (xq[i].rdata != 32'd0) begin
            fail($sformatf("size %b at %h: data %h on an ERROR", sizes[s], addresses[a], xq[i].rdata));
          end
        end
        expect_okay(2, model_read(APEX_X), 1'b1);
      end
    end
    check_working_set();
    check_reg(COMMIT, 32'd0);
  endtask

  // events, sticky bits, W1C and irq
  task automatic test_status();
    logic [4:0]  expected_bits;
    logic [31:0] mask;
    settle();
    write_reg(STATUS, 32'h1F);
    settle();
    check_status(5'd0);
    expected_bits = 5'd0;
    for (int round = 0; round < 12; round++) begin
      // a few events, a toggle sometimes twice so that it returns to its value
      for (int e = 0; e < 5; e++) begin
        if (rand32() % 2 == 0) begin
          request_event(e);
          if (rand32() % 2 == 0) begin
            request_event(e);
          end
          expected_bits[e] = 1'b1;
        end
      end
      frame_open_want = 1'(rand32());
      if (inject == 2 && round == 5) begin
        expected_bits[3] = !expected_bits[3];
      end
      settle();
      check_status(expected_bits);
      check_reg(FRAME_COUNT, {16'd0, frame_count});
      check_reg(DESC_ERRORS, {24'd0, desc_errors});
      write_reg(CTRL, {22'd0, 2'(rand32()), 7'd0, 1'b0});
      check_irq(expected_bits);

      mask = rand32();
      write_reg(STATUS, mask);
      expected_bits = expected_bits & ~mask[4:0];
      hclk_cycles(1);
      check_status(expected_bits);
      check_irq(expected_bits);
    end

    // the error count saturates at 255
    for (int i = 0; i < 300; i++) begin
      request_event(1);
    end
    clk_cycles(320);
    settle();
    check_reg(DESC_ERRORS, 32'd255);
    frame_open_want = 1'b0;
    write_reg(STATUS, 32'h1F);
    write_reg(CTRL, 32'd0);
    settle();
  endtask

  // commit handshake with random sets and copy times
  task automatic commit(output bit accepted);
    logic [31:0] pending;
    read_reg(COMMIT, pending);
    accepted = 1'b0;
    if (pending[0] == 1'b0) begin
      // nothing pending, so a fast core may copy this set before the read back
      expected_set = model_set();
      xq.delete();
      xq.push_back(make(1'b1, COMMIT, 32'h1, 3'b010));
      xq.push_back(make(1'b0, COMMIT, 32'd0, 3'b010));
      bus_run();
      expect_okay(0, 32'd0, 1'b0);
      expect_okay(1, 32'd1, 1'b1);
      accepted = 1'b1;
    end
  endtask

  task automatic write_random_set();
    write_reg(CTRL, {22'd0, 2'b00, 7'd0, 1'(rand32())});
    write_reg(APEX_X, rand32());
    write_reg(APEX_Y, rand32());
    write_reg(OFFSET, rand32());
    write_reg(ANGLE0, rand32());
    write_reg(BEAM_SCALE, rand32());
    write_reg(SAMPLE_SCALE, rand32());
    write_reg(NUM_BEAMS, rand32());
    write_reg(NUM_SAMPLES, rand32());
    write_reg(ALPHA, rand32());
  endtask

  task automatic wait_copied();
    logic [31:0] pending;
    int          tries;
    tries = 0;
    pending = 32'd1;
    while (pending[0] && tries < 200) begin
      hclk_cycles(int'(rand32() % 8));
      read_reg(COMMIT, pending);
      tries++;
    end
    if (pending[0]) begin
      fail("commit still pending after 200 polls");
    end
    clk_cycles(2);
    if (shadow_set() !== expected_set || !cfg_loaded) begin
      fail($sformatf("shadows %h loaded %b after the handshake, expected %h", shadow_set(), cfg_loaded, expected_set));
    end
    if (cfg_pending) begin
      fail("cfg_pending high after the handshake completed");
    end
  endtask

  task automatic test_commit();
    bit          accepted;
    logic [122:0] first_set;
    int          copies;

    // nothing is copied before the first commit
    copy_force = 1'b1;
    clk_cycles(5);
    copy_force = 1'b0;
    if (cfg_loaded || shadow_set() != '0) begin
      fail("copy before any commit");
    end

    copy_auto = 1'b1;
    for (int round = 0; round < 10; round++) begin
      write_random_set();
      commit(accepted);
      if (!accepted) begin
        fail("commit refused with nothing pending");
      end
      if (round % 3 == 0) begin
        // overlap working-set writes with the copy
        write_random_set();
      end
      wait_copied();
      check_working_set();
    end

    // commit while pending is ignored, working-set writes still land
    copy_auto = 1'b0;
    write_random_set();
    commit(accepted);
    first_set = expected_set;
    settle();
    if (!cfg_pending) begin
      fail("cfg_pending low after a commit");
    end
    write_random_set();
    write_reg(COMMIT, 32'h1);
    check_reg(COMMIT, 32'h1);
    check_working_set();
    expected_set = first_set;
    if (inject == 3) begin
      expected_set = model_set();
    end
    copies = copy_count;
    copy_auto = 1'b1;
    wait_copied();
    if (copy_count == copies) begin
      fail("no copy was seen");
    end

    // commit with bit 0 clear does nothing
    write_reg(COMMIT, 32'hFFFF_FFFE);
    check_reg(COMMIT, 32'd0);

    // back-to-back commits as fast as the handshake allows
    for (int round = 0; round < 10; round++) begin
      write_reg(ALPHA, rand32());
      commit(accepted);
      if (accepted) begin
        wait_copied();
      end
    end
  endtask

  // fabric reset alone, in mid-transfer, then an access at the reset edge
  task automatic test_hclk_reset(input int variant);
    logic [31:0]  value;
    logic [122:0] held;
    realtime      offset;
    bit           accepted;

    // a set copied, a second one committed and held pending
    copy_auto = 1'b1;
    write_random_set();
    commit(accepted);
    wait_copied();
    held = expected_set;
    copy_auto = 1'b0;
    write_random_set();
    commit(accepted);
    request_event(0);
    request_event(2);
    settle();

    // reset arrives in the data phase of a write, or in the first ERROR cycle
    after_hclk_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = APEX_X;
    hsize  = (variant % 2 == 0) ? 3'b010 : 3'b000;
    after_hclk_edge();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_5A5A;
    offset = hclk_half * 2.0 * real'(10 + rand32() % 80) / 100.0;
    #(offset);
    hresetn_raw = 1'b0;
    #0.001;
    if (!hreadyout || hresp) begin
      fail($sformatf("hreadyout %b hresp %b right after the fabric reset asserted", hreadyout, hresp));
    end
    repeat (1 + rand32() % 5) begin
      @(negedge hclk);
      if (!hreadyout || hresp || irq) begin
        fail($sformatf("hreadyout %b hresp %b irq %b in fabric reset", hreadyout, hresp, irq));
      end
    end

    // release between edges, with the first phase on the bus at the first edge
    // after release (variant 0, 1), at the second (2, 3) or at the third (4, 5)
    offset = hclk_half * 2.0 * real'(5 + rand32() % 90) / 100.0;
    @(posedge hclk);
    #(offset);
    hresetn_raw = 1'b1;
    model_reset();
    if (variant >= 2) begin
      after_hclk_edge();
    end
    if (variant >= 4) begin
      after_hclk_edge();
    end
    xq.delete();
    value = rand32();
    if (variant == 1) begin
      xq.push_back(make(1'b1, COMMIT, 32'h1, 3'b010));
    end else begin
      xq.push_back(make(1'b1, APEX_Y, value, 3'b010));
      model_write(APEX_Y, value);
    end
    xq.push_back(make(1'b0, APEX_Y, 32'd0, 3'b010));
    xq.push_back(make(1'b0, COMMIT, 32'd0, 3'b010));
    xq.push_back(make(1'b0, APEX_X, 32'd0, 3'b010));
    xq.push_back(make(1'b0, STATUS, 32'd0, 3'b010));
    // drive the first phase now, without waiting for an edge
    hsel   = xq[0].sel;
    htrans = xq[0].trans;
    hwrite = xq[0].write;
    haddr  = xq[0].addr;
    hsize  = xq[0].size;
    if (variant == 1) begin
      expected_set = '0;
    end
    bus_steps(1'b1);
    if (xq[0].resp) begin
      fail("first access after the fabric reset got ERROR");
    end
    // a COMMIT write taken in reset also waits out the four settling cycles after the release
    if (xq[0].waits != ((variant == 1) ? 5 : (variant == 0) ? 1 : 0)) begin
      fail($sformatf("first access after the fabric reset took %0d wait states (variant %0d)", xq[0].waits, variant));
    end
    for (int i = 1; i < 5; i++) begin
      expect_okay(i, 32'd0, 1'b0);
    end
    if (xq[1].rdata !== model_read(APEX_Y)) begin
      fail($sformatf("APEX_Y %h after the first access, expected %h", xq[1].rdata, model_read(APEX_Y)));
    end
    // COMMIT reads 1 in the settling cycles, which this read falls in whatever the variant
    if (xq[2].rdata !== 32'd1) begin
      fail($sformatf("COMMIT reads %h after the fabric reset (variant %0d)", xq[2].rdata, variant));
    end
    if (xq[3].rdata !== 32'd0 || xq[4].rdata[4:0] !== 5'd0) begin
      fail("working set or STATUS not reset by the fabric reset");
    end
    $display("ahb_tb: fabric reset variant %0d, first access took %0d wait states", variant, xq[0].waits);

    // the core keeps its set and copies nothing until the next commit
    copy_auto = 1'b1;
    settle();
    if (variant == 1) begin
      wait_copied();
    end else begin
      if (shadow_set() !== held || !cfg_loaded || cfg_pending) begin
        fail("core set disturbed by the fabric reset");
      end
      check_reg(COMMIT, 32'd0);
    end
    settle();
    check_status(5'd0);
    write_random_set();
    commit(accepted);
    wait_copied();
    check_working_set();
  endtask

  // core reset alone, in mid-copy and mid-traffic, then a copy request in the
  // first core cycle after it ends
  task automatic test_core_reset(input int variant);
    logic [31:0]  value;
    logic [122:0] committed;
    bit           done;
    bit           accepted;

    copy_auto = 1'b1;
    write_random_set();
    commit(accepted);
    wait_copied();
    request_event(0);
    request_event(3);
    settle();
    write_reg(STATUS, 32'h1F);
    settle();

    // a second set pending, copied or not when the reset arrives
    copy_auto = 1'b0;
    write_random_set();
    commit(accepted);
    committed = expected_set;
    settle();

    done = 1'b0;
    fork
      begin
        // fabric traffic throughout
        for (int i = 0; i < 40; i++) begin
          value = rand32();
          write_reg(OFFSET, value);
          check_reg(OFFSET, {16'd0, value[15:0]});
          check_reg(ID, ID_VALUE);
        end
        done = 1'b1;
      end
      begin
        clk_cycles(5 + int'(rand32() % 20));
        copy_force = 1'b1;
        #(clk_half * real'(20 + rand32() % 160) / 100.0);
        rst_n_raw = 1'b0;
        copy_force = 1'b0;
        // the internal reset asserts after the second or third edge, and the shadows clear at the next
        clk_cycles(4);
        @(negedge clk);
        if (cfg_loaded || shadow_set() != '0) begin
          fail("core reset left the shadows or the loaded flag");
        end
        clk_cycles(int'(rand32() % 6));
        #(clk_half * real'(10 + rand32() % 160) / 100.0);
        rst_n_raw = 1'b1;
        // rst_n rises after the second edge, and the request comes in the first cycle after it
        wait (rst_n == 1'b1);
        if (variant == 0) begin
          cfg_copy = 1'b1;
          after_clk_edge();
          cfg_copy = 1'b0;
          @(negedge clk);
          if (!cfg_copy_done || shadow_set() !== committed || !cfg_loaded) begin
            fail($sformatf("copy in the first cycle after the core reset: done %b loaded %b shadows %h",
                           cfg_copy_done, cfg_loaded, shadow_set()));
          end
        end
      end
    join
    if (!done) begin
      fail("fabric traffic did not finish");
    end

    // a committed set is copied again and the fabric shows it pending until then
    settle();
    if (variant != 0) begin
      if (!cfg_pending || cfg_loaded) begin
        fail("no copy pending after the core reset");
      end
      check_reg(COMMIT, 32'd1);
      check_reg(STATUS, 32'd0);
      expected_set = committed;
      copy_auto = 1'b1;
      wait_copied();
    end else begin
      check_reg(COMMIT, 32'd0);
    end
    settle();
    check_status(5'd0);
    check_reg(FRAME_COUNT, 32'd0);
    check_working_set();
    $display("ahb_tb: core reset variant %0d done", variant);
  endtask

  initial begin
    realtime hclk_period;
    realtime clk_period;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    rng = seed * 32'h9E3779B9 + 32'h8765_4321;
    errors = 0;
    copy_auto = 1'b0;
    copy_force = 1'b0;
    copy_count = 0;
    frame_open_want = 1'b0;
    expected_set = '0;
    for (int e = 0; e < 5; e++) begin
      event_request[e] = 0;
      event_done[e] = 0;
    end

    // seed 1 runs the nominal periods, others random ratios both ways
    if (seed == 1) begin
      hclk_period = 2.0;
      clk_period = 0.889;
    end else begin
      hclk_period = 0.5 + real'(rand32() % 7500) / 1000.0;
      clk_period = 0.5 + real'(rand32() % 7500) / 1000.0;
    end
    $display("ahb_tb: seed %0d, hclk %0.3f ns, clk %0.3f ns", seed, hclk_period, clk_period);

    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'd0;
    hprot = 4'd0;
    hwdata = 32'd0;
    hresetn_raw = 1'b0;
    rst_n_raw = 1'b0;
    model_reset();
    hclk_half = hclk_period / 2.0;
    clk_half = clk_period / 2.0;

    // power-on reset, then a hreadyout check in reset
    hclk_cycles(4);
    clk_cycles(4);
    if (!hreadyout || hresp) begin
      fail("hreadyout low or hresp high in power-on reset");
    end
    #(hclk_half * 0.5);
    hresetn_raw = 1'b1;
    #(clk_half * 0.3);
    rst_n_raw = 1'b1;
    hclk_cycles(4);
    clk_cycles(4);

    test_registers();
    test_errors();
    test_status();
    test_commit();
    for (int v = 0; v < 6; v++) begin
      test_hclk_reset(v);
    end
    for (int v = 0; v < 2; v++) begin
      test_core_reset(v);
    end
    test_registers();

    if (errors != 0) begin
      $fatal(1, "ahb_tb: FAIL, %0d errors (seed %0d)", errors, seed);
    end
    $display("ahb_tb: PASS (seed %0d, %0d copies)", seed, copy_count);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "ahb_tb: watchdog expired");
  end

endmodule

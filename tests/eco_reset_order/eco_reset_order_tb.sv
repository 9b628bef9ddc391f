`timescale 1ns/1ps

module eco_reset_order_tb;

  import sync_control::*;

  localparam logic [11:0] ID     = 12'h000;
  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] APEX_X = 12'h010;
  localparam logic [11:0] ALPHA  = 12'h030;
  localparam logic [11:0] STATUS = 12'h040;

  localparam realtime HCLK_PERIOD = 2.0;

  // checks of one clk period
  localparam int ORDER_PENDING = 0;
  localparam int ORDER_IDLE    = 1;
  localparam int FABRIC        = 2;
  localparam int LOST          = 3;
  localparam int READ_ZERO     = 4;
  localparam int COPY_SAFETY   = 5;
  localparam int COPY_HELD     = 6;
  localparam int RESPONSE      = 7;
  localparam int RESET_EDGES   = 8;
  localparam int FINAL         = 9;
  localparam int COVERAGE      = 10;
  localparam int CHECKS        = 11;

  // The random part reports to the checks from LOST on. A directed point fails on a problem that any of
  // them finds.
  localparam int RANDOM = LOST;

  localparam int SEEDS = 4;
  localparam realtime SEED_DURATION = 60000.0;

  // order points
  localparam realtime ORDER_APERTURE  = 0.05;
  localparam realtime ORDER_TOLERANCE = 0.003;
  localparam int      ORDER_LEAD      = 4;

  // sequencer states
  localparam int IDLE  = 0;
  localparam int DRAIN = 1;
  localparam int WAIT  = 2;
  localparam int FRAME = 3;

  // clocks and resets
  logic    clk;
  logic    hclk;
  logic    rst_n_raw;
  logic    hresetn;
  logic    rst_n;
  logic    hrst_n;
  realtime clk_period;
  realtime clk_origin;
  longint  clk_count;
  realtime hclk_origin;

  // bus
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic [1:0]  htrans_request;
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

  dsc_reset_sync u_fabric_reset (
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

  // the fabric holds hready at 1 and every manager at IDLE while hresetn is 0
  assign hready = hreadyout || !hresetn;
  assign htrans = hresetn ? htrans_request : 2'b00;

  assign hburst       = 3'b000;
  assign hprot        = 4'b0011;
  assign frame_count  = 16'd0;
  assign desc_errors  = 8'd0;
  assign stray_toggle = 1'b0;
  assign sot_toggle   = 1'b0;
  assign short_toggle = 1'b0;
  assign frame_open   = 1'b0;

  // clk edges are placed at their own times, so that 0.799 ns does not drift by rounding
  initial begin
    clk = 1'b0;
    forever begin
      clk_count++;
      #(clk_origin + clk_count * clk_period - $realtime);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // hclk rises at whole periods from hclk_origin, which moves only while both resets are held
  initial begin
    realtime rise;
    hclk = 1'b0;
    forever begin
      rise = hclk_origin + HCLK_PERIOD * $ceil(($realtime - hclk_origin + 0.3) / HCLK_PERIOD);
      #(rise - $realtime);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  function automatic realtime next_clk_rise(input realtime after);
    return clk_origin + clk_period * ($floor((after - clk_origin) / clk_period + 1.0e-6) + 1.0);
  endfunction

  function automatic realtime next_hclk_rise(input realtime after);
    return hclk_origin + HCLK_PERIOD * ($floor((after - hclk_origin) / HCLK_PERIOD + 1.0e-6) + 1.0);
  endfunction

  function automatic realtime uniform(input realtime low, input realtime high);
    return low + (high - low) * (next_random() % 10000) / 10000.0;
  endfunction

  // results
  int      part;
  int      seed;
  bit      point_failed;
  string   point_problem;
  int      runs [CHECKS];
  int      failures [CHECKS];
  string   first_failure [CHECKS];
  int      checks_run;
  int      checks_failed;
  string   check_names [CHECKS];
  string   check_units [CHECKS];

  function automatic void flag(input int check, input string text);
    string where;
    where = $sformatf("%0.3f ns: %s", $realtime, text);
    if (part == RANDOM) begin
      if (failures[check] == 0) begin
        first_failure[check] = $sformatf("seed %0d at %s", seed, where);
      end
      failures[check]++;
    end else if (!point_failed) begin
      point_failed  = 1'b1;
      point_problem = where;
    end
  endfunction

  function automatic void count(input int check);
    if (part == RANDOM) begin
      runs[check]++;
    end
  endfunction

  // coverage of the random part
  int one_edge_pulses;
  int two_edge_pulses;
  int fabric_in_core_reset;
  int fabric_in_settling;
  int commits_near_fall;
  int commits_refused;
  int zero_read_commits;
  int copies_held;
  int live_late_start;
  int ack_late_start;

  // pin history in hclk edges
  longint hclk_edges;
  longint core_fall_edge;
  longint core_rise_edge;
  longint core_low_edges;
  int     core_changes;
  longint fabric_change_edge;
  int     fabric_changes;
  int     low_clk_edges;

  always @(rst_n_raw) begin
    core_changes++;
    if (rst_n_raw === 1'b0) begin
      core_fall_edge = hclk_edges;
      low_clk_edges  = 0;
    end else begin
      core_low_edges = hclk_edges - core_fall_edge;
      core_rise_edge = hclk_edges;
      if (part == RANDOM && low_clk_edges == 1) begin
        one_edge_pulses++;
      end
      if (part == RANDOM && low_clk_edges == 2) begin
        two_edge_pulses++;
      end
    end
  end

  always @(hresetn) begin
    fabric_changes++;
    fabric_change_edge = hclk_edges;
    if (part == RANDOM && hresetn === 1'b0 && (rst_n_raw === 1'b0 || rst_n === 1'b0)) begin
      fabric_in_core_reset++;
    end
  end

  // a pin change at an hclk edge would make the edge count ambiguous
  task automatic clear_of_hclk();
    realtime next;
    next = next_hclk_rise($realtime - 0.004);
    if (next - $realtime < 0.004) begin
      #(next - $realtime + 0.004);
    end
  endtask

  task automatic set_core_pin(input logic value);
    clear_of_hclk();
    rst_n_raw = value;
  endtask

  task automatic set_fabric_pin(input logic value);
    clear_of_hclk();
    hresetn = value;
  endtask

  // AHB-Lite manager
  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] id;
  } request_t;

  logic [$bits(request_t)-1:0] requests [$];
  logic [31:0] next_id;

  request_t address_phase;
  bit       address_valid;
  request_t data_phase;
  bit       data_valid;
  longint   data_edge;
  bit       data_taken;
  logic     data_pin;
  longint   data_fall;
  longint   data_rise;
  longint   data_low;
  int       data_core_changes;
  int       data_fabric_changes;
  bit       data_fabric_quiet;

  logic [31:0] done_id;
  logic [31:0] progress_id;
  logic        done_response;
  logic [31:0] done_read;
  bit          done_taken;

  bit     zero_read;
  longint zero_read_edge;
  int     zero_read_fabric;
  bit     error_pending;
  int     wait_states;
  int     most_waits;

  task automatic drive();
    hsel           <= #0.1 address_valid;
    htrans_request <= #0.1 address_valid ? 2'b10 : 2'b00;
    haddr          <= #0.1 address_phase.address;
    hwrite         <= #0.1 address_phase.write;
    hsize          <= #0.1 address_phase.size;
    if (data_valid && data_phase.write) begin
      hwdata <= #0.1 data_phase.data;
    end
  endtask

  task automatic start_data_phase();
    data_edge           = hclk_edges;
    data_taken          = 1'b0;
    data_pin            = rst_n_raw;
    data_fall           = core_fall_edge;
    data_rise           = core_rise_edge;
    data_low            = core_low_edges;
    data_core_changes   = core_changes;
    data_fabric_changes = fabric_changes;
    data_fabric_quiet   = hresetn === 1'b1 && hclk_edges - fabric_change_edge >= 10;
  endtask

  // reset-edge table of release 2.1
  task automatic check_reset_edges(input logic response, input logic [31:0] value);
    longint edge_index;
    bit     must_error;
    bit     must_pass;
    string  row;
    must_error = 1'b0;
    must_pass  = 1'b0;
    if (data_pin === 1'b0) begin
      edge_index = data_edge - data_fall;
      row        = $sformatf("edge %0d after rst_n falls", edge_index);
      if (edge_index >= 5) begin
        must_error = 1'b1;
      end else if (edge_index == 1 && data_fall - data_rise >= 10 && hclk_edges == data_edge + 1) begin
        must_pass = 1'b1;
      end
    end else begin
      edge_index = data_edge - data_rise;
      row        = $sformatf("edge %0d after rst_n rises, %0d edges low", edge_index, data_low);
      if (edge_index <= 7 && data_low >= 5) begin
        must_error = 1'b1;
      end else if (edge_index >= 11 && core_changes == data_core_changes) begin
        must_pass = 1'b1;
      end
    end
    if (must_error || must_pass) begin
      count(RESET_EDGES);
    end
    if (data_phase.write && must_error && response !== 1'b1) begin
      flag(RESET_EDGES, $sformatf("COMMIT write at %s ends OKAY, taken %b, where it must be refused", row, data_taken));
    end
    if (data_phase.write && must_pass && response === 1'b1) begin
      flag(RESET_EDGES, $sformatf("COMMIT write at %s refused with ERROR while the core is live", row));
    end
    if (!data_phase.write && must_error && value[0] !== 1'b1) begin
      flag(RESET_EDGES, $sformatf("COMMIT reads %b at %s, where a write is refused", value[0], row));
    end
  endtask

  task automatic complete(input bit in_reset, input logic response, input logic [31:0] value);
    bit commit_word;
    commit_word = data_phase.address == COMMIT && data_phase.size == 3'b010;

    if (!in_reset && response === 1'b1) begin
      count(RESPONSE);
      if (data_phase.size == 3'b010 && !(data_phase.write && data_phase.address == COMMIT)) begin
        flag(RESPONSE, $sformatf("ERROR for a transfer to %h, write %b", data_phase.address, data_phase.write));
      end
      if (commit_word && data_phase.write && data_taken) begin
        flag(RESPONSE, "COMMIT write refused with ERROR was taken");
      end
      if (commit_word && data_phase.write && part == RANDOM) begin
        commits_refused++;
      end
    end

    // a COMMIT write that ends OKAY right after a read of 0 must be taken
    if (!in_reset && commit_word && data_phase.write && data_phase.data[0] && response === 1'b0 && zero_read
        && zero_read_edge == data_edge && zero_read_fabric == fabric_changes) begin
      count(READ_ZERO);
      if (!data_taken) begin
        flag(READ_ZERO, "COMMIT write ends OKAY without effect right after a COMMIT read of 0");
      end else if (part == RANDOM) begin
        zero_read_commits++;
      end
    end
    zero_read        = !in_reset && commit_word && !data_phase.write && response === 1'b0 && value[0] === 1'b0;
    zero_read_edge   = hclk_edges;
    zero_read_fabric = fabric_changes;

    if (!in_reset && commit_word && data_fabric_quiet && fabric_changes == data_fabric_changes) begin
      check_reset_edges(response, value);
    end

    if (commit_word && data_phase.write && data_taken && data_pin === 1'b0 && data_edge - data_fall <= 4
        && part == RANDOM) begin
      commits_near_fall++;
    end

    done_response = response;
    done_read     = value;
    done_taken    = data_taken;
    done_id       = data_phase.id;
  endtask

  always @(posedge hclk) begin
    logic        ready;
    logic        response;
    logic [31:0] value;
    hclk_edges++;
    ready    = hready;
    response = hresp;
    value    = hrdata;

    // ERROR in two cycles, and a bound on wait states
    if (hresetn === 1'b1) begin
      if (error_pending && !(response === 1'b1 && ready === 1'b1)) begin
        flag(RESPONSE, $sformatf("second cycle of an ERROR missing, hresp %b hreadyout %b", response, ready));
      end
      if (!error_pending && response === 1'b1 && ready === 1'b1) begin
        flag(RESPONSE, "ERROR response without its first cycle");
      end
      wait_states = ready === 1'b1 ? 0 : wait_states + 1;
      if (wait_states == most_waits + 1) begin
        flag(RESPONSE, $sformatf("hreadyout 0 for more than %0d cycles", most_waits));
      end
      error_pending = response === 1'b1 && ready === 1'b0;
    end else begin
      wait_states   = 0;
      error_pending = 1'b0;
    end

    if (data_valid) begin
      data_taken = data_taken || dut.commit_go === 1'b1;
    end
    if (hresetn !== 1'b1) begin
      if (data_valid) begin
        complete(1'b1, response, value);
      end
      data_valid = 1'b0;
      if (address_valid) begin
        requests.push_front(address_phase);
        address_valid = 1'b0;
      end
      drive();
    end else if (ready === 1'b1) begin
      if (data_valid) begin
        complete(1'b0, response, value);
      end
      data_valid = address_valid;
      data_phase = address_phase;
      start_data_phase();
      address_valid = requests.size() > 0;
      if (address_valid) begin
        address_phase = requests.pop_front();
      end
      drive();
    end
  end

  // the manager leaves its reset with hresetn and can present a phase before the first edge
  always @(posedge hresetn) begin
    if (!address_valid && requests.size() > 0) begin
      address_phase = requests.pop_front();
      address_valid = 1'b1;
      drive();
    end
  end

  // a bus that stops would hang the run, so the run ends with a failure instead
  realtime progress;

  always @(posedge hclk) begin
    if (done_id != progress_id || (requests.size() == 0 && !address_valid && !data_valid)) begin
      progress    = $realtime;
      progress_id = done_id;
    end else if ($realtime - progress > 5000.0) begin
      stop_run($sformatf("no transfer completed for 5 us, hreadyout %b", hreadyout));
    end
  end

  task automatic stop_run(input string text);
    $display("FAIL clk %0.3f ns, %s: run stopped at %0.3f ns, %s", clk_period, check_names[part], $realtime, text);
    $display("eco_reset_order: FAIL, run stopped");
    $finish(0);
  endtask

  task automatic push(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size = 3'b010);
    request_t request;
    next_id++;
    request.write   = write;
    request.size    = size;
    request.address = address;
    request.data    = data;
    request.id      = next_id;
    requests.push_back(request);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic response, output logic [31:0] value, output bit taken);
    logic [31:0] id;
    push(write, address, data);
    id = next_id;
    wait (done_id == id);
    response = done_response;
    value    = done_read;
    taken    = done_taken;
  endtask

  // a wait on the queue itself is not supported by the simulator, so the bus is polled
  task automatic drain_bus();
    while (requests.size() != 0 || address_valid || data_valid) begin
      @(posedge hclk);
    end
  endtask

  // tile sequencer, a copy at a frame start when a set is pending
  bit frames_on;
  int sequencer_state;
  int sequencer_wait;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      sequencer_state <= IDLE;
      sequencer_wait  <= 5 + next_random() % 20;
      cfg_copy        <= 1'b0;
    end else begin
      cfg_copy <= 1'b0;
      case (sequencer_state)
        IDLE: begin
          if (sequencer_wait > 0) begin
            sequencer_wait <= sequencer_wait - 1;
          end else if (frames_on) begin
            if (cfg_pending === 1'b1) begin
              sequencer_state <= DRAIN;
              sequencer_wait  <= next_random() % 4;
            end else begin
              sequencer_state <= FRAME;
              sequencer_wait  <= 10 + next_random() % 60;
            end
          end
        end
        DRAIN: begin
          if (sequencer_wait > 0) begin
            sequencer_wait <= sequencer_wait - 1;
          end else begin
            cfg_copy        <= 1'b1;
            sequencer_state <= WAIT;
          end
        end
        WAIT: begin
          if (cfg_copy_done === 1'b1) begin
            sequencer_state <= FRAME;
            sequencer_wait  <= 10 + next_random() % 60;
          end
        end
        default: begin
          if (sequencer_wait > 0) begin
            sequencer_wait <= sequencer_wait - 1;
          end else begin
            sequencer_state <= IDLE;
            sequencer_wait  <= next_random() % 8;
          end
        end
      endcase
    end
  end

  // lost commits
  bit           outstanding;
  bit           outstanding_copied;
  logic [122:0] outstanding_set;
  realtime      outstanding_time;
  realtime      transfer_changed;

  always @(dut.transfer_set) begin
    transfer_changed = $realtime;
  end

  always @(posedge hclk) begin
    logic [122:0] previous;
    bit           taken;
    bit           withdrawn;
    previous  = dut.transfer_set;
    taken     = dut.commit_go === 1'b1;
    withdrawn = hrst_n !== 1'b1;
    #0.01;
    if (withdrawn) begin
      outstanding = 1'b0;
    end else if (taken) begin
      count(LOST);
      if (outstanding && !outstanding_copied) begin
        flag(LOST, $sformatf("commit taken at %0.3f ns replaced before a copy, alpha %h then %h",
                             outstanding_time, outstanding_set[7:0], dut.transfer_set[7:0]));
      end
      outstanding        = 1'b1;
      outstanding_copied = 1'b0;
      outstanding_set    = dut.transfer_set;
      outstanding_time   = $realtime - 0.01;
    end
  end

  // copy safety and copies held
  int      released_edges;
  realtime least_still;

  always @(posedge clk) begin
    bit      released;
    bit      copy;
    realtime still;
    released = rst_n === 1'b1;
    copy     = released && dut.copy_go === 1'b1;
    released_edges = released ? released_edges + 1 : 0;
    if (rst_n_raw === 1'b0) begin
      low_clk_edges++;
    end
    if (released_edges == 1) begin
      count(COPY_HELD);
    end
    if (released && released_edges < 16 && cfg_copy === 1'b1 && part == RANDOM) begin
      copies_held++;
    end
    if (copy) begin
      count(COPY_SAFETY);
      if (outstanding && dut.transfer_set === outstanding_set) begin
        outstanding_copied = 1'b1;
      end
      still = $realtime - transfer_changed;
      if (part == RANDOM && still < least_still) begin
        least_still = still;
      end
      if (still < 3.0 * clk_period - 0.001) begin
        flag(COPY_SAFETY, $sformatf("copy %0.3f ns after the transfer registers changed", still));
      end
      if (released_edges <= 16) begin
        flag(COPY_HELD, $sformatf("copy at clk edge %0d after the internal release", released_edges));
      end
    end
    if (released && released_edges <= 16) begin
      #0.01;
      if (cfg_copy_done !== 1'b0 || cfg_loaded !== 1'b0) begin
        flag(COPY_HELD, $sformatf("copy_done %b loaded %b after clk edge %0d after the internal release",
                                  cfg_copy_done, cfg_loaded, released_edges));
      end
    end
  end

  always @(hrst_n) begin
    if (part == RANDOM && rst_n === 1'b1 && released_edges >= 1 && released_edges <= 16) begin
      fabric_in_settling++;
    end
  end

  // both resets, with hclk moved against clk
  task automatic both_resets(input realtime hclk_phase);
    set_fabric_pin(1'b0);
    set_core_pin(1'b0);
    repeat (6) @(posedge hclk);
    requests.delete();
    hclk_origin = hclk_phase;
    repeat (6) @(posedge hclk);
    #0.3;
    set_fabric_pin(1'b1);
    repeat (4) @(posedge hclk);
    #0.7;
    set_core_pin(1'b1);
    repeat (30) @(posedge clk);
  endtask

  // set committed and copied
  task automatic commit_set(input logic [7:0] alpha, input bit copy, output bit done);
    logic        response;
    logic [31:0] value;
    bit          taken;
    transfer(1'b1, ALPHA, {24'd0, alpha}, response, value, taken);
    transfer(1'b1, COMMIT, 32'd1, response, value, taken);
    done = response === 1'b0 && taken;
    if (done && copy) begin
      done = 1'b0;
      for (int i = 0; i < 60 && !done; i++) begin
        #10;
        transfer(1'b0, COMMIT, 32'd0, response, value, taken);
        done = value[0] === 1'b0;
      end
    end
  endtask

  // commit after the resets
  task automatic final_commit(input logic [7:0] alpha);
    logic        response;
    logic [31:0] value;
    bit          taken;
    bit          cleared;
    transfer(1'b1, ALPHA, {24'd0, alpha}, response, value, taken);
    cleared = 1'b0;
    for (int i = 0; i < 80 && !cleared; i++) begin
      transfer(1'b0, COMMIT, 32'd0, response, value, taken);
      cleared = response === 1'b0 && value[0] === 1'b0;
      if (!cleared) begin
        #10;
      end
    end
    if (!cleared) begin
      flag(FINAL, "COMMIT[0] still reads 1 after 1 us without resets");
      return;
    end
    transfer(1'b1, COMMIT, 32'd1, response, value, taken);
    if (response !== 1'b0 || !taken) begin
      flag(FINAL, $sformatf("COMMIT write after a read of 0 ends with hresp %b, taken %b", response, taken));
      return;
    end
    for (int i = 0; i < 200 && !(cfg_alpha === alpha && cfg_loaded === 1'b1); i++) begin
      #5;
    end
    if (cfg_alpha !== alpha || cfg_loaded !== 1'b1) begin
      flag(FINAL, $sformatf("set of alpha %h not copied, shadow alpha %h loaded %b", alpha, cfg_alpha, cfg_loaded));
      return;
    end
    #20;
    transfer(1'b0, COMMIT, 32'd0, response, value, taken);
    if (value[0] !== 1'b0) begin
      flag(FINAL, "COMMIT[0] reads 1 after the copy");
    end
  endtask

  function automatic void set_modes(input int resolution, input realtime window);
    for (int i = 0; i < COUNT; i++) begin
      mode[i]     = resolution;
      aperture[i] = window;
    end
  endfunction

  function automatic string mode_name(input int resolution);
    if (resolution == LATE) begin
      return "late";
    end
    return "on time";
  endfunction

  // The live flag falls at clk edge E, inside the aperture before an hclk edge, so that a late first flop
  // takes the fall one hclk edge later. The fall of rst_n is placed for E, and COMMIT transfers run back to
  // back across it.
  task automatic order_point(input bit pending, input int live_mode, input int ack_mode, input bit reset_late,
                             input realtime distance, input int write_edge, output string name);
    realtime     change;
    realtime     fall;
    realtime     first;
    realtime     start;
    realtime     next;
    bit          found;
    bit          done;
    int          live_before;
    int          reset_before;
    logic        response;
    logic [31:0] value;
    bit          taken;

    name = $sformatf("live flag %s, acknowledge %s, core reset %s, %0.3f ns before hclk", mode_name(live_mode),
                     mode_name(ack_mode), mode_name(reset_late ? LATE : ON_TIME), distance);
    if (pending) begin
      name = {"commit pending, ", name};
    end else begin
      name = $sformatf("no commit pending, %s, COMMIT write at edge %0d", name, write_edge);
    end
    point_failed = 1'b0;
    set_modes(ON_TIME, ORDER_APERTURE);
    mode[CORE_LIVE]  = live_mode;
    mode[CONFIG_ACK] = ack_mode;
    mode[CORE_RESET] = reset_late ? LATE : ON_TIME;

    frames_on = 1'b1;
    both_resets(next_clk_rise($realtime + 20.0) + distance);
    commit_set(8'h11, 1'b1, done);
    if (!done) begin
      flag(FINAL, "first set not taken and copied");
      return;
    end
    frames_on = 1'b0;
    for (int i = 0; i < 1000 && sequencer_state != IDLE; i++) begin
      @(posedge clk);
    end
    if (sequencer_state != IDLE) begin
      flag(FINAL, "the sequencer did not return to idle");
      return;
    end
    if (pending) begin
      commit_set(8'h22, 1'b0, done);
      if (!done) begin
        flag(FINAL, "second set not taken");
        return;
      end
    end
    transfer(1'b1, ALPHA, 32'h33, response, value, taken);

    found  = 1'b0;
    change = next_clk_rise($realtime + 40.0);
    for (int i = 0; i < 4000 && !found; i++) begin
      next  = next_hclk_rise(change);
      found = next - change > distance - ORDER_TOLERANCE && next - change < distance + ORDER_TOLERANCE;
      if (!found) begin
        change = next_clk_rise(change);
      end
    end
    if (!found) begin
      flag(FINAL, "no clk edge at that distance before an hclk edge");
      return;
    end
    fall  = reset_late ? change - 3.0 * clk_period - ORDER_APERTURE / 2.0 : change - 2.3 * clk_period;
    first = next_hclk_rise(fall);
    start = first - (ORDER_LEAD + 2) * HCLK_PERIOD + 0.2;
    live_before  = late[CORE_LIVE];
    reset_before = late[CORE_RESET];

    #(start - $realtime);
    for (int i = 0; i < ORDER_LEAD + 12; i++) begin
      if (pending || i == ORDER_LEAD + write_edge - 1) begin
        push(1'b1, COMMIT, 32'd1);
      end else begin
        push(1'b0, COMMIT, 32'd0);
      end
    end
    #(fall - $realtime);
    rst_n_raw = 1'b0;
    #30;
    set_core_pin(1'b1);
    frames_on = 1'b1;
    drain_bus();
    #200;
    final_commit(8'h44);

    if (live_mode == LATE && late[CORE_LIVE] == live_before) begin
      flag(FINAL, "the live flag's synchronizer took its change on time, case not reached");
    end
    if (reset_late && late[CORE_RESET] == reset_before) begin
      flag(FINAL, "the core reset's synchronizer took the fall on time, case not reached");
    end
  endtask

  task automatic order_part(input bit pending);
    int    points;
    int    failed;
    string   name;
    realtime distances [2];
    distances[0] = 0.010;
    distances[1] = 0.035;
    part   = pending ? ORDER_PENDING : ORDER_IDLE;
    points = 0;
    failed = 0;
    for (int live_mode = ON_TIME; live_mode <= LATE; live_mode++) begin
      for (int ack_mode = ON_TIME; ack_mode <= LATE; ack_mode++) begin
        for (int reset_late = 0; reset_late <= 1; reset_late++) begin
          for (int distance = 0; distance < 2; distance++) begin
            for (int write_edge = 1; write_edge <= (pending ? 1 : 6); write_edge++) begin
              order_point(pending, live_mode, ack_mode, reset_late, distances[distance], write_edge, name);
              points++;
              if (point_failed) begin
                if (failed == 0) begin
                  first_failure[part] = $sformatf("%s, at %s", name, point_problem);
                end
                failed++;
              end
            end
          end
        end
      end
    end
    runs[part]     = points;
    failures[part] = failed;
  endtask

  // The commits before the resets leave the request and the acknowledge equal or apart, so that both
  // starting states of the fabric's settling meet the core's first 16 cycles.
  localparam int HISTORIES = 4;

  task automatic fabric_point(input int history, input realtime fabric_low, input realtime offset,
                              input realtime phase, output string name);
    realtime rise;
    bit      done;
    string   histories [HISTORIES];
    histories = '{"no set committed", "one set copied", "two sets copied", "one set pending"};
    name = $sformatf("%s, fabric reset %0.1f ns long falling %0.2f ns after rst_n rises", histories[history],
                     fabric_low, offset);
    point_failed = 1'b0;
    frames_on    = 1'b1;
    both_resets(phase);
    frames_on = history != 3;
    for (int set = 1; set <= (history == 3 ? 1 : history); set++) begin
      commit_set(8'h50 + set, history != 3, done);
      if (!done) begin
        flag(FINAL, "set not taken and copied before the resets");
        return;
      end
    end
    #7.3;
    set_core_pin(1'b0);
    rise = $realtime + 10.0;
    fork
      begin
        #(rise - $realtime);
        set_core_pin(1'b1);
        frames_on = 1'b1;
      end
      begin
        #(rise + offset - $realtime);
        set_fabric_pin(1'b0);
        #(fabric_low);
        set_fabric_pin(1'b1);
      end
    join
    #150;
    final_commit(8'h66);
  endtask

  task automatic fabric_part();
    int    points;
    int    failed;
    string name;
    part   = FABRIC;
    points = 0;
    failed = 0;
    set_modes(ON_TIME, 0.2);
    for (int history = 0; history < HISTORIES; history++) begin
      for (int low = 0; low < 2; low++) begin
        for (int step = 0; step <= 55; step++) begin
          fabric_point(history, low == 0 ? 4.3 : 7.1, -8.0 + 0.4 * step, 0.37 + 0.037 * step, name);
          points++;
          if (point_failed) begin
            if (failed == 0) begin
              first_failure[FABRIC] = $sformatf("%s, at %s", name, point_problem);
            end
            failed++;
          end
        end
      end
    end
    runs[FABRIC]     = points;
    failures[FABRIC] = failed;
  endtask

  // random resets
  bit traffic_on;

  task automatic random_traffic();
    int choice;
    while (traffic_on) begin
      @(posedge hclk);
      if (requests.size() < 3) begin
        choice = next_random() % 100;
        if (choice < 30) begin
          push(1'b0, COMMIT, 32'd0);
          push(1'b1, COMMIT, 32'd1);
        end else if (choice < 38) begin
          push(1'b1, COMMIT, {31'd0, next_random() % 8 != 0});
        end else if (choice < 46) begin
          push(1'b0, COMMIT, 32'd0);
        end else if (choice < 70) begin
          push(1'b1, APEX_X + 12'(4 * (next_random() % 9)), next_random());
        end else if (choice < 80) begin
          push(1'b0, APEX_X + 12'(4 * (next_random() % 9)), 32'd0);
        end else if (choice < 84) begin
          push(1'b1, CTRL, next_random() & 32'h1);
        end else if (choice < 88) begin
          push(1'b0, next_random() % 2 ? STATUS : ID, 32'd0);
        end else if (choice < 94) begin
          push(next_random() % 2, next_random() % 2 ? COMMIT : ALPHA, 32'd1, 3'(next_random() % 2));
        end
      end
    end
  endtask

  task automatic core_pulse(input realtime low);
    set_core_pin(1'b0);
    #(low);
    set_core_pin(1'b1);
  endtask

  // rst_n low over one or two clk edges
  task automatic edge_pulse(input int edges);
    @(posedge clk);
    #(uniform(0.1, clk_period - 0.15));
    set_core_pin(1'b0);
    repeat (edges) @(posedge clk);
    #(uniform(0.05, clk_period - 0.15));
    set_core_pin(1'b1);
  endtask

  task automatic fabric_pulse(input realtime low);
    set_fabric_pin(1'b0);
    #(low);
    set_fabric_pin(1'b1);
  endtask

  task automatic random_resets(input realtime stop);
    int      choice;
    realtime low;
    while ($realtime < stop) begin
      #(uniform(0.0, 150.0));
      choice = next_random() % 100;
      if (choice < 10) begin
        edge_pulse(1);
      end else if (choice < 20) begin
        edge_pulse(2);
      end else if (choice < 35) begin
        core_pulse(uniform(2.0, 12.0));
      end else if (choice < 50) begin
        core_pulse(uniform(12.0, 52.0));
      end else if (choice < 62) begin
        fabric_pulse(uniform(4.2, 34.0));
      end else if (choice < 77) begin
        // fabric reset falling in a core reset
        low = uniform(3.0, 33.0);
        fork
          core_pulse(low);
          begin
            #(uniform(0.0, low));
            fabric_pulse(uniform(4.2, 34.0));
          end
        join
      end else if (choice < 90) begin
        // fabric reset in the core's first 16 cycles
        core_pulse(uniform(6.0, 20.0));
        #(uniform(0.0, 16.0));
        fabric_pulse(uniform(4.2, 10.0));
      end else begin
        fork
          fabric_pulse(uniform(8.0, 34.0));
          begin
            #(uniform(0.0, 4.0));
            core_pulse(uniform(0.5, 8.0));
          end
        join
      end
    end
  endtask

  task automatic random_part(input int first_seed);
    int    coverage [10];
    string names [10];
    string cases;
    int    missing;
    part = RANDOM;
    one_edge_pulses      = 0;
    two_edge_pulses      = 0;
    fabric_in_core_reset = 0;
    fabric_in_settling   = 0;
    commits_near_fall    = 0;
    commits_refused      = 0;
    zero_read_commits    = 0;
    copies_held          = 0;
    least_still          = 1000.0;
    live_late_start      = late[CORE_LIVE];
    ack_late_start       = late[CONFIG_ACK];
    for (int index = 0; index < SEEDS; index++) begin
      seed = first_seed + index;
      set_seed(seed);
      set_modes(EITHER, 0.2);
      frames_on = 1'b1;
      both_resets(uniform(0.0, 2.0));
      traffic_on = 1'b1;
      fork
        random_traffic();
        begin
          random_resets($realtime + SEED_DURATION);
          traffic_on = 1'b0;
        end
      join
      drain_bus();
      #300;
      count(FINAL);
      final_commit(8'h5A);
    end

    names    = '{"one-edge rst_n pulses", "two-edge rst_n pulses", "hresetn falls in a core reset",
                 "fabric reset edges in the first 16 cycles", "commits taken at edges 1 to 4 after a fall",
                 "COMMIT writes refused", "commits right after a read of 0", "copies asked in the first 16 cycles",
                 "live flag late", "acknowledge late"};
    coverage = '{one_edge_pulses, two_edge_pulses, fabric_in_core_reset, fabric_in_settling, commits_near_fall,
                 commits_refused, zero_read_commits, copies_held, late[CORE_LIVE] - live_late_start,
                 late[CONFIG_ACK] - ack_late_start};
    cases   = "";
    missing = 0;
    for (int i = 0; i < 10; i++) begin
      if (i > 0) begin
        cases = {cases, ", "};
      end
      cases = {cases, $sformatf("%s %0d", names[i], coverage[i])};
      if (coverage[i] == 0) begin
        missing++;
      end
    end
    runs[COVERAGE]          = 10;
    failures[COVERAGE]      = missing;
    first_failure[COVERAGE] = cases;
    if (missing != 0) begin
      first_failure[COVERAGE] = $sformatf("%0d cases not reached, %s", missing, cases);
    end
  endtask

  task automatic report(input int check);
    string name;
    string unit;
    string result;
    name = check_names[check];
    unit = check_units[check];
    checks_run++;
    if (runs[check] == 0) begin
      result = $sformatf("no %s checked", unit);
    end else if (check == COVERAGE) begin
      result = first_failure[check];
    end else if (failures[check] == 0) begin
      result = $sformatf("%0d %s", runs[check], unit);
      if (check == COPY_SAFETY) begin
        result = $sformatf("%s, least %0.3f ns", result, least_still);
      end
    end else if (check < RANDOM) begin
      result = $sformatf("%0d of %0d %s failed, first %s", failures[check], runs[check], unit, first_failure[check]);
    end else begin
      result = $sformatf("%0d failures in %0d %s, first %s", failures[check], runs[check], unit,
                         first_failure[check]);
      if (failures[check] == 1) begin
        result = $sformatf("1 failure in %0d %s, first %s", runs[check], unit, first_failure[check]);
      end
    end
    if (failures[check] == 0 && runs[check] > 0) begin
      $display("PASS clk %0.3f ns, %s: %s", clk_period, name, result);
    end else begin
      checks_failed++;
      $display("FAIL clk %0.3f ns, %s: %s", clk_period, name, result);
    end
  endtask

  task automatic set_period(input realtime period);
    set_fabric_pin(1'b0);
    set_core_pin(1'b0);
    repeat (4) @(posedge hclk);
    @(posedge clk);
    clk_origin  = $realtime;
    clk_count   = 0;
    clk_period  = period;
    for (int i = 0; i < CHECKS; i++) begin
      runs[i]          = 0;
      failures[i]      = 0;
      first_failure[i] = "";
    end
  endtask

  initial begin
    realtime periods [2];
    periods[0]  = 0.800;
    periods[1]  = 0.799;
    clk_period  = 0.800;
    most_waits  = 7;
    void'($value$plusargs("most_waits=%d", most_waits));
    clk_origin  = 0.0;
    clk_count   = 0;
    hclk_origin = 0.37;
    rst_n_raw   = 1'b0;
    hresetn     = 1'b0;
    hsel        = 1'b0;
    htrans_request = 2'b00;
    haddr       = 12'h000;
    hwrite      = 1'b0;
    hsize       = 3'b010;
    hwdata      = 32'd0;
    part        = ORDER_PENDING;
    next_id     = 0;
    done_id     = 0;
    frames_on   = 1'b0;
    traffic_on  = 1'b0;
    checks_run    = 0;
    checks_failed = 0;
    progress_id   = 0;
    set_modes(ON_TIME, 0.2);

    check_names[ORDER_PENDING] = "synchronizer order, accepted COMMIT kept";
    check_names[ORDER_IDLE]    = "synchronizer order, COMMIT taken after a read of 0";
    check_names[FABRIC]        = "fabric reset in the core's first 16 cycles, COMMIT taken and copied";
    check_names[LOST]          = "random resets, no accepted COMMIT lost";
    check_names[READ_ZERO]     = "random resets, COMMIT taken after a read of 0";
    check_names[COPY_SAFETY]   = "random resets, transfer registers still three clk cycles before a copy";
    check_names[COPY_HELD]     = "random resets, no copy in the core's first 16 cycles";
    check_names[RESPONSE]      = "random resets, two-cycle ERROR responses";
    check_names[RESET_EDGES]   = "random resets, COMMIT at reset edges";
    check_names[FINAL]         = "random resets, COMMIT taken and copied at the end";
    check_names[COVERAGE]      = "random resets, cases reached";
    check_units[ORDER_PENDING] = "points";
    check_units[ORDER_IDLE]    = "points";
    check_units[FABRIC]        = "points";
    check_units[LOST]          = "commits";
    check_units[READ_ZERO]     = "writes";
    check_units[COPY_SAFETY]   = "copies";
    check_units[COPY_HELD]     = "releases";
    check_units[RESPONSE]      = "ERROR responses";
    check_units[RESET_EDGES]   = "COMMIT transfers";
    check_units[FINAL]         = "seeds";
    check_units[COVERAGE]      = "cases";

    for (int period = 0; period < 2; period++) begin
      set_period(periods[period]);
      order_part(1'b1);
      order_part(1'b0);
      fabric_part();
      random_part(1 + period * SEEDS);
      for (int check = 0; check < CHECKS; check++) begin
        report(check);
      end
    end

    if (checks_failed == 0) begin
      $display("eco_reset_order: PASS, %0d checks", checks_run);
    end else begin
      $display("eco_reset_order: FAIL, %0d of %0d checks failed", checks_failed, checks_run);
    end
    $finish(0);
  end

endmodule

`timescale 1ns/1ps

module handshake_resets_tb;

  import sync_control::*;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] COMMIT      = 12'h008;
  localparam logic [11:0] APEX_X      = 12'h010;
  localparam logic [11:0] ALPHA       = 12'h030;
  localparam logic [11:0] STATUS      = 12'h040;
  localparam logic [11:0] FRAME_COUNT = 12'h044;
  localparam logic [11:0] DESC_ERRORS = 12'h048;

  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime FOREVER     = 1.0e12;

  // STATUS bits, which are also the kinds of core event
  localparam int FRAME_DONE       = 0;
  localparam int DESC_ERROR       = 1;
  localparam int STRAY_WORD       = 2;
  localparam int SOT_IN_FOOTPRINT = 3;
  localparam int FOOTPRINT_SHORT  = 4;
  localparam int KINDS            = 5;

  // Cycle figures of the mended slave. Every crossing is allowed three edges, since the first flop of a
  // synchronizer can take a change one edge late.
  localparam int REPORT_CYCLES     = 16;
  localparam int COPY_CYCLES       = 16;
  localparam int CORE_LIVE_CYCLES  = 16;
  localparam int FABRIC_LIVE_EDGES = 7;
  localparam int CROSSING_EDGES    = 3;
  localparam int EVENT_HOLD        = 64;
  localparam int WAIT_LIMIT        = 10;
  localparam int STILL_CYCLES      = 3;

  // checks
  localparam int CORE_ROUNDS    = 0;
  localparam int FABRIC_ROUNDS  = 1;
  localparam int EARLY_EVENTS   = 2;
  localparam int RANDOM_EVENTS  = 3;
  localparam int COUNTS         = 4;
  localparam int DIRECTED_STATE = 5;
  localparam int DIRECTED_NEXT  = 6;
  localparam int RANDOM_STATE   = 7;
  localparam int READ_ZERO      = 8;
  localparam int LOST           = 9;
  localparam int COPY_STILL     = 10;
  localparam int FINAL          = 11;
  localparam int EARLY_TAKEN    = 12;
  localparam int EARLY_READ     = 13;
  localparam int RESPONSE       = 14;
  localparam int COVERAGE       = 15;
  localparam int CHECKS         = 16;

  // sequencer states
  localparam int IDLE  = 0;
  localparam int DRAIN = 1;
  localparam int WAIT  = 2;
  localparam int FRAME = 3;

  localparam int ROUNDS       = 40;
  localparam int ROUND_EVENTS = 12;
  localparam int SEEDS        = 3;
  localparam realtime SEED_DURATION = 50000.0;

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

  assign hburst = 3'b000;
  assign hprot  = 4'b0011;

  // clk edges are placed at their own times, so that the period does not drift by rounding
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

  function automatic realtime later(input realtime first, input realtime second);
    return first > second ? first : second;
  endfunction

  // coverage of the random part
  localparam int CORE_ONE_EDGE           = 0;
  localparam int FABRIC_ONE_EDGE         = 1;
  localparam int CORE_SHORT              = 2;
  localparam int FABRIC_SHORT            = 3;
  localparam int FALL_IN_CORE_RESET      = 4;
  localparam int FABRIC_IN_CORE_SETTLING = 5;
  localparam int CORE_IN_FABRIC_SETTLING = 6;
  localparam int EARLY_CHECKED           = 7;
  localparam int NEAR_FALL               = 8;
  localparam int REFUSED                 = 9;
  localparam int CORE_LIVE_LATE          = 10;
  localparam int FABRIC_LIVE_LATE        = 11;
  localparam int CASES                   = 12;

  int covered [CASES];

  // core model
  bit     frames_on;
  int     frame_asks;
  int     frame_cycles;
  bit     random_events;
  int     early_kind;
  int     early_edge;
  int     sequencer_state;
  int     sequencer_wait;
  longint core_edges;
  int     frame_value;
  int     desc_value;
  int     hold [KINDS];
  bit     merged [KINDS];
  bit     asked [KINDS];

  bit     traffic_on;

  // results
  string context_name;
  int    runs [CHECKS];
  int    failures [CHECKS];
  string first_failure [CHECKS];
  string check_names [CHECKS];
  string check_units [CHECKS];
  int    checks_run;
  int    checks_failed;

  function automatic void flag(input int check, input string text);
    if (failures[check] == 0) begin
      first_failure[check] = $sformatf("%s, at %0.3f ns: %s", context_name, $realtime, text);
    end
    failures[check]++;
  endfunction

  function automatic void count(input int check);
    runs[check]++;
  endfunction

  // reset history
  realtime core_release;
  realtime fabric_release;
  realtime fabric_horizon;
  longint  hclk_edges;
  longint  core_rise_edge;
  longint  core_fall_edge;
  realtime core_pin_rise;
  int      core_changes;
  int      fabric_changes;

  // both sides live and the snapshot handshake running
  function automatic realtime status_live();
    if (rst_n !== 1'b1 || hrst_n !== 1'b1) begin
      return FOREVER;
    end
    return later(core_release + CORE_LIVE_CYCLES * clk_period + CROSSING_EDGES * HCLK_PERIOD,
                 fabric_release + FABRIC_LIVE_EDGES * HCLK_PERIOD + CROSSING_EDGES * clk_period);
  endfunction

  // both live flags set as the fabric side sees them
  function automatic realtime commit_live();
    if (rst_n !== 1'b1 || hrst_n !== 1'b1) begin
      return FOREVER;
    end
    return later(core_release + CORE_LIVE_CYCLES * clk_period + CROSSING_EDGES * HCLK_PERIOD,
                 fabric_release + FABRIC_LIVE_EDGES * HCLK_PERIOD);
  endfunction

  // events of the core and STATUS seen by the bus
  bit      status_on;
  int      event_check;
  int      event_kind [$];
  realtime event_time [$];
  int      event_owner [$];
  bit      event_early [$];
  int      window_kind [$];
  realtime window_start [$];
  realtime window_end [$];
  realtime known_until [KINDS];
  bit      informative [KINDS];
  int      early_events_checked;
  string   kind_names [KINDS];

  function automatic void note_event(input int kind);
    if (!status_on || $realtime < fabric_horizon) begin
      return;
    end
    event_kind.push_back(kind);
    event_time.push_back($realtime);
    event_owner.push_back(event_check);
    event_early.push_back(core_edges <= 16);
  endfunction

  function automatic void excuse_events();
    event_kind.delete();
    event_time.delete();
    event_owner.delete();
    event_early.delete();
  endfunction

  function automatic void reset_status_view();
    window_kind.delete();
    window_start.delete();
    window_end.delete();
    for (int kind = 0; kind < KINDS; kind++) begin
      known_until[kind] = $realtime;
      informative[kind] = 1'b1;
    end
  endfunction

  function automatic void add_window(input int kind, input realtime start, input realtime finish);
    window_kind.push_back(kind);
    window_start.push_back(start);
    window_end.push_back(finish);
    while (window_end.size() > 0 && window_end[0] < $realtime - 4000.0) begin
      window_kind.delete(0);
      window_start.delete(0);
      window_end.delete(0);
    end
  endfunction

  // A bit read as 1 was set at an edge after its last clear or its last read as 0, up to the read. A clear
  // erases the sets since the last read, and those edges count as a set, since the bench cannot tell.
  // known_until is the last edge up to which the reads account for every set.
  function automatic bit reported(input int kind, input realtime time_of_event, input realtime deadline);
    for (int i = 0; i < window_kind.size(); i++) begin
      if (window_kind[i] == kind && window_end[i] >= time_of_event + 2.0 * HCLK_PERIOD - 0.01
          && window_start[i] <= deadline + 0.01) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void settle_events();
    realtime deadline;
    for (int i = event_kind.size() - 1; i >= 0; i--) begin
      deadline = later(event_time[i], status_live()) + REPORT_CYCLES * HCLK_PERIOD;
      if (deadline < FOREVER / 2.0) begin
        if (reported(event_kind[i], event_time[i], deadline)) begin
          count(event_owner[i]);
          early_events_checked += event_early[i];
          event_kind.delete(i);
          event_time.delete(i);
          event_owner.delete(i);
          event_early.delete(i);
        end else if (known_until[event_kind[i]] >= deadline - 0.01) begin
          count(event_owner[i]);
          early_events_checked += event_early[i];
          flag(event_owner[i], $sformatf("%s at %0.3f ns not set by %0.3f ns", kind_names[event_kind[i]],
                                         event_time[i], deadline));
          event_kind.delete(i);
          event_time.delete(i);
          event_owner.delete(i);
          event_early.delete(i);
        end
      end
    end
  endfunction

  function automatic void status_read(input realtime sampled, input logic [4:0] value);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (value[kind] === 1'b1) begin
        if (informative[kind]) begin
          add_window(kind, known_until[kind] + HCLK_PERIOD, sampled);
          known_until[kind] = sampled;
          informative[kind] = 1'b0;
        end
      end else begin
        known_until[kind] = sampled;
      end
    end
    settle_events();
  endfunction

  function automatic void status_cleared(input realtime edge_time, input logic [4:0] bits);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (bits[kind]) begin
        if (edge_time - HCLK_PERIOD > known_until[kind] + 0.01) begin
          add_window(kind, known_until[kind] + HCLK_PERIOD, edge_time - HCLK_PERIOD);
        end
        known_until[kind] = edge_time - HCLK_PERIOD;
        informative[kind] = 1'b1;
      end
    end
    settle_events();
  endfunction

  // counts held by the core
  int      history_kind [$];
  int      history_value [$];
  realtime history_time [$];
  bit      frame_seen [65536];
  bit      desc_seen [256];

  function automatic void note_count(input int kind, input int value);
    history_kind.push_back(kind);
    history_value.push_back(value);
    history_time.push_back($realtime);
    if (kind == FRAME_DONE) begin
      frame_seen[value] = 1'b1;
    end else begin
      desc_seen[value] = 1'b1;
    end
  endfunction

  // A read shows the register after the edge before it. Once the handshake has run for 16 hclk cycles, the
  // value must be one that the core held in the last 16 cycles.
  function automatic void count_read(input int kind, input realtime sampled, input int value);
    string   name;
    bit      seen;
    bit      fresh;
    bit      found;
    realtime held_from;
    realtime held_to;
    int      latest;
    name  = kind == FRAME_DONE ? "FRAME_COUNT" : "DESC_ERRORS";
    seen  = kind == FRAME_DONE ? frame_seen[value] : desc_seen[value & 8'hFF];
    fresh = sampled >= status_live() + REPORT_CYCLES * HCLK_PERIOD;
    count(COUNTS);
    if (!seen && value != 0) begin
      flag(COUNTS, $sformatf("%s reads %0d, a value the core never held", name, value));
      return;
    end
    if (!fresh) begin
      return;
    end
    found  = 1'b0;
    latest = -1;
    for (int i = 0; i < history_kind.size() && !found; i++) begin
      if (history_kind[i] == kind) begin
        held_from = history_time[i];
        held_to = FOREVER;
        for (int j = i + 1; j < history_kind.size(); j++) begin
          if (history_kind[j] == kind) begin
            held_to = history_time[j];
            break;
          end
        end
        if (held_from <= sampled && held_to > sampled - REPORT_CYCLES * HCLK_PERIOD + 0.01) begin
          found = history_value[i] == value;
          latest = history_value[i];
        end
      end
    end
    if (!found) begin
      flag(COUNTS, $sformatf("%s reads %0d, the core held %0d in the 16 hclk cycles before", name, value, latest));
    end
  endfunction

  function automatic void prune_history();
    while (history_kind.size() > 2) begin
      if (history_time[0] >= $realtime - 4000.0) begin
        break;
      end
      // the oldest entry goes once a later one of its kind is also old
      begin
        bit newer;
        newer = 1'b0;
        for (int j = 1; j < history_kind.size() && history_time[j] < $realtime - 4000.0; j++) begin
          if (history_kind[j] == history_kind[0]) begin
            newer = 1'b1;
            break;
          end
        end
        if (!newer) begin
          break;
        end
      end
      history_kind.delete(0);
      history_value.delete(0);
      history_time.delete(0);
    end
  endfunction

  // commit state seen from the bus
  bit           commit_valid;
  bit           copy_owed;
  realtime      owed_since;
  realtime      owed_end;
  realtime      last_copy;
  int           commit_check;
  bit           outstanding;
  bit           outstanding_copied;
  logic [122:0] outstanding_set;
  realtime      outstanding_time;
  realtime      transfer_changed;
  bit           early_window;
  realtime      early_first_edge;
  realtime      early_copy;

  // Reads from the bus, once both live flags are set as the fabric side sees them: 1 while a set committed
  // since the last fabric reset waits for the core's copy, 0 from 16 hclk cycles after the copy otherwise.
  function automatic void commit_read(input realtime sampled, input logic value);
    if (early_window && sampled >= early_first_edge - 0.01 && sampled < early_copy) begin
      count(EARLY_READ);
      if (value !== 1'b1) begin
        flag(EARLY_READ, $sformatf("COMMIT[0] reads %b at edge %0d after rst_n rises, before the core's copy",
                                   value, $rtoi((sampled - early_first_edge) / HCLK_PERIOD + 1.5)));
      end
    end
    if (sampled < commit_live() + 0.01) begin
      return;
    end
    if (sampled >= owed_since - 0.01 && sampled < owed_end) begin
      count(commit_check);
      if (value !== 1'b1) begin
        flag(commit_check, $sformatf("COMMIT[0] reads %b while the set of %0.3f ns waits for the core's copy", value,
                                     outstanding_time));
      end
    end else if (!copy_owed && sampled >= last_copy + COPY_CYCLES * HCLK_PERIOD) begin
      count(commit_check);
      if (value !== 1'b0) begin
        flag(commit_check, $sformatf("COMMIT[0] reads %b %0.3f ns after both sides are live, with no set waiting",
                                     value, sampled - commit_live()));
      end
    end
  endfunction

  always @(rst_n_raw) begin
    core_changes++;
    if (rst_n_raw === 1'b0) begin
      core_fall_edge = hclk_edges;
    end else begin
      core_rise_edge = hclk_edges;
      core_pin_rise  = $realtime;
    end
  end

  // A pulse of hresetn over fewer than two hclk edges is outside the reset rules. It can end an ERROR
  // response early, or reach the internal reset late after the pin has risen, so the response checks skip
  // the four edges after it.
  longint fabric_fall_edge;
  longint glitch_edge;

  always @(hresetn) begin
    fabric_changes++;
    if (hresetn === 1'b0) begin
      fabric_fall_edge = hclk_edges;
    end else if (hclk_edges - fabric_fall_edge < 2) begin
      glitch_edge = hclk_edges;
    end
    if (hresetn === 1'b0 && (rst_n_raw === 1'b0 || rst_n === 1'b0)) begin
      covered[FALL_IN_CORE_RESET]++;
    end
  end

  // internal resets
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      excuse_events();
      if (commit_valid && !copy_owed) begin
        copy_owed  = 1'b1;
        owed_since = $realtime;
        owed_end   = FOREVER;
      end
    end else if (rst_n === 1'b1) begin
      core_release = $realtime;
      if (hrst_n === 1'b1 && $realtime - fabric_release < FABRIC_LIVE_EDGES * HCLK_PERIOD) begin
        covered[CORE_IN_FABRIC_SETTLING]++;
      end
    end
  end

  always @(hrst_n) begin
    if (hrst_n === 1'b0) begin
      excuse_events();
      fabric_horizon = $realtime + HCLK_PERIOD + 4.0 * clk_period;
      commit_valid   = 1'b0;
      outstanding    = 1'b0;
      if (copy_owed) begin
        copy_owed = 1'b0;
        owed_end  = $realtime;
      end
    end else if (hrst_n === 1'b1) begin
      fabric_release = $realtime;
      reset_status_view();
      if (rst_n === 1'b1 && $realtime - core_release < 16.0 * clk_period) begin
        covered[FABRIC_IN_CORE_SETTLING]++;
      end
    end
  end

  task automatic start_frame();
    sequencer_state = FRAME;
    sequencer_wait  = frame_cycles + next_random() % frame_cycles;
    frame_open     <= 1'b1;
    if (frame_asks > 0) begin
      frame_asks--;
    end
  endtask

  task automatic fire(input int kind);
    case (kind)
      DESC_ERROR: begin
        if (desc_value != 255) begin
          desc_value++;
          desc_errors <= 8'(desc_value);
          note_count(DESC_ERROR, desc_value);
          note_event(DESC_ERROR);
        end
      end
      STRAY_WORD: begin
        stray_toggle <= !stray_toggle;
        note_event(STRAY_WORD);
      end
      SOT_IN_FOOTPRINT: begin
        sot_toggle <= !sot_toggle;
        note_event(SOT_IN_FOOTPRINT);
      end
      default: begin
        short_toggle <= !short_toggle;
        note_event(FOOTPRINT_SHORT);
      end
    endcase
  endtask

  always @(posedge clk) begin
    int  step;
    bit  free;
    if (rst_n !== 1'b1) begin
      sequencer_state = IDLE;
      sequencer_wait  = 5 + next_random() % 20;
      cfg_copy       <= 1'b0;
      frame_open     <= 1'b0;
      if (frame_value != 0) begin
        note_count(FRAME_DONE, 0);
      end
      if (desc_value != 0) begin
        note_count(DESC_ERROR, 0);
      end
      frame_value   = 0;
      desc_value    = 0;
      frame_count  <= 16'd0;
      desc_errors  <= 8'd0;
      stray_toggle <= 1'b0;
      sot_toggle   <= 1'b0;
      short_toggle <= 1'b0;
      for (int kind = 0; kind < KINDS; kind++) begin
        hold[kind]   = 0;
        merged[kind] = 1'b0;
        asked[kind]  = 1'b0;
      end
      core_edges = 0;
    end else begin
      core_edges++;
      cfg_copy <= 1'b0;
      step = 0;

      // asks from the bench and the random source
      if (random_events && next_random() % 90 == 0) begin
        asked[DESC_ERROR + next_random() % 4] = 1'b1;
      end
      if (early_kind >= 0 && core_edges == early_edge) begin
        asked[early_kind] = 1'b1;
        early_kind = -1;
      end
      if (asked[FRAME_DONE]) begin
        step = 1;
        asked[FRAME_DONE] = 1'b0;
      end

      // tile sequencer, a copy at a frame start when a set is pending
      case (sequencer_state)
        IDLE: begin
          if (sequencer_wait > 0) begin
            sequencer_wait--;
          end else if (frames_on || frame_asks > 0) begin
            if (cfg_pending === 1'b1) begin
              sequencer_state = DRAIN;
              sequencer_wait  = next_random() % 4;
            end else begin
              start_frame();
            end
          end
        end
        DRAIN: begin
          if (sequencer_wait > 0) begin
            sequencer_wait--;
          end else begin
            cfg_copy <= 1'b1;
            sequencer_state = WAIT;
          end
        end
        WAIT: begin
          if (cfg_copy_done === 1'b1) begin
            start_frame();
          end
        end
        default: begin
          if (sequencer_wait > 0) begin
            sequencer_wait--;
          end else begin
            sequencer_state = IDLE;
            sequencer_wait  = next_random() % 8;
            frame_open     <= 1'b0;
            step += next_random() % 8 == 0 ? 2 : 1;
          end
        end
      endcase

      if (step > 0) begin
        frame_value  = (frame_value + step) % 65536;
        frame_count <= 16'(frame_value);
        note_count(FRAME_DONE, frame_value);
        note_event(FRAME_DONE);
      end

      // one flip or step per hold, later asks merged into one at its end
      for (int kind = DESC_ERROR; kind < KINDS; kind++) begin
        free = hold[kind] == 0;
        if (!free) begin
          hold[kind]--;
        end
        if ((asked[kind] || merged[kind]) && free) begin
          fire(kind);
          hold[kind]   = EVENT_HOLD - 1;
          merged[kind] = 1'b0;
        end else if (asked[kind]) begin
          merged[kind] = 1'b1;
        end
        asked[kind] = 1'b0;
      end
    end
  end

  // a change at an hclk edge would make the edge count ambiguous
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

  request_t requests [$];
  logic [31:0] next_id;

  request_t address_phase;
  bit       address_valid;
  request_t data_phase;
  bit       data_valid;
  longint   data_edge;
  bit       data_taken;

  logic [31:0] done_id;
  logic [31:0] progress_id;
  logic        done_response;
  logic [31:0] done_read;
  bit          done_taken;

  bit     clear_after_read;
  bit     zero_read;
  longint zero_read_edge;
  int     zero_read_core;
  int     zero_read_fabric;
  bit     error_pending;
  int     wait_states;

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

  task automatic push(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size = 3'b010, input bit front = 1'b0);
    request_t request;
    next_id++;
    request.write   = write;
    request.size    = size;
    request.address = address;
    request.data    = data;
    request.id      = next_id;
    if (front) begin
      requests.push_front(request);
    end else begin
      requests.push_back(request);
    end
  endtask

  task automatic complete(input bit in_reset, input logic response, input logic [31:0] value);
    bit      word;
    bit      commit_word;
    realtime sampled;
    word        = data_phase.size == 3'b010;
    commit_word = word && data_phase.address == COMMIT;
    sampled     = $realtime - HCLK_PERIOD;

    if (!in_reset && response === 1'b1) begin
      count(RESPONSE);
      if (word && !(data_phase.write && data_phase.address == COMMIT)) begin
        flag(RESPONSE, $sformatf("ERROR for a transfer to %h, write %b", data_phase.address, data_phase.write));
      end
      if (commit_word && data_phase.write && data_taken) begin
        flag(RESPONSE, "COMMIT write refused with ERROR was taken");
      end
      if (commit_word && data_phase.write) begin
        covered[REFUSED]++;
      end
    end

    // a COMMIT write that ends OKAY right after a read of 0 must be taken
    if (!in_reset && commit_word && data_phase.write && data_phase.data[0] && response === 1'b0 && zero_read
        && zero_read_edge == data_edge && zero_read_fabric == fabric_changes && zero_read_core == core_changes) begin
      count(READ_ZERO);
      if (!data_taken) begin
        flag(READ_ZERO, "COMMIT write ends OKAY without effect right after a COMMIT read of 0");
      end
    end
    zero_read        = !in_reset && commit_word && !data_phase.write && response === 1'b0 && value[0] === 1'b0;
    zero_read_edge   = hclk_edges;
    zero_read_core   = core_changes;
    zero_read_fabric = fabric_changes;

    if (!in_reset && word && !data_phase.write && response === 1'b0 && hrst_n === 1'b1
        && sampled > fabric_release + 0.01) begin
      case (data_phase.address)
        COMMIT: begin
          commit_read(sampled, value[0]);
        end
        STATUS: begin
          status_read(sampled, value[4:0]);
          if (clear_after_read && value[4:0] != 5'b00000) begin
            push(1'b1, STATUS, {27'd0, value[4:0]}, 3'b010, 1'b1);
          end
        end
        FRAME_COUNT: begin
          count_read(FRAME_DONE, sampled, value[15:0]);
        end
        DESC_ERRORS: begin
          count_read(DESC_ERROR, sampled, value[7:0]);
        end
        default: ;
      endcase
    end
    if (word && data_phase.write && data_phase.address == STATUS && response === 1'b0 && hrst_n === 1'b1) begin
      status_cleared($realtime, data_phase.data[4:0]);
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
      if (hclk_edges > glitch_edge + 4 && error_pending && !(response === 1'b1 && ready === 1'b1)) begin
        flag(RESPONSE, $sformatf("second cycle of an ERROR missing, hresp %b hreadyout %b", response, ready));
      end
      if (hclk_edges > glitch_edge + 4 && !error_pending && response === 1'b1 && ready === 1'b1) begin
        flag(RESPONSE, "ERROR response without its first cycle");
      end
      wait_states = ready === 1'b1 ? 0 : wait_states + 1;
      if (wait_states == WAIT_LIMIT + 1) begin
        flag(RESPONSE, $sformatf("hreadyout 0 for more than %0d cycles", WAIT_LIMIT));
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
      data_valid    = address_valid;
      data_phase    = address_phase;
      data_edge     = hclk_edges;
      data_taken    = 1'b0;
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

  // the whole run takes about 1.1 ms
  initial begin
    #4000000.0;
    stop_run("the run passed 4 ms");
  end

  task automatic stop_run(input string text);
    $display("FAIL clk %0.3f ns, %s: run stopped at %0.3f ns, %s", clk_period, context_name, $realtime, text);
    $display("handshake_resets: FAIL, run stopped");
    $finish(0);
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

  // commits taken, seen at the slave's own take
  always @(dut.transfer_set) begin
    transfer_changed = $realtime;
  end

  always @(posedge hclk) begin
    bit taken;
    taken = dut.commit_go === 1'b1 && hrst_n === 1'b1;
    #0.01;
    if (taken) begin
      count(LOST);
      if (outstanding && !outstanding_copied) begin
        flag(LOST, $sformatf("commit taken at %0.3f ns replaced before a copy, alpha %h then %h",
                             outstanding_time, outstanding_set[7:0], dut.transfer_set[7:0]));
      end
      outstanding        = 1'b1;
      outstanding_copied = 1'b0;
      outstanding_set    = dut.transfer_set;
      outstanding_time   = $realtime - 0.01;
      commit_valid       = 1'b1;
      copy_owed          = 1'b1;
      owed_since         = $realtime - 0.01;
      owed_end           = FOREVER;
      if (early_window && $realtime > core_pin_rise && $realtime < early_copy) begin
        flag(EARLY_TAKEN, $sformatf("COMMIT taken %0d hclk edges after rst_n rises, before the core's copy",
                                    hclk_edges - core_rise_edge));
      end
      if (rst_n_raw === 1'b0 && hclk_edges - core_fall_edge <= 5) begin
        covered[NEAR_FALL]++;
      end
    end
  end

  // copies, and the transfer registers still before each
  always @(posedge clk) begin
    realtime still;
    if (rst_n === 1'b1 && dut.copy_go === 1'b1) begin
      count(COPY_STILL);
      still = $realtime - transfer_changed;
      if (still < STILL_CYCLES * clk_period - 0.001) begin
        flag(COPY_STILL, $sformatf("copy %0.3f ns after the transfer registers changed", still));
      end
      if (outstanding && dut.transfer_set === outstanding_set) begin
        outstanding_copied = 1'b1;
      end
      if (copy_owed) begin
        copy_owed = 1'b0;
        owed_end  = $realtime;
      end
      last_copy = $realtime;
    end
  end

  // the core's first copy after a core reset, seen at its ports
  always @(posedge cfg_loaded) begin
    if (early_window && early_copy >= FOREVER / 2.0 && rst_n === 1'b1) begin
      early_copy = $realtime;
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

  task automatic wait_live();
    for (int i = 0; i < 200 && $realtime < status_live() + 4.0; i++) begin
      @(posedge hclk);
    end
  endtask

  // set committed and, if asked, copied
  task automatic commit_set(input logic [7:0] alpha, input bit copy, output bit done);
    logic        response;
    logic [31:0] value;
    bit          taken;
    transfer(1'b1, ALPHA, {24'd0, alpha}, response, value, taken);
    transfer(1'b1, COMMIT, 32'd1, response, value, taken);
    done = response === 1'b0 && taken;
    if (done && copy) begin
      done = 1'b0;
      for (int i = 0; i < 100 && !done; i++) begin
        #10;
        transfer(1'b0, COMMIT, 32'd0, response, value, taken);
        done = value[0] === 1'b0 && cfg_alpha === alpha;
      end
    end
  endtask

  // a new set after the resets: COMMIT[0] reads 0, the write is taken and the core copies the set
  task automatic final_commit(input logic [7:0] first_alpha, input int check);
    logic [7:0]  alpha;
    logic        response;
    logic [31:0] value;
    bit          taken;
    bit          cleared;
    count(check);
    frames_on = 1'b1;
    alpha     = cfg_alpha === first_alpha ? first_alpha + 8'd1 : first_alpha;
    transfer(1'b1, ALPHA, {24'd0, alpha}, response, value, taken);
    cleared = 1'b0;
    for (int i = 0; i < 100 && !cleared; i++) begin
      transfer(1'b0, COMMIT, 32'd0, response, value, taken);
      cleared = response === 1'b0 && value[0] === 1'b0;
      if (!cleared) begin
        #10;
      end
    end
    if (!cleared) begin
      flag(check, "COMMIT[0] still reads 1 after 1 us without resets");
      return;
    end
    transfer(1'b1, COMMIT, 32'd1, response, value, taken);
    if (response !== 1'b0) begin
      flag(check, "COMMIT write after a read of 0 refused with ERROR");
      return;
    end
    for (int i = 0; i < 300 && !(cfg_alpha === alpha && cfg_loaded === 1'b1); i++) begin
      #5;
    end
    if (cfg_alpha !== alpha || cfg_loaded !== 1'b1) begin
      flag(check, $sformatf("set of alpha %h not copied, shadow alpha %h loaded %b", alpha, cfg_alpha, cfg_loaded));
      return;
    end
    #(COPY_CYCLES * HCLK_PERIOD + 4.0);
    transfer(1'b0, COMMIT, 32'd0, response, value, taken);
    if (value[0] !== 1'b0) begin
      flag(check, "COMMIT[0] reads 1 16 hclk cycles after the copy");
    end
  endtask

  // STATUS read, then cleared by the manager for the bits it found set
  task automatic poll_status(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge hclk);
      if (i % 4 == 0 && requests.size() < 2) begin
        push(1'b0, STATUS, 32'd0);
      end
    end
  endtask

  task automatic core_pulse(input realtime low);
    set_core_pin(1'b0);
    #(low);
    set_core_pin(1'b1);
  endtask

  task automatic fabric_pulse(input realtime low);
    set_fabric_pin(1'b0);
    #(low);
    set_fabric_pin(1'b1);
  endtask

  // rst_n low over a given number of clk edges
  task automatic core_edge_pulse(input int edges);
    @(posedge clk);
    #(uniform(0.1, clk_period - 0.15));
    set_core_pin(1'b0);
    repeat (edges) @(posedge clk);
    #(uniform(0.05, clk_period - 0.15));
    set_core_pin(1'b1);
  endtask

  // hresetn low over a given number of hclk edges
  task automatic fabric_edge_pulse(input int edges);
    @(posedge hclk);
    #(uniform(0.1, HCLK_PERIOD - 0.15));
    set_fabric_pin(1'b0);
    repeat (edges) @(posedge hclk);
    #(uniform(0.05, HCLK_PERIOD - 0.15));
    set_fabric_pin(1'b1);
  endtask

  function automatic void set_modes(input int resolution, input realtime window);
    for (int i = 0; i < COUNT; i++) begin
      mode[i]     = resolution;
      aperture[i] = window;
    end
  endfunction

  function automatic void quiet();
    status_on     = 1'b0;
    random_events = 1'b0;
    frames_on     = 1'b0;
    frame_asks    = 0;
    excuse_events();
  endfunction

  // Each round is a short reset, then twelve events one every 80 hclk cycles, each followed 60 cycles later
  // by a STATUS read, a read of its count and a W1C write of 0x1F. A first event comes in the cycles right
  // after the release, where a broken handshake loses events at 0.800 ns too. A frame cannot end there, so
  // the frames take a stray word first.
  task automatic round_reads(input int kind);
    logic        response;
    logic [31:0] value;
    bit          taken;
    repeat (60) @(posedge hclk);
    transfer(1'b0, STATUS, 32'd0, response, value, taken);
    transfer(1'b0, kind == FRAME_DONE ? FRAME_COUNT : DESC_ERRORS, 32'd0, response, value, taken);
    transfer(1'b1, STATUS, 32'h1F, response, value, taken);
    repeat (17) @(posedge hclk);
  endtask

  task automatic rounds_part(input bit fabric);
    int    kinds [3];
    int    first_kinds [3];
    string kind_words [3];
    int    edges;
    kinds       = '{DESC_ERROR, STRAY_WORD, FRAME_DONE};
    first_kinds = '{DESC_ERROR, STRAY_WORD, STRAY_WORD};
    kind_words  = '{"descriptors", "stray words", "frames"};
    event_check      = fabric ? FABRIC_ROUNDS : CORE_ROUNDS;
    clear_after_read = 1'b0;
    frame_cycles     = 16;
    for (int variant = 0; variant < 3; variant++) begin
      quiet();
      set_modes(EITHER, 0.2);
      context_name = $sformatf("%s, power-up", kind_words[variant]);
      both_resets(0.37 + 0.31 * variant);
      status_on = 1'b1;
      for (int round = 0; round < ROUNDS; round++) begin
        edges = 2 + next_random() % 4;
        context_name = $sformatf("%s, round %0d after %s low %0d edges", kind_words[variant], round + 1,
                                 fabric ? "hresetn" : "rst_n", edges);
        if (fabric) begin
          fabric_edge_pulse(edges);
          #(uniform(0.0, 30.0));
          asked[first_kinds[variant]] = 1'b1;
        end else begin
          early_kind = first_kinds[variant];
          early_edge = 1 + next_random() % 16;
          core_edge_pulse(edges);
        end
        round_reads(kinds[variant]);
        for (int i = 0; i < ROUND_EVENTS; i++) begin
          if (kinds[variant] == FRAME_DONE) begin
            frame_asks++;
          end else begin
            asked[kinds[variant]] = 1'b1;
          end
          round_reads(kinds[variant]);
        end
      end
    end
    quiet();
  endtask

  // an event at each of the first clk edges after the internal core release
  task automatic early_events_part();
    string kind_words [KINDS];
    int    edges;
    kind_words = '{"frame", "descriptor", "stray word", "footprint start", "short footprint"};
    quiet();
    set_modes(EITHER, 0.2);
    event_check      = EARLY_EVENTS;
    clear_after_read = 1'b1;
    context_name     = "events after a core reset, power-up";
    both_resets(0.53);
    status_on = 1'b1;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int edge_index = 1; edge_index <= 24; edge_index++) begin
        edges = 2 + (edge_index + kind) % 4;
        context_name = $sformatf("%s at clk edge %0d after the release of a core reset of %0d edges",
                                 kind_words[kind], edge_index, edges);
        early_kind = kind;
        early_edge = edge_index;
        core_edge_pulse(edges);
        poll_status(70);
        drain_bus();
      end
    end
    early_kind = -1;
    quiet();
  endtask

  // a set history, one or two resets, COMMIT read all along, then a new set committed and copied
  localparam int HISTORIES = 4;

  // reset shapes
  localparam int CORE_EDGES   = 0;
  localparam int FABRIC_EDGES = 1;
  localparam int CORE_ALONE   = 2;
  localparam int FABRIC_ALONE = 3;
  localparam int BOTH         = 4;

  task automatic directed_point(input int history, input int shape, input int edges, input realtime core_low,
                                input realtime fabric_low, input realtime offset, input realtime phase);
    string   histories [HISTORIES];
    bit      done;
    realtime rise;
    histories = '{"no set committed", "one set copied", "two sets copied", "one set pending"};
    case (shape)
      CORE_EDGES: context_name = $sformatf("%s, rst_n alone low %0d clk edges", histories[history], edges);
      FABRIC_EDGES: context_name = $sformatf("%s, hresetn alone low %0d hclk edges", histories[history], edges);
      CORE_ALONE: context_name = $sformatf("%s, rst_n alone low %0.2f ns", histories[history], core_low);
      FABRIC_ALONE: context_name = $sformatf("%s, hresetn alone low %0.2f ns", histories[history], fabric_low);
      default: context_name = $sformatf("%s, rst_n low %0.2f ns, hresetn low %0.2f ns, %s %0.2f ns after hresetn",
                                        histories[history], core_low, fabric_low, "rst_n rising", offset);
    endcase
    quiet();
    frames_on = 1'b1;
    both_resets(phase);
    frames_on = history != 3;
    for (int set = 1; set <= (history == 3 ? 1 : history); set++) begin
      commit_set(8'h30 + 8'(set), history != 3, done);
      if (!done) begin
        flag(DIRECTED_NEXT, "set not taken and copied before the resets");
        return;
      end
    end

    traffic_on = 1'b1;
    fork
      commit_reads();
      begin
        #(uniform(3.0, 9.0));
        case (shape)
          CORE_EDGES: core_edge_pulse(edges);
          FABRIC_EDGES: fabric_edge_pulse(edges);
          CORE_ALONE: core_pulse(core_low);
          FABRIC_ALONE: fabric_pulse(fabric_low);
          default: begin
            rise = $realtime + later(fabric_low, core_low - offset) + 2.0;
            fork
              begin
                #(rise - fabric_low - $realtime);
                fabric_pulse(fabric_low);
              end
              begin
                #(rise + offset - core_low - $realtime);
                core_pulse(core_low);
              end
            join
          end
        endcase
        frames_on = 1'b1;
        wait_live();
        repeat (40) @(posedge hclk);
        for (int i = 0; i < 400 && copy_owed; i++) begin
          @(posedge hclk);
        end
        repeat (COPY_CYCLES + 4) @(posedge hclk);
        traffic_on = 1'b0;
      end
    join
    drain_bus();
    final_commit(8'hA0 + 8'(history), DIRECTED_NEXT);
  endtask

  task automatic commit_reads();
    while (traffic_on) begin
      @(posedge hclk);
      if (requests.size() < 2) begin
        push(1'b0, COMMIT, 32'd0);
      end
    end
  endtask

  task automatic directed_part();
    realtime core_lows [3];
    realtime fabric_lows [2];
    int      step;
    core_lows   = '{2.7, 11.0, 30.0};
    fabric_lows = '{4.6, 30.0};
    commit_check     = DIRECTED_STATE;
    clear_after_read = 1'b1;
    frame_cycles     = 32;
    set_modes(EITHER, 0.2);
    step = 0;
    for (int history = 0; history < HISTORIES; history++) begin
      for (int edges = 1; edges <= 5; edges++) begin
        directed_point(history, CORE_EDGES, edges, 0.0, 0.0, 0.0, 0.37 + 0.13 * edges);
        directed_point(history, FABRIC_EDGES, edges, 0.0, 0.0, 0.0, 0.41 + 0.17 * edges);
      end
      directed_point(history, CORE_ALONE, 0, 30.0, 0.0, 0.0, 0.9);
      directed_point(history, FABRIC_ALONE, 0, 0.0, 30.0, 0.0, 1.3);
      for (int core = 0; core < 3; core++) begin
        for (int fabric = 0; fabric < 2; fabric++) begin
          for (realtime offset = -16.0; offset <= 24.0; offset += 1.25) begin
            step++;
            directed_point(history, BOTH, 0, core_lows[core], fabric_lows[fabric], offset, 0.2 + 0.037 * (step % 47));
          end
        end
      end
    end
  endtask

  // A COMMIT write sampled at edge 1 to 4 after rst_n rises, with a set waiting for the core's copy and the
  // request toggle left at 1 by one commit or at 0 by two. COMMIT is read back to back around the rise.
  localparam int EARLY_LEAD = 4;

  task automatic early_point(input int history, input realtime low, input realtime phase, input int write_edge,
                             input bit reset_late);
    bit          done;
    realtime     rise;
    realtime     first;
    realtime     start;
    int          late_before;
    logic        response;
    logic [31:0] value;
    bit          taken;
    context_name = $sformatf("%s copied, rst_n low %0.1f ns, rise %0.1f ns after hclk, reset %s, %s %0d",
                             history == 1 ? "one set" : "two sets", low, phase, reset_late ? "late" : "on time",
                             "write at edge", write_edge);
    quiet();
    set_modes(ON_TIME, 0.2);
    mode[CORE_RESET] = reset_late ? LATE : ON_TIME;
    frames_on = 1'b1;
    both_resets(0.37 + 0.11 * write_edge);
    for (int set = 1; set <= history; set++) begin
      commit_set(8'h60 + 8'(set), 1'b1, done);
      if (!done) begin
        flag(EARLY_TAKEN, "set not taken and copied before the reset");
        return;
      end
    end
    transfer(1'b1, ALPHA, 32'hEE, response, value, taken);
    count(EARLY_TAKEN);

    rise  = next_clk_rise(next_hclk_rise($realtime + 40.0 + low) + phase) - 0.1;
    first = next_hclk_rise(rise);
    start = first - (EARLY_LEAD + 2) * HCLK_PERIOD + 0.2;
    late_before = late[CORE_RESET];
    fork
      begin
        #(rise - low - $realtime);
        rst_n_raw = 1'b0;
        #(rise - $realtime);
        rst_n_raw        = 1'b1;
        early_first_edge = first;
        early_copy       = FOREVER;
        early_window     = 1'b1;
      end
      begin
        #(start - $realtime);
        for (int i = 0; i < EARLY_LEAD + 12; i++) begin
          push(i == EARLY_LEAD + write_edge - 1, COMMIT, 32'd1);
        end
      end
    join
    drain_bus();
    for (int i = 0; i < 200 && early_copy >= FOREVER / 2.0; i++) begin
      transfer(1'b0, COMMIT, 32'd0, response, value, taken);
    end
    if (early_copy >= FOREVER / 2.0) begin
      flag(EARLY_TAKEN, "the core made no copy after the reset");
    end else if (cfg_alpha !== 8'h60 + 8'(history)) begin
      flag(EARLY_TAKEN, $sformatf("the core copied alpha %h in place of the committed %h", cfg_alpha,
                                  8'h60 + 8'(history)));
    end
    for (int i = 0; i < 24; i++) begin
      transfer(1'b0, COMMIT, 32'd0, response, value, taken);
    end
    early_window = 1'b0;
    if (reset_late && late[CORE_RESET] == late_before) begin
      flag(EARLY_TAKEN, "the core reset's synchronizer took the rise on time, case not reached");
    end
    final_commit(8'hB0 + 8'(history), DIRECTED_NEXT);
  endtask

  task automatic early_part();
    realtime lows [2];
    realtime phases [3];
    lows   = '{10.7, 25.3};
    phases = '{0.3, 0.9, 1.5};
    commit_check     = DIRECTED_STATE;
    clear_after_read = 1'b1;
    frame_cycles     = 32;
    for (int history = 1; history <= 2; history++) begin
      for (int write_edge = 1; write_edge <= 4; write_edge++) begin
        for (int low = 0; low < 2; low++) begin
          for (int phase = 0; phase < 3; phase++) begin
            for (int reset_late = 0; reset_late <= 1; reset_late++) begin
              early_point(history, lows[low], phases[phase], write_edge, reset_late);
            end
          end
        end
      end
    end
  endtask

  // random resets with traffic, frames and events
  task automatic random_traffic();
    int choice;
    while (traffic_on) begin
      @(posedge hclk);
      if (requests.size() < 3) begin
        choice = next_random() % 100;
        if (choice < 30) begin
          push(1'b0, STATUS, 32'd0);
        end else if (choice < 38) begin
          push(1'b0, next_random() % 2 ? FRAME_COUNT : DESC_ERRORS, 32'd0);
        end else if (choice < 56) begin
          push(1'b0, COMMIT, 32'd0);
          push(1'b1, COMMIT, 32'd1);
        end else if (choice < 60) begin
          push(1'b1, COMMIT, {31'd0, next_random() % 8 != 0});
        end else if (choice < 66) begin
          push(1'b0, COMMIT, 32'd0);
        end else if (choice < 82) begin
          push(1'b1, APEX_X + 12'(4 * (next_random() % 9)), next_random());
        end else if (choice < 85) begin
          push(1'b1, CTRL, next_random() & 32'h301);
        end else if (choice < 88) begin
          push(next_random() % 2, next_random() % 2 ? COMMIT : ALPHA, 32'd1, 3'(next_random() % 2));
        end
      end
    end
  endtask

  task automatic random_resets(input realtime stop);
    int      choice;
    int      edges;
    realtime low;
    realtime core_low;
    while ($realtime < stop) begin
      #(uniform(50.0, 400.0));
      choice = next_random() % 100;
      if (choice < 14) begin
        edges = 1 + next_random() % 5;
        if (edges == 1) begin
          covered[CORE_ONE_EDGE]++;
        end else begin
          covered[CORE_SHORT]++;
        end
        core_edge_pulse(edges);
      end else if (choice < 28) begin
        edges = 1 + next_random() % 5;
        if (edges == 1) begin
          covered[FABRIC_ONE_EDGE]++;
        end else begin
          covered[FABRIC_SHORT]++;
        end
        fabric_edge_pulse(edges);
      end else if (choice < 38) begin
        core_pulse(uniform(2.0, 40.0));
      end else if (choice < 46) begin
        fabric_pulse(uniform(4.2, 34.0));
      end else if (choice < 60) begin
        // fabric reset falling in a core reset
        low = uniform(3.0, 33.0);
        fork
          core_pulse(low);
          begin
            #(uniform(0.0, low));
            fabric_pulse(uniform(4.2, 34.0));
          end
        join
      end else if (choice < 72) begin
        // fabric reset in the core's first 16 cycles
        core_pulse(uniform(2.0, 20.0));
        #(uniform(0.0, 16.0));
        fabric_pulse(uniform(1.0, 10.0));
      end else if (choice < 84) begin
        // core reset in the fabric's settling
        fabric_pulse(uniform(2.0, 12.0));
        #(uniform(0.0, 24.0));
        core_pulse(uniform(1.0, 12.0));
      end else if (choice < 88) begin
        // both held while hclk moves against clk
        both_resets(uniform(0.0, 2.0));
      end else begin
        // rst_n rising 3 to 12 ns after hresetn
        low      = uniform(4.2, 20.0);
        core_low = uniform(1.0, 7.0);
        fork
          fabric_pulse(low);
          begin
            #(low + uniform(3.0, 12.0) - core_low);
            core_pulse(core_low);
          end
        join
      end
    end
  endtask

  task automatic random_part();
    int    late_start [2];
    int    missing;
    string cases;
    string names [CASES];
    names = '{"one-edge rst_n pulses", "one-edge hresetn pulses", "rst_n pulses of two to five edges",
              "hresetn pulses of two to five edges", "hresetn falls in a core reset",
              "fabric releases in the core's first 16 cycles", "core releases in the fabric's first seven edges",
              "events checked from the core's first 16 cycles", "commits taken at edges 1 to 5 after a fall",
              "COMMIT writes refused", "core live flag late", "fabric live flag late"};
    for (int i = 0; i < CASES; i++) begin
      covered[i] = 0;
    end
    early_events_checked = 0;
    late_start[0] = late[CORE_LIVE];
    late_start[1] = late[FABRIC_LIVE];
    commit_check     = RANDOM_STATE;
    event_check      = RANDOM_EVENTS;
    clear_after_read = 1'b1;
    frame_cycles     = 64;
    for (int index = 0; index < SEEDS; index++) begin
      set_seed(100 + index);
      context_name = $sformatf("random resets, seed %0d", 100 + index);
      quiet();
      set_modes(EITHER, 0.2);
      frames_on = 1'b1;
      both_resets(uniform(0.0, 2.0));
      status_on     = 1'b1;
      random_events = 1'b1;
      traffic_on    = 1'b1;
      fork
        random_traffic();
        begin
          random_resets($realtime + SEED_DURATION);
          traffic_on = 1'b0;
        end
      join
      random_events = 1'b0;
      drain_bus();
      poll_status(60);
      drain_bus();
      status_on = 1'b0;
      final_commit(8'h5A, FINAL);
    end
    covered[EARLY_CHECKED]    = early_events_checked;
    covered[CORE_LIVE_LATE]   = late[CORE_LIVE] - late_start[0];
    covered[FABRIC_LIVE_LATE] = late[FABRIC_LIVE] - late_start[1];
    cases   = "";
    missing = 0;
    for (int i = 0; i < CASES; i++) begin
      if (i > 0) begin
        cases = {cases, ", "};
      end
      cases = {cases, $sformatf("%s %0d", names[i], covered[i])};
      if (covered[i] == 0) begin
        missing++;
      end
    end
    runs[COVERAGE]          = CASES;
    failures[COVERAGE]      = missing;
    first_failure[COVERAGE] = cases;
    if (missing != 0) begin
      first_failure[COVERAGE] = $sformatf("%0d cases not reached, %s", missing, cases);
    end
    quiet();
  endtask

  task automatic report(input int check);
    string result;
    checks_run++;
    if (runs[check] == 0) begin
      result = $sformatf("no %s checked", check_units[check]);
    end else if (check == COVERAGE) begin
      result = first_failure[check];
    end else if (failures[check] == 0) begin
      result = $sformatf("%0d %s", runs[check], check_units[check]);
    end else begin
      result = $sformatf("%0d failures in %0d %s, first %s", failures[check], runs[check], check_units[check],
                         first_failure[check]);
    end
    if (failures[check] == 0 && runs[check] > 0) begin
      $display("PASS clk %0.3f ns, %s: %s", clk_period, check_names[check], result);
    end else begin
      checks_failed++;
      $display("FAIL clk %0.3f ns, %s: %s", clk_period, check_names[check], result);
    end
  endtask

  initial begin
    realtime period;
    if (!$value$plusargs("period_ns=%f", period) || period < 0.5 || period > 2.0) begin
      $display("FAIL handshake_resets: no clk period given with +period_ns, or one outside 0.5 to 2.0 ns");
      $display("handshake_resets: FAIL, no clk period");
      $finish(0);
    end
    clk_period     = period;
    clk_origin     = 0.0;
    clk_count      = 0;
    hclk_origin    = 0.37;
    rst_n_raw      = 1'b0;
    hresetn        = 1'b0;
    hsel           = 1'b0;
    htrans_request = 2'b00;
    haddr          = 12'h000;
    hwrite         = 1'b0;
    hsize          = 3'b010;
    hwdata         = 32'd0;
    next_id        = 0;
    done_id        = 0;
    progress_id    = 0;
    early_kind     = -1;
    early_copy     = FOREVER;
    owed_since     = FOREVER;
    owed_end       = FOREVER;
    last_copy      = -FOREVER;
    frame_cycles   = 64;
    frame_seen[0]  = 1'b1;
    desc_seen[0]   = 1'b1;
    note_count(FRAME_DONE, 0);
    note_count(DESC_ERROR, 0);
    quiet();
    set_seed(1);
    set_modes(ON_TIME, 0.2);

    kind_names = '{"FRAME_DONE", "DESC_ERROR", "STRAY_WORD", "SOT_IN_FOOTPRINT", "FOOTPRINT_SHORT"};
    check_names[CORE_ROUNDS]    = "STATUS, rounds after core resets of two to five clk edges, events reported";
    check_names[FABRIC_ROUNDS]  = "STATUS, rounds after fabric resets of two to five hclk edges, events reported";
    check_names[EARLY_EVENTS]   = "STATUS, events in the core's first cycles after a core reset, reported";
    check_names[RANDOM_EVENTS]  = "STATUS, random resets, events reported within 16 hclk cycles";
    check_names[COUNTS]         = "STATUS, FRAME_COUNT and DESC_ERRORS read as the core held them";
    check_names[DIRECTED_STATE] = "COMMIT, directed resets, COMMIT[0] once both sides are live";
    check_names[DIRECTED_NEXT]  = "COMMIT, directed resets, next COMMIT taken and copied";
    check_names[RANDOM_STATE]   = "COMMIT, random resets, COMMIT[0] once both sides are live";
    check_names[READ_ZERO]      = "COMMIT, write after a read of 0 taken";
    check_names[LOST]           = "COMMIT, no accepted COMMIT lost";
    check_names[COPY_STILL]     = "COMMIT, transfer registers still three clk cycles before a copy";
    check_names[FINAL]          = "COMMIT, random resets, COMMIT taken and copied at the end";
    check_names[EARLY_TAKEN]    = "COMMIT at edges 1 to 4 after rst_n rises, not taken before the core's copy";
    check_names[EARLY_READ]     = "COMMIT at edges 1 to 4 after rst_n rises, COMMIT[0] reads 1 until the copy";
    check_names[RESPONSE]       = "bus, two-cycle ERROR responses and hreadyout 0 for at most ten cycles";
    check_names[COVERAGE]       = "random resets, cases reached";
    check_units[CORE_ROUNDS]    = "events";
    check_units[FABRIC_ROUNDS]  = "events";
    check_units[EARLY_EVENTS]   = "events";
    check_units[RANDOM_EVENTS]  = "events";
    check_units[COUNTS]         = "reads";
    check_units[DIRECTED_STATE] = "reads";
    check_units[DIRECTED_NEXT]  = "points";
    check_units[RANDOM_STATE]   = "reads";
    check_units[READ_ZERO]      = "writes";
    check_units[LOST]           = "commits";
    check_units[COPY_STILL]     = "copies";
    check_units[FINAL]          = "seeds";
    check_units[EARLY_TAKEN]    = "points";
    check_units[EARLY_READ]     = "reads";
    check_units[RESPONSE]       = "ERROR responses";
    check_units[COVERAGE]       = "cases";

    rounds_part(1'b0);
    rounds_part(1'b1);
    early_events_part();
    directed_part();
    early_part();
    random_part();

    for (int check = 0; check < CHECKS; check++) begin
      report(check);
    end
    if (checks_failed == 0) begin
      $display("handshake_resets: PASS, %0d checks", checks_run);
    end else begin
      $display("handshake_resets: FAIL, %0d of %0d checks failed", checks_failed, checks_run);
    end
    $finish(0);
  end

  // the count history is kept short
  always begin
    #1000;
    prune_history();
  end

endmodule

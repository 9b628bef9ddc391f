module dsc_ahb_regs #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_pending,
  input  logic        cfg_copy,
  output logic        cfg_copy_done,
  output logic        cfg_loaded,
  output logic        cfg_virtual_apex,
  output logic [15:0] cfg_apex_x,
  output logic [15:0] cfg_apex_y,
  output logic [15:0] cfg_offset,
  output logic [15:0] cfg_angle0,
  output logic [15:0] cfg_beam_scale,
  output logic [15:0] cfg_sample_scale,
  output logic [8:0]  cfg_num_beams,
  output logic [8:0]  cfg_num_samples,
  output logic [7:0]  cfg_alpha,
  input  logic [15:0] frame_count,
  input  logic [7:0]  desc_errors,
  input  logic        stray_toggle,
  input  logic        sot_toggle,
  input  logic        short_toggle,
  input  logic        frame_open
);

  localparam int SET_W  = 123;
  localparam int SNAP_W = 31;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_APEX_X       = 10'h004;
  localparam logic [9:0] ADDR_APEX_Y       = 10'h005;
  localparam logic [9:0] ADDR_OFFSET       = 10'h006;
  localparam logic [9:0] ADDR_ANGLE0       = 10'h007;
  localparam logic [9:0] ADDR_BEAM_SCALE   = 10'h008;
  localparam logic [9:0] ADDR_SAMPLE_SCALE = 10'h009;
  localparam logic [9:0] ADDR_NUM_BEAMS    = 10'h00A;
  localparam logic [9:0] ADDR_NUM_SAMPLES  = 10'h00B;
  localparam logic [9:0] ADDR_ALPHA        = 10'h00C;
  localparam logic [9:0] ADDR_STATUS       = 10'h010;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h011;
  localparam logic [9:0] ADDR_DESC_ERRORS  = 10'h012;

  // address phase
  logic       phase_valid;
  logic       phase_write;
  logic [2:0] phase_size;
  logic [9:0] phase_addr;

  // data phase
  logic data_phase;
  logic bad_size;
  logic error_second;
  logic write_go;
  logic read_go;
  logic slave_ready;
  logic capture;

  // fabric state
  logic        hclk_started;
  logic        hclk_first;
  logic        work_virtual_apex;
  logic [15:0] work_apex_x;
  logic [15:0] work_apex_y;
  logic [15:0] work_offset;
  logic [15:0] work_angle0;
  logic [15:0] work_beam_scale;
  logic [15:0] work_sample_scale;
  logic [8:0]  work_num_beams;
  logic [8:0]  work_num_samples;
  logic [7:0]  work_alpha;
  logic        irq_frame_en;
  logic        irq_error_en;
  logic        irq_frame_en_next;
  logic        irq_error_en_next;
  logic [SET_W-1:0] transfer_set;
  logic        set_valid;
  logic        config_req;
  logic        config_req_base;
  logic        config_ack_sync;
  logic        commit_pending;
  logic        commit_go;
  logic        commit_wait;
  logic [2:0]  settle_q;
  logic        settling;

  logic              snap_req;
  logic              snap_ack_sync;
  logic              snap_take;
  logic              snap_fresh;
  logic [SNAP_W-1:0] snap_incoming;
  logic [15:0]       snap_frame_count;
  logic [7:0]        snap_desc_errors;
  logic              snap_loaded;
  logic              snap_frame_open;
  logic [4:0]        status_sticky;
  logic [4:0]        status_set;
  logic [4:0]        status_clear;
  logic [4:0]        status_next;
  logic              irq_q;
  logic [31:0]       read_data;

  // core state
  logic             core_started;
  logic             core_first;
  logic             config_req_sync;
  logic             set_valid_sync;
  logic             config_ack;
  logic             loaded_core;
  logic             pending_core;
  logic             copy_go;
  logic             copy_done_q;
  logic [SET_W-1:0] shadow_set;
  logic             snap_req_sync;
  logic             snap_ack;
  logic [SNAP_W-1:0] snap_hold;
  logic [2:0]       toggle_prev;
  logic [2:0]       toggle_change;
  logic [2:0]       event_seen;

  // address phase capture
  // no reset: the fabric holds hready at 1 while hresetn is 0, so a phase left at power-up is
  // replaced once the internal reset asserts, and a phase taken while the internal reset is still
  // asserted after hresetn rises waits for its release.
  // The raw hresetn can raise hready in one of the slave's own wait states just before an edge, so the
  // capture also waits for the slave's own ready, which comes from flops alone.
  assign capture = hready && (slave_ready || !hrst_n);

  always_ff @(posedge hclk) begin
    if (capture) begin
      phase_valid <= hsel && htrans[1];
      phase_write <= hwrite;
      phase_size  <= hsize;
      phase_addr  <= haddr[11:2];
    end
  end

  // data phase and response
  assign data_phase = phase_valid && hrst_n;
  assign bad_size   = phase_size != 3'b010;
  assign write_go   = data_phase && !bad_size && phase_write;
  assign read_go    = data_phase && !bad_size && !phase_write;
  assign slave_ready = hrst_n ? !(data_phase && bad_size && !error_second) && !commit_wait : !phase_valid;

  // the raw hresetn forces the reset response at once, before the synchronizer asserts
  assign hresp      = data_phase && bad_size && hresetn;
  assign hreadyout  = slave_ready || !hresetn;
  assign hrdata     = read_go ? read_data : 32'h0000_0000;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= data_phase && bad_size && !error_second;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hclk_started <= 1'b0;
    end else begin
      hclk_started <= 1'b1;
    end
  end

  assign hclk_first = !hclk_started;

  // working set and control
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      work_virtual_apex <= 1'b0;
      work_apex_x       <= 16'd0;
      work_apex_y       <= 16'd0;
      work_offset       <= 16'd0;
      work_angle0       <= 16'd0;
      work_beam_scale   <= 16'd0;
      work_sample_scale <= 16'd0;
      work_num_beams    <= 9'd0;
      work_num_samples  <= 9'd0;
      work_alpha        <= 8'd0;
      irq_frame_en      <= 1'b0;
      irq_error_en      <= 1'b0;
    end else if (write_go) begin
      case (phase_addr)
        ADDR_CTRL: begin
          work_virtual_apex <= hwdata[0];
          irq_frame_en      <= hwdata[8];
          irq_error_en      <= hwdata[9];
        end
        ADDR_APEX_X:       work_apex_x       <= hwdata[15:0];
        ADDR_APEX_Y:       work_apex_y       <= hwdata[15:0];
        ADDR_OFFSET:       work_offset       <= hwdata[15:0];
        ADDR_ANGLE0:       work_angle0       <= hwdata[15:0];
        ADDR_BEAM_SCALE:   work_beam_scale   <= hwdata[15:0];
        ADDR_SAMPLE_SCALE: work_sample_scale <= hwdata[15:0];
        ADDR_NUM_BEAMS:    work_num_beams    <= hwdata[8:0];
        ADDR_NUM_SAMPLES:  work_num_samples  <= hwdata[8:0];
        ADDR_ALPHA:        work_alpha        <= hwdata[7:0];
        default: ;
      endcase
    end
  end

  // commit
  // for four cycles after reset the request follows the acknowledge and no
  // commit is taken, so the core's answer to a request withdrawn by the reset
  // is absorbed and never taken for the answer to a new commit
  assign settling        = settle_q != 3'd0;
  assign config_req_base = settling ? config_ack_sync : config_req;
  assign commit_pending  = settling || (config_req_base != config_ack_sync);
  // a COMMIT write in the cycles after a fabric reset waits for the settling to end
  assign commit_wait     = write_go && (phase_addr == ADDR_COMMIT) && settling;
  assign commit_go       = write_go && (phase_addr == ADDR_COMMIT) && hwdata[0] && !commit_pending;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_req <= 1'b0;
      set_valid  <= 1'b0;
      settle_q   <= 3'd4;
    end else begin
      config_req <= config_req_base ^ commit_go;
      if (settling) begin
        settle_q <= settle_q - 3'd1;
      end
      if (commit_go) begin
        set_valid <= 1'b1;
      end
    end
  end

  // the transfer registers have no reset, so a fabric reset cannot change
  // them under a copy that the core has already begun
  always_ff @(posedge hclk) begin
    if (commit_go) begin
      transfer_set <= {work_virtual_apex, work_apex_x, work_apex_y, work_offset, work_angle0,
                       work_beam_scale, work_sample_scale, work_num_beams, work_num_samples, work_alpha};
    end
  end

  // status snapshot, fabric side
  assign snap_take = !hclk_first && (snap_ack_sync == snap_req);

  always_comb begin
    status_set   = snap_fresh ? snap_incoming[4:0] : 5'b00000;
    status_clear = 5'b00000;
    if (write_go && (phase_addr == ADDR_STATUS)) begin
      status_clear = hwdata[4:0];
    end
    status_next = (status_sticky & ~status_clear) | status_set;
  end

  always_comb begin
    irq_frame_en_next = irq_frame_en;
    irq_error_en_next = irq_error_en;
    if (write_go && (phase_addr == ADDR_CTRL)) begin
      irq_frame_en_next = hwdata[8];
      irq_error_en_next = hwdata[9];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_req         <= 1'b0;
      snap_fresh       <= 1'b0;
      snap_frame_count <= 16'd0;
      snap_desc_errors <= 8'd0;
      snap_loaded      <= 1'b0;
      snap_frame_open  <= 1'b0;
      status_sticky    <= 5'b00000;
      irq_q            <= 1'b0;
    end else begin
      status_sticky <= status_next;
      irq_q         <= (status_next[0] && irq_frame_en_next) || ((status_next[4:1] != 4'b0000) && irq_error_en_next);
      snap_fresh    <= snap_take;
      if (hclk_first) begin
        snap_req <= !snap_ack_sync;
      end else if (snap_take) begin
        snap_req <= !snap_req;
      end
      if (snap_fresh) begin
        snap_desc_errors <= snap_incoming[12:5];
        snap_frame_count <= snap_incoming[28:13];
        snap_loaded      <= snap_incoming[29];
        snap_frame_open  <= snap_incoming[30];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (snap_take) begin
      snap_incoming <= snap_hold;
    end
  end

  assign irq = irq_q;

  // read mux
  always_comb begin
    read_data = 32'h0000_0000;
    case (phase_addr)
      ADDR_ID:           read_data = {16'h4D44, 8'h01, 8'(WINDOW_DEPTH)};
      ADDR_CTRL:         read_data = {22'd0, irq_error_en, irq_frame_en, 7'd0, work_virtual_apex};
      ADDR_COMMIT:       read_data = {31'd0, commit_pending};
      ADDR_APEX_X:       read_data = {16'd0, work_apex_x};
      ADDR_APEX_Y:       read_data = {16'd0, work_apex_y};
      ADDR_OFFSET:       read_data = {16'd0, work_offset};
      ADDR_ANGLE0:       read_data = {16'd0, work_angle0};
      ADDR_BEAM_SCALE:   read_data = {16'd0, work_beam_scale};
      ADDR_SAMPLE_SCALE: read_data = {16'd0, work_sample_scale};
      ADDR_NUM_BEAMS:    read_data = {23'd0, work_num_beams};
      ADDR_NUM_SAMPLES:  read_data = {23'd0, work_num_samples};
      ADDR_ALPHA:        read_data = {24'd0, work_alpha};
      ADDR_STATUS:       read_data = {14'd0, snap_frame_open, snap_loaded, 11'd0, status_sticky};
      ADDR_FRAME_COUNT:  read_data = {16'd0, snap_frame_count};
      ADDR_DESC_ERRORS:  read_data = {24'd0, snap_desc_errors};
      default:           read_data = 32'h0000_0000;
    endcase
  end

  // crossings
  // the synchronizers run through either reset, so the first cycle after a
  // release already sees the other side's toggles
  dsc_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  dsc_sync u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  dsc_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_req),
    .q     (config_req_sync)
  );

  dsc_sync u_set_valid_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (set_valid),
    .q     (set_valid_sync)
  );

  dsc_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // configuration copy, core side
  // after a core reset with a set committed, the acknowledge is set apart from
  // the request, so the fabric holds the transfer registers until the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_started <= 1'b0;
    end else begin
      core_started <= 1'b1;
    end
  end

  assign core_first   = !core_started;
  assign pending_core = set_valid_sync && ((config_req_sync != config_ack) || !loaded_core);
  assign copy_go      = cfg_copy && pending_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack  <= 1'b0;
      loaded_core <= 1'b0;
      copy_done_q <= 1'b0;
      shadow_set  <= '0;
    end else begin
      copy_done_q <= cfg_copy;
      if (copy_go) begin
        config_ack  <= config_req_sync;
        loaded_core <= 1'b1;
        shadow_set  <= transfer_set;
      end else if (core_first) begin
        config_ack <= config_req_sync ^ set_valid_sync;
      end
    end
  end

  assign cfg_pending   = pending_core;
  assign cfg_copy_done = copy_done_q;
  assign cfg_loaded    = loaded_core;
  assign {cfg_virtual_apex, cfg_apex_x, cfg_apex_y, cfg_offset, cfg_angle0,
          cfg_beam_scale, cfg_sample_scale, cfg_num_beams, cfg_num_samples, cfg_alpha} = shadow_set;

  // status snapshot, core side
  // events are collected every cycle and handed over with the next snapshot,
  // so two toggles between snapshots still raise their bit
  assign toggle_change = {short_toggle, sot_toggle, stray_toggle} ^ toggle_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_prev <= 3'b000;
      event_seen  <= 3'b000;
      snap_ack    <= 1'b0;
      snap_hold   <= '0;
    end else begin
      toggle_prev <= {short_toggle, sot_toggle, stray_toggle};
      if (snap_req_sync != snap_ack) begin
        event_seen <= 3'b000;
        snap_ack   <= snap_req_sync;
        snap_hold  <= {frame_open, loaded_core, frame_count, desc_errors,
                       event_seen | toggle_change,
                       desc_errors != snap_hold[12:5],
                       frame_count != snap_hold[28:13]};
      end else begin
        event_seen <= event_seen | toggle_change;
      end
    end
  end

endmodule

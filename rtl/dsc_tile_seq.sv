module dsc_tile_seq (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stage_clk,
  input  logic                map_en,

  input  logic                ac_valid,
  input  logic                ac_sot,
  input  logic [127:0]        ac_data,
  output logic                ac_ready,

  output logic [3:0]          fp_wr_en,
  output logic [7:0]          fp_wr_addr,
  output logic [127:0]        fp_wr_data,

  output logic [1:0][7:0]     buf_first_beam,
  output logic [1:0][7:0]     buf_first_sample,
  output logic [1:0][4:0]     buf_beam_count,
  output logic [1:0][5:0]     buf_words_per_beam,
  input  logic [1:0]          buf_release,

  input  logic [1:0]          bank_loaded,
  input  logic [1:0]          bank_tile_done,
  output logic [1:0]          bank_tile_start,
  output logic [1:0]          bank_tile_skip,

  input  logic [15:0]         apex_x,
  input  logic [15:0]         apex_y,
  input  logic                cfg_pending,
  output logic                cfg_copy_req,
  input  logic                cfg_copy_done,

  output logic [15:0]         frame_count,
  output logic [7:0]          desc_errors,
  output logic                stray_toggle,
  output logic                sot_toggle,
  output logic                frame_open,

  output logic                pair_valid,
  output logic [12:0]         pair_tag,
  output logic [17:0]         pair_dx0,
  output logic [17:0]         pair_dx1,
  output logic [17:0]         pair_dy,
  output logic                pair_row_ok,
  output logic [23:0]         pair_recip
);

  localparam logic [2:0] BUF_FREE     = 3'd0;
  localparam logic [2:0] BUF_FILLING  = 3'd1;
  localparam logic [2:0] BUF_READY    = 3'd2;
  localparam logic [2:0] BUF_ACTIVE   = 3'd3;
  localparam logic [2:0] BUF_DRAINING = 3'd4;

  localparam logic [1:0] PARSE_DESC = 2'd0;
  localparam logic [1:0] PARSE_DROP = 2'd1;
  localparam logic [1:0] PARSE_FOOT = 2'd2;

  localparam logic [1:0] COPY_IDLE  = 2'd0;
  localparam logic [1:0] COPY_DRAIN = 2'd1;
  localparam logic [1:0] COPY_WAIT  = 2'd2;
  localparam logic [1:0] COPY_CLEAR = 2'd3;

  // input skid, ready comes straight from a flop

  logic         head_valid;
  logic         head_sot;
  logic [127:0] head_data;
  logic         skid_valid;
  logic         skid_sot;
  logic [127:0] skid_data;
  logic         head_take;
  logic         ac_take;

  assign ac_ready = !skid_valid && rst_n;
  assign ac_take  = ac_valid && ac_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (head_take) begin
        skid_valid <= 1'b0;
      end
    end else if (!head_valid || head_take) begin
      head_valid <= ac_take;
    end else if (ac_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (head_take) begin
        head_sot  <= skid_sot;
        head_data <= skid_data;
      end
    end else if (!head_valid || head_take) begin
      if (ac_take) begin
        head_sot  <= ac_sot;
        head_data <= ac_data;
      end
    end else if (ac_take) begin
      skid_sot  <= ac_sot;
      skid_data <= ac_data;
    end
  end

  // descriptor fields

  logic [9:0] desc_origin_x;
  logic [9:0] desc_origin_y;
  logic [7:0] desc_first_beam;
  logic [7:0] desc_first_sample;
  logic [4:0] desc_beam_count;
  logic [5:0] desc_words;
  logic       desc_first;
  logic       desc_last;
  logic       desc_reserved;
  logic       desc_misaligned;
  logic [8:0] desc_beam_end;
  logic [6:0] desc_word_end;
  logic       desc_format_bad;
  logic       desc_bad;

  assign desc_origin_x     = head_data[9:0];
  assign desc_origin_y     = head_data[25:16];
  assign desc_first_beam   = head_data[39:32];
  assign desc_first_sample = head_data[47:40];
  assign desc_beam_count   = head_data[52:48];
  assign desc_words        = head_data[61:56];
  assign desc_first        = head_data[64];
  assign desc_last         = head_data[65];

  assign desc_reserved   = |{head_data[127:66], head_data[63:62], head_data[55:53],
                             head_data[31:26], head_data[15:10]};
  assign desc_misaligned = |{desc_origin_x[4:0], desc_origin_y[4:0], desc_first_sample[2:0]};
  assign desc_beam_end   = {1'b0, desc_first_beam} + {4'd0, desc_beam_count};
  assign desc_word_end   = {2'd0, desc_first_sample[7:3]} + {1'b0, desc_words};

  assign desc_format_bad = desc_reserved || desc_misaligned
                        || desc_beam_count == 5'd0 || desc_beam_count > 5'd16
                        || desc_words == 6'd0 || desc_words > 6'd32
                        || desc_beam_end > 9'd256 || desc_word_end > 7'd32;

  // frame state

  logic frame_second;

  assign desc_bad = desc_format_bad
                 || (desc_first && desc_last)
                 || (!frame_open && !desc_first)
                 || (frame_open && desc_first)
                 || (frame_open && frame_second && desc_last);

  // parser

  logic [1:0]      parse_state;
  logic [1:0][2:0] buf_state;
  logic            fill_buf;
  logic            fp_buf;
  logic [3:0]      fp_beam;
  logic [4:0]      fp_word;
  logic [3:0]      fp_last_beam;
  logic [4:0]      fp_last_word;
  logic            fp_write;
  logic            fp_last;
  logic            desc_accept;
  logic            desc_reject;
  logic            desc_skip;
  logic            in_step;
  logic            stray_event;
  logic            sot_event;

  always_comb begin
    head_take   = 1'b0;
    desc_accept = 1'b0;
    desc_reject = 1'b0;
    desc_skip   = 1'b0;
    stray_event = 1'b0;
    if (head_valid) begin
      if (parse_state == PARSE_FOOT) begin
        head_take = 1'b1;
      end else if (!head_sot) begin
        head_take   = 1'b1;
        stray_event = parse_state == PARSE_DESC;
      end else if (desc_bad && !in_step) begin
        head_take   = 1'b1;
        desc_reject = 1'b1;
      end else if (desc_bad) begin
        // in step, a rejected descriptor still takes its turn as a tile
        if (buf_state[fill_buf] == BUF_FREE) begin
          head_take   = 1'b1;
          desc_reject = 1'b1;
          desc_skip   = 1'b1;
        end
      end else if (buf_state[fill_buf] == BUF_FREE) begin
        head_take   = 1'b1;
        desc_accept = 1'b1;
      end
    end
  end

  assign fp_write  = head_valid && parse_state == PARSE_FOOT;
  assign fp_last   = fp_beam == fp_last_beam && fp_word == fp_last_word;
  assign sot_event = fp_write && head_sot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state  <= PARSE_DESC;
      fill_buf     <= 1'b0;
      fp_buf       <= 1'b0;
      fp_beam      <= '0;
      fp_word      <= '0;
      fp_last_beam <= '0;
      fp_last_word <= '0;
      frame_open   <= 1'b0;
      frame_second <= 1'b0;
      in_step      <= 1'b0;
    end else begin
      if (desc_accept && desc_first) begin
        in_step <= 1'b1;
      end

      if (desc_accept) begin
        parse_state  <= PARSE_FOOT;
        fill_buf     <= !fill_buf;
        fp_buf       <= fill_buf;
        fp_beam      <= '0;
        fp_word      <= '0;
        fp_last_beam <= 4'(desc_beam_count - 5'd1);
        fp_last_word <= 5'(desc_words - 6'd1);
        frame_second <= desc_first;
        if (desc_first) begin
          frame_open <= 1'b1;
        end else if (desc_last) begin
          frame_open <= 1'b0;
        end
      end else if (desc_reject) begin
        parse_state <= PARSE_DROP;
        if (desc_skip) begin
          fill_buf     <= !fill_buf;
          frame_second <= 1'b0;
        end
      end

      if (fp_write) begin
        if (fp_last) begin
          parse_state <= PARSE_DESC;
        end
        if (fp_word == fp_last_word) begin
          fp_word <= '0;
          fp_beam <= fp_beam + 4'd1;
        end else begin
          fp_word <= fp_word + 5'd1;
        end
      end
    end
  end

  // footprint writes

  always_comb begin
    fp_wr_en = '0;
    fp_wr_en[{fp_buf, fp_beam[0]}] = fp_write;
  end

  assign fp_wr_addr = {fp_beam[3:1], fp_word};
  assign fp_wr_data = head_data;

  // per-buffer descriptors

  logic [1:0][4:0] buf_origin_x;
  logic [1:0][4:0] buf_origin_y;
  logic [1:0]      buf_first_tile;
  logic [1:0]      buf_last_tile;
  logic [1:0]      buf_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_origin_x       <= '0;
      buf_origin_y       <= '0;
      buf_first_beam     <= '0;
      buf_first_sample   <= '0;
      buf_beam_count     <= '0;
      buf_words_per_beam <= '0;
      buf_first_tile     <= '0;
      buf_last_tile      <= '0;
      buf_skip           <= '0;
    end else if (desc_skip) begin
      buf_skip[fill_buf] <= 1'b1;
    end else if (desc_accept) begin
      buf_skip[fill_buf]           <= 1'b0;
      buf_origin_x[fill_buf]       <= desc_origin_x[9:5];
      buf_origin_y[fill_buf]       <= desc_origin_y[9:5];
      buf_first_beam[fill_buf]     <= desc_first_beam;
      buf_first_sample[fill_buf]   <= desc_first_sample;
      buf_beam_count[fill_buf]     <= desc_beam_count;
      buf_words_per_beam[fill_buf] <= desc_words;
      buf_first_tile[fill_buf]     <= desc_first;
      buf_last_tile[fill_buf]      <= desc_last;
    end
  end

  // generator state (stage clock)

  logic        gen_active;
  logic [4:0]  gen_y;
  logic [3:0]  gen_p;
  logic        gen_buf;
  logic [17:0] tile_dx_base;
  logic [17:0] cur_dy;
  logic [23:0] cur_recip;
  logic        cur_row_ok;

  // generator decisions, shared by both clock domains

  logic        next_gen_buf;
  logic        gen_row_first;
  logic        gen_need_row;
  logic        gen_emit;
  logic        gen_tile_last;
  logic        next_known;
  logic        next_first;
  logic        start_ok;
  logic        start_now;
  logic        skip_now;
  logic        row_now;
  logic        last_now;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_stale;
  logic [1:0]  copy_state;
  logic        rows_done;
  logic        recip_pending;
  logic        recip_done;
  logic        recip_row_ok;
  logic [23:0] recip_value;
  logic [17:0] recip_dy;
  logic        next_row_ready;

  assign gen_row_first = gen_y[0] ? gen_p == 4'd15 : gen_p == 4'd0;
  assign gen_need_row  = gen_active && gen_row_first && gen_y != 5'd0;
  assign next_row_ready = recip_pending && recip_done;
  assign gen_emit      = gen_active && (!gen_need_row || next_row_ready);
  assign gen_tile_last = gen_y == 5'd31 && gen_p == 4'd0;

  assign next_known = (buf_state[next_gen_buf] == BUF_FILLING || buf_state[next_gen_buf] == BUF_READY)
                   && !buf_skip[next_gen_buf];
  assign next_first = buf_first_tile[next_gen_buf];

  assign start_ok = !gen_active && rows_done && next_row_ready
                 && buf_state[next_gen_buf] == BUF_READY && !buf_skip[next_gen_buf]
                 && bank_loaded[next_gen_buf] && !bank_stale[next_gen_buf]
                 && !bank_busy[next_gen_buf];

  // a rejected tile generates nothing, so it need not wait for the generator
  assign skip_now = buf_state[next_gen_buf] == BUF_READY && buf_skip[next_gen_buf]
                 && bank_loaded[next_gen_buf] && !bank_stale[next_gen_buf]
                 && !bank_busy[next_gen_buf];

  // the stage clock has an edge at the end of exactly the cycles with map_en set
  assign start_now = start_ok && map_en;
  assign row_now   = gen_emit && gen_need_row && map_en;
  assign last_now  = gen_emit && gen_tile_last && map_en;

  // pixel generator

  logic [17:0] start_dx_base;
  logic [17:0] emit_dx0;
  logic [17:0] emit_dx1;

  assign start_dx_base = {4'd0, buf_origin_x[next_gen_buf], 9'd0} - {{2{apex_x[15]}}, apex_x};
  assign emit_dx0      = tile_dx_base + {9'd0, gen_p, 5'd0};
  assign emit_dx1      = tile_dx_base + {9'd0, gen_p, 5'd16};

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      gen_active   <= 1'b0;
      gen_y        <= '0;
      gen_p        <= '0;
      gen_buf      <= 1'b0;
      tile_dx_base <= '0;
      cur_dy       <= '0;
      cur_recip    <= '0;
      cur_row_ok   <= 1'b0;
      pair_valid   <= 1'b0;
      pair_tag     <= '0;
      pair_dx0     <= '0;
      pair_dx1     <= '0;
      pair_dy      <= '0;
      pair_row_ok  <= 1'b0;
      pair_recip   <= '0;
    end else begin
      pair_valid <= gen_emit;

      if (start_ok) begin
        gen_active   <= 1'b1;
        gen_y        <= '0;
        gen_p        <= '0;
        gen_buf      <= next_gen_buf;
        tile_dx_base <= start_dx_base;
        cur_dy       <= recip_dy;
        cur_recip    <= recip_value;
        cur_row_ok   <= recip_row_ok;
      end

      if (gen_emit) begin
        pair_tag <= {gen_y == 5'd0 && gen_p == 4'd0, gen_tile_last, gen_buf, gen_buf, gen_y, gen_p};
        pair_dx0 <= emit_dx0;
        pair_dx1 <= emit_dx1;
        if (gen_need_row) begin
          pair_dy     <= recip_dy;
          pair_recip  <= recip_value;
          pair_row_ok <= recip_row_ok;
          cur_dy      <= recip_dy;
          cur_recip   <= recip_value;
          cur_row_ok  <= recip_row_ok;
        end else begin
          pair_dy     <= cur_dy;
          pair_recip  <= cur_recip;
          pair_row_ok <= cur_row_ok;
        end

        // serpentine: even rows run p up, odd rows run p down
        if (gen_tile_last) begin
          gen_active <= 1'b0;
        end else if (gen_y[0]) begin
          if (gen_p == 4'd0) begin
            gen_y <= gen_y + 5'd1;
          end else begin
            gen_p <= gen_p - 4'd1;
          end
        end else begin
          if (gen_p == 4'd15) begin
            gen_y <= gen_y + 5'd1;
          end else begin
            gen_p <= gen_p + 4'd1;
          end
        end
      end
    end
  end

  // row reciprocal, one row ahead of the generator

  logic        recip_start;
  logic        recip_busy;
  logic        tile_row_start;
  logic [17:0] recip_dy_in;
  logic [17:0] next_tile_dy;

  assign next_tile_dy   = {4'd0, buf_origin_y[next_gen_buf], 9'd0} - {{2{apex_y[15]}}, apex_y};
  assign tile_row_start = rows_done && !recip_pending && next_known
                       && (!next_first || copy_state == COPY_CLEAR);
  assign recip_start    = start_now || (row_now && gen_y != 5'd31) || tile_row_start;
  assign recip_dy_in    = tile_row_start ? next_tile_dy : recip_dy + 18'd16;

  dsc_row_recip u_row_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (recip_start),
    .dy     (recip_dy_in),
    .busy   (recip_busy),
    .done   (recip_done),
    .recip  (recip_value),
    .row_ok (recip_row_ok)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_pending <= 1'b0;
      recip_dy      <= '0;
      rows_done     <= 1'b1;
    end else begin
      if (recip_start) begin
        recip_pending <= 1'b1;
        recip_dy      <= recip_dy_in;
      end else if (row_now) begin
        recip_pending <= 1'b0;
      end

      if (start_now) begin
        rows_done <= 1'b0;
      end else if (row_now && gen_y == 5'd31) begin
        rows_done <= 1'b1;
      end
    end
  end

  // configuration copy at a frame start, only into an empty pipeline

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state   <= COPY_IDLE;
      cfg_copy_req <= 1'b0;
    end else begin
      cfg_copy_req <= 1'b0;
      case (copy_state)
        COPY_IDLE: begin
          if (!gen_active && next_known && next_first) begin
            copy_state <= cfg_pending ? COPY_DRAIN : COPY_CLEAR;
          end
        end
        COPY_DRAIN: begin
          if (bank_busy == 2'b00) begin
            cfg_copy_req <= 1'b1;
            copy_state   <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (cfg_copy_done) begin
            copy_state <= COPY_CLEAR;
          end
        end
        default: begin
          if (start_now) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  // buffers, banks and tile starts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_state       <= {BUF_FREE, BUF_FREE};
      next_gen_buf    <= 1'b0;
      bank_busy       <= '0;
      bank_stale      <= '0;
      bank_tile_start <= '0;
      bank_tile_skip  <= '0;
    end else begin
      bank_tile_start <= '0;
      bank_tile_skip  <= '0;
      if (start_now) begin
        next_gen_buf                  <= !next_gen_buf;
        bank_tile_start[next_gen_buf] <= 1'b1;
      end
      if (skip_now) begin
        next_gen_buf                 <= !next_gen_buf;
        bank_tile_skip[next_gen_buf] <= 1'b1;
      end

      for (int b = 0; b < 2; b++) begin
        if (desc_accept && fill_buf == 1'(b)) begin
          buf_state[b] <= BUF_FILLING;
        end else if (desc_skip && fill_buf == 1'(b)) begin
          buf_state[b] <= BUF_READY;
        end else if (fp_write && fp_last && fp_buf == 1'(b)) begin
          buf_state[b] <= BUF_READY;
        end else if (skip_now && next_gen_buf == 1'(b)) begin
          buf_state[b] <= BUF_FREE;
        end else if (start_now && next_gen_buf == 1'(b)) begin
          buf_state[b] <= BUF_ACTIVE;
        end else if (last_now && gen_buf == 1'(b)) begin
          buf_state[b] <= BUF_DRAINING;
        end else if (buf_release[b] && buf_state[b] == BUF_DRAINING) begin
          buf_state[b] <= BUF_FREE;
        end

        // a bank may start again only after its loaded flag has been seen low
        if ((start_now || skip_now) && next_gen_buf == 1'(b)) begin
          bank_busy[b]  <= 1'b1;
          bank_stale[b] <= 1'b1;
        end else begin
          if (bank_tile_done[b]) begin
            bank_busy[b] <= 1'b0;
          end
          if (!bank_loaded[b]) begin
            bank_stale[b] <= 1'b0;
          end
        end
      end
    end
  end

  // frame count and errors

  logic [1:0] bank_last;
  logic [1:0] frames_ended;

  assign frames_ended = bank_tile_done & bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last   <= '0;
      frame_count <= '0;
      desc_errors <= '0;
    end else begin
      if (start_now) begin
        bank_last[next_gen_buf] <= buf_last_tile[next_gen_buf];
      end
      if (skip_now) begin
        bank_last[next_gen_buf] <= 1'b0;
      end
      frame_count <= frame_count + 16'(frames_ended[0]) + 16'(frames_ended[1]);
      if (desc_reject && desc_errors != 8'hff) begin
        desc_errors <= desc_errors + 8'd1;
      end
    end
  end

  // event toggles
  // events merge into one flip per hold window, which is longer than a status
  // snapshot round trip, so two flips never fall between two snapshots and cancel.

  localparam int EVENT_HOLD = 64;

  logic [5:0] stray_hold;
  logic       stray_pending;
  logic [5:0] sot_hold;
  logic       sot_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_toggle  <= 1'b0;
      stray_hold    <= '0;
      stray_pending <= 1'b0;
      sot_toggle    <= 1'b0;
      sot_hold      <= '0;
      sot_pending   <= 1'b0;
    end else begin
      if (stray_hold != 6'd0) begin
        stray_hold <= stray_hold - 6'd1;
      end
      if ((stray_event || stray_pending) && stray_hold == 6'd0) begin
        stray_toggle  <= !stray_toggle;
        stray_hold    <= 6'(EVENT_HOLD - 1);
        stray_pending <= 1'b0;
      end else if (stray_event) begin
        stray_pending <= 1'b1;
      end

      if (sot_hold != 6'd0) begin
        sot_hold <= sot_hold - 6'd1;
      end
      if ((sot_event || sot_pending) && sot_hold == 6'd0) begin
        sot_toggle  <= !sot_toggle;
        sot_hold    <= 6'(EVENT_HOLD - 1);
        sot_pending <= 1'b0;
      end else if (sot_event) begin
        sot_pending <= 1'b1;
      end
    end
  end

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (!buf_release[b] || buf_state[b] == BUF_DRAINING)
          else $error("dsc_tile_seq: release of buffer %0d in state %0d", b, buf_state[b]);
        assert (!bank_tile_done[b] || bank_busy[b])
          else $error("dsc_tile_seq: tile done on idle bank %0d", b);
        assert (!buf_skip[b] || buf_state[b] == BUF_READY || buf_state[b] == BUF_FREE)
          else $error("dsc_tile_seq: rejected tile in buffer %0d in state %0d", b, buf_state[b]);
      end
      assert (!(start_now && skip_now))
        else $error("dsc_tile_seq: tile start and rejected tile start in one cycle");
    end
  end

endmodule

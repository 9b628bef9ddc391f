module seq_tb;

  import dsc_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic         map_en;
  logic         stage_clk;
  logic         ac_valid;
  logic         ac_sot;
  logic [127:0] ac_data;
  logic         ac_ready;
  logic [3:0]   fp_wr_en;
  logic [7:0]   fp_wr_addr;
  logic [127:0] fp_wr_data;
  logic [1:0][7:0] buf_first_beam;
  logic [1:0][7:0] buf_first_sample;
  logic [1:0][4:0] buf_beam_count;
  logic [1:0][5:0] buf_words_per_beam;
  logic [1:0]   buf_release;
  logic [1:0]   bank_loaded;
  logic [1:0]   bank_tile_done;
  logic [1:0]   bank_tile_start;
  logic [1:0]   bank_tile_skip;
  logic [15:0]  apex_x;
  logic [15:0]  apex_y;
  logic         cfg_pending;
  logic         cfg_copy_req;
  logic         cfg_copy_done;
  logic [15:0]  frame_count;
  logic [7:0]   desc_errors;
  logic         stray_toggle;
  logic         sot_toggle;
  logic         frame_open;
  logic         snap_taken;
  int           stray_flip_cycle = -1000;
  int           sot_flip_cycle = -1000;
  logic         pair_valid;
  logic [12:0]  pair_tag;
  logic [17:0]  pair_dx0;
  logic [17:0]  pair_dx1;
  logic [17:0]  pair_dy;
  logic         pair_row_ok;
  logic [23:0]  pair_recip;

  dsc_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (map_en || !rst_n),
    .test_en (1'b0),
    .gclk    (stage_clk)
  );

  dsc_tile_seq u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage_clk          (stage_clk),
    .map_en             (map_en),
    .ac_valid           (ac_valid),
    .ac_sot             (ac_sot),
    .ac_data            (ac_data),
    .ac_ready           (ac_ready),
    .fp_wr_en           (fp_wr_en),
    .fp_wr_addr         (fp_wr_addr),
    .fp_wr_data         (fp_wr_data),
    .buf_first_beam     (buf_first_beam),
    .buf_first_sample   (buf_first_sample),
    .buf_beam_count     (buf_beam_count),
    .buf_words_per_beam (buf_words_per_beam),
    .buf_release        (buf_release),
    .bank_loaded        (bank_loaded),
    .bank_tile_done     (bank_tile_done),
    .bank_tile_start    (bank_tile_start),
    .bank_tile_skip     (bank_tile_skip),
    .apex_x             (apex_x),
    .apex_y             (apex_y),
    .cfg_pending        (cfg_pending),
    .cfg_copy_req       (cfg_copy_req),
    .cfg_copy_done      (cfg_copy_done),
    .frame_count        (frame_count),
    .desc_errors        (desc_errors),
    .stray_toggle       (stray_toggle),
    .sot_toggle         (sot_toggle),
    .frame_open         (frame_open),
    .pair_valid         (pair_valid),
    .pair_tag           (pair_tag),
    .pair_dx0           (pair_dx0),
    .pair_dx1           (pair_dx1),
    .pair_dy            (pair_dy),
    .pair_row_ok        (pair_row_ok),
    .pair_recip         (pair_recip)
  );

  int errors = 0;
  int cycles = 0;

  // one generator for every process, so that +seed changes the whole run
  logic [31:0] rng = 32'h1234_5678;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      rng = seed * 32'h9E3779B9 + 32'h1234_5678;
  end

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  always @(posedge clk)
    cycles++;

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "FAIL seq_tb: too many errors");
    end
  endtask

  // acoustic source, holds valid and data until taken

  typedef struct {
    bit           sot;
    logic [127:0] data;
  } word_t;

  word_t source_queue[$];
  int    source_idle_percent = 20;
  int    words_taken = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ac_valid <= 1'b0;
      ac_sot   <= 1'b0;
      ac_data  <= '0;
    end else if (!ac_valid || ac_ready) begin
      if (ac_valid) begin
        void'(source_queue.pop_front());
        words_taken++;
      end
      if (source_queue.size() != 0 && random_below(100) >= source_idle_percent) begin
        ac_valid <= 1'b1;
        ac_sot   <= source_queue[0].sot;
        ac_data  <= source_queue[0].data;
      end else begin
        ac_valid <= 1'b0;
      end
    end
  end

  // footprint write scoreboard

  typedef struct {
    int           macro;
    int           addr;
    logic [127:0] data;
  } write_t;

  write_t write_expect[$];

  always @(posedge clk) begin
    if (rst_n && fp_wr_en != 4'd0) begin
      if (!$onehot(fp_wr_en)) begin
        fail($sformatf("write enables %b not one-hot", fp_wr_en));
      end else if (write_expect.size() == 0) begin
        fail($sformatf("unexpected footprint write en %b addr %0d", fp_wr_en, fp_wr_addr));
      end else begin
        write_t expected;
        expected = write_expect.pop_front();
        if (fp_wr_en != 4'(1 << expected.macro) || fp_wr_addr != 8'(expected.addr)
            || fp_wr_data != expected.data) begin
          fail($sformatf("footprint write en %b addr %0d, expected macro %0d addr %0d (data match %0d)",
                         fp_wr_en, fp_wr_addr, expected.macro, expected.addr,
                         fp_wr_data == expected.data));
        end
      end
    end
  end

  // tiles the sequencer should generate, in order

  typedef struct {
    dsc_descriptor_t desc;
    int              apex_x;
    int              apex_y;
    int              buffer;
    bit              no_bubbles;
  } tile_t;

  tile_t tile_expect[$];
  int    pairs_seen = 0;
  int    tiles_finished = 0;
  int    stage_edges = 0;
  int    last_pair_edge = 0;
  int    last_done_buffer[$];

  always @(posedge stage_clk) begin
    if (rst_n) begin
      stage_edges++;
      if (pair_valid) begin
        if (tile_expect.size() == 0) begin
          fail("pair with no tile expected");
        end else begin
          tile_t tile;
          int y;
          int k;
          int p;
          longint dy;
          longint dx;
          logic [12:0] tag;
          tile = tile_expect[0];
          y = pairs_seen / 16;
          k = pairs_seen % 16;
          p = (y % 2 == 1) ? 15 - k : k;
          dy = 16 * longint'(tile.desc.origin_y + y) - longint'(tile.apex_y);
          dx = 16 * longint'(tile.desc.origin_x + 2 * p) - longint'(tile.apex_x);
          tag = {pairs_seen == 0, pairs_seen == 511, 1'(tile.buffer), 1'(tile.buffer), 5'(y), 4'(p)};
          if (pair_tag != tag)
            fail($sformatf("tile %0d pair %0d tag %h expected %h", tiles_finished, pairs_seen, pair_tag, tag));
          if ($signed(pair_dx0) != dx || $signed(pair_dx1) != dx + 16)
            fail($sformatf("tile %0d pair %0d dx %0d %0d expected %0d", tiles_finished, pairs_seen,
                           $signed(pair_dx0), $signed(pair_dx1), dx));
          if ($signed(pair_dy) != dy || pair_row_ok != (dy >= 16))
            fail($sformatf("tile %0d pair %0d dy %0d row_ok %0d expected %0d", tiles_finished, pairs_seen,
                           $signed(pair_dy), pair_row_ok, dy));
          if (dy >= 16 && longint'(pair_recip) != row_recip(dy))
            fail($sformatf("tile %0d row %0d recip %0d expected %0d", tiles_finished, y, pair_recip, row_recip(dy)));
          if (tile.no_bubbles && pairs_seen != 0 && stage_edges != last_pair_edge + 1)
            fail($sformatf("tile %0d pair %0d: %0d stage edges since the previous pair", tiles_finished, pairs_seen,
                           stage_edges - last_pair_edge));
          last_pair_edge = stage_edges;
          pairs_seen++;
          if (pairs_seen == 512) begin
            last_done_buffer.push_back(tile.buffer);
            void'(tile_expect.pop_front());
            pairs_seen = 0;
            tiles_finished++;
          end
        end
      end
    end
  end

  // buffer and bank turns in stream order, a start for an accepted tile and a skip for a rejected one

  typedef struct {
    bit    skip;
    int    bank;
    int    before_finished;
    string what;
  } turn_t;

  turn_t turn_expect[$];

  // window and persistence stand-ins: release, tile done, reload

  int release_timer[2];
  int done_timer[2];
  int reload_timer[2];
  bit done_skip[2];
  int tiles_started = 0;
  int tiles_done = 0;
  int skips_seen = 0;
  int skips_done = 0;

  task automatic check_turn(int bank, bit skip);
    string kind;
    kind = skip ? "rejected tile" : "tile start";
    if (turn_expect.size() == 0) begin
      fail($sformatf("%s on bank %0d with no tile due", kind, bank));
    end else begin
      turn_t turn;
      turn = turn_expect.pop_front();
      if (turn.skip != skip || turn.bank != bank)
        fail($sformatf("%s on bank %0d, expected %s on bank %0d (%s)", kind, bank,
                       turn.skip ? "rejected tile" : "tile start", turn.bank, turn.what));
      if (skip && turn.before_finished >= 0 && tiles_finished > turn.before_finished)
        fail($sformatf("rejected tile (%s) waited for the previous tile's last pair", turn.what));
    end
    if (!bank_loaded[bank])
      fail($sformatf("%s on bank %0d before it was loaded", kind, bank));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      buf_release    <= '0;
      bank_tile_done <= '0;
      bank_loaded    <= '0;
      release_timer  = '{0, 0};
      done_timer     = '{0, 0};
      done_skip      = '{0, 0};
      reload_timer   = '{30, 40};
    end else begin
      buf_release    <= '0;
      bank_tile_done <= '0;
      while (last_done_buffer.size() != 0) begin
        int b;
        b = last_done_buffer.pop_front();
        release_timer[b] = 10 + random_below(9);
        done_timer[b] = 25 + random_below(21);
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_tile_start[b]) begin
          check_turn(b, 1'b0);
          tiles_started++;
          bank_loaded[b] <= 1'b0;
        end

        // a rejected tile hands its bank to the unload at once
        if (bank_tile_skip[b]) begin
          check_turn(b, 1'b1);
          skips_seen++;
          bank_loaded[b] <= 1'b0;
          done_timer[b] = 1 + random_below(3);
          done_skip[b] = 1'b1;
        end
        if (release_timer[b] != 0) begin
          release_timer[b]--;
          if (release_timer[b] == 0)
            buf_release[b] <= 1'b1;
        end
        if (done_timer[b] != 0) begin
          done_timer[b]--;
          if (done_timer[b] == 0) begin
            bank_tile_done[b] <= 1'b1;
            if (done_skip[b])
              skips_done++;
            else
              tiles_done++;
            done_skip[b] = 1'b0;
            reload_timer[b] = 15 + random_below(31);
          end
        end
        if (reload_timer[b] != 0) begin
          reload_timer[b]--;
          if (reload_timer[b] == 0)
            bank_loaded[b] <= 1'b1;
        end
      end
      if (bank_tile_start == 2'b11)
        fail("two tile starts in one cycle");
      if (bank_tile_skip == 2'b11)
        fail("two rejected tiles in one cycle");
      if (bank_tile_start != 2'b00 && bank_tile_skip != 2'b00)
        fail("tile start and rejected tile in one cycle");
    end
  end

  // register slave stand-in: shadows, copy handshake, snapshots

  int shadow_apex_x = 1603;
  int shadow_apex_y = 645;
  int transfer_apex_x = 0;
  int transfer_apex_y = 0;
  int copies = 0;
  bit commit_now = 1'b0;
  int stray_seen = 0;
  int sot_seen = 0;
  logic stray_last = 1'b0;
  logic sot_last = 1'b0;
  int snap_count = 0;

  assign apex_x = 16'(shadow_apex_x);
  assign apex_y = 16'(shadow_apex_y);

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending   <= 1'b0;
      cfg_copy_done <= 1'b0;
      snap_taken    <= 1'b0;
    end else begin
      cfg_copy_done <= 1'b0;
      if (commit_now) begin
        cfg_pending <= 1'b1;
        commit_now = 1'b0;
      end
      if (cfg_copy_req) begin
        if (!cfg_pending)
          fail("copy request with nothing pending");
        if (tiles_started != tiles_done || pair_valid || tile_expect.size() > 0 && pairs_seen != 0)
          fail($sformatf("copy before drain: %0d tiles started, %0d done", tiles_started, tiles_done));
        shadow_apex_x = transfer_apex_x;
        shadow_apex_y = transfer_apex_y;
        cfg_pending   <= 1'b0;
        cfg_copy_done <= 1'b1;
        copies++;
      end
      snap_count++;
      snap_taken <= snap_count % 7 == 0;
      if (snap_taken) begin
        if (stray_toggle != stray_last)
          stray_seen++;
        if (sot_toggle != sot_last)
          sot_seen++;
        stray_last = stray_toggle;
        sot_last = sot_toggle;
      end
    end
  end

  // two flips inside one snapshot interval would cancel
  logic stray_toggle_q = 1'b0;
  logic sot_toggle_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stray_toggle != stray_toggle_q) begin
        if (cycles - stray_flip_cycle < 32)
          fail("STRAY_WORD toggle flipped twice within 32 cycles");
        stray_flip_cycle = cycles;
      end
      if (sot_toggle != sot_toggle_q) begin
        if (cycles - sot_flip_cycle < 32)
          fail("SOT_IN_FOOTPRINT toggle flipped twice within 32 cycles");
        sot_flip_cycle = cycles;
      end
    end
    stray_toggle_q <= stray_toggle;
    sot_toggle_q <= sot_toggle;
  end

  // map enable pattern

  int map_idle_percent = 25;

  always @(posedge clk) begin
    map_en <= random_below(100) >= map_idle_percent;
  end

  // stimulus helpers

  int accepted = 0;
  int frame_apex_x = 0;
  int frame_apex_y = 0;
  int rejected = 0;
  int frames_closed = 0;
  bit in_step = 1'b0;
  int turns = 0;
  int skips_expected = 0;

  function automatic dsc_descriptor_t make_desc(int origin_x, int origin_y, int first_beam, int first_sample,
                                                int beam_count, int words, bit first, bit last);
    dsc_descriptor_t desc;
    desc.origin_x = origin_x;
    desc.origin_y = origin_y;
    desc.first_beam = first_beam;
    desc.first_sample = first_sample;
    desc.beam_count = beam_count;
    desc.words_per_beam = words;
    desc.first_tile = first;
    desc.last_tile = last;
    return desc;
  endfunction

  function automatic logic [127:0] random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  task automatic push_word(bit sot, logic [127:0] data);
    word_t word;
    word.sot = sot;
    word.data = data;
    source_queue.push_back(word);
  endtask

  task automatic wait_source_empty();
    int timeout;
    timeout = 0;
    while (source_queue.size() != 0 && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (source_queue.size() != 0)
      fail($sformatf("timeout: %0d acoustic words not taken", source_queue.size()));
    repeat (4) @(posedge clk);
  endtask

  // once the stream is in step, a rejected descriptor takes its turn as a tile. A before_finished of 0
  // or more names the accepted tile that must still be generating when the rejected tile ends.
  task automatic queue_rejected(logic [127:0] word, string what, int before_finished);
    push_word(1'b1, word);
    for (int i = 0; i < 3; i++)
      push_word(1'b0, random_word());
    if (in_step) begin
      turn_t turn;
      turn.skip = 1'b1;
      turn.bank = turns % 2;
      turn.before_finished = before_finished;
      turn.what = what;
      turn_expect.push_back(turn);
      turns++;
      skips_expected++;
    end
    rejected++;
  endtask

  // a descriptor the sequencer must reject, followed by words it must drop
  task automatic send_rejected(logic [127:0] word, string what);
    int errors_before;
    int stray_before;
    errors_before = int'(desc_errors);
    stray_before = stray_seen;
    queue_rejected(word, what, -1);
    wait_source_empty();
    repeat (30) @(posedge clk);
    if (int'(desc_errors) != errors_before + 1)
      fail($sformatf("%s: DESC_ERRORS %0d, expected %0d", what, desc_errors, errors_before + 1));
    if (stray_seen != stray_before)
      fail($sformatf("%s: dropped words counted as stray", what));
  endtask

  // an accepted tile: descriptor, footprint, and the pairs expected from it
  task automatic send_tile(dsc_descriptor_t desc, int sot_word, bit no_bubbles);
    tile_t tile;
    turn_t turn;
    int    buffer;
    if (desc.first_tile)
      in_step = 1'b1;
    buffer = turns % 2;
    turn.skip = 1'b0;
    turn.bank = buffer;
    turn.before_finished = -1;
    turn.what = $sformatf("tile at %0d, %0d", desc.origin_x, desc.origin_y);
    turn_expect.push_back(turn);
    turns++;
    push_word(1'b1, pack_descriptor(desc));
    for (int j = 0; j < desc.beam_count; j++) begin
      for (int k = 0; k < desc.words_per_beam; k++) begin
        write_t write;
        logic [127:0] data;
        data = random_word();
        write.macro = 2 * buffer + j % 2;
        write.addr = (j / 2) * 32 + k;
        write.data = data;
        write_expect.push_back(write);
        push_word(j * desc.words_per_beam + k == sot_word, data);
      end
    end
    tile.desc = desc;
    tile.buffer = buffer;
    tile.no_bubbles = no_bubbles;
    if (desc.first_tile) begin
      frame_apex_x = cfg_pending ? transfer_apex_x : shadow_apex_x;
      frame_apex_y = cfg_pending ? transfer_apex_y : shadow_apex_y;
    end
    tile.apex_x = frame_apex_x;
    tile.apex_y = frame_apex_y;
    tile_expect.push_back(tile);
    accepted++;
  endtask

  task automatic wait_tiles_finished(int count);
    int timeout;
    timeout = 0;
    while (tiles_finished < count && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (tiles_finished < count)
      fail($sformatf("timeout: %0d of %0d tiles generated", tiles_finished, count));
  endtask

  task automatic check_descriptor_fields(int buffer, dsc_descriptor_t desc);
    if (int'(buf_first_beam[buffer]) != desc.first_beam || int'(buf_first_sample[buffer]) != desc.first_sample
        || int'(buf_beam_count[buffer]) != desc.beam_count || int'(buf_words_per_beam[buffer]) != desc.words_per_beam)
      fail($sformatf("buffer %0d descriptor outputs do not match", buffer));
  endtask

  // test sequence

  logic [127:0] word;
  dsc_descriptor_t base;
  int stray_before;
  int sot_before;

  initial begin
    repeat (3) @(posedge clk);
    if (ac_ready)
      fail("ac_ready high in reset");
    rst_n = 1'b1;

    // stray words before any descriptor
    stray_before = stray_seen;
    push_word(1'b0, random_word());
    push_word(1'b0, random_word());
    wait_source_empty();
    repeat (100) @(posedge clk);
    if (stray_seen == stray_before)
      fail("stray words not flagged");

    // frame flags with no frame open
    base = make_desc(64, 32, 10, 16, 4, 3, 1'b1, 1'b0);
    word = pack_descriptor(make_desc(64, 32, 10, 16, 4, 3, 1'b0, 1'b0));
    send_rejected(word, "no frame open, first_tile clear");
    word = pack_descriptor(make_desc(64, 32, 10, 16, 4, 3, 1'b1, 1'b1));
    send_rejected(word, "first_tile and last_tile");

    // malformed fields, one at a time
    word = pack_descriptor(base);
    word[70] = 1'b1;
    send_rejected(word, "reserved bit 70");
    word = pack_descriptor(base);
    word[13] = 1'b1;
    send_rejected(word, "reserved bit 13");
    word = pack_descriptor(base);
    word[54] = 1'b1;
    send_rejected(word, "reserved bit 54");
    word = pack_descriptor(base);
    word[3] = 1'b1;
    send_rejected(word, "origin_x misaligned");
    word = pack_descriptor(base);
    word[18] = 1'b1;
    send_rejected(word, "origin_y misaligned");
    word = pack_descriptor(base);
    word[41] = 1'b1;
    send_rejected(word, "first_sample misaligned");
    send_rejected(pack_descriptor(make_desc(64, 32, 10, 16, 0, 3, 1'b1, 1'b0)), "beam_count 0");
    send_rejected(pack_descriptor(make_desc(64, 32, 10, 16, 17, 3, 1'b1, 1'b0)), "beam_count 17");
    send_rejected(pack_descriptor(make_desc(64, 32, 10, 16, 4, 0, 1'b1, 1'b0)), "words_per_beam 0");
    send_rejected(pack_descriptor(make_desc(64, 32, 10, 16, 4, 33, 1'b1, 1'b0)), "words_per_beam 33");
    send_rejected(pack_descriptor(make_desc(64, 32, 250, 16, 7, 3, 1'b1, 1'b0)), "past beam 255");
    send_rejected(pack_descriptor(make_desc(64, 32, 10, 200, 4, 8, 1'b1, 1'b0)), "past sample 255");
    if (frame_open)
      fail("frame open after rejected descriptors");

    // frame 1 under random stalls, with a set ac_sot inside the footprint
    sot_before = sot_seen;
    send_tile(base, 5, 1'b0);
    wait_source_empty();
    repeat (100) @(posedge clk);
    if (sot_seen == sot_before)
      fail("ac_sot inside the footprint not flagged");
    if (!frame_open)
      fail("frame not open after its first tile");
    check_descriptor_fields(0, base);

    // both rejected descriptors count as tiles 1 and 2, on buffers 1 and 0
    send_rejected(pack_descriptor(make_desc(96, 32, 12, 16, 4, 3, 1'b0, 1'b1)), "last_tile on the second tile");
    send_rejected(pack_descriptor(make_desc(96, 32, 12, 16, 4, 3, 1'b1, 1'b0)), "first_tile in an open frame");

    send_tile(make_desc(96, 32, 12, 8, 5, 2, 1'b0, 1'b0), -1, 1'b0);
    send_tile(make_desc(128, 32, 14, 0, 2, 4, 1'b0, 1'b1), -1, 1'b0);
    wait_source_empty();
    if (frame_open)
      fail("frame still open after its last tile");

    // frame 2 queued behind the last tile of frame 1, with a new set, so its copy waits for the drain
    transfer_apex_x = -20000;
    transfer_apex_y = -30000;
    commit_now = 1'b1;
    @(posedge clk);
    @(posedge clk);
    map_idle_percent = 0;
    source_idle_percent = 0;
    send_tile(make_desc(992, 992, 240, 248, 16, 1, 1'b1, 1'b0), -1, 1'b1);
    send_tile(make_desc(0, 0, 0, 0, 16, 32, 1'b0, 1'b0), -1, 1'b1);
    send_tile(make_desc(32, 512, 100, 128, 1, 1, 1'b0, 1'b0), -1, 1'b1);
    send_tile(make_desc(64, 512, 101, 136, 3, 7, 1'b0, 1'b1), -1, 1'b1);
    wait_source_empty();
    wait_tiles_finished(3);
    if (tiles_done == tiles_started && copies == 0)
      fail("frame 1 drained before the copy decision, so the drain wait is not exercised");
    wait_tiles_finished(7);
    repeat (100) @(posedge clk);

    stray_before = stray_seen;
    push_word(1'b0, random_word());
    wait_source_empty();
    repeat (100) @(posedge clk);
    if (stray_seen == stray_before)
      fail("stray word after a frame not flagged");
    if (frame_count != 16'd2)
      fail($sformatf("FRAME_COUNT %0d after two frames", frame_count));

    // frame 3: a rejected second tile counts, so the third tile may close the frame. The rejected tile
    // must end while the first tile is still generating.
    map_idle_percent = 25;
    source_idle_percent = 20;
    send_tile(make_desc(128, 256, 20, 0, 16, 32, 1'b1, 1'b0), -1, 1'b0);
    word = pack_descriptor(make_desc(160, 256, 21, 0, 4, 4, 1'b0, 1'b0));
    word[100] = 1'b1;
    queue_rejected(word, "reserved bit 100 on the second tile", accepted - 1);
    send_tile(make_desc(192, 256, 22, 8, 4, 2, 1'b0, 1'b1), -1, 1'b0);
    wait_source_empty();
    wait_tiles_finished(accepted);
    repeat (200) @(posedge clk);
    if (frame_open)
      fail("frame still open after a last tile behind a rejected second tile");
    if (frame_count != 16'd3)
      fail($sformatf("FRAME_COUNT %0d after three frames", frame_count));

    // between frames a rejected descriptor takes a turn too
    send_rejected(pack_descriptor(make_desc(64, 64, 10, 16, 4, 3, 1'b0, 1'b0)), "no frame open, in step");

    // frame 4: two rejected tiles in a row, the second on the bank of the frame's first tile
    send_tile(make_desc(0, 288, 30, 16, 8, 6, 1'b1, 1'b0), -1, 1'b0);
    queue_rejected(pack_descriptor(make_desc(32, 288, 31, 16, 0, 6, 1'b0, 1'b0)), "beam_count 0 in a frame", -1);
    queue_rejected(pack_descriptor(make_desc(64, 288, 32, 16, 8, 6, 1'b1, 1'b0)), "first_tile in an open frame", -1);
    send_tile(make_desc(96, 288, 33, 16, 8, 6, 1'b0, 1'b1), -1, 1'b0);
    wait_source_empty();
    wait_tiles_finished(accepted);
    repeat (200) @(posedge clk);
    if (frame_open)
      fail("frame still open after its last tile");

    if (copies != 1)
      fail($sformatf("%0d configuration copies, expected 1", copies));
    if (frame_count != 16'd4)
      fail($sformatf("FRAME_COUNT %0d after four frames", frame_count));
    if (int'(desc_errors) != rejected)
      fail($sformatf("DESC_ERRORS %0d, expected %0d", desc_errors, rejected));
    if (skips_seen != skips_expected || skips_done != skips_seen)
      fail($sformatf("%0d rejected tiles seen and %0d done, expected %0d", skips_seen, skips_done, skips_expected));
    if (turn_expect.size() != 0)
      fail($sformatf("%0d tile turns not taken, the first %s", turn_expect.size(), turn_expect[0].what));
    if (write_expect.size() != 0)
      fail($sformatf("%0d footprint writes missing", write_expect.size()));
    if (tile_expect.size() != 0)
      fail($sformatf("%0d tiles not generated", tile_expect.size()));

    if (errors == 0)
      $display("PASS seq_tb: %0d tiles, %0d pairs checked in order, %0d rejected descriptors, %0d of them tiles in turn, %0d words taken, %0d cycles",
               tiles_finished, 512 * tiles_finished, rejected, skips_seen, words_taken, cycles);
    else
      $fatal(1, "FAIL seq_tb: %0d errors", errors);
    $finish;
  end

endmodule

module persist_tb;

  localparam int MAX_TILES = 64;
  localparam int PAIRS     = 512;

  logic        clk;
  logic        rst_n;
  logic        pair_valid;
  logic        pair_ready;
  logic [12:0] pair_tag;
  logic [15:0] pair_value0;
  logic [15:0] pair_value1;
  logic [1:0]  tile_start;
  logic [1:0]  tile_skip;
  logic [7:0]  alpha;
  logic        pi_valid;
  logic [63:0] pi_data;
  logic        pi_ready;
  logic        po_valid;
  logic [63:0] po_data;
  logic        po_ready;
  logic [1:0]  loaded;
  logic [1:0]  tile_done;
  logic        idle;

  dsc_persist dut (.*);

  // run options
  // modes are 0 for no throttling (peak), 1 for pi_ and po_ at about half
  // rate, 2 for bursts on pi_ and po_ with random pair gaps, 3 for heavy random
  int unsigned seed;
  int          tiles;
  int          mode;
  int          reset_at;
  int          inject;
  int          depth;
  int          inject_tile;
  int          skip;
  int          errors;
  longint      cycle;

  // reference data of the session
  logic [63:0] old_word [MAX_TILES][256];
  logic [15:0] new_pixel [MAX_TILES][1024];
  logic [7:0]  tile_alpha [MAX_TILES];
  logic        frame_first [MAX_TILES];
  logic        rejected [MAX_TILES];
  int          start_delay [MAX_TILES];
  int          start_lead [MAX_TILES];

  logic [31:0] rng;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic [15:0] rand_pixel();
    logic [31:0] r;
    r = rand32();
    case (r[2:0])
      3'd0:    return 16'h0000;
      3'd1:    return 16'hFFFF;
      default: return r[31:16];
    endcase
  endfunction

  function automatic logic [7:0] rand_alpha();
    logic [31:0] r;
    r = rand32();
    case (r[2:0])
      3'd0:    return 8'd0;
      3'd1:    return 8'd255;
      3'd2:    return 8'd128;
      3'd3:    return 8'd1;
      default: return r[15:8];
    endcase
  endfunction

  // reference blend: old + floor((alpha * (in - old) + 128) / 256), clamped
  function automatic logic [15:0] ref_blend(input logic [15:0] old, input logic [15:0] in, input logic [7:0] a);
    int d;
    int v;
    int r;
    d = int'(in) - int'(old);
    v = int'(a) * d;
    r = int'(old) + ((v + 128) >>> 8);
    if (r < 0) begin
      r = 0;
    end
    if (r > 65535) begin
      r = 65535;
    end
    return 16'(r);
  endfunction

  // a rejected tile returns its old words unchanged
  function automatic logic [63:0] expected_word(input int t, input int w);
    logic [63:0] result;
    int x;
    int y;
    if (rejected[t]) begin
      return old_word[t][w];
    end
    y = w / 8;
    for (int i = 0; i < 4; i++) begin
      x = 4 * (w % 8) + i;
      result[16*i +: 16] = ref_blend(old_word[t][w][16*i +: 16], new_pixel[t][y*32 + x], tile_alpha[t]);
    end
    return result;
  endfunction

  task automatic new_session();
    logic [7:0] a;
    int         frame_left;
    frame_left = 0;
    inject_tile = -1;
    a = 8'd0;
    for (int t = 0; t < tiles; t++) begin
      if (frame_left == 0) begin
        frame_left = 3 + int'(rand32() % 3);
        a = rand_alpha();
        frame_first[t] = 1'b1;
      end else begin
        frame_first[t] = 1'b0;
      end
      frame_left--;

      // with skip set, tile 1 and the last tile are rejected, and other tiles inside a frame at random
      rejected[t] = 1'b0;
      if (skip > 0 && t > 0) begin
        if (t == tiles - 1) begin
          frame_first[t] = 1'b0;
          rejected[t] = 1'b1;
        end else if (!frame_first[t]) begin
          rejected[t] = (t == 1) || (int'(rand32() % 100) < skip);
        end
      end
      tile_alpha[t] = a;
      // a flipped input bit shows only where alpha is not zero
      if (inject_tile < 0 && t >= 2 && a != 8'd0 && !rejected[t]) begin
        inject_tile = t;
      end
      for (int w = 0; w < 256; w++) begin
        old_word[t][w] = {rand_pixel(), rand_pixel(), rand_pixel(), rand_pixel()};
      end
      for (int i = 0; i < 1024; i++) begin
        new_pixel[t][i] = rand_pixel();
      end
      if (mode == 0) begin
        start_delay[t] = 8 + int'(rand32() % 24);
      end else begin
        start_delay[t] = int'(rand32() % 40);
      end
      start_lead[t] = int'(rand32() % 32);
      if (depth > 0) begin
        start_delay[t] = depth;
        start_lead[t] = depth;
      end
    end
  endtask

  function automatic int next_accepted(input int t);
    while (t < tiles && rejected[t]) begin
      t++;
    end
    return t;
  endfunction

  function automatic int previous_accepted(input int t);
    t--;
    while (t >= 0 && rejected[t]) begin
      t--;
    end
    return t;
  endfunction

  function automatic bit throttle(input int percent);
    return (rand32() % 100) < percent;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // persistence in source
  int pi_sent;
  int pi_burst;

  always @(posedge clk) begin
    int sent;
    bit offer;
    if (!rst_n) begin
      // the source already offers word 0 in reset, so the first cycle after it can take it
      pi_valid <= 1'b1;
      pi_data  <= old_word[0][0];
      pi_sent  <= 0;
      pi_burst <= 0;
    end else begin
      sent = pi_sent;
      if (pi_valid && pi_ready) begin
        sent++;
      end
      pi_sent <= sent;
      if (!(pi_valid && !pi_ready)) begin
        case (mode)
          0:       offer = 1'b1;
          1:       offer = throttle(50);
          2: begin
            if (pi_burst == 0) begin
              pi_burst <= 1 + int'(rand32() % 24);
              offer = rand32() % 2 == 0;
            end else begin
              pi_burst <= pi_burst - 1;
              offer = pi_valid;
            end
          end
          default: offer = throttle(30);
        endcase
        if (offer && (sent < tiles * 256)) begin
          pi_valid <= 1'b1;
          pi_data  <= old_word[sent / 256][sent % 256];
        end else begin
          pi_valid <= 1'b0;
        end
      end
    end
  end

  // persistence out sink and checks
  int          po_received;
  int          po_burst;
  bit          po_stop;
  bit          po_held;
  logic [63:0] po_held_data;

  always @(posedge clk) begin
    logic [63:0] expected;
    if (!rst_n) begin
      po_ready    <= 1'b1;
      po_received <= 0;
      po_burst    <= 0;
      po_held     <= 1'b0;
    end else begin
      if (po_held) begin
        if (!po_valid || (po_data != po_held_data)) begin
          $display("ERROR persist_tb: po_ word %0d withdrawn or changed while not accepted", po_received);
          errors++;
        end
      end
      po_held      <= po_valid && !po_ready;
      po_held_data <= po_data;
      if (po_valid && po_ready) begin
        if (po_received >= tiles * 256) begin
          $display("ERROR persist_tb: extra po_ word %h", po_data);
          errors++;
        end else begin
          expected = expected_word(po_received / 256, po_received % 256);
          if (po_data !== expected) begin
            $display("ERROR persist_tb: po_ tile %0d word %0d is %h, expected %h (alpha %0d)",
                     po_received / 256, po_received % 256, po_data, expected, tile_alpha[po_received / 256]);
            errors++;
          end
        end
        po_received <= po_received + 1;
      end
      if (po_stop) begin
        po_ready <= 1'b0;
      end else case (mode)
        0:       po_ready <= 1'b1;
        1:       po_ready <= throttle(50);
        2: begin
          if (po_burst == 0) begin
            po_burst <= 1 + int'(rand32() % 24);
            po_ready <= rand32() % 2 == 0;
          end else begin
            po_burst <= po_burst - 1;
          end
        end
        default: po_ready <= throttle(30);
      endcase
    end
  end

  // tile sequencer and pair source
  int     start_tile;
  int     send_tile;
  int     send_index;
  longint started_at [MAX_TILES];
  longint first_accept [MAX_TILES];
  longint last_accept [MAX_TILES];
  int     stall_cycles;
  int     interlock_cycles;
  int     early_skips;

  always @(posedge clk) begin
    int  t;
    int  index;
    int  y;
    int  p;
    bit  can_start;
    bit  send;
    logic [15:0] v0;
    logic [15:0] v1;
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      tile_start    <= 2'b00;
      tile_skip     <= 2'b00;
      start_tile    <= 0;
      send_tile     <= 0;
      send_index    <= 0;
      stall_cycles     <= 0;
      interlock_cycles <= 0;
      early_skips      <= 0;
    end else begin
      t = send_tile;
      index = send_index;
      if (pair_valid && !pair_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (pair_valid && pair_ready) begin
        if (index == 0) begin
          first_accept[t] = cycle;
        end
        index++;
        if (index == PAIRS) begin
          last_accept[t] = cycle;
          t = next_accepted(t + 1);
          index = 0;
        end
      end
      send_tile  <= t;
      send_index <= index;

      // a rejected tile ends on its loaded bank a few cycles after the previous turn, whether or not
      // that tile has sent its pairs
      tile_start <= 2'b00;
      tile_skip  <= 2'b00;
      can_start = 1'b0;
      if (start_tile < tiles && rejected[start_tile]) begin
        if (cycle >= started_at[start_tile - 1] + longint'(start_delay[start_tile]) && loaded[start_tile % 2]) begin
          tile_skip[start_tile % 2] <= 1'b1;
          started_at[start_tile] = cycle;
          if (t < start_tile) begin
            early_skips <= early_skips + 1;
          end
          start_tile <= start_tile + 1;
        end

      // start the next tile once its bank is loaded and the previous tile is nearly sent
      end else if (start_tile < tiles) begin
        if (start_tile == 0) begin
          can_start = 1'b1;
        end else if (frame_first[start_tile] && (tile_alpha[start_tile] != tile_alpha[start_tile - 1])) begin
          can_start = (t == start_tile) && idle && !pair_valid;
        end else begin
          can_start = (t == start_tile)
                      || ((t == previous_accepted(start_tile)) && (index >= PAIRS - start_lead[start_tile]));
        end
        if (can_start && !loaded[start_tile % 2]) begin
          interlock_cycles <= interlock_cycles + 1;
        end
        if (inject != 2) begin
          can_start = can_start && loaded[start_tile % 2];
        end
        if (start_tile > 0 && started_at[start_tile - 1] == cycle - 1) begin
          can_start = 1'b0;
        end
      end
      if (can_start) begin
        tile_start[start_tile % 2] <= 1'b1;
        started_at[start_tile] = cycle;
        if (frame_first[start_tile]) begin
          alpha <= tile_alpha[start_tile];
        end
        start_tile <= start_tile + 1;
      end

      // next pair
      if (!(pair_valid && !pair_ready)) begin
        send = (t < start_tile) && (cycle >= started_at[t] + longint'(start_delay[t]));
        case (mode)
          0:       send = send;
          1:       send = send && throttle(90);
          2:       send = send && throttle(70);
          default: send = send && throttle(40);
        endcase
        if (send) begin
          y = index / 16;
          p = (y % 2 == 0) ? index % 16 : 15 - index % 16;
          v0 = new_pixel[t][y*32 + 2*p];
          v1 = new_pixel[t][y*32 + 2*p + 1];
          if (inject == 1 && t == inject_tile && index == 37) begin
            v0 = v0 ^ 16'h8000;
          end
          pair_valid  <= 1'b1;
          pair_tag    <= {index == 0, index == PAIRS - 1, 1'(t % 2), 1'(t % 2), 5'(y), 4'(p)};
          pair_value0 <= v0;
          pair_value1 <= v1;
        end else begin
          pair_valid <= 1'b0;
        end
      end
    end
  end

  // tile done and idle checks
  // tile_done on a bank ends that bank's oldest open tile, after its last pair or after its skip. The
  // sequencer frees the bank on it, so a rejected tile must give one too.
  int         done_count;
  int         done_tile [2];
  logic [1:0] skip_seen;
  logic [3:0] accept_history;

  always @(posedge clk) begin
    int done;
    int bank;
    int t;
    if (!rst_n) begin
      done_count     <= 0;
      done_tile      <= '{0, 1};
      skip_seen      <= 2'b00;
      accept_history <= 4'b0000;
    end else begin
      done = done_count;
      for (int b = 0; b < 2; b++) begin
        if (tile_done[b]) begin
          bank = (inject == 3) ? 1 - b : b;
          t = done_tile[bank];
          if (t >= tiles) begin
            $display("ERROR persist_tb: tile_done on bank %0d after its last tile", b);
            errors++;
          end else if (rejected[t] && start_tile <= t) begin
            $display("ERROR persist_tb: tile_done for rejected tile %0d before its skip", t);
            errors++;
          end else if (!rejected[t] && send_tile <= t) begin
            $display("ERROR persist_tb: tile_done for tile %0d before its last pair was accepted", t);
            errors++;
          end
          done_tile[bank] <= t + 2;
          done++;
        end
      end
      done_count <= done;

      // a rejected tile empties its bank for the unload
      for (int b = 0; b < 2; b++) begin
        if (skip_seen[b] && loaded[b]) begin
          $display("ERROR persist_tb: bank %0d still loaded after its rejected tile", b);
          errors++;
        end
      end
      skip_seen <= tile_skip;

      // an accepted pair holds idle low for four cycles at least (queue,
      // difference, product, then the half word or the bank write)
      if (idle && (accept_history != 4'b0000)) begin
        $display("ERROR persist_tb: idle within four cycles of an accepted pair");
        errors++;
      end
      accept_history <= {accept_history[2:0], pair_valid && pair_ready};
      for (int b = 0; b < 2; b++) begin
        t = done_tile[b];
        if (idle && t < tiles && !rejected[t] && send_tile > t && tile_done[b] == 1'b0) begin
          $display("ERROR persist_tb: idle while tile %0d has all pairs accepted and no tile_done", t);
          errors++;
        end
      end
    end
  end

  // ready and valid are low whenever the reset is asserted
  always @(negedge clk) begin
    if (!rst_n && (pi_ready || po_valid)) begin
      $display("ERROR persist_tb: pi_ready %b po_valid %b during reset", pi_ready, po_valid);
      errors++;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) begin
      @(posedge clk);
    end
  endtask

  task automatic reset_pulse();
    // assert between edges, release just after an edge
    #3;
    rst_n = 1'b0;
    #0.5;
    if (pi_ready || po_valid) begin
      $display("ERROR persist_tb: pi_ready %b po_valid %b right after the reset asserted", pi_ready, po_valid);
      errors++;
    end
    new_session();
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic report_tiles();
    longint busy;
    longint gap;
    longint worst_gap;
    longint count;
    int     previous;
    int     skipped;
    busy = 0;
    gap = 0;
    worst_gap = 0;
    count = 0;
    previous = 0;
    skipped = 0;
    for (int t = 1; t < tiles; t++) begin
      if (rejected[t]) begin
        skipped++;
        continue;
      end
      busy += last_accept[t] - first_accept[t] + 1;
      gap += first_accept[t] - last_accept[previous] - 1;
      if (first_accept[t] - last_accept[previous] - 1 > worst_gap) begin
        worst_gap = first_accept[t] - last_accept[previous] - 1;
      end
      previous = t;
      count++;
    end
    if (count == 0) begin
      count = 1;
    end
    $display("persist_tb: %0d tiles, %0d rejected (%0d before the previous tile's last pair), pair cycles per tile %0d, gap between tiles mean %0d worst %0d, pair stalls %0d, reload interlock %0d cycles",
             tiles, skipped, early_skips, busy / count, gap / count, worst_gap, stall_cycles, interlock_cycles);
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 16;
    end
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    // fixed generator-to-unit depth: a tile starts that many pairs before the
    // previous one ends, and its first pair arrives that many cycles after its start
    if (!$value$plusargs("depth=%d", depth)) begin
      depth = 0;
    end
    // percentage of rejected tiles inside a frame, with tile 1 and the last tile rejected when set
    if (!$value$plusargs("skip=%d", skip)) begin
      skip = 0;
    end
    if (tiles < 3 || tiles > MAX_TILES) begin
      $fatal(1, "persist_tb: tiles must be 3 to %0d", MAX_TILES);
    end
    rng = seed * 32'h9E3779B9 + 32'h1234_5678;
    errors = 0;
    cycle = 0;
    alpha = 8'd0;
    po_stop = 1'b0;
    rst_n = 1'b0;
    new_session();
    wait_cycles(3);
    #1;
    rst_n = 1'b1;

    // core reset in mid-traffic, with a po_ word pending when the sink is slow
    if (reset_at > 0) begin
      wait (cycle >= longint'(reset_at));
      po_stop = 1'b1;
      limit = cycle + 3000;
      while (!(po_valid && !po_ready) && cycle < limit) begin
        wait_cycles(1);
      end
      po_stop = 1'b0;
      $display("persist_tb: core reset at cycle %0d, %0d po_ words taken, po_valid %b po_ready %b",
               cycle, po_received, po_valid, po_ready);
      reset_pulse();
    end

    limit = cycle + longint'(tiles) * 4000 + 20000;
    while ((po_received < tiles * 256 || done_count < tiles) && cycle < limit) begin
      wait_cycles(1);
    end
    if (po_received < tiles * 256 || done_count < tiles) begin
      $display("ERROR persist_tb: timeout with %0d of %0d po_ words and %0d of %0d tiles done",
               po_received, tiles * 256, done_count, tiles);
      errors++;
    end
    wait_cycles(800);
    if (po_received != tiles * 256) begin
      $display("ERROR persist_tb: %0d po_ words, expected %0d", po_received, tiles * 256);
      errors++;
    end
    if (mode == 0 && stall_cycles != 0) begin
      $display("ERROR persist_tb: %0d pair stall cycles at peak rate", stall_cycles);
      errors++;
    end
    if (skip > 0 && early_skips == 0) begin
      $display("ERROR persist_tb: no rejected tile ended before the previous tile's last pair");
      errors++;
    end
    report_tiles();
    if (errors != 0) begin
      $fatal(1, "persist_tb: FAIL, %0d errors (seed %0d mode %0d)", errors, seed, mode);
    end
    $display("persist_tb: PASS (seed %0d mode %0d tiles %0d)", seed, mode, tiles);
    $finish;
  end

endmodule

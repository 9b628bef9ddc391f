module win_tb #(
  parameter int WINDOW_DEPTH = 12
);

  localparam int ENTRY_W = (WINDOW_DEPTH > 8) ? 4 : 3;
  localparam int MAX_TILES = 192;
  localparam int MAP_LATENCY = 9;
  localparam int TRACK = 4096;
  localparam real PI = 3.14159265358979;

  typedef enum int {FREE, WAITING, FILLING, READY, ACTIVE, DRAINING} buffer_state_t;

  // device under test

  logic                       clk;
  logic                       rst_n;
  logic                       map_valid;
  logic [12:0]                map_tag;
  logic [1:0]                 map_in_sector;
  logic [15:0]                map_beam_int;
  logic [15:0]                map_beam_frac;
  logic [15:0]                map_sample_int;
  logic [15:0]                map_sample_frac;
  logic                       map_en;
  logic [15:0]                desc_first_beam;
  logic [15:0]                desc_first_sample;
  logic [9:0]                 desc_beam_count;
  logic [11:0]                desc_words_per_beam;
  logic [1:0]                 refill_rd_en;
  logic [1:0]                 refill_buffer;
  logic [15:0]                refill_addr;
  logic [511:0]               refill_rd_data;
  logic [1:0]                 rf_wr_en;
  logic [1:0]                 rf_wr_slot;
  logic [2*WINDOW_DEPTH-1:0]  rf_wr_mask;
  logic [32*WINDOW_DEPTH-1:0] rf_wr_data;
  logic [15:0]                rf_rd_slot;
  logic [8*ENTRY_W-1:0]       rf_rd_entry;
  logic [127:0]               rf_rd_data;
  logic                       pair_valid;
  logic [12:0]                pair_tag;
  logic [1:0]                 pair_pixel_ok;
  logic [15:0]                pair_beam_frac;
  logic [15:0]                pair_sample_frac;
  logic                       pair_ready;
  logic [1:0]                 buffer_release;
  logic                       footprint_short;
  logic                       empty;

  dsc_win_ctrl #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .map_valid           (map_valid),
    .map_tag             (map_tag),
    .map_in_sector       (map_in_sector),
    .map_beam_int        (map_beam_int),
    .map_beam_frac       (map_beam_frac),
    .map_sample_int      (map_sample_int),
    .map_sample_frac     (map_sample_frac),
    .map_en              (map_en),
    .desc_first_beam     (desc_first_beam),
    .desc_first_sample   (desc_first_sample),
    .desc_beam_count     (desc_beam_count),
    .desc_words_per_beam (desc_words_per_beam),
    .refill_rd_en        (refill_rd_en),
    .refill_buffer       (refill_buffer),
    .refill_addr         (refill_addr),
    .refill_rd_data      (refill_rd_data),
    .rf_wr_en            (rf_wr_en),
    .rf_wr_slot          (rf_wr_slot),
    .rf_wr_mask          (rf_wr_mask),
    .rf_wr_data          (rf_wr_data),
    .rf_rd_slot          (rf_rd_slot),
    .rf_rd_entry         (rf_rd_entry),
    .pair_valid          (pair_valid),
    .pair_tag            (pair_tag),
    .pair_pixel_ok       (pair_pixel_ok),
    .pair_beam_frac      (pair_beam_frac),
    .pair_sample_frac    (pair_sample_frac),
    .pair_ready          (pair_ready),
    .buffer_release      (buffer_release),
    .footprint_short     (footprint_short),
    .empty               (empty)
  );

  dsc_win_rf #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_rf (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_en    (rf_wr_en),
    .wr_slot  (rf_wr_slot),
    .wr_mask  (rf_wr_mask),
    .wr_data  (rf_wr_data),
    .rd_slot  (rf_rd_slot),
    .rd_entry (rf_rd_entry),
    .rd_data  (rf_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // stimulus store

  int            tile_count;
  logic [7:0]    tile_first_beam [MAX_TILES];
  logic [7:0]    tile_first_sample [MAX_TILES];
  logic [4:0]    tile_beam_count [MAX_TILES];
  logic [5:0]    tile_words [MAX_TILES];
  logic          pixel_in_sector [MAX_TILES][512][2];
  logic [7:0]    pixel_beam_int [MAX_TILES][512][2];
  logic [7:0]    pixel_beam_frac [MAX_TILES][512][2];
  logic [7:0]    pixel_sample_int [MAX_TILES][512][2];
  logic [7:0]    pixel_sample_frac [MAX_TILES][512][2];

  int unsigned   rng_state;
  string         mode;
  int            ready_percent;
  int            gap_percent;
  int            fill_delay_max;
  int            errors;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % $unsigned(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random() % 1000000) / 1000000.0;
  endfunction

  function automatic logic [15:0] sample_value(int tile, int beam, int sample);
    return {4'(tile), 4'(beam), 8'(sample)} ^ 16'ha5c3;
  endfunction

  // pair p of a tile: row y = p / 16, serpentine column pair
  function automatic int pair_column(int index);
    int y;
    int p;
    y = index / 16;
    p = index % 16;
    return (y % 2 == 0) ? p : 15 - p;
  endfunction

  // tile geometry of a convex sector, the same shape as the mapper's output
  task automatic add_sector_frame(input real apex_x, input real apex_y, input real angle0, input real beam_step,
                                  input int num_beams, input real radius, input real samples_per_pixel,
                                  input int num_samples, input int shrink_percent);
    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 8; tile_x++) begin
        int tile;
        int min_beam;
        int max_beam;
        int min_sample;
        int max_sample;
        tile = tile_count;
        tile_count++;
        min_beam = 1000;
        max_beam = -1;
        min_sample = 1000;
        max_sample = -1;
        for (int index = 0; index < 512; index++) begin
          for (int lane = 0; lane < 2; lane++) begin
            real dx;
            real dy;
            real angle;
            real beam_position;
            real range;
            real sample_position;
            int  beam;
            int  sample;
            logic visible;
            dx = real'(32 * tile_x + 2 * pair_column(index) + lane) - apex_x;
            dy = real'(32 * tile_y + index / 16) - apex_y;
            visible = (dy >= 1.0);
            angle = $atan2(dx, dy) * 180.0 / PI;
            visible = visible && (angle <= 45.0) && (angle >= -45.0);
            beam_position = (angle - angle0) / beam_step;
            visible = visible && (beam_position >= 0.0);
            beam = visible ? int'($floor(beam_position)) : 0;
            visible = visible && (beam <= num_beams - 2);
            range = $sqrt(dx * dx + dy * dy) - radius;
            visible = visible && (range >= 0.0);
            sample_position = visible ? range * samples_per_pixel : 0.0;
            sample = int'($floor(sample_position));
            visible = visible && (sample <= num_samples - 2);
            pixel_in_sector[tile][index][lane] = visible;
            pixel_beam_int[tile][index][lane] = visible ? 8'(beam) : 8'(next_random());
            pixel_sample_int[tile][index][lane] = visible ? 8'(sample) : 8'(next_random());
            pixel_beam_frac[tile][index][lane] = visible ? 8'(int'($floor((beam_position - real'(beam)) * 256.0))) : 8'd0;
            pixel_sample_frac[tile][index][lane] = visible ? 8'(int'($floor((sample_position - real'(sample)) * 256.0))) : 8'd0;
            if (visible) begin
              if (beam < min_beam) min_beam = beam;
              if (beam > max_beam) max_beam = beam;
              if (sample < min_sample) min_sample = sample;
              if (sample > max_sample) max_sample = sample;
            end
          end
        end
        if (max_beam < 0) begin
          tile_first_beam[tile] = 8'(random_range(0, 200));
          tile_first_sample[tile] = 8'(8 * random_range(0, 20));
          tile_beam_count[tile] = 5'(random_range(1, 16));
          tile_words[tile] = 6'(random_range(1, 8));
        end else begin
          int count;
          int words;
          count = max_beam + 2 - min_beam;
          if (count > 16) count = 16;
          words = (max_sample + 2 - (min_sample / 8) * 8 + 7) / 8;
          if (words > 32) words = 32;
          tile_first_beam[tile] = 8'(min_beam);
          tile_first_sample[tile] = 8'((min_sample / 8) * 8);
          if (random_range(0, 99) < shrink_percent) begin
            case (random_range(0, 2))
              0: if (count > 2) count--;
              1: if (words > 1) words--;
              default: if (min_beam < 250) tile_first_beam[tile] = 8'(min_beam + 1);
            endcase
          end
          tile_beam_count[tile] = 5'(count);
          tile_words[tile] = 6'(words);
        end
      end
    end
  endtask

  // random walks with wide lane spacing, footprint misses and worst-case misses at tile edges
  task automatic add_stress_tiles(input int tiles);
    for (int n = 0; n < tiles; n++) begin
      int tile;
      int count;
      int words;
      int beam;
      int sample;
      tile = tile_count;
      tile_count++;
      count = (random_range(0, 3) == 0) ? random_range(2, 16) : 16;
      words = random_range(3, 32);
      tile_first_beam[tile] = 8'(random_range(0, 239));
      tile_first_sample[tile] = 8'(8 * random_range(0, 32 - words));
      tile_beam_count[tile] = 5'(count);
      tile_words[tile] = 6'(words);
      beam = random_range(0, count - 2);
      sample = random_range(0, 8 * words - 2);
      for (int index = 0; index < 512; index++) begin
        int beams [2];
        int samples [2];
        if (random_range(0, 3) == 0) beam = beam + random_range(-1, 1);
        if (random_range(0, 40) == 0) beam = random_range(0, count - 2);
        if (random_range(0, 2) == 0) sample = sample + random_range(-2, 2);
        if (random_range(0, 40) == 0) sample = random_range(0, 8 * words - 2);
        if (beam < 0) beam = 0;
        if (beam > count - 2) beam = count - 2;
        if (sample < 0) sample = 0;
        if (sample > 8 * words - 2) sample = 8 * words - 2;
        beams[0] = beam;
        samples[0] = sample;
        case (random_range(0, 9))
          0, 1, 2, 3: beams[1] = beam;
          4, 5, 6:    beams[1] = beam + 1;
          7:          beams[1] = beam + 2;
          8:          beams[1] = beam + 3;
          default:    beams[1] = beam - 1;
        endcase
        samples[1] = (random_range(0, 7) == 0) ? sample + random_range(-14, 14) : sample + random_range(-1, 1);
        if (beams[1] < 0) beams[1] = 0;
        if (beams[1] > count - 2) beams[1] = count - 2;
        if (samples[1] < 0) samples[1] = 0;
        if (samples[1] > 8 * words - 2) samples[1] = 8 * words - 2;
        // first pair: two beams of each parity, every one straddling a word
        if (index == 0 && count >= 8 && words >= 3) begin
          beams[0] = 4;
          beams[1] = 6;
          samples[0] = 7;
          samples[1] = 15;
        end
        // the last two pairs: all four slots taken, then four straddling misses just before the release
        if (index == 510 && count >= 12) begin
          beams[0] = 8;
          beams[1] = 10;
        end
        if (index == 511 && count >= 12 && words >= 3) begin
          beams[0] = 0;
          beams[1] = 2;
          samples[0] = 7;
          samples[1] = 15;
        end
        for (int lane = 0; lane < 2; lane++) begin
          pixel_in_sector[tile][index][lane] = (random_range(0, 19) != 0) || index == 0 || index >= 510;
          pixel_beam_int[tile][index][lane] = 8'(int'(tile_first_beam[tile]) + beams[lane]);
          pixel_sample_int[tile][index][lane] = 8'(int'(tile_first_sample[tile]) + samples[lane]);
          pixel_beam_frac[tile][index][lane] = 8'(next_random());
          pixel_sample_frac[tile][index][lane] = 8'(next_random());
          // a few pixels just outside the footprint
          if (random_range(0, 99) == 0 && index != 0 && index < 510) begin
            case (random_range(0, 3))
              0: pixel_beam_int[tile][index][lane] = 8'(int'(tile_first_beam[tile]) + count - 1);
              1: pixel_sample_int[tile][index][lane] = 8'(int'(tile_first_sample[tile]) + 8 * words - 1);
              2: pixel_beam_int[tile][index][lane] = 8'(int'(tile_first_beam[tile]) - 1);
              default: pixel_sample_int[tile][index][lane] = 8'(int'(tile_first_sample[tile]) - 1);
            endcase
          end
        end
      end
    end
  endtask

  // footprint check of a lane, from the descriptor
  function automatic logic expect_ok(int tile, int index, int lane);
    int lb;
    int ls;
    lb = int'(pixel_beam_int[tile][index][lane]) - int'(tile_first_beam[tile]);
    ls = int'(pixel_sample_int[tile][index][lane]) - int'(tile_first_sample[tile]);
    return pixel_in_sector[tile][index][lane] && lb >= 0 && lb <= int'(tile_beam_count[tile]) - 2
        && ls >= 0 && ls <= 8 * int'(tile_words[tile]) - 2;
  endfunction

  function automatic logic [12:0] expect_tag(int tile, int index);
    int y;
    y = index / 16;
    return {index == 0, index == 511, 1'(tile % 2), 1'(tile % 2), 5'(y), 4'(pair_column(index))};
  endfunction

  // sequencer, mapper, macros, downstream

  buffer_state_t buffer_state [2];
  int            buffer_tile [2];
  int            buffer_delay [2];
  int            buffer_position [2];
  int            next_fill_tile;
  int            gen_tile;
  int            gen_pair;
  logic          stage_valid [MAP_LATENCY];
  int            stage_tile [MAP_LATENCY];
  int            stage_pair [MAP_LATENCY];
  logic          map_new;
  logic [127:0]  macro_mem [4][256];
  int            track_tile [TRACK];
  int            track_pair [TRACK];
  int            track_head;
  int            track_tail;
  int            in_flight;
  longint        cycle;
  longint        first_emit_cycle;
  longint        last_consume_cycle;
  longint        tile_done_cycle [MAX_TILES];
  int            consumed;
  int            checked_taps;
  int            ok_lanes;
  int            short_expected;
  int            short_seen;
  int            releases [MAX_TILES];
  int            release_count;
  int            refill_words;
  int            stall_left;
  int            idle_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    logic gate_en;
    logic [511:0] read_data;
    logic         emit;

    cycle++;

    // macros: reads first, data valid in the next cycle only
    for (int m = 0; m < 4; m++) begin
      read_data[128*m +: 128] = {next_random(), next_random(), next_random(), next_random()};
    end
    if (rst_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (refill_rd_en[parity]) begin
          int b;
          int addr;
          int tile;
          int beam;
          b = int'(refill_buffer[parity]);
          addr = int'(refill_addr[8*parity +: 8]);
          tile = buffer_tile[b];
          beam = 2 * (addr / 32) + parity;
          refill_words++;
          if (buffer_state[b] != ACTIVE && buffer_state[b] != DRAINING) begin
            fail($sformatf("refill read of buffer %0d in state %0d", b, buffer_state[b]));
          end
          if (beam >= int'(tile_beam_count[tile]) || addr % 32 >= int'(tile_words[tile])) begin
            fail($sformatf("refill read outside the footprint: buffer %0d parity %0d address %0d", b, parity, addr));
          end
          read_data[128*(2*b + parity) +: 128] = macro_mem[2*b + parity][addr];
        end
      end
    end
    refill_rd_data <= read_data;

    // footprint writer, one word a cycle, after the buffer's release
    for (int b = 0; b < 2; b++) begin
      case (buffer_state[b])
        FREE: begin
          if (next_fill_tile < tile_count && next_fill_tile % 2 == b && rst_n) begin
            buffer_tile[b] = next_fill_tile;
            next_fill_tile++;
            buffer_delay[b] = (random_range(0, 1) == 0) ? 0 : random_range(0, fill_delay_max);
            buffer_position[b] = 0;
            buffer_state[b] = WAITING;
            desc_first_beam[8*b +: 8] <= tile_first_beam[buffer_tile[b]];
            desc_first_sample[8*b +: 8] <= tile_first_sample[buffer_tile[b]];
            desc_beam_count[5*b +: 5] <= tile_beam_count[buffer_tile[b]];
            desc_words_per_beam[6*b +: 6] <= tile_words[buffer_tile[b]];
          end
        end
        WAITING: begin
          if (buffer_delay[b] == 0) begin
            buffer_state[b] = FILLING;
          end else begin
            buffer_delay[b]--;
          end
        end
        FILLING: begin
          int tile;
          int beam;
          int word;
          logic [127:0] data;
          tile = buffer_tile[b];
          beam = buffer_position[b] / int'(tile_words[tile]);
          word = buffer_position[b] % int'(tile_words[tile]);
          for (int i = 0; i < 8; i++) begin
            data[16*i +: 16] = sample_value(tile, beam, 8 * word + i);
          end
          for (int parity = 0; parity < 2; parity++) begin
            if (refill_rd_en[parity] && int'(refill_buffer[parity]) == b && parity == beam % 2) begin
              fail($sformatf("footprint write meets a refill read on macro %0d", 2 * b + parity));
            end
          end
          macro_mem[2 * b + beam % 2][32 * (beam / 2) + word] = data;
          buffer_position[b]++;
          if (buffer_position[b] == int'(tile_beam_count[tile]) * int'(tile_words[tile])) begin
            buffer_state[b] = READY;
          end
        end
        default: begin
        end
      endcase
    end

    // release pulses
    for (int b = 0; b < 2; b++) begin
      if (rst_n && buffer_release[b]) begin
        if (buffer_state[b] != DRAINING) begin
          fail($sformatf("release of buffer %0d in state %0d", b, buffer_state[b]));
        end else begin
          releases[buffer_tile[b]]++;
          release_count++;
          buffer_state[b] = FREE;
        end
      end
    end

    if (rst_n && footprint_short) begin
      short_seen++;
    end

    // downstream: compare every delivered pair with the footprint
    if (rst_n && pair_valid && pair_ready) begin
      if (track_head == track_tail) begin
        fail("pair delivered with none outstanding");
      end else begin
        int tile;
        int index;
        tile = track_tile[track_head % TRACK];
        index = track_pair[track_head % TRACK];
        track_head++;
        if (pair_tag != expect_tag(tile, index)) begin
          fail($sformatf("tile %0d pair %0d: tag %h, expected %h", tile, index, pair_tag, expect_tag(tile, index)));
        end
        for (int lane = 0; lane < 2; lane++) begin
          logic ok;
          ok = expect_ok(tile, index, lane);
          if (pair_pixel_ok[lane] != ok) begin
            fail($sformatf("tile %0d pair %0d lane %0d: pixel_ok %0d, expected %0d", tile, index, lane, pair_pixel_ok[lane], ok));
          end
          if (pair_beam_frac[8*lane +: 8] != pixel_beam_frac[tile][index][lane]
              || pair_sample_frac[8*lane +: 8] != pixel_sample_frac[tile][index][lane]) begin
            fail($sformatf("tile %0d pair %0d lane %0d: fractions differ", tile, index, lane));
          end
          if (ok) begin
            int lb;
            int ls;
            ok_lanes++;
            lb = int'(pixel_beam_int[tile][index][lane]) - int'(tile_first_beam[tile]);
            ls = int'(pixel_sample_int[tile][index][lane]) - int'(tile_first_sample[tile]);
            for (int tap = 0; tap < 4; tap++) begin
              logic [15:0] expected;
              expected = sample_value(tile, lb + tap / 2, ls + tap % 2);
              checked_taps++;
              if (rf_rd_data[16*(4*lane + tap) +: 16] != expected) begin
                fail($sformatf("tile %0d pair %0d lane %0d tap %0d: %h, expected %h (beam %0d sample %0d)",
                               tile, index, lane, tap, rf_rd_data[16*(4*lane + tap) +: 16], expected,
                               lb + tap / 2, ls + tap % 2));
              end
            end
          end
        end
        consumed++;
        last_consume_cycle = cycle;
        if (index == 511) begin
          tile_done_cycle[tile] = cycle;
        end
      end
    end

    // exact empty flag, against pushes seen at the mapper output
    if (rst_n) begin
      if (empty != (in_flight == 0)) begin
        fail($sformatf("empty %0d with %0d pairs in the window", empty, in_flight));
      end
      in_flight = in_flight + ((map_valid && map_new) ? 1 : 0) - ((pair_valid && pair_ready) ? 1 : 0);
    end

    // generator and mapper advance together on the gated clock
    gate_en = map_en || !rst_n;
    map_new = gate_en;
    if (gate_en) begin
      emit = 1'b0;
      if (rst_n && gen_tile < tile_count && random_range(0, 99) >= gap_percent) begin
        int b;
        b = gen_tile % 2;
        if (buffer_tile[b] == gen_tile && (buffer_state[b] == READY || buffer_state[b] == ACTIVE)) begin
          emit = 1'b1;
          buffer_state[b] = ACTIVE;
        end
      end
      for (int i = MAP_LATENCY - 1; i > 0; i--) begin
        stage_valid[i] = stage_valid[i - 1];
        stage_tile[i] = stage_tile[i - 1];
        stage_pair[i] = stage_pair[i - 1];
      end
      stage_valid[0] = emit;
      stage_tile[0] = (gen_tile < tile_count) ? gen_tile : tile_count - 1;
      stage_pair[0] = gen_pair;
      if (emit) begin
        if (first_emit_cycle < 0) first_emit_cycle = cycle;
        track_tile[track_tail % TRACK] = gen_tile;
        track_pair[track_tail % TRACK] = gen_pair;
        track_tail++;
        for (int lane = 0; lane < 2; lane++) begin
          if (pixel_in_sector[gen_tile][gen_pair][lane] && !expect_ok(gen_tile, gen_pair, lane)) begin
            short_expected++;
            break;
          end
        end
        gen_pair++;
        if (gen_pair == 512) begin
          buffer_state[gen_tile % 2] = DRAINING;
          gen_pair = 0;
          gen_tile++;
        end
      end
    end
    begin
      int tile;
      int index;
      tile = stage_tile[MAP_LATENCY - 1];
      index = stage_pair[MAP_LATENCY - 1];
      map_valid <= stage_valid[MAP_LATENCY - 1];
      map_tag <= expect_tag(tile, index);
      for (int lane = 0; lane < 2; lane++) begin
        map_in_sector[lane] <= pixel_in_sector[tile][index][lane];
        map_beam_int[8*lane +: 8] <= pixel_beam_int[tile][index][lane];
        map_beam_frac[8*lane +: 8] <= pixel_beam_frac[tile][index][lane];
        map_sample_int[8*lane +: 8] <= pixel_sample_int[tile][index][lane];
        map_sample_frac[8*lane +: 8] <= pixel_sample_frac[tile][index][lane];
      end
    end

    // downstream readiness, with bursts of back-pressure
    if (stall_left > 0) begin
      stall_left--;
      pair_ready <= 1'b0;
    end else if (ready_percent < 100 && random_range(0, 199) == 0) begin
      stall_left = random_range(1, 24);
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= (random_range(0, 99) < ready_percent);
    end

    if (rst_n) begin
      idle_cycles = (pair_valid && pair_ready) ? 0 : idle_cycles + 1;
    end
  end

  // run

  initial begin
    int unsigned seed;
    int frames;
    longint min_tile;
    longint max_tile;
    longint sector_sum;
    int sector_tiles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode)) mode = "reference";
    rng_state = seed * 2654435761 + 12345;
    if (rng_state == 0) rng_state = 1;
    errors = 0;
    tile_count = 0;
    ready_percent = 100;
    gap_percent = 0;
    fill_delay_max = 0;

    if (mode == "reference") begin
      // convex, +/-45 degrees, 55 beams, 256 samples, probe face on the top row
      add_sector_frame(128.0, -85.0, -45.0, 90.0 / 54.0, 55, 85.0, 256.0 / 255.0, 256, 0);
      add_sector_frame(128.0, -85.0, -45.0, 90.0 / 54.0, 55, 85.0, 256.0 / 255.0, 256, 0);
    end else if (mode == "random") begin
      if (!$value$plusargs("frames=%d", frames)) frames = 2;
      ready_percent = 80;
      gap_percent = 10;
      fill_delay_max = 300;
      if (frames > MAX_TILES / 64) frames = MAX_TILES / 64;
      for (int f = 0; f < frames; f++) begin
        real apex_x;
        real apex_y;
        real radius;
        int beams;
        int samples;
        real spread;
        real depth;
        apex_x = random_real(40.0, 216.0);
        apex_y = random_real(-200.0, -2.0);
        radius = random_real(0.0, -apex_y);
        beams = random_range(16, 160);
        samples = random_range(64, 256);
        spread = random_real(50.0, 90.0);
        depth = $sqrt(128.0 * 128.0 + (256.0 - apex_y) * (256.0 - apex_y)) - radius;
        add_sector_frame(apex_x, apex_y, -spread / 2.0, spread / real'(beams - 1), beams, radius,
                         random_real(0.8, 1.5) * real'(samples - 2) / depth, samples, 25);
      end
    end else if (mode == "stress") begin
      int tiles;
      if (!$value$plusargs("tiles=%d", tiles)) tiles = 24;
      if (tiles > MAX_TILES) tiles = MAX_TILES;
      ready_percent = 75;
      gap_percent = 5;
      fill_delay_max = 40;
      add_stress_tiles(tiles);
    end else begin
      $display("FAIL unknown mode %s", mode);
      $finish;
    end

    for (int b = 0; b < 2; b++) begin
      buffer_state[b] = FREE;
      buffer_tile[b] = -1;
    end
    for (int i = 0; i < MAP_LATENCY; i++) begin
      stage_valid[i] = 1'b0;
      stage_tile[i] = 0;
      stage_pair[i] = 0;
    end
    for (int t = 0; t < MAX_TILES; t++) begin
      releases[t] = 0;
    end
    next_fill_tile = 0;
    gen_tile = 0;
    gen_pair = 0;
    track_head = 0;
    track_tail = 0;
    in_flight = 0;
    cycle = 0;
    first_emit_cycle = -1;
    consumed = 0;
    checked_taps = 0;
    ok_lanes = 0;
    short_expected = 0;
    short_seen = 0;
    release_count = 0;
    refill_words = 0;
    stall_left = 0;
    idle_cycles = 0;
    map_new = 1'b1;
    map_valid = 1'b0;
    map_tag = '0;
    map_in_sector = '0;
    map_beam_int = '0;
    map_beam_frac = '0;
    map_sample_int = '0;
    map_sample_frac = '0;
    desc_first_beam = '0;
    desc_first_sample = '0;
    desc_beam_count = '0;
    desc_words_per_beam = '0;
    refill_rd_data = '0;
    pair_ready = 1'b1;
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        macro_mem[m][a] = {next_random(), next_random(), next_random(), next_random()};
      end
    end

    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (consumed < 512 * tile_count && idle_cycles < 20000) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);

    // end of run checks
    if (consumed != 512 * tile_count) fail($sformatf("%0d of %0d pairs delivered", consumed, 512 * tile_count));
    if (track_head != track_tail) fail("pairs left outstanding");
    if (!empty) fail("window not empty at the end");
    if (release_count != tile_count) fail($sformatf("%0d releases for %0d tiles", release_count, tile_count));
    for (int t = 0; t < tile_count; t++) begin
      if (releases[t] != 1) fail($sformatf("tile %0d released %0d times", t, releases[t]));
    end
    if (short_seen != short_expected) fail($sformatf("%0d footprint-short pulses, expected %0d", short_seen, short_expected));
    if (checked_taps == 0) fail("no tap was checked");

    min_tile = 1 << 40;
    max_tile = 0;
    sector_sum = 0;
    sector_tiles = 0;
    for (int t = 1; t < tile_count; t++) begin
      longint span;
      span = tile_done_cycle[t] - tile_done_cycle[t - 1];
      if (span < min_tile) min_tile = span;
      if (span > max_tile) max_tile = span;
      sector_sum = sector_sum + span;
      sector_tiles++;
    end

    $display("RESULT depth %0d mode %s seed %0d: %0d tiles, %0d pairs, %0d lanes in footprint, %0d taps checked, %0d footprint-short, %0d refill words",
             WINDOW_DEPTH, mode, seed, tile_count, consumed, ok_lanes, checked_taps, short_seen, refill_words);
    $display("RESULT depth %0d mode %s seed %0d: %0d cycles, %.3f pairs per cycle, tile cycles min %0d mean %.1f max %0d",
             WINDOW_DEPTH, mode, seed, last_consume_cycle - first_emit_cycle + 1,
             real'(consumed) / real'(last_consume_cycle - first_emit_cycle + 1),
             min_tile, real'(sector_sum) / real'(sector_tiles > 0 ? sector_tiles : 1), max_tile);
    if (errors != 0) begin
      $fatal(1, "FAIL depth %0d mode %s seed %0d: %0d errors", WINDOW_DEPTH, mode, seed, errors);
    end
    $display("PASS depth %0d mode %s seed %0d", WINDOW_DEPTH, mode, seed);
    $finish;
  end

endmodule

module dsc_win_ctrl #(
  parameter int WINDOW_DEPTH = 12,
  localparam int ENTRY_W = (WINDOW_DEPTH > 8) ? 4 : 3
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        map_valid,
  input  logic [12:0]                 map_tag,
  input  logic [1:0]                  map_in_sector,
  input  logic [15:0]                 map_beam_int,
  input  logic [15:0]                 map_beam_frac,
  input  logic [15:0]                 map_sample_int,
  input  logic [15:0]                 map_sample_frac,
  output logic                        map_en,

  input  logic [15:0]                 desc_first_beam,
  input  logic [15:0]                 desc_first_sample,
  input  logic [9:0]                  desc_beam_count,
  input  logic [11:0]                 desc_words_per_beam,

  output logic [1:0]                  refill_rd_en,
  output logic [1:0]                  refill_buffer,
  output logic [15:0]                 refill_addr,
  input  logic [511:0]                refill_rd_data,

  output logic [1:0]                  rf_wr_en,
  output logic [1:0]                  rf_wr_slot,
  output logic [2*WINDOW_DEPTH-1:0]   rf_wr_mask,
  output logic [32*WINDOW_DEPTH-1:0]  rf_wr_data,
  output logic [15:0]                 rf_rd_slot,
  output logic [8*ENTRY_W-1:0]        rf_rd_entry,

  output logic                        pair_valid,
  output logic [12:0]                 pair_tag,
  output logic [1:0]                  pair_pixel_ok,
  output logic [15:0]                 pair_beam_frac,
  output logic [15:0]                 pair_sample_frac,
  input  logic                        pair_ready,

  output logic [1:0]                  buffer_release,
  output logic                        footprint_short,
  output logic                        empty
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int PHASES = (DEPTH == 12) ? 3 : DEPTH / 8;
  localparam int SPAN_MAX = (DEPTH < 9) ? DEPTH : 9;
  localparam int OFFSET_MAX = (16 - DEPTH < 7) ? 16 - DEPTH : 7;

  // The mapper can deliver two more pairs after map_en is computed low (one
  // through the map_en flop, one through the clock gate), so the FIFO resumes
  // the mapper only with three entries free.
  localparam int SKID_DEPTH = 6;
  localparam int SKID_RESUME = SKID_DEPTH - 3;
  localparam int QUEUE_DEPTH = 3;

  localparam int MAP_W = 79;
  localparam int WORD_W = 19;
  localparam int QUEUE_W = 13 + 2 + 16 + 16 + 8 + 4 * ENTRY_W + 4;

  // sample index modulo three (6-bit input)
  function automatic logic [1:0] mod3(input logic [5:0] value);
    logic [3:0] sum;
    sum = {3'b0, value[0]} + {2'b0, value[1], 1'b0} + {3'b0, value[2]}
        + {2'b0, value[3], 1'b0} + {3'b0, value[4]} + {2'b0, value[5], 1'b0};
    case (sum)
      4'd0, 4'd3, 4'd6, 4'd9: mod3 = 2'd0;
      4'd1, 4'd4, 4'd7:       mod3 = 2'd1;
      default:                mod3 = 2'd2;
    endcase
  endfunction

  // (a - b) mod 3 for residues 0..2
  function automatic logic [1:0] sub_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] diff;
    diff = {1'b0, a} + 3'd3 - {1'b0, b};
    sub_mod3 = (diff >= 3'd3) ? 2'(diff - 3'd3) : diff[1:0];
  endfunction

  // sample of the word that entry e receives at a rotation phase, or -1
  function automatic int source_of(input int entry, input int phase);
    int offset;
    offset = (entry + DEPTH - (8 * phase) % DEPTH) % DEPTH;
    source_of = (offset < 8) ? offset : -1;
  endfunction

  // every depth has at most two sources per entry: entry mod 8 and this one
  function automatic int alternate_of(input int entry);
    alternate_of = entry % 8;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (source_of(entry, phase) >= 0 && source_of(entry, phase) != entry % 8) begin
        alternate_of = source_of(entry, phase);
      end
    end
  endfunction

  function automatic logic [1:0] next_phase(input logic [1:0] phase);
    next_phase = (phase == 2'(PHASES - 1)) ? 2'd0 : phase + 2'd1;
  endfunction

  // samples of the second word that stay inside the window
  function automatic logic [7:0] upper_mask(input logic [2:0] offset);
    for (int j = 0; j < 8; j++) begin
      upper_mask[j] = (j + 9 <= int'(offset) + DEPTH);
    end
  endfunction

  function automatic logic [WORD_W-1:0] make_word(input logic [7:0] addr, input logic half,
                                                  input logic [7:0] mask, input logic [1:0] phase);
    make_word = {addr, half, mask, phase};
  endfunction

  // skid FIFO and mapper enable

  // The head entry is a register of its own, so the pre-check starts from a flop. A free store
  // entry is written on every cycle and kept only when the pointer moves.
  logic [MAP_W-1:0] store_q [SKID_DEPTH-1];
  logic [2:0]       store_wr_q;
  logic [2:0]       store_rd_q;
  logic [2:0]       store_count_q;
  logic [MAP_W-1:0] head_q;
  logic             head_valid_q;
  logic [2:0]       skid_count_q;
  logic             map_en_q;
  logic             map_step_q;
  logic [MAP_W-1:0] map_word;
  logic             skid_push;
  logic             skid_pop;
  logic             head_from_input;
  logic             head_from_store;
  logic             store_push;
  logic             pc_load;

  assign map_en = map_en_q;
  assign map_word = {map_tag, map_in_sector, map_beam_int, map_beam_frac, map_sample_int, map_sample_frac};

  // the mapper output is new only in the cycle after an enabled edge
  assign skid_push = map_valid && map_step_q;
  assign skid_pop = head_valid_q && pc_load;
  assign head_from_input = skid_push && (store_count_q == 3'd0) && (!head_valid_q || pc_load);
  assign head_from_store = skid_pop && (store_count_q != 3'd0);
  assign store_push = skid_push && !head_from_input;

  always_ff @(posedge clk) begin
    if (head_from_input) begin
      head_q <= map_word;
    end else if (head_from_store) begin
      head_q <= store_q[store_rd_q];
    end
    if (store_count_q != 3'(SKID_DEPTH - 1)) begin
      store_q[store_wr_q] <= map_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      store_wr_q <= '0;
      store_rd_q <= '0;
      store_count_q <= '0;
      skid_count_q <= '0;
      map_en_q <= 1'b1;
      map_step_q <= 1'b1;
    end else begin
      head_valid_q <= head_from_input || head_from_store || (head_valid_q && !pc_load);
      if (store_push) begin
        store_wr_q <= (store_wr_q == 3'(SKID_DEPTH - 2)) ? 3'd0 : store_wr_q + 3'd1;
      end
      if (head_from_store) begin
        store_rd_q <= (store_rd_q == 3'(SKID_DEPTH - 2)) ? 3'd0 : store_rd_q + 3'd1;
      end
      if (store_push && !head_from_store) begin
        store_count_q <= store_count_q + 3'd1;
      end else if (head_from_store && !store_push) begin
        store_count_q <= store_count_q - 3'd1;
      end
      if (skid_push && !skid_pop) begin
        skid_count_q <= skid_count_q + 3'd1;
      end else if (skid_pop && !skid_push) begin
        skid_count_q <= skid_count_q - 3'd1;
      end
      map_en_q <= (skid_count_q <= 3'(SKID_RESUME));
      map_step_q <= map_en_q;
    end
  end

  // pre-check

  // descriptor limits, registered a cycle after the descriptor, which is set before its footprint is written
  logic [9:0] beam_limit_q [2];
  logic [8:0] sample_limit_q [2];
  logic [1:0] first_word_mod3_q [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      beam_limit_q[b] <= {2'b0, desc_first_beam[8*b +: 8]} + {5'b0, desc_beam_count[5*b +: 5]} - 10'd2;
      sample_limit_q[b] <= {1'b0, desc_first_sample[8*b +: 8]} + {desc_words_per_beam[6*b +: 6], 3'b0} - 9'd2;
      first_word_mod3_q[b] <= mod3({1'b0, desc_first_sample[8*b+3 +: 5]});
    end
  end

  logic [MAP_W-1:0] head;
  logic [12:0]      head_tag;
  logic [1:0]       head_in_sector;
  logic [15:0]      head_beam_int;
  logic [15:0]      head_beam_frac;
  logic [15:0]      head_sample_int;
  logic [15:0]      head_sample_frac;
  logic             head_buffer;
  logic [7:0]       first_beam;
  logic [7:0]       first_sample;
  logic [9:0]       beam_limit;
  logic [8:0]       sample_limit;
  logic [1:0]       first_word_mod3;

  assign head = head_q;
  assign {head_tag, head_in_sector, head_beam_int, head_beam_frac, head_sample_int, head_sample_frac} = head;
  assign head_buffer = head_tag[10];
  assign first_beam = desc_first_beam[8*head_buffer +: 8];
  assign first_sample = desc_first_sample[8*head_buffer +: 8];
  assign beam_limit = beam_limit_q[head_buffer];
  assign sample_limit = sample_limit_q[head_buffer];
  assign first_word_mod3 = first_word_mod3_q[head_buffer];

  logic [1:0]         lane_ok;
  logic [1:0]         lane_short;
  logic [3:0]         lane_beam [2];
  logic [7:0]         lane_sample [2];
  logic [ENTRY_W-1:0] lane_entry0 [2];
  logic [ENTRY_W-1:0] lane_entry1 [2];
  logic [1:0]         merge;
  logic               need_valid [2][2];
  logic [2:0]         need_pair [2][2];
  logic [7:0]         need_first [2][2];
  logic [7:0]         need_top [2][2];
  logic [4:0]         need_word [2][2];
  logic               need_two [2][2];
  logic [2:0]         need_offset [2][2];
  logic [1:0]         need_phase [2][2];

  // first_sample is a multiple of eight, so word crossings and spans come from the raw indices
  always_comb begin
    logic [7:0] sample_int [2];
    logic [3:0] beam_of [2][2];
    logic       low_is_0;
    logic [8:0] rise;
    logic [8:0] fall;
    logic       span_ok;
    logic [7:0] low;
    logic [7:0] top;
    logic       merged_two;
    logic       single_two [2];
    logic [1:0] word_phase [2];

    for (int lane = 0; lane < 2; lane++) begin
      logic [7:0] beam_int;
      beam_int = head_beam_int[8*lane +: 8];
      sample_int[lane] = head_sample_int[8*lane +: 8];
      lane_ok[lane] = head_in_sector[lane]
                   && (beam_int >= first_beam) && !beam_limit[9] && ({2'b0, beam_int} <= beam_limit)
                   && (sample_int[lane] >= first_sample) && ({1'b0, sample_int[lane]} <= sample_limit);
      lane_short[lane] = head_in_sector[lane] && !lane_ok[lane];
      lane_beam[lane] = beam_int[3:0] - first_beam[3:0];
      lane_sample[lane] = {sample_int[lane][7:3] - first_sample[7:3], sample_int[lane][2:0]};

      // word phase and entry straight from the raw index, in parallel with the subtraction
      if (DEPTH == 12) begin
        logic [1:0] word_mod3;
        logic [1:0] quad_mod3;
        word_mod3 = sub_mod3(mod3({1'b0, sample_int[lane][7:3]}), first_word_mod3);
        quad_mod3 = mod3({3'b0, word_mod3, sample_int[lane][2]});
        word_phase[lane] = word_mod3;
        lane_entry0[lane] = ENTRY_W'({quad_mod3, sample_int[lane][1:0]});
      end else if (DEPTH == 16) begin
        word_phase[lane] = {1'b0, sample_int[lane][3] ^ first_sample[3]};
        lane_entry0[lane] = ENTRY_W'({sample_int[lane][3] ^ first_sample[3], sample_int[lane][2:0]});
      end else begin
        word_phase[lane] = 2'd0;
        lane_entry0[lane] = ENTRY_W'(sample_int[lane][2:0]);
      end
      lane_entry1[lane] = (lane_entry0[lane] == ENTRY_W'(DEPTH - 1)) ? '0 : lane_entry0[lane] + 1'b1;
      single_two[lane] = (sample_int[lane][2:0] == 3'd7);
      for (int parity = 0; parity < 2; parity++) begin
        beam_of[lane][parity] = (lane_beam[lane][0] == parity[0]) ? lane_beam[lane] : lane_beam[lane] + 4'd1;
      end
    end

    // pairs too wide for one slot keep one need per lane
    low_is_0 = (sample_int[0] <= sample_int[1]);
    rise = {1'b0, sample_int[1]} - {1'b0, sample_int[0]};
    fall = {1'b0, sample_int[0]} - {1'b0, sample_int[1]};
    span_ok = low_is_0 ? (rise <= 9'(SPAN_MAX - 2)) : (fall <= 9'(SPAN_MAX - 2));
    low = low_is_0 ? lane_sample[0] : lane_sample[1];
    top = low_is_0 ? lane_sample[1] : lane_sample[0];
    merged_two = low_is_0 ? ((sample_int[1][7:3] != sample_int[0][7:3]) || single_two[1])
                          : ((sample_int[0][7:3] != sample_int[1][7:3]) || single_two[0]);

    for (int parity = 0; parity < 2; parity++) begin
      merge[parity] = lane_ok[0] && lane_ok[1] && (beam_of[0][parity] == beam_of[1][parity]) && span_ok;
      need_valid[parity][0] = lane_ok[0];
      need_valid[parity][1] = lane_ok[1] && !merge[parity];
      need_pair[parity][0] = beam_of[0][parity][3:1];
      need_pair[parity][1] = beam_of[1][parity][3:1];
      need_first[parity][0] = merge[parity] ? low : lane_sample[0];
      need_top[parity][0] = merge[parity] ? top : lane_sample[0];
      need_two[parity][0] = merge[parity] ? merged_two : single_two[0];
      need_first[parity][1] = lane_sample[1];
      need_top[parity][1] = lane_sample[1];
      need_two[parity][1] = single_two[1];
      need_phase[parity][0] = (merge[parity] && !low_is_0) ? word_phase[1] : word_phase[0];
      need_phase[parity][1] = word_phase[1];
      for (int k = 0; k < 2; k++) begin
        need_word[parity][k] = need_first[parity][k][7:3];
        if (!need_two[parity][k]) begin
          need_offset[parity][k] = 3'd0;
        end else if (int'(need_first[parity][k][2:0]) > OFFSET_MAX) begin
          need_offset[parity][k] = 3'(OFFSET_MAX);
        end else begin
          need_offset[parity][k] = need_first[parity][k][2:0];
        end
      end
    end
  end

  // pre-check register

  logic               pc_valid_q;
  logic [12:0]        pc_tag_q;
  logic [1:0]         pc_ok_q;
  logic [15:0]        pc_beam_frac_q;
  logic [15:0]        pc_sample_frac_q;
  logic [1:0]         pc_parity_q;
  logic [ENTRY_W-1:0] pc_entry0_q [2];
  logic [ENTRY_W-1:0] pc_entry1_q [2];
  logic [1:0]         pc_merge_q;
  logic               pc_need_valid_q [4];
  logic [2:0]         pc_need_pair_q [4];
  logic [7:0]         pc_need_first_q [4];
  logic [7:0]         pc_need_top_q [4];
  logic [4:0]         pc_need_word_q [4];
  logic               pc_need_two_q [4];
  logic [2:0]         pc_need_offset_q [4];
  logic [1:0]         pc_need_phase_q [4];
  logic               footprint_short_q;
  logic               check_pass;

  assign pc_load = !pc_valid_q || check_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid_q <= 1'b0;
      footprint_short_q <= 1'b0;
    end else begin
      if (pc_load) begin
        pc_valid_q <= head_valid_q;
      end
      footprint_short_q <= skid_pop && (lane_short != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (pc_load) begin
      pc_tag_q <= head_tag;
      pc_ok_q <= lane_ok;
      pc_beam_frac_q <= head_beam_frac;
      pc_sample_frac_q <= head_sample_frac;
      pc_merge_q <= merge;
      for (int lane = 0; lane < 2; lane++) begin
        pc_parity_q[lane] <= lane_beam[lane][0];
        pc_entry0_q[lane] <= lane_entry0[lane];
        pc_entry1_q[lane] <= lane_entry1[lane];
      end
      for (int parity = 0; parity < 2; parity++) begin
        for (int k = 0; k < 2; k++) begin
          pc_need_valid_q[2*parity + k] <= need_valid[parity][k];
          pc_need_pair_q[2*parity + k] <= need_pair[parity][k];
          pc_need_first_q[2*parity + k] <= need_first[parity][k];
          pc_need_top_q[2*parity + k] <= need_top[parity][k];
          pc_need_word_q[2*parity + k] <= need_word[parity][k];
          pc_need_two_q[2*parity + k] <= need_two[parity][k];
          pc_need_offset_q[2*parity + k] <= need_offset[parity][k];
          pc_need_phase_q[2*parity + k] <= need_phase[parity][k];
        end
      end
    end
  end

  assign footprint_short = footprint_short_q;

  // check stage

  logic             tag_valid_q [4];
  logic             tag_buffer_q [4];
  logic [2:0]       tag_pair_q [4];
  logic [7:0]       tag_first_q [4];
  logic [7:0]       tag_last_q [4];
  logic [1:0]       pend_q [4];
  logic [2:0]       use_q [4];
  logic [1:0]       recent_q;
  logic [1:0]       seq_left_q [2];
  logic [WORD_W-1:0] seq_word_q [6];
  logic             seq_buffer_q [2];
  logic             wb_valid_q [2];
  logic             wb_half_q [2];
  logic             wb_buffer_q [2];
  logic [DEPTH-1:0] wb_mask_q [2];
  logic [DEPTH-1:0] wb_alternate_q [2];
  logic [DEPTH-1:0] issue_mask [2];
  logic [DEPTH-1:0] issue_alternate [2];

  logic             rd_valid_q;
  logic [3:0]       rd_used_q;
  logic             rd_consume;
  logic [2:0]       queue_count_q;

  logic             pc_buffer;
  logic             hit [2][2][2];
  logic [3:0]       slot_free;
  logic             miss [2][2];
  logic [1:0]       all_hit;
  logic [1:0]       use_a;
  logic [1:0]       parity_ok;
  logic             fill [2][2];
  logic             half_of [2][2];
  logic [1:0]       seq_busy;
  logic [1:0]       detect;
  logic [2:0]       word_count [2];
  logic [WORD_W-1:0] position [2][4];
  logic [WORD_W-1:0] issue_word [2];
  logic [1:0]       fill_pend [2][2];
  logic [3:0]       request_uses;

  assign pc_buffer = pc_tag_q[10];
  assign seq_busy[0] = (seq_left_q[0] != 2'd0);
  assign seq_busy[1] = (seq_left_q[1] != 2'd0);
  assign rd_consume = rd_valid_q && pair_ready;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_free[slot] = (use_q[slot] == 3'd0) || (use_q[slot] == 3'd1 && rd_consume && rd_used_q[slot]);
    end

    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 2; k++) begin
        for (int half = 0; half < 2; half++) begin
          hit[parity][k][half] = pc_need_valid_q[2*parity + k]
                              && tag_valid_q[parity + 2*half]
                              && (tag_buffer_q[parity + 2*half] == pc_buffer)
                              && (tag_pair_q[parity + 2*half] == pc_need_pair_q[2*parity + k])
                              && (tag_first_q[parity + 2*half] <= pc_need_first_q[2*parity + k])
                              && (pc_need_top_q[2*parity + k] < tag_last_q[parity + 2*half]);
        end
        miss[parity][k] = pc_need_valid_q[2*parity + k] && !hit[parity][k][0] && !hit[parity][k][1];
      end
    end
  end

  // victim choice: assignment a puts need k on half k, assignment b crosses them
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic fill_a0;
      logic fill_a1;
      logic fill_b0;
      logic fill_b1;
      logic fit_a;
      logic fit_b;
      logic prefer_a;
      logic recent;

      recent = recent_q[parity];
      all_hit[parity] = !miss[parity][0] && !miss[parity][1];

      fill_a0 = pc_need_valid_q[2*parity + 0] && !hit[parity][0][0];
      fill_a1 = pc_need_valid_q[2*parity + 1] && !hit[parity][1][1];
      fill_b1 = pc_need_valid_q[2*parity + 0] && !hit[parity][0][1];
      fill_b0 = pc_need_valid_q[2*parity + 1] && !hit[parity][1][0];
      fit_a = (!fill_a0 || slot_free[parity]) && (!fill_a1 || slot_free[parity + 2]);
      fit_b = (!fill_b0 || slot_free[parity]) && (!fill_b1 || slot_free[parity + 2]);

      // fewer refills first, then the half not loaded most recently
      if (fill_a0 && fill_a1) begin
        prefer_a = fill_b0 && fill_b1;
      end else begin
        prefer_a = (fill_b0 && fill_b1) || (fill_a0 ? recent : !recent);
      end
      use_a[parity] = fit_a && (!fit_b || prefer_a);
      parity_ok[parity] = all_hit[parity] || ((fit_a || fit_b) && !seq_busy[parity]);

      if (all_hit[parity]) begin
        fill[parity][0] = 1'b0;
        fill[parity][1] = 1'b0;
        for (int k = 0; k < 2; k++) begin
          half_of[parity][k] = hit[parity][k][recent] ? recent : !recent;
        end
      end else if (use_a[parity]) begin
        fill[parity][0] = fill_a0;
        fill[parity][1] = fill_a1;
        half_of[parity][0] = 1'b0;
        half_of[parity][1] = 1'b1;
      end else begin
        fill[parity][0] = fill_b0;
        fill[parity][1] = fill_b1;
        half_of[parity][0] = 1'b1;
        half_of[parity][1] = 1'b0;
      end
    end
  end

  assign check_pass = pc_valid_q && (queue_count_q != 3'(QUEUE_DEPTH)) && parity_ok[0] && parity_ok[1];

  // refill words in issue order: need 0 then need 1, low word first
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [WORD_W-1:0] low_word [2];
      logic [WORD_W-1:0] high_word [2];
      logic              two0;
      logic              two1;

      for (int k = 0; k < 2; k++) begin
        logic [7:0] low_mask;
        low_mask = pc_need_two_q[2*parity + k] ? (8'hff << pc_need_offset_q[2*parity + k]) : 8'hff;
        low_word[k] = make_word({pc_need_pair_q[2*parity + k], pc_need_word_q[2*parity + k]}, half_of[parity][k],
                                low_mask, pc_need_phase_q[2*parity + k]);
        high_word[k] = make_word({pc_need_pair_q[2*parity + k], pc_need_word_q[2*parity + k] + 5'd1}, half_of[parity][k],
                                 upper_mask(pc_need_offset_q[2*parity + k]), next_phase(pc_need_phase_q[2*parity + k]));
      end

      two0 = pc_need_two_q[2*parity + 0];
      two1 = pc_need_two_q[2*parity + 1];
      word_count[parity] = (miss[parity][0] ? 3'd1 + 3'(two0) : 3'd0) + (miss[parity][1] ? 3'd1 + 3'(two1) : 3'd0);
      position[parity][0] = miss[parity][0] ? low_word[0] : low_word[1];
      position[parity][1] = miss[parity][0] ? (two0 ? high_word[0] : low_word[1]) : high_word[1];
      position[parity][2] = (miss[parity][0] && two0) ? low_word[1] : high_word[1];
      position[parity][3] = high_word[1];

      // cycles until the last word of each need is written
      fill_pend[parity][0] = {1'b0, two0};
      fill_pend[parity][1] = (miss[parity][0] ? 2'd1 + 2'(two0) : 2'd0) + 2'(two1);

      detect[parity] = check_pass && !all_hit[parity];
      issue_word[parity] = seq_busy[parity] ? seq_word_q[3*parity + 0] : position[parity][0];

      refill_rd_en[parity] = seq_busy[parity] || detect[parity];
      refill_buffer[parity] = seq_busy[parity] ? seq_buffer_q[parity] : pc_buffer;
      refill_addr[8*parity +: 8] = issue_word[parity][WORD_W-1 -: 8];
    end
  end

  // refill sequencers and write-back registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        seq_left_q[parity] <= 2'd0;
        wb_valid_q[parity] <= 1'b0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (detect[parity]) begin
          seq_left_q[parity] <= 2'(word_count[parity] - 3'd1);
        end else if (seq_busy[parity]) begin
          seq_left_q[parity] <= seq_left_q[parity] - 2'd1;
        end
        wb_valid_q[parity] <= refill_rd_en[parity];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!seq_busy[parity]) begin
        seq_word_q[3*parity + 0] <= position[parity][1];
        seq_word_q[3*parity + 1] <= position[parity][2];
        seq_word_q[3*parity + 2] <= position[parity][3];
        seq_buffer_q[parity] <= pc_buffer;
      end else begin
        seq_word_q[3*parity + 0] <= seq_word_q[3*parity + 1];
        seq_word_q[3*parity + 1] <= seq_word_q[3*parity + 2];
      end
      wb_half_q[parity] <= issue_word[parity][10];
      wb_buffer_q[parity] <= refill_buffer[parity];
      wb_mask_q[parity] <= issue_mask[parity];
      wb_alternate_q[parity] <= issue_alternate[parity];
    end
  end

  // write-back: rotate so sample s lands in entry s mod WINDOW_DEPTH. The per-entry source
  // select and mask are registered at issue, so no select fans out across a whole port.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [7:0] mask;
      logic [1:0] phase;
      mask = issue_word[parity][9:2];
      phase = issue_word[parity][1:0];
      for (int entry = 0; entry < DEPTH; entry++) begin
        issue_mask[parity][entry] = 1'b0;
        issue_alternate[parity][entry] = 1'b0;
        for (int ph = 0; ph < PHASES; ph++) begin
          if (phase == 2'(ph) && source_of(entry, ph) >= 0) begin
            issue_mask[parity][entry] = mask[source_of(entry, ph) % 8];
            issue_alternate[parity][entry] = (source_of(entry, ph) != entry % 8);
          end
        end
      end
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [127:0] word;
      word = wb_buffer_q[parity] ? refill_rd_data[128*(2+parity) +: 128] : refill_rd_data[128*parity +: 128];
      rf_wr_en[parity] = wb_valid_q[parity];
      rf_wr_slot[parity] = wb_half_q[parity];
      rf_wr_mask[DEPTH*parity +: DEPTH] = wb_mask_q[parity];
      for (int entry = 0; entry < DEPTH; entry++) begin
        rf_wr_data[16*(DEPTH*parity + entry) +: 16] = wb_alternate_q[parity][entry] ? word[16*alternate_of(entry) +: 16]
                                                                                   : word[16*(entry % 8) +: 16];
      end
    end
  end

  // slot tags, pending writes, use counters
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      request_uses[slot] = 1'b0;
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 2; k++) begin
        if (pc_need_valid_q[2*parity + k]) begin
          request_uses[parity + 2*half_of[parity][k]] = 1'b1;
        end
      end
    end
  end

  logic [7:0] window_first [2][2];
  logic [7:0] window_last [2][2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 2; k++) begin
        window_first[parity][k] = {pc_need_word_q[2*parity + k], pc_need_offset_q[2*parity + k]};
        window_last[parity][k] = pc_need_two_q[2*parity + k] ? window_first[parity][k] + 8'(DEPTH - 1)
                                                          : {pc_need_word_q[2*parity + k], 3'b111};
      end
    end
  end

  logic [1:0] release_wait_q;
  logic [1:0] release_fire;
  logic [1:0] buffer_release_q;

  // A buffer is released only after the refill reads of its last request have all been issued,
  // so the footprint writer never meets a refill read on the buffer's macros.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_fire[b] = release_wait_q[b]
                     && !(seq_busy[0] && seq_buffer_q[0] == b[0])
                     && !(seq_busy[1] && seq_buffer_q[1] == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        tag_valid_q[slot] <= 1'b0;
        tag_buffer_q[slot] <= 1'b0;
        pend_q[slot] <= 2'd0;
        use_q[slot] <= 3'd0;
      end
      recent_q <= 2'b00;
      release_wait_q <= 2'b00;
      buffer_release_q <= 2'b00;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (pend_q[slot] != 2'd0) begin
          pend_q[slot] <= pend_q[slot] - 2'd1;
        end
        if (release_fire[tag_buffer_q[slot]]) begin
          tag_valid_q[slot] <= 1'b0;
        end
        if (check_pass && request_uses[slot] && !(rd_consume && rd_used_q[slot])) begin
          use_q[slot] <= use_q[slot] + 3'd1;
        end else if (!(check_pass && request_uses[slot]) && rd_consume && rd_used_q[slot]) begin
          use_q[slot] <= use_q[slot] - 3'd1;
        end
      end

      for (int parity = 0; parity < 2; parity++) begin
        for (int half = 0; half < 2; half++) begin
          if (detect[parity] && fill[parity][half]) begin
            logic k;
            k = (half_of[parity][1] == half[0]);
            tag_valid_q[parity + 2*half] <= 1'b1;
            tag_buffer_q[parity + 2*half] <= pc_buffer;
            tag_pair_q[parity + 2*half] <= pc_need_pair_q[2*parity + k];
            tag_first_q[parity + 2*half] <= window_first[parity][k];
            tag_last_q[parity + 2*half] <= window_last[parity][k];
            pend_q[parity + 2*half] <= fill_pend[parity][k];
          end
        end
        if (detect[parity]) begin
          recent_q[parity] <= miss[parity][1] ? half_of[parity][1] : half_of[parity][0];
        end
      end

      for (int b = 0; b < 2; b++) begin
        release_wait_q[b] <= (release_wait_q[b] && !release_fire[b])
                          || (check_pass && pc_tag_q[11] && pc_buffer == b[0]);
      end
      buffer_release_q <= release_fire;
    end
  end

  assign buffer_release = buffer_release_q;

  // queue between check and read stage

  logic [QUEUE_W-1:0] queue_q [QUEUE_DEPTH];
  logic [1:0]         queue_wr_q;
  logic [1:0]         queue_rd_q;
  logic [QUEUE_W-1:0] queue_in;
  logic [QUEUE_W-1:0] queue_head;
  logic               rd_load;

  always_comb begin
    logic [1:0]         slot_low [2];
    logic [1:0]         slot_high [2];
    for (int lane = 0; lane < 2; lane++) begin
      logic q;
      logic k_low;
      logic k_high;
      q = pc_parity_q[lane];
      k_low = pc_merge_q[q] ? 1'b0 : lane[0];
      k_high = pc_merge_q[!q] ? 1'b0 : lane[0];
      slot_low[lane] = {half_of[q][k_low], q};
      slot_high[lane] = {half_of[!q][k_high], !q};
    end
    queue_in = {pc_tag_q, pc_ok_q, pc_beam_frac_q, pc_sample_frac_q,
                slot_low[1], slot_high[1], slot_low[0], slot_high[0],
                pc_entry1_q[1], pc_entry0_q[1], pc_entry1_q[0], pc_entry0_q[0],
                request_uses};
  end

  assign queue_head = queue_q[queue_rd_q];

  // the tail entry is free whenever the queue is not full, so only the pointer waits for check_pass
  always_ff @(posedge clk) begin
    if (queue_count_q != 3'(QUEUE_DEPTH)) begin
      queue_q[queue_wr_q] <= queue_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_q <= '0;
      queue_rd_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (check_pass) begin
        queue_wr_q <= (queue_wr_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_wr_q + 2'd1;
      end
      if (rd_load) begin
        queue_rd_q <= (queue_rd_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_rd_q + 2'd1;
      end
      if (check_pass && !rd_load) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (rd_load && !check_pass) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  // read stage

  logic [12:0]        head_pair_tag;
  logic [1:0]         head_ok;
  logic [15:0]        head_pair_beam_frac;
  logic [15:0]        head_pair_sample_frac;
  logic [1:0]         head_slot_low [2];
  logic [1:0]         head_slot_high [2];
  logic [ENTRY_W-1:0] head_entry0 [2];
  logic [ENTRY_W-1:0] head_entry1 [2];
  logic [3:0]         head_used;
  logic               head_ready;

  assign {head_pair_tag, head_ok, head_pair_beam_frac, head_pair_sample_frac,
          head_slot_low[1], head_slot_high[1], head_slot_low[0], head_slot_high[0],
          head_entry1[1], head_entry0[1], head_entry1[0], head_entry0[0],
          head_used} = queue_head;

  always_comb begin
    head_ready = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (head_used[slot] && pend_q[slot] != 2'd0) begin
        head_ready = 1'b0;
      end
    end
  end

  assign rd_load = (queue_count_q != 3'd0) && head_ready && (!rd_valid_q || pair_ready);

  logic [12:0] rd_tag_q;
  logic [1:0]  rd_ok_q;
  logic [15:0] rd_beam_frac_q;
  logic [15:0] rd_sample_frac_q;
  logic [15:0] rd_slot_q;
  logic [8*ENTRY_W-1:0] rd_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else if (rd_load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_consume) begin
      rd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_tag_q <= head_pair_tag;
      rd_ok_q <= head_ok;
      rd_beam_frac_q <= head_pair_beam_frac;
      rd_sample_frac_q <= head_pair_sample_frac;
      rd_used_q <= head_used;
      for (int lane = 0; lane < 2; lane++) begin
        for (int tap = 0; tap < 4; tap++) begin
          rd_slot_q[2*(4*lane + tap) +: 2] <= (tap < 2) ? head_slot_low[lane] : head_slot_high[lane];
          rd_entry_q[ENTRY_W*(4*lane + tap) +: ENTRY_W] <= tap[0] ? head_entry1[lane] : head_entry0[lane];
        end
      end
    end
  end

  assign pair_valid = rd_valid_q;
  assign pair_tag = rd_tag_q;
  assign pair_pixel_ok = rd_ok_q;
  assign pair_beam_frac = rd_beam_frac_q;
  assign pair_sample_frac = rd_sample_frac_q;
  assign rf_rd_slot = rd_slot_q;
  assign rf_rd_entry = rd_entry_q;

  assign empty = (skid_count_q == 3'd0) && !pc_valid_q && (queue_count_q == 3'd0) && !rd_valid_q;

  // assertions, with counters that feed nothing else

  logic [2:0] check_words_q [4];
  logic [2:0] check_age_q [4];
  logic [2:0] peak_run_q;
  logic [3:0] slot_written;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_written[slot] = wb_valid_q[slot % 2] && (wb_half_q[slot % 2] == slot[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        check_words_q[slot] <= 3'd0;
        check_age_q[slot] <= 3'd0;
      end
      peak_run_q <= 3'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (detect[slot % 2] && fill[slot % 2][slot / 2]) begin
          check_words_q[slot] <= 3'd1 + 3'(pc_need_two_q[2*(slot % 2) + int'(half_of[slot % 2][1] == slot[1])]);
          check_age_q[slot] <= 3'd1;
        end else begin
          check_words_q[slot] <= check_words_q[slot] - 3'(slot_written[slot] && check_words_q[slot] != 3'd0);
          if (check_words_q[slot] != 3'd0 && check_age_q[slot] != 3'd7) begin
            check_age_q[slot] <= check_age_q[slot] + 3'd1;
          end
        end
      end

      if ((skid_count_q != 3'd0) && pair_ready && !(pc_valid_q && !check_pass) && (detect == 2'b00)) begin
        peak_run_q <= (peak_run_q == 3'd7) ? 3'd7 : peak_run_q + 3'd1;
      end else begin
        peak_run_q <= 3'd0;
      end

      for (int slot = 0; slot < 4; slot++) begin
        assert (check_words_q[slot] == 3'd0 || check_age_q[slot] < 3'd5)
          else $error("window slot %0d refill not readable within five cycles of its detection", slot);
        assert (!(rd_load && head_used[slot] && check_words_q[slot] > 3'(slot_written[slot])))
          else $error("window read stage issued a pair before slot %0d was written", slot);
        assert (!(rd_consume && rd_used_q[slot] && use_q[slot] == 3'd0))
          else $error("window slot %0d use counter underflow", slot);
      end
      for (int parity = 0; parity < 2; parity++) begin
        for (int k = 0; k < 2; k++) begin
          assert (!detect[parity] || !pc_need_valid_q[2*parity + k] || fill[parity][half_of[parity][k]] == miss[parity][k])
            else $error("window refill does not match the miss of need %0d on parity %0d", k, parity);
        end
      end
      assert (!(skid_push && skid_count_q == 3'(SKID_DEPTH)))
        else $error("window skid FIFO overflow");
      // peak rate: four cycles of supply, no wait, no miss and a ready downstream give a pair
      assert (peak_run_q < 3'd4 || rd_valid_q)
        else $error("window read stage idle on a no-miss stretch");
    end
  end

endmodule

module dsc_persist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [12:0] pair_tag,
  input  logic [15:0] pair_value0,
  input  logic [15:0] pair_value1,
  input  logic [1:0]  tile_start,
  input  logic [1:0]  tile_skip,
  input  logic [7:0]  alpha,
  input  logic        pi_valid,
  input  logic [63:0] pi_data,
  output logic        pi_ready,
  output logic        po_valid,
  output logic [63:0] po_data,
  input  logic        po_ready,
  output logic [1:0]  loaded,
  output logic [1:0]  tile_done,
  output logic        idle
);

  localparam int OLD_DEPTH = 3;
  localparam int PI_DEPTH  = 4;
  localparam int PO_DEPTH  = 4;

  // pair queue
  logic [44:0] queue_entry [2];
  logic        queue_wptr;
  logic        queue_rptr;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        pair_ready_q;
  logic        pair_push;
  logic        pair_pop;
  logic [12:0] head_tag;
  logic [15:0] head_value0;
  logic [15:0] head_value1;
  logic        head_second;

  // old words read ahead
  logic [63:0] old_data [OLD_DEPTH];
  logic [8:0]  old_word [OLD_DEPTH];
  logic [1:0]  old_wptr;
  logic [1:0]  old_rptr;
  logic [2:0]  old_count;
  logic        old_space;
  logic        old_pop;
  logic [63:0] old_head;
  logic [15:0] old_pick0;
  logic [15:0] old_pick1;

  // blend stages
  logic               s1_valid;
  logic               s1_bank;
  logic               s1_second;
  logic               s1_half;
  logic               s1_last;
  logic [7:0]         s1_addr;
  logic signed [16:0] s1_diff0;
  logic signed [16:0] s1_diff1;
  logic [15:0]        s1_old0;
  logic [15:0]        s1_old1;
  logic               s2_valid;
  logic               s2_bank;
  logic               s2_second;
  logic               s2_half;
  logic               s2_last;
  logic [7:0]         s2_addr;
  logic signed [25:0] s2_product0;
  logic signed [25:0] s2_product1;
  logic [15:0]        s2_old0;
  logic [15:0]        s2_old1;
  logic [15:0]        new0;
  logic [15:0]        new1;
  logic               half_pending;

  // read-ahead engine
  logic       engine_busy;
  logic       engine_bank;
  logic [7:0] engine_seq;
  logic [7:0] engine_addr;
  logic [1:0] start_pending;
  logic [1:0] engine_take;

  // bank state and schedule
  logic [1:0] active_q;
  logic [1:0] loaded_q;
  logic [1:0] xfer;
  logic [8:0] unload_ptr [2];
  logic [8:0] reload_ptr [2];
  logic       unload_bank;
  logic       reload_bank;
  logic [1:0] last_unload;
  logic [1:0] rmw_write;
  logic [1:0] rmw_read;
  logic [1:0] unload_ok;
  logic [1:0] reload_ok;
  logic [1:0] unload_go;
  logic [1:0] reload_go;
  logic [1:0] tile_done_q;

  // bank ports
  logic [1:0]  rd_en_q;
  logic [1:0]  rd_unload_q;
  logic [7:0]  rd_addr_q [2];
  logic [1:0]  wr_en_q;
  logic [1:0]  wr_reload_q;
  logic [1:0]  wr_last_q;
  logic [7:0]  wr_addr_q [2];
  logic [63:0] wr_data_q [2];
  logic [63:0] rd_data [2];

  // read return
  logic       rmw_s1;
  logic       rmw_s1_bank;
  logic       rmw_s2;
  logic       rmw_s2_bank;
  logic [7:0] rmw_s2_addr;
  logic       unload_s1;
  logic       unload_s1_bank;
  logic       unload_s2;
  logic       unload_s2_bank;

  // persistence in
  logic [63:0] pi_entry [PI_DEPTH];
  logic [1:0]  pi_wptr;
  logic [1:0]  pi_rptr;
  logic [2:0]  pi_count;
  logic [2:0]  pi_count_next;
  logic        pi_ready_q;
  logic        pi_push;
  logic        pi_pop;

  // persistence out
  logic [63:0] po_entry [PO_DEPTH];
  logic [1:0]  po_wptr;
  logic [1:0]  po_rptr;
  logic [2:0]  po_count;
  logic        po_space;
  logic        po_free;
  logic        po_pop;
  logic        po_valid_q;
  logic [63:0] po_data_q;

  // the sum equals alpha * in + (256 - alpha) * old + 128, which stays within
  // 128 to 256 * 65535 + 128, so the result needs no saturation
  function automatic logic [15:0] blend(input logic signed [25:0] product, input logic [15:0] old);
    logic signed [25:0] sum;
    sum = product + $signed({2'b00, old, 8'h80});
    return sum[23:8];
  endfunction

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer, input logic step, input int depth);
    if (!step) begin
      return pointer;
    end
    if (pointer == 2'(depth - 1)) begin
      return 2'd0;
    end
    return pointer + 2'd1;
  endfunction

  // pair queue
  assign pair_push = pair_valid && pair_ready_q;
  assign {head_tag, head_value1, head_value0} = queue_entry[queue_rptr];
  assign head_second = head_tag[4] ^ head_tag[0];
  assign pair_pop = (queue_count != 2'd0) && (old_count != 3'd0);
  assign queue_count_next = queue_count + {1'b0, pair_push} - {1'b0, pair_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wptr   <= 1'b0;
      queue_rptr   <= 1'b0;
      queue_count  <= 2'd0;
      pair_ready_q <= 1'b0;
    end else begin
      queue_wptr   <= queue_wptr ^ pair_push;
      queue_rptr   <= queue_rptr ^ pair_pop;
      queue_count  <= queue_count_next;
      pair_ready_q <= queue_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_push) begin
      queue_entry[queue_wptr] <= {pair_tag, pair_value1, pair_value0};
    end
  end

  // old word for the head pair
  assign old_head  = old_data[old_rptr];
  assign old_pick0 = head_tag[0] ? old_head[47:32] : old_head[15:0];
  assign old_pick1 = head_tag[0] ? old_head[63:48] : old_head[31:16];
  assign old_pop   = pair_pop && head_second;
  assign old_space = ({1'b0, old_count} + {3'b000, rmw_s1} + {3'b000, rmw_s2}) < 4'(OLD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_wptr  <= 2'd0;
      old_rptr  <= 2'd0;
      old_count <= 3'd0;
    end else begin
      old_wptr  <= next_pointer(old_wptr, rmw_s2, OLD_DEPTH);
      old_rptr  <= next_pointer(old_rptr, old_pop, OLD_DEPTH);
      old_count <= old_count + {2'b00, rmw_s2} - {2'b00, old_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_s2) begin
      old_data[old_wptr] <= rd_data[rmw_s2_bank];
      old_word[old_wptr] <= {rmw_s2_bank, rmw_s2_addr};
    end
  end

  // difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pair_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      s1_bank   <= head_tag[9];
      s1_second <= head_second;
      s1_half   <= head_tag[0];
      s1_last   <= head_tag[11];
      s1_addr   <= {head_tag[8:4], head_tag[3:1]};
      s1_diff0  <= $signed({1'b0, head_value0}) - $signed({1'b0, old_pick0});
      s1_diff1  <= $signed({1'b0, head_value1}) - $signed({1'b0, old_pick1});
      s1_old0   <= old_pick0;
      s1_old1   <= old_pick1;
    end
  end

  // product with alpha
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_bank     <= s1_bank;
      s2_second   <= s1_second;
      s2_half     <= s1_half;
      s2_last     <= s1_last;
      s2_addr     <= s1_addr;
      s2_product0 <= s1_diff0 * $signed({1'b0, alpha});
      s2_product1 <= s1_diff1 * $signed({1'b0, alpha});
      s2_old0     <= s1_old0;
      s2_old1     <= s1_old1;
    end
  end

  // accumulate into the bank write word
  assign new0 = blend(s2_product0, s2_old0);
  assign new1 = blend(s2_product1, s2_old1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_pending <= 1'b0;
    end else if (s2_valid) begin
      half_pending <= !s2_second;
    end
  end

  // read-ahead in serpentine word order
  assign engine_addr    = {engine_seq[7:3], engine_seq[2:0] ^ {3{engine_seq[3]}}};
  assign engine_take[0] = !engine_busy && start_pending[0];
  assign engine_take[1] = !engine_busy && !start_pending[0] && start_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy   <= 1'b0;
      engine_bank   <= 1'b0;
      engine_seq    <= 8'd0;
      start_pending <= 2'b00;
    end else begin
      start_pending <= (start_pending | tile_start) & ~engine_take;
      if (engine_busy) begin
        if (rmw_read != 2'b00) begin
          engine_seq  <= engine_seq + 8'd1;
          engine_busy <= engine_seq != 8'd255;
        end
      end else if (start_pending != 2'b00) begin
        engine_busy <= 1'b1;
        engine_bank <= engine_take[1];
        engine_seq  <= 8'd0;
      end
    end
  end

  // bank schedule
  // a blended word must be written in the cycle after its second pair leaves
  // the product stage, so it takes precedence over the read-ahead
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      xfer[b]      = !active_q[b] && !loaded_q[b];
      rmw_write[b] = s2_valid && s2_second && (s2_bank == 1'(b));
      rmw_read[b]  = !rmw_write[b] && engine_busy && (engine_bank == 1'(b)) && old_space;
      unload_ok[b] = xfer[b] && (unload_bank == 1'(b)) && !unload_ptr[b][8] && po_space;
      reload_ok[b] = xfer[b] && (reload_bank == 1'(b)) && (reload_ptr[b] < unload_ptr[b]) && (pi_count != 3'd0);
      unload_go[b] = !rmw_write[b] && !rmw_read[b] && unload_ok[b] && (!reload_ok[b] || !last_unload[b]);
      reload_go[b] = !rmw_write[b] && !rmw_read[b] && reload_ok[b] && !unload_go[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q     <= 2'b00;
      rd_unload_q <= 2'b00;
      wr_en_q     <= 2'b00;
      wr_reload_q <= 2'b00;
      wr_last_q   <= 2'b00;
      active_q    <= 2'b00;
      loaded_q    <= 2'b00;
      last_unload <= 2'b00;
      tile_done_q <= 2'b00;
      unload_bank <= 1'b0;
      reload_bank <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        unload_ptr[b] <= 9'd256;
        reload_ptr[b] <= 9'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        rd_en_q[b]     <= rmw_read[b] || unload_go[b];
        rd_unload_q[b] <= unload_go[b];
        wr_en_q[b]     <= rmw_write[b] || reload_go[b];
        wr_reload_q[b] <= reload_go[b];
        wr_last_q[b]   <= rmw_write[b] && s2_last;
        tile_done_q[b] <= (wr_en_q[b] && wr_last_q[b]) || tile_skip[b];
        if (unload_go[b] || reload_go[b]) begin
          last_unload[b] <= unload_go[b];
        end

        // a rejected tile hands its loaded bank straight to the unload
        if ((wr_en_q[b] && wr_last_q[b]) || tile_skip[b]) begin
          active_q[b]   <= 1'b0;
          loaded_q[b]   <= 1'b0;
          unload_ptr[b] <= 9'd0;
          reload_ptr[b] <= 9'd0;
        end else begin
          if (unload_go[b]) begin
            unload_ptr[b] <= unload_ptr[b] + 9'd1;
          end
          if (reload_go[b]) begin
            reload_ptr[b] <= reload_ptr[b] + 9'd1;
          end
          if (loaded_q[b] && tile_start[b]) begin
            loaded_q[b] <= 1'b0;
            active_q[b] <= 1'b1;
          end
          if (xfer[b] && wr_en_q[b] && wr_reload_q[b] && reload_ptr[b][8]) begin
            loaded_q[b] <= 1'b1;
          end
        end
      end

      if ((unload_go != 2'b00) && (unload_ptr[unload_bank][7:0] == 8'hFF)) begin
        unload_bank <= !unload_bank;
      end
      if ((reload_go != 2'b00) && (reload_ptr[reload_bank][7:0] == 8'hFF)) begin
        reload_bank <= !reload_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rmw_read[b]) begin
        rd_addr_q[b] <= engine_addr;
      end else if (unload_go[b]) begin
        rd_addr_q[b] <= unload_ptr[b][7:0];
      end

      if (rmw_write[b]) begin
        wr_addr_q[b] <= s2_addr;
      end else if (reload_go[b]) begin
        wr_addr_q[b] <= reload_ptr[b][7:0];
      end

      if (reload_go[b]) begin
        wr_data_q[b] <= pi_entry[pi_rptr];
      end else if (s2_valid && (s2_bank == 1'(b))) begin
        if (s2_half) begin
          wr_data_q[b][63:32] <= {new1, new0};
        end else begin
          wr_data_q[b][31:0] <= {new1, new0};
        end
      end
    end
  end

  // read return, data on the macro outputs the cycle after rd_en
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_s1    <= 1'b0;
      rmw_s2    <= 1'b0;
      unload_s1 <= 1'b0;
      unload_s2 <= 1'b0;
    end else begin
      rmw_s1    <= rmw_read != 2'b00;
      rmw_s2    <= rmw_s1;
      unload_s1 <= unload_go != 2'b00;
      unload_s2 <= unload_s1;
    end
  end

  always_ff @(posedge clk) begin
    rmw_s1_bank    <= rmw_read[1];
    rmw_s2_bank    <= rmw_s1_bank;
    rmw_s2_addr    <= rd_addr_q[rmw_s1_bank];
    unload_s1_bank <= unload_go[1];
    unload_s2_bank <= unload_s1_bank;
  end

  // banks
  dsc_sram_256x64 u_persist_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[0]),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[0]),
    .wr_data (wr_data_q[0]),
    .rd_data (rd_data[0])
  );

  dsc_sram_256x64 u_persist_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[1]),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[1]),
    .wr_data (wr_data_q[1]),
    .rd_data (rd_data[1])
  );

  // persistence in
  assign pi_ready      = pi_ready_q && rst_n;
  assign pi_push       = pi_valid && pi_ready;
  assign pi_pop        = reload_go != 2'b00;
  assign pi_count_next = pi_count + {2'b00, pi_push} - {2'b00, pi_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pi_wptr    <= 2'd0;
      pi_rptr    <= 2'd0;
      pi_count   <= 3'd0;
      pi_ready_q <= 1'b0;
    end else begin
      pi_wptr    <= next_pointer(pi_wptr, pi_push, PI_DEPTH);
      pi_rptr    <= next_pointer(pi_rptr, pi_pop, PI_DEPTH);
      pi_count   <= pi_count_next;
      pi_ready_q <= pi_count_next != 3'(PI_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (pi_push) begin
      pi_entry[pi_wptr] <= pi_data;
    end
  end

  // persistence out
  assign po_space = ({1'b0, po_count} + {3'b000, unload_s1} + {3'b000, unload_s2}) < 4'(PO_DEPTH);
  assign po_free  = !po_valid_q || po_ready;
  assign po_pop   = po_free && (po_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      po_wptr    <= 2'd0;
      po_rptr    <= 2'd0;
      po_count   <= 3'd0;
      po_valid_q <= 1'b0;
    end else begin
      po_wptr  <= next_pointer(po_wptr, unload_s2, PO_DEPTH);
      po_rptr  <= next_pointer(po_rptr, po_pop, PO_DEPTH);
      po_count <= po_count + {2'b00, unload_s2} - {2'b00, po_pop};
      if (po_free) begin
        po_valid_q <= po_count != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload_s2) begin
      po_entry[po_wptr] <= rd_data[unload_s2_bank];
    end
    if (po_pop) begin
      po_data_q <= po_entry[po_rptr];
    end
  end

  assign po_valid  = po_valid_q && rst_n;
  assign po_data   = po_data_q;
  assign pair_ready = pair_ready_q;
  assign loaded    = loaded_q;
  assign tile_done = tile_done_q;
  assign idle      = (queue_count == 2'd0) && !s1_valid && !s2_valid && !half_pending
                     && ((wr_en_q & ~wr_reload_q) == 2'b00);

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (rd_en_q[b] && !rd_unload_q[b]) begin
          assert (active_q[b] && (reload_ptr[b] == 9'd256))
            else $error("dsc_persist: read-modify-write read of bank %0d word %0d before its reload completed (reload pointer %0d)",
                        b, rd_addr_q[b], reload_ptr[b]);
        end
        if (wr_en_q[b] && !wr_reload_q[b]) begin
          assert (active_q[b])
            else $error("dsc_persist: blended write to bank %0d outside its tile", b);
        end
        if (tile_start[b]) begin
          assert (loaded_q[b])
            else $error("dsc_persist: tile start on bank %0d before it is loaded", b);
        end
        if (tile_skip[b]) begin
          assert (loaded_q[b] && !tile_start[b])
            else $error("dsc_persist: rejected tile on bank %0d before it is loaded", b);
        end
      end
      if (pair_pop) begin
        assert (old_word[old_rptr] == {head_tag[9], head_tag[8:4], head_tag[3:1]})
          else $error("dsc_persist: pair for bank %0d word %0d meets old word %0d of bank %0d",
                      head_tag[9], {head_tag[8:4], head_tag[3:1]}, old_word[old_rptr][7:0], old_word[old_rptr][8]);
      end
    end
  end

endmodule

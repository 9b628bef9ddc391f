module mangart_dsc #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ac_valid,
  input  logic         ac_sot,
  input  logic [127:0] ac_data,
  output logic         ac_ready,

  input  logic         pi_valid,
  input  logic [63:0]  pi_data,
  output logic         pi_ready,

  output logic         po_valid,
  output logic [63:0]  po_data,
  input  logic         po_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENTRY_W = (WINDOW_DEPTH > 8) ? 4 : 3;

  // resets

  logic rst_sync_n;
  logic hrst_sync_n;

  dsc_reset_sync u_core_reset (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  dsc_reset_sync u_fabric_reset (
    .clk        (hclk),
    .raw_rst_n  (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (hrst_sync_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // configuration shadows

  logic        cfg_pending;
  logic        cfg_copy_req;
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

  // status

  logic [15:0] frame_count;
  logic [7:0]  desc_errors;
  logic        stray_toggle;
  logic        sot_toggle;
  logic        short_toggle;
  logic        frame_open;

  // stage clock of the generator and mapper

  logic map_en;
  logic stage_clk;

  dsc_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (map_en || !rst_sync_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // tile sequencer

  logic [3:0]      fp_wr_en;
  logic [7:0]      fp_wr_addr;
  logic [127:0]    fp_wr_data;
  logic [1:0][7:0] buf_first_beam;
  logic [1:0][7:0] buf_first_sample;
  logic [1:0][4:0] buf_beam_count;
  logic [1:0][5:0] buf_words_per_beam;
  logic [1:0]      buffer_release;
  logic [1:0]      bank_loaded;
  logic [1:0]      bank_tile_done;
  logic [1:0]      bank_tile_start;
  logic [1:0]      bank_tile_skip;
  logic            gen_valid;
  logic [12:0]     gen_tag;
  logic [17:0]     gen_dx0;
  logic [17:0]     gen_dx1;
  logic [17:0]     gen_dy;
  logic            gen_row_ok;
  logic [23:0]     gen_recip;

  dsc_tile_seq u_tile_seq (
    .clk                (clk),
    .rst_n              (rst_sync_n),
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
    .buf_release        (buffer_release),
    .bank_loaded        (bank_loaded),
    .bank_tile_done     (bank_tile_done),
    .bank_tile_start    (bank_tile_start),
    .bank_tile_skip     (bank_tile_skip),
    .apex_x             (cfg_apex_x),
    .apex_y             (cfg_apex_y),
    .cfg_pending        (cfg_pending),
    .cfg_copy_req       (cfg_copy_req),
    .cfg_copy_done      (cfg_copy_done),
    .frame_count        (frame_count),
    .desc_errors        (desc_errors),
    .stray_toggle       (stray_toggle),
    .sot_toggle         (sot_toggle),
    .frame_open         (frame_open),
    .pair_valid         (gen_valid),
    .pair_tag           (gen_tag),
    .pair_dx0           (gen_dx0),
    .pair_dx1           (gen_dx1),
    .pair_dy            (gen_dy),
    .pair_row_ok        (gen_row_ok),
    .pair_recip         (gen_recip)
  );

  // mapper lanes

  logic [1:0]      map_valid;
  logic [1:0][12:0] map_tag;
  logic [1:0]      map_in_sector;
  logic [1:0][7:0] map_beam_int;
  logic [1:0][7:0] map_beam_frac;
  logic [1:0][7:0] map_sample_int;
  logic [1:0][7:0] map_sample_frac;

  dsc_map_lane u_map_lane0 (
    .clk          (stage_clk),
    .rst_n        (rst_sync_n),
    .in_valid     (gen_valid),
    .in_tag       (gen_tag),
    .dx           (gen_dx0),
    .dy           (gen_dy),
    .row_ok       (gen_row_ok),
    .recip        (gen_recip),
    .angle0       (cfg_angle0),
    .beam_scale   (cfg_beam_scale),
    .offset       (cfg_offset),
    .sample_scale (cfg_sample_scale),
    .num_beams    (cfg_num_beams),
    .num_samples  (cfg_num_samples),
    .virtual_apex (cfg_virtual_apex),
    .out_valid    (map_valid[0]),
    .out_tag      (map_tag[0]),
    .in_sector    (map_in_sector[0]),
    .beam_int     (map_beam_int[0]),
    .beam_frac    (map_beam_frac[0]),
    .sample_int   (map_sample_int[0]),
    .sample_frac  (map_sample_frac[0])
  );

  dsc_map_lane u_map_lane1 (
    .clk          (stage_clk),
    .rst_n        (rst_sync_n),
    .in_valid     (gen_valid),
    .in_tag       (gen_tag),
    .dx           (gen_dx1),
    .dy           (gen_dy),
    .row_ok       (gen_row_ok),
    .recip        (gen_recip),
    .angle0       (cfg_angle0),
    .beam_scale   (cfg_beam_scale),
    .offset       (cfg_offset),
    .sample_scale (cfg_sample_scale),
    .num_beams    (cfg_num_beams),
    .num_samples  (cfg_num_samples),
    .virtual_apex (cfg_virtual_apex),
    .out_valid    (map_valid[1]),
    .out_tag      (map_tag[1]),
    .in_sector    (map_in_sector[1]),
    .beam_int     (map_beam_int[1]),
    .beam_frac    (map_beam_frac[1]),
    .sample_int   (map_sample_int[1]),
    .sample_frac  (map_sample_frac[1])
  );

  // window controller and register file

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
  logic                       win_valid;
  logic [12:0]                win_tag;
  logic [1:0]                 win_pixel_ok;
  logic [15:0]                win_beam_frac;
  logic [15:0]                win_sample_frac;
  logic                       blend_ready;
  logic                       footprint_short;
  logic                       win_empty;

  dsc_win_ctrl #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_win_ctrl (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .map_valid           (map_valid[0]),
    .map_tag             (map_tag[0]),
    .map_in_sector       (map_in_sector),
    .map_beam_int        (map_beam_int),
    .map_beam_frac       (map_beam_frac),
    .map_sample_int      (map_sample_int),
    .map_sample_frac     (map_sample_frac),
    .map_en              (map_en),
    .desc_first_beam     (buf_first_beam),
    .desc_first_sample   (buf_first_sample),
    .desc_beam_count     (buf_beam_count),
    .desc_words_per_beam (buf_words_per_beam),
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
    .pair_valid          (win_valid),
    .pair_tag            (win_tag),
    .pair_pixel_ok       (win_pixel_ok),
    .pair_beam_frac      (win_beam_frac),
    .pair_sample_frac    (win_sample_frac),
    .pair_ready          (blend_ready),
    .buffer_release      (buffer_release),
    .footprint_short     (footprint_short),
    .empty               (win_empty)
  );

  dsc_win_rf #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_win_rf (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (rf_wr_en),
    .wr_slot  (rf_wr_slot),
    .wr_mask  (rf_wr_mask),
    .wr_data  (rf_wr_data),
    .rd_slot  (rf_rd_slot),
    .rd_entry (rf_rd_entry),
    .rd_data  (rf_rd_data)
  );

  // acoustic buffers, macro m = buffer * 2 + parity

  logic [3:0] acoustic_rd_en;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      acoustic_rd_en[m] = refill_rd_en[m % 2] && refill_buffer[m % 2] == 1'(m / 2);
    end
  end

  dsc_sram_256x128 u_acoustic_even0 (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .rd_en   (acoustic_rd_en[0]),
    .rd_addr (refill_addr[7:0]),
    .wr_en   (fp_wr_en[0]),
    .wr_addr (fp_wr_addr),
    .wr_data (fp_wr_data),
    .rd_data (refill_rd_data[127:0])
  );

  dsc_sram_256x128 u_acoustic_odd0 (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .rd_en   (acoustic_rd_en[1]),
    .rd_addr (refill_addr[15:8]),
    .wr_en   (fp_wr_en[1]),
    .wr_addr (fp_wr_addr),
    .wr_data (fp_wr_data),
    .rd_data (refill_rd_data[255:128])
  );

  dsc_sram_256x128 u_acoustic_even1 (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .rd_en   (acoustic_rd_en[2]),
    .rd_addr (refill_addr[7:0]),
    .wr_en   (fp_wr_en[2]),
    .wr_addr (fp_wr_addr),
    .wr_data (fp_wr_data),
    .rd_data (refill_rd_data[383:256])
  );

  dsc_sram_256x128 u_acoustic_odd1 (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .rd_en   (acoustic_rd_en[3]),
    .rd_addr (refill_addr[15:8]),
    .wr_en   (fp_wr_en[3]),
    .wr_addr (fp_wr_addr),
    .wr_data (fp_wr_data),
    .rd_data (refill_rd_data[511:384])
  );

  // interpolators, advanced by the blend stage's ready

  logic        interp_valid;
  logic [12:0] interp_tag;
  logic [15:0] interp_value0;
  logic [15:0] interp_value1;
  logic        interp_valid1;
  logic [12:0] interp_tag1;

  dsc_interp u_interp0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .en          (blend_ready),
    .in_valid    (win_valid),
    .in_tag      (win_tag),
    .pixel_ok    (win_pixel_ok[0]),
    .beam_frac   (win_beam_frac[7:0]),
    .sample_frac (win_sample_frac[7:0]),
    .s00         (rf_rd_data[15:0]),
    .s01         (rf_rd_data[31:16]),
    .s10         (rf_rd_data[47:32]),
    .s11         (rf_rd_data[63:48]),
    .out_valid   (interp_valid),
    .out_tag     (interp_tag),
    .value       (interp_value0)
  );

  dsc_interp u_interp1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .en          (blend_ready),
    .in_valid    (win_valid),
    .in_tag      (win_tag),
    .pixel_ok    (win_pixel_ok[1]),
    .beam_frac   (win_beam_frac[15:8]),
    .sample_frac (win_sample_frac[15:8]),
    .s00         (rf_rd_data[79:64]),
    .s01         (rf_rd_data[95:80]),
    .s10         (rf_rd_data[111:96]),
    .s11         (rf_rd_data[127:112]),
    .out_valid   (interp_valid1),
    .out_tag     (interp_tag1),
    .value       (interp_value1)
  );

  // persistence

  logic persist_idle;

  dsc_persist u_persist (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pair_valid  (interp_valid),
    .pair_ready  (blend_ready),
    .pair_tag    (interp_tag),
    .pair_value0 (interp_value0),
    .pair_value1 (interp_value1),
    .tile_start  (bank_tile_start),
    .tile_skip   (bank_tile_skip),
    .alpha       (cfg_alpha),
    .pi_valid    (pi_valid),
    .pi_data     (pi_data),
    .pi_ready    (pi_ready),
    .po_valid    (po_valid),
    .po_data     (po_data),
    .po_ready    (po_ready),
    .loaded      (bank_loaded),
    .tile_done   (bank_tile_done),
    .idle        (persist_idle)
  );

  // register slave and clock crossings

  dsc_ahb_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ahb_regs (
    .hclk             (hclk),
    .hrst_n           (hrst_sync_n),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .cfg_pending      (cfg_pending),
    .cfg_copy         (cfg_copy_req),
    .cfg_copy_done    (cfg_copy_done),
    .cfg_loaded       (cfg_loaded),
    .cfg_virtual_apex (cfg_virtual_apex),
    .cfg_apex_x       (cfg_apex_x),
    .cfg_apex_y       (cfg_apex_y),
    .cfg_offset       (cfg_offset),
    .cfg_angle0       (cfg_angle0),
    .cfg_beam_scale   (cfg_beam_scale),
    .cfg_sample_scale (cfg_sample_scale),
    .cfg_num_beams    (cfg_num_beams),
    .cfg_num_samples  (cfg_num_samples),
    .cfg_alpha        (cfg_alpha),
    .frame_count      (frame_count),
    .desc_errors      (desc_errors),
    .stray_toggle     (stray_toggle),
    .sot_toggle       (sot_toggle),
    .short_toggle     (short_toggle),
    .frame_open       (frame_open)
  );

  // footprint-short event toggle, one flip per hold window as in the sequencer

  localparam int EVENT_HOLD = 64;

  logic [5:0] short_hold;
  logic       short_pending;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      short_toggle  <= 1'b0;
      short_hold    <= '0;
      short_pending <= 1'b0;
    end else begin
      if (short_hold != 6'd0) begin
        short_hold <= short_hold - 6'd1;
      end
      if ((footprint_short || short_pending) && short_hold == 6'd0) begin
        short_toggle  <= !short_toggle;
        short_hold    <= 6'(EVENT_HOLD - 1);
        short_pending <= 1'b0;
      end else if (footprint_short) begin
        short_pending <= 1'b1;
      end
    end
  end

  // both lanes run in lock step, so lane 1 must agree with lane 0
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (map_valid[1] == map_valid[0] && (!map_valid[0] || map_tag[1] == map_tag[0]))
        else $error("mangart_dsc: mapper lanes out of step");
      assert (interp_valid1 == interp_valid && (!interp_valid || interp_tag1 == interp_tag))
        else $error("mangart_dsc: interpolators out of step");
    end
  end

endmodule

module dsc_win_rf #(
  parameter int WINDOW_DEPTH = 12,
  localparam int ENTRY_W = (WINDOW_DEPTH > 8) ? 4 : 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   wr_en,
  input  logic [1:0]                   wr_slot,
  input  logic [2*WINDOW_DEPTH-1:0]    wr_mask,
  input  logic [32*WINDOW_DEPTH-1:0]   wr_data,
  input  logic [15:0]                  rd_slot,
  input  logic [8*ENTRY_W-1:0]         rd_entry,
  output logic [127:0]                 rd_data
);

  logic [15:0] entry_value [4][WINDOW_DEPTH];

  // entry flops, one clock gate each
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
      localparam int PORT = slot % 2;
      localparam int HALF = slot / 2;

      logic        write;
      logic        entry_clk;
      logic [15:0] value_q;

      assign write = wr_en[PORT] && (wr_slot[PORT] == HALF[0]) && wr_mask[WINDOW_DEPTH*PORT + entry];

      dsc_clock_gate u_gate (
        .clk     (clk),
        .en      (write || !rst_n),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= wr_data[16*(WINDOW_DEPTH*PORT + entry) +: 16];
      end

      assign entry_value[slot][entry] = value_q;
    end
  end

  // read ports
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [15:0] value;
      value = '0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
          if (rd_slot[2*port +: 2] == slot[1:0] && rd_entry[ENTRY_W*port +: ENTRY_W] == entry[ENTRY_W-1:0]) begin
            value = value | entry_value[slot][entry];
          end
        end
      end
      rd_data[16*port +: 16] = value;
    end
  end

endmodule

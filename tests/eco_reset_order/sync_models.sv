`timescale 1ns/1ps

// The first flop of a synchronizer takes its input late when the input changed less than the aperture before
// the edge. Each instance finds its own mode by name, so that the bench sets every synchronizer apart without
// a reference into the slave.
package sync_control;

  localparam int ON_TIME = 0;
  localparam int LATE    = 1;
  localparam int EITHER  = 2;

  localparam int CONFIG_ACK   = 0;
  localparam int CORE_LIVE    = 1;
  localparam int CONFIG_REQ   = 2;
  localparam int SET_VALID    = 3;
  localparam int SNAP_ACK     = 4;
  localparam int SNAP_REQ     = 5;
  localparam int CORE_RESET   = 6;
  localparam int FABRIC_RESET = 7;
  localparam int OTHER        = 8;
  localparam int FABRIC_LIVE  = 9;
  localparam int COUNT        = 10;

  int          mode [COUNT];
  realtime     aperture [COUNT];
  int          late [COUNT];
  int unsigned state = 32'h1234_5678;

  // one generator for the bench and the models, so that a seed gives the same run
  function automatic void set_seed(input int unsigned value);
    state = value * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (state == 0) begin
      state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int index_of(input string path);
    int    dot;
    string leaf;
    dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dot = i;
      end
    end
    leaf = path.substr(dot + 1, path.len() - 1);
    if (leaf == "u_config_ack_sync") begin
      return CONFIG_ACK;
    end
    if (leaf == "u_core_live_sync") begin
      return CORE_LIVE;
    end
    if (leaf == "u_config_req_sync") begin
      return CONFIG_REQ;
    end
    if (leaf == "u_set_valid_sync") begin
      return SET_VALID;
    end
    if (leaf == "u_snap_ack_sync") begin
      return SNAP_ACK;
    end
    if (leaf == "u_snap_req_sync") begin
      return SNAP_REQ;
    end
    if (leaf == "u_core_reset") begin
      return CORE_RESET;
    end
    if (leaf == "u_fabric_reset") begin
      return FABRIC_RESET;
    end
    if (leaf == "u_fabric_live_sync") begin
      return FABRIC_LIVE;
    end
    return OTHER;
  endfunction

  function automatic bit resolves_late(input int index, input realtime age);
    bit late_now;
    late_now = 1'b0;
    if (age < aperture[index]) begin
      late_now = mode[index] == LATE || (mode[index] == EITHER && next_random() % 2 == 1);
    end
    if (late_now) begin
      late[index]++;
    end
    return late_now;
  endfunction

endpackage

module dsc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import sync_control::*;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] previous;
  realtime          changed;
  int               index;

  initial begin
    index   = index_of($sformatf("%m"));
    changed = -1000.0;
  end

  always @(d) begin
    previous  = latest;
    latest  = d;
    changed = $realtime;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
      if (previous !== d && resolves_late(index, $realtime - changed)) begin
        meta <= previous;
      end else begin
        meta <= d;
      end
      q <= meta;
    end
  end

endmodule

module dsc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  import sync_control::*;

  logic    meta;
  logic    held;
  logic    latest;
  logic    previous;
  realtime changed;
  int      index;

  initial begin
    index   = index_of($sformatf("%m"));
    changed = -1000.0;
  end

  always @(raw_rst_n) begin
    previous  = latest;
    latest  = raw_rst_n;
    changed = $realtime;
  end

  always_ff @(posedge clk) begin
    if (previous !== raw_rst_n && resolves_late(index, $realtime - changed)) begin
      meta <= previous;
    end else begin
      meta <= raw_rst_n;
    end
    held <= meta;
  end

  assign rst_sync_n = test_mode ? raw_rst_n : held;

endmodule

module dsc_row_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] dy,
  output logic        busy,
  output logic        done,
  output logic [23:0] recip,
  output logic        row_ok
);

  localparam int STEPS = 13;

  logic [16:0] divisor;
  logic [18:0] divisor_triple;
  logic [16:0] remainder;
  logic [25:0] quotient;
  logic [3:0]  step;
  logic        valid_row;

  logic        start_ok;
  logic [19:0] shifted;
  logic [20:0] less_one;
  logic [20:0] less_two;
  logic [20:0] less_three;
  logic [1:0]  digit;
  logic [16:0] remainder_next;
  logic [24:0] rounded;

  assign start_ok = !dy[17] && (dy[16:4] != '0);

  // radix 4 restoring division of 2^29 by dy, two quotient bits a cycle
  assign shifted    = {1'b0, remainder, 2'b00};
  assign less_one   = {1'b0, shifted} - {4'b0, divisor};
  assign less_two   = {1'b0, shifted} - {3'b0, divisor, 1'b0};
  assign less_three = {1'b0, shifted} - {2'b0, divisor_triple};

  always_comb begin
    if (!less_three[20]) begin
      digit          = 2'd3;
      remainder_next = less_three[16:0];
    end else if (!less_two[20]) begin
      digit          = 2'd2;
      remainder_next = less_two[16:0];
    end else if (!less_one[20]) begin
      digit          = 2'd1;
      remainder_next = less_one[16:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[16:0];
    end
  end

  // round(2^28/dy) from floor(2^29/dy)
  assign rounded = quotient[25:1] + {24'b0, quotient[0]};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor        <= dy[16:0];
      divisor_triple <= {2'b0, dy[16:0]} + {1'b0, dy[16:0], 1'b0};
      valid_row      <= start_ok;
      remainder      <= 17'd8;
      quotient       <= '0;
      step           <= '0;
    end else if (busy && step != 4'(STEPS)) begin
      remainder      <= remainder_next;
      quotient       <= {quotient[23:0], digit};
      step           <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !start && step == 4'(STEPS)) begin
      row_ok <= valid_row;
      if (!valid_row) begin
        recip <= '0;
      end else if (rounded[24]) begin
        recip <= '1;
      end else begin
        recip <= rounded[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && step == 4'(STEPS)) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule

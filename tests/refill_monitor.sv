module refill_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] detect,
  input logic [2:0] check_words [4],
  input logic [2:0] check_age [4]
);

  longint misses = 0;
  longint refills = 0;
  int     worst = 0;

  // a slot with words still to land at age n is readable at the earliest n + 1 cycles after detection
  always @(posedge clk) begin
    if (rst_n) begin
      misses += longint'($countones(detect));
      for (int slot = 0; slot < 4; slot++) begin
        if (check_words[slot] != 3'd0) begin
          if (check_age[slot] == 3'd1) begin
            refills++;
          end
          if (int'(check_age[slot]) + 1 > worst) begin
            worst = int'(check_age[slot]) + 1;
          end
        end
      end
    end
  end

  final begin
    $display("REFILL %m misses %0d refills %0d worst %0d", misses, refills, worst);
  end

endmodule

bind dsc_win_ctrl refill_monitor u_refill_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .detect      (detect),
  .check_words (check_words_q),
  .check_age   (check_age_q)
);

// ----------------------------------------------------------------------------
// check.sv    Stage 2 chunk check bound into the edit unit
// ----------------------------------------------------------------------------

module m102_check (
  input logic       clk,
  input logic       rst_n,
  input logic       out_ready,
  input logic       stage2_valid,
  input logic       stage2_first,
  input logic       overlap_ready_q,
  input logic       out_aside,
  input logic [1:0] append_answer,
  input logic [1:0] overlap_answer
);

  // Counts
  int unsigned waiting;
  int unsigned aside;
  int unsigned early;
  int unsigned later;
  int unsigned later_ready;
  int unsigned differ;

  logic [1:0] mutated;

  // The mutant drops stage2_first from the answer for out_ready = 1 only
  assign mutated[0] = overlap_answer[0];
  assign mutated[1] = append_answer[1] && overlap_ready_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (stage2_valid && overlap_ready_q) begin
        waiting <= waiting + 1;
        if (out_aside) begin
          aside <= aside + 1;
        end
        if (!stage2_first) begin
          $error("M102 CHECK: a later chunk waits in stage 2 with overlap_ready_q set");
        end
      end
      if (overlap_answer[out_ready]) begin
        early <= early + 1;
      end
      if (append_answer[out_ready] && !stage2_first) begin
        later <= later + 1;
        if (out_ready) begin
          later_ready <= later_ready + 1;
        end
      end
      if (mutated[out_ready] != overlap_answer[out_ready]) begin
        differ <= differ + 1;
      end
    end
  end

  initial begin
    waiting     = 0;
    aside       = 0;
    early       = 0;
    later       = 0;
    later_ready = 0;
    differ      = 0;
  end

  final begin
    $display("M102 COUNTS waiting %0d aside %0d early %0d later %0d later_ready %0d differ %0d",
             waiting, aside, early, later, later_ready, differ);
  end

endmodule

bind grw_edit m102_check u_m102_check (.*);

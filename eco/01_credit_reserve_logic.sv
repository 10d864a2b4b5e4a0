// logic that the credit-reserve ECO adds to the routed ring manager
// the register outputs come in as the flops' QN, and the credit pointer's
// loads see credit_view in place of head_previous_q, so the base logic's
// head_q - head_previous_q gives the revision B return
module tmu_eco_credit_reserve (
  input  logic [8:0] tail_n,
  input  logic [8:0] head_n,
  input  logic [8:0] credit_n,
  input  logic [8:0] free_n,
  input  logic       reset_n,
  input  logic       head_unmatched,
  output logic [8:0] credit_next,
  output logic [8:0] credit_view_n,
  output logic       stalled_next
);

  logic [8:0] tail;
  logic [8:0] head;
  logic [8:0] credit;
  logic [8:0] free;
  logic [8:0] passed;
  logic [8:0] in_use;
  logic reserve;
  logic beyond_reserve;

  assign tail = ~tail_n;
  assign head = ~head_n;
  assign credit = ~credit_n;
  assign free = ~free_n;

  assign passed = head - credit;
  assign in_use = tail - head;
  assign reserve = in_use > 9'd240;
  assign beyond_reserve = passed > 9'd8;

  // the pointer moves to the head, to 8 behind it, or stays; the base logic
  // returns head - view, which is then passed, passed - 8 or 0
  always_comb begin
    if (!reserve) begin
      credit_next = head;
      credit_view_n = ~credit;
    end else if (beyond_reserve) begin
      credit_next = {head[8:3] - 6'd1, head[2:0]};
      credit_view_n = ~{credit[8:3] + 6'd1, credit[2:0]};
    end else begin
      credit_next = credit;
      credit_view_n = ~head;
    end
    if (!reset_n) begin
      credit_next = 9'd0;
    end
  end

  // head_unmatched already holds the reset
  assign stalled_next = head_unmatched && free < 9'd4;

endmodule

module uop_credit
  import uop_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] uq_credit,
  input  logic [3:0] slots_sent,

  // windows in flight
  input  logic       flush,
  input  logic [1:0] rd_valid,
  input  logic [1:0] ck_valid,
  input  logic [1:0] hold_count,
  input  logic [1:0] window_valid,

  output logic       credit_ok0,
  output logic       credit_ok1
);

  localparam int CREDIT_W = $clog2(UQ_CREDITS + 1);

  logic [3:0]          returned;
  logic [CREDIT_W-1:0] credits;
  logic [3:0]          in_flight;
  logic [CREDIT_W+1:0] need0;
  logic [CREDIT_W+1:0] need1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      credits <= CREDIT_W'(UQ_CREDITS);
    end else begin
      returned <= uq_credit;
      credits <= credits - CREDIT_W'(slots_sent) + CREDIT_W'(returned);
    end
  end

  // four uops reserved for every window issued and not yet sent
  always_comb begin
    in_flight = 4'(rd_valid[0]) + 4'(rd_valid[1]) + 4'(ck_valid[0]) + 4'(ck_valid[1])
              + 4'(hold_count) + 4'(window_valid[0]) + 4'(window_valid[1]);
    if (flush) begin
      in_flight = '0;
    end
  end

  assign need0 = {CREDIT_W'(in_flight) + CREDIT_W'(1), 2'b00};
  assign need1 = {CREDIT_W'(in_flight) + CREDIT_W'(2), 2'b00};
  assign credit_ok0 = (CREDIT_W + 2)'(credits) >= need0;
  assign credit_ok1 = (CREDIT_W + 2)'(credits) >= need1;

endmodule

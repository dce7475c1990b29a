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
  // two windows in read, two in check, three held and two in the alignment stage
  localparam int MAX_IN_FLIGHT = 9;

  logic [3:0]          returned;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      credits <= CREDIT_W'(UQ_CREDITS);
    end else begin
      returned <= uq_credit;
      credits <= credits - CREDIT_W'(slots_sent) + CREDIT_W'(returned);
    end
  end

  // Counts as thermometer codes: bit k-1 is set when the count is at least k. Two counts add by AND-OR,
  // which keeps the windows in flight off the carry chains that sat on the issue loop's credit path.
  typedef logic [MAX_IN_FLIGHT-1:0] therm_t;

  function automatic therm_t therm_add(therm_t a, therm_t b);
    therm_t sum = a | b;
    for (int k = 2; k <= MAX_IN_FLIGHT; k++) begin
      for (int i = 1; i < k; i++) begin
        sum[k-1] |= a[i-1] & b[k-i-1];
      end
    end
    return sum;
  endfunction

  function automatic therm_t therm_pair(logic [1:0] valid);
    return therm_t'({valid[0] & valid[1], valid[0] | valid[1]});
  endfunction

  therm_t hold_therm;
  therm_t in_flight;
  // covers[m]: the credits hold four uops for each of m + 1 windows
  logic [MAX_IN_FLIGHT+1:0] covers;

  always_comb begin
    hold_therm = therm_t'({hold_count == 2'd3, hold_count[1], hold_count != 2'd0});
    // four uops reserved for every window issued and not yet sent
    in_flight = therm_add(therm_add(therm_pair(rd_valid), therm_pair(ck_valid)),
                          therm_add(hold_therm, therm_pair(window_valid)));
    if (flush) begin
      in_flight = '0;
    end
    for (int m = 0; m <= MAX_IN_FLIGHT + 1; m++) begin
      covers[m] = credits >= CREDIT_W'(4 * (m + 1));
    end
  end

  // room for one more window, and for two: the credits cover the windows in flight and those added
  always_comb begin
    credit_ok0 = covers[0];
    credit_ok1 = covers[1];
    for (int m = 1; m <= MAX_IN_FLIGHT; m++) begin
      credit_ok0 &= !in_flight[m-1] | covers[m];
      credit_ok1 &= !in_flight[m-1] | covers[m+1];
    end
  end

endmodule

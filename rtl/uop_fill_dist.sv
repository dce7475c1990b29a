module uop_fill_dist
  import uop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        bist_active,
  input  logic                        invalidate,

  // fills from the decoders
  input  logic                        fill_valid,
  input  logic [ADDR_W-1:0]           fill_addr,
  input  logic [COUNT_W-1:0]          fill_count,
  input  logic [LINE_W-1:0]           fill_uops,
  output logic                        fill_ready,

  // fills to the banks
  output logic [BANKS-1:0]            fl_valid,
  output logic [SET_W-1:0]            fl_set,
  output logic [KEY_W-1:0]            fl_key,
  output logic [COUNT_W-1:0]          fl_count,
  output logic [LINE_W-1:0]           fl_uops,
  input  logic [BANKS-1:0]            fl_done,

  // fill sent, for the check stage
  output logic                        fill_sent,
  output logic [BANK_W-1:0]           fill_bank,
  output logic                        gate_enable_next
);

  localparam int CREDIT_W = $clog2(FILL_DEPTH + 1);

  logic                        gate_enable;
  logic                        gated_clk;
  logic                        held;
  logic [ADDR_W-1:0]           addr;
  logic [CREDIT_W-1:0]         credit [BANKS];
  logic [BANKS-1:0]            has_credit;
  logic [BANKS-1:0]            outstanding;
  logic                        accept;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit[b] != '0;
      outstanding[b] = credit[b] != CREDIT_W'(FILL_DEPTH);
    end
  end

  // fill clock, opened by a valid at the pins
  assign gate_enable_next = !rst_n | fill_valid | held | |outstanding;

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  uop_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // pass on to the bank when it has a credit
  assign fill_bank = addr[OFFSET_W +: BANK_W];
  assign fill_sent = held & has_credit[fill_bank] & !bist_active;

  always_comb begin
    fl_valid = '0;
    fl_valid[fill_bank] = fill_sent;
  end

  assign fl_set = addr[OFFSET_W + BANK_W +: SET_W];
  assign fl_key = {addr[ADDR_W-1 -: TAG_W], addr[OFFSET_W-1:0]};

  assign fill_ready = (!held | fill_sent) & gate_enable & rst_n & !bist_active;
  assign accept = fill_valid & fill_ready;

  // an invalidation discards the held fill and one accepted with it
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held & !fill_sent | accept) & !invalidate;
    end
  end

  // The line loads whenever the register is free, not only on accept, since fill_valid reaches the pins
  // late and would otherwise enable some 560 flops. A line loaded without a valid is never held or sent.
  always_ff @(posedge gated_clk) begin
    if (fill_ready) begin
      addr <= fill_addr;
      fl_count <= fill_count;
      fl_uops <= fill_uops;
    end
  end

  // write-buffer credits
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(FILL_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(fl_valid[b]) + CREDIT_W'(fl_done[b]);
      end
    end
  end

endmodule

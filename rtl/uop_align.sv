module uop_align
  import uop_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         redirect_first,
  input  logic                         busy,

  // windows checked in one cycle
  input  logic [1:0]                   window_valid,
  input  logic [1:0][COUNT_W-1:0]      window_count,
  input  logic [1:0][LINE_W-1:0]       window_uops,

  // uop queue
  output logic [SLOTS-1:0]             uq_valid,
  output logic [SLOTS*UOP_W-1:0]       uq_uops,
  output logic [3:0]                   slots_sent,

  output logic [1:0]                   ev_windows
);

  logic                          gate_enable;
  logic                          gated_clk;
  logic [1:0]                    sent;
  logic [2:0]                    count0;
  logic [2:0]                    count1;
  logic [SLOTS-1:0]              valid_next;
  logic [SLOTS-1:0][UOP_W-1:0]   slot_next;
  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS-1:0][UOP_W-1:0]   slot_uops;

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n | busy;
  end

  uop_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // old-path windows are dropped in the first cycle of a redirect
  assign sent = window_valid & {2{!redirect_first}};
  assign count0 = sent[0] ? 3'(window_count[0]) + 3'd1 : 3'd0;
  assign count1 = sent[1] ? 3'(window_count[1]) + 3'd1 : 3'd0;
  assign slots_sent = 4'(count0) + 4'(count1);

  // window 0 from slot 0, window 1 behind it
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      valid_next[j] = 4'(j) < slots_sent;
      slot_next[j] = '0;
      if (j < LINE_UOPS) begin
        slot_next[j] = window_uops[0][j*UOP_W +: UOP_W] & {UOP_W{3'(j) < count0}};
      end
      for (int n = 1; n <= LINE_UOPS; n++) begin
        if (j >= n && j - n < LINE_UOPS) begin
          slot_next[j] = slot_next[j] | (window_uops[1][(j-n)*UOP_W +: UOP_W] & {UOP_W{count0 == 3'(n)}});
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
    slot_uops <= slot_next;
  end

  assign uq_valid = slot_valid & {SLOTS{rst_n}};
  assign uq_uops = slot_uops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_windows <= '0;
    end else begin
      ev_windows <= {sent[0] & sent[1], sent[0] ^ sent[1]};
    end
  end

endmodule

module uop_check
  import uop_pkg::*;
#(
  parameter int POS_W = 5,
  parameter int RSP_W = 3 + META_W + LINE_W
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             redirect_first,
  input  logic                             redirect_next,
  input  logic                             invalidate,

  // lookups in RD
  input  logic [1:0]                       rd_valid,
  input  logic [1:0][BANK_W-1:0]           rd_bank,
  input  logic [1:0][SET_W-1:0]            rd_set,
  input  logic [1:0]                       rd_own,

  // responses at the banks and through the crossbar
  input  logic [BANKS-1:0]                 bank_hit,
  input  logic [BANKS-1:0][KEY_W-1:0]      bank_key,
  output logic [1:0][BANKS-1:0]            ck_select,
  input  logic [1:0][RSP_W-1:0]            window_rsp,

  // targets
  input  logic [POS_W-1:0]                 head,
  input  logic [ADDR_W-1:0]                target0,
  input  logic [ADDR_W-1:0]                target1,
  input  logic                             present0,
  input  logic                             present1,

  // check results
  output logic [1:0]                       deliver_count,
  output logic                             squash,
  output logic [POS_W-1:0]                 squash_pos,
  output logic                             miss_wait,

  // fills sent and written
  input  logic                             fill_sent,
  input  logic [BANK_W-1:0]                fill_bank,
  input  logic [SET_W-1:0]                 fill_set,
  input  logic                             fill_enable_next,
  input  logic [BANKS-1:0]                 fl_done,
  input  logic [BANKS-1:0][SET_W-1:0]      fl_done_set,

  // miss request
  output logic                             fill_req_valid,
  output logic [ADDR_W-1:0]                fill_req_addr,
  input  logic                             fill_req_ready,

  // pointer training
  output logic [BANKS-1:0]                 tr_valid,
  output logic [SET_W-1:0]                 tr_set,
  output logic                             tr_way,
  output logic [PTR_GROUP_W-1:0]           tr_ptrs,

  // windows to the alignment stage
  output logic [1:0]                       window_valid,
  output logic [1:0][COUNT_W-1:0]          window_count,
  output logic [1:0][LINE_W-1:0]           window_uops,

  // occupancy, for credits and clock gates
  output logic [1:0]                       ck_valid,
  output logic [1:0]                       hold_count,
  output logic                             busy,

  output logic                             ev_reissue,
  output logic                             ev_miss
);

  typedef struct packed {
    logic                 valid;
    logic                 own;
    logic [BANK_W-1:0]    bank;
    logic [SET_W-1:0]     set;
    logic                 hit;
    logic                 way;
    logic                 fill;
    logic [META_W-1:0]    meta;
    logic [LINE_W-1:0]    uops;
  } window_t;

  typedef struct packed {
    logic                 valid;
    logic [BANK_W-1:0]    bank;
    logic [SET_W-1:0]     set;
    logic                 way;
    logic [PTR_GROUP_W-1:0] group;
    logic                 parity_error;
    logic                 fill;
  } history_t;

  logic                   gate_enable;
  logic                   gated_clk;

  logic [1:0][BANK_W-1:0] ck_bank;
  logic [1:0][SET_W-1:0]  ck_set;
  logic [1:0]             ck_own;
  logic [1:0]             ck_fill;

  window_t                hold [2];
  window_t                hold_now [2];
  window_t                arrived [2];
  window_t                candidate0;
  window_t                candidate1;
  history_t               history [2];
  logic [1:0]             history_fill;

  logic [KEY_W-1:0]       target0_key;
  logic [KEY_W-1:0]       target1_key;
  logic [BANKS-1:0]       bank_match0;
  logic [BANKS-1:0]       bank_match1;
  logic                   arrived0_match0;
  logic                   arrived0_match1;
  logic                   arrived1_match1;
  logic                   hold_match0;
  logic                   hold_match1;
  logic                   match0;
  logic                   match1;
  logic                   check0;
  logic                   check1;
  logic                   deliver0;
  logic                   deliver1;
  logic                   fail0;
  logic                   fail1;
  logic                   missing0;
  logic                   missing1;
  logic [ADDR_W-1:0]      failing_target;
  logic                   enter_miss;
  logic                   miss_end;
  logic                   request_owed;
  logic                   request_free;
  logic                   load_new;
  logic                   load_owed;

  logic [PTR_W-1:0]       place0;
  logic [PTR_W-1:0]       place1;
  logic [PTR_W-1:0]       place_newer;
  logic [PTR_GROUP_W-1:0] correct_older;
  logic [PTR_GROUP_W-1:0] correct_newer;
  logic                   due_older;
  logic                   due_newer;

  function automatic logic fill_into(input logic [BANK_W-1:0] bank, input logic [SET_W-1:0] set);
    return fill_sent && fill_bank == bank && fill_set == set;
  endfunction

  function automatic logic written_into(input logic [BANK_W-1:0] bank, input logic [SET_W-1:0] set);
    return fl_done[bank] && fl_done_set[bank] == set;
  endfunction

  function automatic logic window_matches(input logic hit, input logic [BANK_W-1:0] bank,
                                         input logic [SET_W-1:0] set, input logic [KEY_W-1:0] key,
                                         input logic [ADDR_W-1:0] target);
    return hit
        && bank == target[OFFSET_W +: BANK_W]
        && set == target[OFFSET_W + BANK_W +: SET_W]
        && key == {target[ADDR_W-1 -: TAG_W], target[OFFSET_W-1:0]};
  endfunction

  // clock for the hold, windows, history and training
  // a redirect at the pins opens the gate so that redirect_first clears the
  // history, and a fill that may be sent opens it while either history entry
  // is valid, so that its flag is recorded even with the stage idle
  always_ff @(posedge clk) begin
    gate_enable <= !rst_n | |rd_valid | |ck_valid | hold[0].valid | |window_valid | miss_wait
                 | request_owed | redirect_next
                 | (fill_enable_next & (history[0].valid | history[1].valid));
  end

  uop_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign busy = |ck_valid | hold[0].valid | |window_valid;
  assign hold_count = {hold[1].valid, hold[0].valid & !hold[1].valid};

  // lookups in CK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ck_valid <= '0;
    end else begin
      ck_valid <= rd_valid & {2{!squash & !redirect_first}};
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      ck_bank[w] <= rd_bank[w];
      ck_set[w] <= rd_set[w];
      ck_own[w] <= rd_own[w];
      ck_fill[w] <= fill_into(rd_bank[w], rd_set[w]);
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ck_select[w] = ck_valid[w] ? BANKS'(1) << ck_bank[w] : '0;
    end
  end

  // windows in arrival order, the hold first
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      arrived[w].valid = ck_valid[w];
      arrived[w].own = ck_own[w];
      arrived[w].bank = ck_bank[w];
      arrived[w].set = ck_set[w];
      arrived[w].hit = window_rsp[w][RSP_W-1];
      arrived[w].way = window_rsp[w][RSP_W-2];
      arrived[w].fill = ck_fill[w] | window_rsp[w][RSP_W-3] | fill_into(ck_bank[w], ck_set[w]);
      arrived[w].meta = window_rsp[w][LINE_W +: META_W];
      arrived[w].uops = window_rsp[w][LINE_W-1:0];
    end
  end

  // the older entry sits in slot 1 after a delivery in position 0
  always_comb begin
    hold_now[0] = window_valid[0] ? hold[1] : hold[0];
    hold_now[0].valid = hold[0].valid;
    hold_now[1] = hold[1];
    for (int w = 0; w < 2; w++) begin
      hold_now[w].fill = hold_now[w].fill | fill_into(hold_now[w].bank, hold_now[w].set);
    end
  end

  assign candidate0 = hold[0].valid ? hold_now[0] : arrived[0];
  assign candidate1 = hold[1].valid ? hold_now[1] : hold[0].valid ? arrived[0] : arrived[1];

  // compare at the banks, ahead of the crossbar
  assign target0_key = {target0[ADDR_W-1 -: TAG_W], target0[OFFSET_W-1:0]};
  assign target1_key = {target1[ADDR_W-1 -: TAG_W], target1[OFFSET_W-1:0]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_match0[b] = bank_hit[b] && bank_key[b] == target0_key;
      bank_match1[b] = bank_hit[b] && bank_key[b] == target1_key;
    end
  end

  assign arrived0_match0 = |(ck_select[0] & bank_match0) && {ck_set[0], ck_bank[0]} == target0[OFFSET_W +: BANK_W + SET_W];
  assign arrived0_match1 = |(ck_select[0] & bank_match1) && {ck_set[0], ck_bank[0]} == target1[OFFSET_W +: BANK_W + SET_W];
  assign arrived1_match1 = |(ck_select[1] & bank_match1) && {ck_set[1], ck_bank[1]} == target1[OFFSET_W +: BANK_W + SET_W];

  // compare in the hold
  assign hold_match0 = window_matches(hold_now[0].hit, hold_now[0].bank, hold_now[0].set,
                                      {hold_now[0].meta[META_TAG_LSB +: TAG_W], hold_now[0].meta[META_OFFSET_LSB +: OFFSET_W]},
                                      target0);
  assign hold_match1 = window_matches(hold_now[1].hit, hold_now[1].bank, hold_now[1].set,
                                      {hold_now[1].meta[META_TAG_LSB +: TAG_W], hold_now[1].meta[META_OFFSET_LSB +: OFFSET_W]},
                                      target1);

  // check in position order, at most two
  assign match0 = hold[0].valid ? hold_match0 : arrived0_match0;
  assign match1 = hold[1].valid ? hold_match1 : hold[0].valid ? arrived0_match1 : arrived1_match1;
  assign check0 = candidate0.valid & present0 & !redirect_first;
  assign deliver0 = check0 & match0;
  assign fail0 = check0 & !match0;
  assign check1 = deliver0 & candidate1.valid & present1;
  assign deliver1 = check1 & match1;
  assign fail1 = check1 & !match1;

  assign deliver_count = {deliver0 & deliver1, deliver0 ^ deliver1};
  assign squash = fail0 | fail1;
  assign squash_pos = head + POS_W'(fail1);

  // a failed address-driven lookup of its own target is a miss
  assign missing0 = candidate0.own & !candidate0.fill & !written_into(candidate0.bank, candidate0.set);
  assign missing1 = candidate1.own & !candidate1.fill & !written_into(candidate1.bank, candidate1.set);
  assign failing_target = fail0 ? target0 : target1;
  assign enter_miss = (fail0 & missing0) | (fail1 & missing1);
  assign miss_end = written_into(target0[OFFSET_W +: BANK_W], target0[OFFSET_W + BANK_W +: SET_W]);

  always_ff @(posedge clk) begin
    if (!rst_n || redirect_first || invalidate) begin
      miss_wait <= 1'b0;
    end else if (enter_miss) begin
      miss_wait <= 1'b1;
    end else if (miss_end) begin
      miss_wait <= 1'b0;
    end
  end

  // miss request, held until accepted even across a redirect
  assign request_free = !fill_req_valid | fill_req_ready;
  assign load_new = enter_miss & request_free;
  assign load_owed = request_owed & miss_wait & !miss_end & !redirect_first & !invalidate & request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      request_owed <= 1'b0;
    end else begin
      fill_req_valid <= load_new | load_owed | (fill_req_valid & !fill_req_ready);
      if (redirect_first || invalidate) begin
        request_owed <= 1'b0;
      end else if (enter_miss) begin
        request_owed <= !request_free;
      end else if (load_owed || miss_end) begin
        request_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_new) begin
      fill_req_addr <= failing_target;
    end else if (load_owed) begin
      fill_req_addr <= target0;
    end
  end

  // hold and window registers
  // the hold's data loads on every enabled edge, so that only its two valid
  // bits wait for the compare
  always_ff @(posedge gated_clk) begin
    hold[0] <= candidate0;
    hold[1] <= candidate1;
    if (!rst_n || redirect_first || squash) begin
      hold[0].valid <= 1'b0;
      hold[1].valid <= 1'b0;
    end else if (deliver0) begin
      hold[0].valid <= candidate1.valid & !deliver1;
      hold[1].valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {deliver1, deliver0};
    end
    window_count[0] <= candidate0.meta[META_COUNT_LSB +: COUNT_W];
    window_count[1] <= candidate1.meta[META_COUNT_LSB +: COUNT_W];
    window_uops[0] <= candidate0.uops;
    window_uops[1] <= candidate1.uops;
  end

  // pointer training of the line two windows back
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      history_fill[h] = history[h].fill | fill_into(history[h].bank, history[h].set);
    end
  end

  assign place0 = {candidate0.bank, candidate0.set, candidate0.way};
  assign place1 = {candidate1.bank, candidate1.set, candidate1.way};
  assign place_newer = {history[1].bank, history[1].set, history[1].way};
  assign correct_older = {place0, place_newer, 1'b1};
  assign correct_newer = {place1, place0, 1'b1};
  assign due_older = deliver0 & history[0].valid & !history_fill[0]
                   & (history[0].group != correct_older | history[0].parity_error);
  assign due_newer = deliver1 & history[1].valid & !history_fill[1]
                   & (history[1].group != correct_newer | history[1].parity_error);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tr_valid <= '0;
    end else begin
      tr_valid <= '0;
      if (due_older) begin
        tr_valid[history[0].bank] <= 1'b1;
      end else if (due_newer) begin
        tr_valid[history[1].bank] <= 1'b1;
      end
    end
    if (due_older) begin
      tr_set <= history[0].set;
      tr_way <= history[0].way;
      tr_ptrs <= correct_older;
    end else begin
      tr_set <= history[1].set;
      tr_way <= history[1].way;
      tr_ptrs <= correct_newer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || redirect_first) begin
      history[0].valid <= 1'b0;
      history[1].valid <= 1'b0;
    end else begin
      history[0].fill <= history_fill[0];
      history[1].fill <= history_fill[1];
      if (deliver1) begin
        history[0] <= '{1'b1, candidate0.bank, candidate0.set, candidate0.way,
                        candidate0.meta[META_PTR1_LSB + PTR_W - 1:META_PTR_VALID],
                        ^candidate0.meta[META_PTR_PARITY:META_PTR_VALID], candidate0.fill};
        history[1] <= '{1'b1, candidate1.bank, candidate1.set, candidate1.way,
                        candidate1.meta[META_PTR1_LSB + PTR_W - 1:META_PTR_VALID],
                        ^candidate1.meta[META_PTR_PARITY:META_PTR_VALID], candidate1.fill};
      end else if (deliver0) begin
        history[0] <= history[1];
        history[0].fill <= history_fill[1];
        history[1] <= '{1'b1, candidate0.bank, candidate0.set, candidate0.way,
                        candidate0.meta[META_PTR1_LSB + PTR_W - 1:META_PTR_VALID],
                        ^candidate0.meta[META_PTR_PARITY:META_PTR_VALID], candidate0.fill};
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_reissue <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      ev_reissue <= squash & !enter_miss;
      ev_miss <= enter_miss;
    end
  end

endmodule

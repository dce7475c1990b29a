module uop_cache_tb;

  import uop_pkg::*;
  import uop_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // the uop queue's size from the specification, section Credits
  localparam int QUEUE_UOPS = 64;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_ERRORS = 10;
  localparam int DECODER_DELAY = 4;
  localparam int FABRIC_PERIOD_PS = 2500;

  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_FABRIC_STATUS = 32'h04;
  localparam logic [31:0] REG_CONTROL = 32'h08;
  localparam logic [31:0] REG_BIST_STATUS = 32'h0C;
  localparam logic [31:0] REG_BIST_FAIL0 = 32'h10;
  localparam logic [31:0] REG_BIST_FAIL1 = 32'h14;
  localparam logic [31:0] REG_WINDOWS = 32'h18;
  localparam logic [31:0] REG_CONFLICTS = 32'h1C;
  localparam logic [31:0] REG_REISSUES = 32'h20;
  localparam logic [31:0] REG_MISSES = 32'h24;

  localparam logic [31:0] ID_VALUE = 32'h554F_4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C0_0001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_RESULT = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  typedef enum int {
    CREDIT_NOW,
    CREDIT_SLOW,
    CREDIT_STOP,
    CREDIT_RANDOM
  } credit_mode_t;

  // clocks
  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(FABRIC_PERIOD_PS / 2000.0) hclk = ~hclk;

  initial forever begin
    #5;
    tck = tck_running ? ~tck : 1'b0;
  end

  // pins
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   trst_n = 1'b0;
  logic [1:0]             ft_valid = '0;
  logic [ADDR_W-1:0]      ft_addr0 = '0;
  logic [ADDR_W-1:0]      ft_addr1 = '0;
  logic                   ft_ready;
  logic                   redir_valid = 1'b0;
  logic [ADDR_W-1:0]      redir_addr = '0;
  logic [PTR_W-1:0]       redir_ptr = '0;
  logic                   fill_valid = 1'b0;
  logic [ADDR_W-1:0]      fill_addr = '0;
  logic [COUNT_W-1:0]     fill_count = '0;
  logic [LINE_W-1:0]      fill_uops = '0;
  logic                   fill_ready;
  logic                   fill_req_valid;
  logic [ADDR_W-1:0]      fill_req_addr;
  logic                   fill_req_ready = 1'b0;
  logic [SLOTS-1:0]       uq_valid;
  logic [SLOTS*UOP_W-1:0] uq_uops;
  logic [3:0]             uq_credit = '0;
  logic                   ahb_hsel = 1'b0;
  logic [31:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  logic                   tdo;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  logic [CHAINS-1:0]      scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  uop_cache dut (.*);

  uop_line_model model = new();

  int    errors = 0;
  int    cycle = 0;
  string test_name = "";
  bit    trace = 1'b0;

  function automatic void note(string message);
    if (trace)
      $display("%0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 2 * MAX_ERRORS)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Reset shadows, the same two flops as the block's synchronisers. They start
  // high because the block's own flops start anywhere, so nothing is judged
  // until rst_n has passed both and a third edge has acted on it.
  logic [1:0] core_sync = 2'b11;
  bit         core_armed = 1'b0;
  bit         core_in_reset = 1'b1;
  bit         core_was_in_reset = 1'b0;
  bit         core_running_next = 1'b0;
  logic [1:0] fabric_sync = 2'b11;
  bit         fabric_running_next = 1'b0;
  int         fabric_reset_edges = 0;

  // target stream and scoreboard
  addr_t ft_pending[$];
  addr_t stream_q[$];
  addr_t old_q[$];
  int    switch_cycle = 0;
  int    old_until = -1;
  int    redirect_cycle = -1000;
  int    latency_seen = -1;
  int    path_delivered = 0;
  int    delivered_total = 0;
  int    windows_since_clear = 0;
  int    windows_at[int];
  addr_t path_log[$];
  int    path_log_cycle[$];
  int    stale_window_margin = 12;

  // engine controls
  bit           redirect_go = 1'b0;
  addr_t        redirect_go_addr = '0;
  logic [PTR_W-1:0] redirect_go_ptr = '0;
  addr_t        redirect_followers[$];
  bit           redirect_junk = 1'b0;
  int           ft_rate = 2;
  int           ft_stall_percent = 0;
  bit           ft_accepted_flag = 1'b0;
  bit           ft_junk_driven = 1'b0;
  addr_t        fill_q[$];
  bit           fill_enable = 1'b1;
  bit           fill_background = 1'b0;
  int           background_banks[$] = '{2, 3, 4, 5, 6, 7};
  int           background_count = 0;
  bit           fill_background_driven = 1'b0;
  bit           fill_accepted_flag = 1'b0;
  int           fills_accepted = 0;
  int           fills_at[int];
  int           req_ready_mode = 1;
  int           req_ready_cycle = -1;
  credit_mode_t credit_mode = CREDIT_NOW;
  int           queue_uops = 0;

  // decoder and miss requests
  bit    decoder_on = 1'b1;
  addr_t decoder_q[$];
  int    decoder_due[$];
  bit    req_prev_valid = 1'b0;
  bit    req_prev_ready = 1'b0;
  addr_t req_prev_addr = '0;
  addr_t last_raise_addr = '0;
  int    last_raise_cycle = -1000;
  bit    wait_may_end = 1'b1;
  int    requests_for[addr_t];
  int    requests_raised = 0;
  int    requests_since_clear = 0;
  int    raise_cycles[$];
  addr_t raise_addrs[$];
  int    taken_cycle = -1;
  addr_t taken_addr = '0;
  bit    oldest_check = 1'b0;
  addr_t oldest_check_addr = '0;
  int    oldest_check_deadline = 0;
  bit    stale_check = 1'b1;
  int    recent_fill_cycle[$];
  int    recent_fill_place[$];

  bit    first_cycle_check = 1'b0;

  // BIST window in which no transfer may be accepted
  int bist_quiet_from = 0;
  int bist_quiet_until = 0;

  // monitor, on the core clock
  function automatic string uop_text(logic [UOP_W-1:0] uop);
    return $sformatf("uop %0d of line %h", uop[113:112], uop[111:64]);
  endfunction

  function automatic void check_reset_outputs();
    if (!core_in_reset)
      return;
    if (ft_ready === 1'b1)
      fail("ft_ready high in a reset cycle");
    if (fill_ready === 1'b1)
      fail("fill_ready high in a reset cycle");
    if (uq_valid !== '0)
      fail("uq_valid set in a reset cycle");
    if (fill_req_valid === 1'b1)
      fail("fill_req_valid high in a reset cycle");
  endfunction

  function automatic void check_bist_quiet();
    if (cycle < bist_quiet_from || cycle >= bist_quiet_until)
      return;
    if (ft_ready === 1'b1)
      fail("ft_ready high while the BIST runs");
    if (fill_ready === 1'b1)
      fail("fill_ready high while the BIST runs");
  endfunction

  function automatic void core_reset_seen();
    stream_q.delete();
    old_q.delete();
    old_until = -1;
    ft_pending.delete();
    fill_q.delete();
    decoder_q.delete();
    decoder_due.delete();
    switch_cycle = cycle;
    redirect_cycle = -1000;
    path_delivered = 0;
    path_log.delete();
    path_log_cycle.delete();
    windows_since_clear = 0;
    requests_since_clear = 0;
    queue_uops = 0;
    req_prev_valid = 1'b0;
    oldest_check = 1'b0;
    wait_may_end = 1'b1;
`ifdef UOP_PROBES
    young_kind = '{YOUNG_NONE, YOUNG_NONE};
    saved_valid = 1'b0;
    redirect_lookup_due = 1'b0;
`endif
    model.invalidate_begin();
  endfunction

  function automatic void track_redirect();
    if (!redir_valid || core_in_reset)
      return;
    note($sformatf("redirect to %h, pointer %h", redir_addr, redir_ptr));

    // A redirect in the grace cycles of another leaves the oldest path as the
    // only one that may still deliver. The path between them never can.
    if (cycle >= switch_cycle) begin
      old_q = stream_q;
      old_until = cycle + 1;
    end
    stream_q.delete();
    stream_q.push_back(redir_addr);
    switch_cycle = cycle + 2;
    redirect_cycle = cycle;
    latency_seen = -1;
    path_delivered = 0;
    path_log.delete();
    path_log_cycle.delete();
    oldest_check = 1'b0;
    wait_may_end = 1'b1;
  endfunction

  function automatic void track_targets();
    addr_t address;
    if (ft_valid == '0 || ft_ready !== 1'b1)
      return;
    ft_accepted_flag = 1'b1;
    if (ft_junk_driven || redir_valid)
      return;
    for (int i = 0; i < 2; i++) begin
      if (ft_valid[i]) begin
        address = (i == 0) ? ft_addr0 : ft_addr1;
        if (ft_pending.size() == 0 || ft_pending[0] != address) begin
          fail($sformatf("bench target queue out of step at %h", address));
        end else begin
          void'(ft_pending.pop_front());
          stream_q.push_back(address);
          note($sformatf("target %h", address));
        end
      end
    end
  endfunction

  function automatic void window_delivered(addr_t target, bit old_path);
    delivered_total++;
    windows_since_clear++;
    note($sformatf("window %h%s", target, old_path ? " (old path)" : ""));
    if (old_path)
      return;
    path_delivered++;
    path_log.push_back(target);
    path_log_cycle.push_back(cycle);
    if (path_delivered == 1 && redirect_cycle >= 0 && target == path_log[0])
      latency_seen = cycle - redirect_cycle;
    if (target == last_raise_addr)
      wait_may_end = 1'b1;
    if (oldest_check && target == oldest_check_addr)
      oldest_check = 1'b0;
    if (model.presence(target) == MUST_MISS && cycle > model.clear_sample + stale_window_margin)
      fail($sformatf("window for line %h delivered, but that line was never filled after the last invalidation", target));
  endfunction

  function automatic void check_slots();
    int    count;
    int    slot;
    int    windows;
    int    uops;
    bit    old_path;
    addr_t target;
    logic [UOP_W-1:0] seen;
    count = 0;
    while (count < SLOTS && uq_valid[count] === 1'b1)
      count++;
    if (uq_valid !== SLOTS'((1 << count) - 1))
      fail($sformatf("slot valids %b are not a run from slot 0", uq_valid));
    if (count == 0)
      return;
    old_path = cycle <= old_until;
    if (!old_path && cycle < switch_cycle) begin
      fail($sformatf("slots valid in cycle %0d after the redirect of cycle %0d", cycle - redirect_cycle, redirect_cycle));
      return;
    end
    slot = 0;
    windows = 0;
    while (slot < count) begin
      if (old_path ? old_q.size() == 0 : stream_q.size() == 0) begin
        fail($sformatf("slot %0d valid with no target waiting (%s)", slot, uop_text(uq_uops[slot*UOP_W +: UOP_W])));
        return;
      end
      target = old_path ? old_q[0] : stream_q[0];
      uops = int'(line_count(target)) + 1;
      for (int i = 0; i < uops; i++) begin
        if (slot + i >= count) begin
          fail($sformatf("window of line %h cut after %0d of %0d uops", target, i, uops));
          return;
        end
        seen = uq_uops[(slot+i)*UOP_W +: UOP_W];
        if (seen !== line_uop(target, i)) begin
          fail($sformatf("slot %0d: expected uop %0d of line %h, seen %s", slot + i, i, target, uop_text(seen)));
          return;
        end
      end
      slot += uops;
      windows++;
      if (old_path)
        void'(old_q.pop_front());
      else
        void'(stream_q.pop_front());
      window_delivered(target, old_path);
    end
    if (windows > 2)
      fail($sformatf("%0d windows in one cycle", windows));
    windows_at[cycle] = windows;
  endfunction

  function automatic void track_credits();
    if (core_in_reset) begin
      queue_uops = 0;
      return;
    end
    if (int'(uq_credit) > queue_uops)
      fail("bench returned more credits than it holds");
    queue_uops -= int'(uq_credit);
    queue_uops += $countones(uq_valid);
    if (queue_uops > QUEUE_UOPS)
      fail($sformatf("uop queue overrun: %0d uops held", queue_uops));
  endfunction

  function automatic void track_fills();
    addr_t address;
    if (fill_valid !== 1'b1 || fill_ready !== 1'b1)
      return;
    fill_accepted_flag = 1'b1;
    address = fill_addr;
    if (!fill_background_driven) begin
      if (fill_q.size() == 0 || fill_q[0] != address)
        fail($sformatf("bench fill queue out of step at %h", address));
      else
        void'(fill_q.pop_front());
    end
    model.fill(address, cycle);
    note($sformatf("fill %h", address));
    fills_accepted++;
    fills_at[cycle] = 1;
    recent_fill_cycle.push_back(cycle);
    recent_fill_place.push_back(place_of(address));
    while (recent_fill_cycle.size() > 64) begin
      void'(recent_fill_cycle.pop_front());
      void'(recent_fill_place.pop_front());
    end
  endfunction

  function automatic bit place_filled_since(int place, int since);
    foreach (recent_fill_cycle[i])
      if (recent_fill_cycle[i] >= since && recent_fill_place[i] == place)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int index_in(addr_t queue[$], addr_t address, int depth);
    for (int i = 0; i < queue.size() && i < depth; i++)
      if (queue[i] == address)
        return i;
    return -1;
  endfunction

  function automatic void miss_raised(addr_t address);
    int index;
    note($sformatf("miss request %h", address));
    requests_raised++;
    requests_since_clear++;
    if (!requests_for.exists(address))
      requests_for[address] = 0;
    requests_for[address]++;

    // the oldest waiting target
    index = index_in(stream_q, address, 8);
    if (index < 0 && cycle <= redirect_cycle + 2)
      index = index_in(old_q, address, 8);
    if (index < 0) begin
      fail($sformatf("miss request for %h, which is not a waiting target", address));
    end else if (index > 0) begin
      oldest_check = 1'b1;
      oldest_check_addr = address;
      oldest_check_deadline = cycle + 8;
    end

    // one request per wait
    if (address == last_raise_addr && !wait_may_end &&
        !place_filled_since(place_of(address), last_raise_cycle - 40))
      fail($sformatf("second miss request for %h in one wait", address));

    // a line that has been filled and cannot have left
    if (stale_check && model.presence(address) == MUST_HIT && cycle - model.filled_at(address) >= 40)
      fail($sformatf("miss request for %h, filled %0d cycles before and not replaced since",
                     address, cycle - model.filled_at(address)));

    last_raise_addr = address;
    last_raise_cycle = cycle;
    wait_may_end = 1'b0;
    raise_cycles.push_back(cycle);
    raise_addrs.push_back(address);
  endfunction

  function automatic void track_miss_requests();
    bit held;
    if (core_in_reset) begin
      req_prev_valid = 1'b0;
      return;
    end
    held = req_prev_valid && !req_prev_ready;
    if (held && !(fill_req_valid === 1'b1 && fill_req_addr == req_prev_addr))
      fail($sformatf("miss request for %h withdrawn or changed before it was accepted", req_prev_addr));
    if (fill_req_valid === 1'b1 && !held)
      miss_raised(fill_req_addr);
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      taken_cycle = cycle;
      taken_addr = fill_req_addr;
    end
    if (fill_req_valid === 1'b1 && fill_req_ready && decoder_on) begin
      decoder_q.push_back(fill_req_addr);
      decoder_due.push_back(cycle + DECODER_DELAY);
    end
    req_prev_valid = fill_req_valid === 1'b1;
    req_prev_ready = fill_req_ready;
    req_prev_addr = fill_req_addr;
    if (oldest_check && cycle > oldest_check_deadline && (stream_q.size() == 0 || stream_q[0] != oldest_check_addr)) begin
      fail($sformatf("miss request for %h was not for the oldest waiting target", oldest_check_addr));
      oldest_check = 1'b0;
    end
  endfunction

  function automatic void decoder_step();
    while (decoder_due.size() != 0 && decoder_due[0] <= cycle) begin
      fill_q.push_back(decoder_q.pop_front());
      void'(decoder_due.pop_front());
    end
  endfunction

`ifdef UOP_PROBES
  // bank conflicts at the bank ports
  // Counted is every cycle in which IS drives the lookup named by pointer 0 of
  // its pair alone, while pointer 1 names the same bank, whether or not CK
  // squashes it. The pair is the one that the issue rule gives: the youngest
  // lookup's nl_ outputs in its RD cycle (a pointer or redirect lookup), an
  // address-driven lookup's pointer group in its CK cycle, or a pair saved in
  // a cycle in which IS drove nothing.
  typedef enum int {
    YOUNG_NONE,
    YOUNG_READ,
    YOUNG_TARGET
  } young_kind_t;

  bit               conflict_count_on = 1'b0;
  int               conflicts_seen = 0;
  int               pairs_seen = 0;
  int               singles_seen = 0;
  int               pairs_unexplained = 0;
  young_kind_t      young_kind[2] = '{YOUNG_NONE, YOUNG_NONE};
  int               young_bank[2] = '{0, 0};
  bit               saved_valid = 1'b0;
  logic [PTR_W-1:0] saved_ptr0 = '0;
  logic [PTR_W-1:0] saved_ptr1 = '0;
  bit               redirect_lookup_due = 1'b0;

  function automatic int ptr_bank(logic [PTR_W-1:0] pointer);
    return int'(pointer[PTR_W-1 -: BANK_W]);
  endfunction

  function automatic void count_conflicts();
    bit                 pair_valid;
    logic [PTR_W-1:0]   pair0;
    logic [PTR_W-1:0]   pair1;
    logic [PTR_GROUP_W:0] group;
    int                 pointer_banks[$];
    int                 address_banks[$];
    int                 bank;
    bit                 named;

    // the pair that IS holds
    pair_valid = 1'b0;
    pair0 = '0;
    pair1 = '0;
    if (young_kind[0] == YOUNG_READ) begin
      bank = young_bank[0];
      pair_valid = dut.nl_valid[bank] === 1'b1;
      pair0 = dut.nl_ptr0[bank];
      pair1 = dut.nl_ptr1[bank];
    end else if (young_kind[0] == YOUNG_NONE && young_kind[1] == YOUNG_TARGET) begin
      bank = young_bank[1];
      group = dut.rsp_meta[bank][META_PTR_PARITY:META_PTR_VALID];
      pair_valid = dut.rsp_hit[bank] === 1'b1 && group[0] && ^group == 1'b0;
      pair0 = group[PTR_W:1];
      pair1 = group[2*PTR_W:PTR_W+1];
    end else if (young_kind[0] == YOUNG_NONE && saved_valid) begin
      pair_valid = 1'b1;
      pair0 = saved_ptr0;
      pair1 = saved_ptr1;
    end

    // the lookups driven in this cycle
    for (int b = 0; b < BANKS; b++) begin
      if (dut.lk_en[b] === 1'b1) begin
        if (dut.lk_by_addr[b] === 1'b1)
          address_banks.push_back(b);
        else
          pointer_banks.push_back(b);
      end
    end
    young_kind[1] = young_kind[0];
    young_bank[1] = young_bank[0];
    young_kind[0] = YOUNG_NONE;
    if (address_banks.size() != 0) begin
      young_kind[0] = redirect_lookup_due ? YOUNG_READ : YOUNG_TARGET;
      young_bank[0] = address_banks[0];
      redirect_lookup_due = 1'b0;
      saved_valid = 1'b0;
    end else if (pointer_banks.size() != 0) begin
      named = 1'b0;
      foreach (pointer_banks[i])
        named |= pair_valid && pointer_banks[i] == ptr_bank(pair0) &&
                 dut.lk_set[pointer_banks[i]] == pair0[SET_W:1] && dut.lk_way[pointer_banks[i]] == pair0[0];
      if (!named) begin
        pairs_unexplained++;
        young_bank[0] = pointer_banks[pointer_banks.size() - 1];
      end else if (pointer_banks.size() == 1) begin
        if (ptr_bank(pair1) == ptr_bank(pair0))
          conflicts_seen += int'(conflict_count_on);
        else
          singles_seen += int'(conflict_count_on);
        young_bank[0] = pointer_banks[0];
      end else begin
        pairs_seen += int'(conflict_count_on);
        young_bank[0] = ptr_bank(pair1);
      end
      young_kind[0] = YOUNG_READ;
      saved_valid = 1'b0;
    end else if (pair_valid) begin
      saved_valid = 1'b1;
      saved_ptr0 = pair0;
      saved_ptr1 = pair1;
    end

    // a redirect at the pins clears the pair and issues alone in the next cycle
    if (redir_valid === 1'b1) begin
      redirect_lookup_due = 1'b1;
      saved_valid = 1'b0;
    end
  endfunction
`endif

  always @(posedge clk) begin
    cycle++;
    core_in_reset = !core_sync[1];

    if (core_armed) begin
      check_reset_outputs();
      check_bist_quiet();
      if (core_in_reset && !core_was_in_reset)
        core_reset_seen();
      if (!core_in_reset && core_was_in_reset) begin
        model.invalidate_end(cycle);
        if (first_cycle_check && (ft_ready !== 1'b1 || fill_ready !== 1'b1))
          fail($sformatf("ft_ready %b and fill_ready %b in the first cycle after the core reset", ft_ready, fill_ready));
      end
      core_was_in_reset = core_in_reset;

      track_redirect();
      track_targets();
      check_slots();
      track_credits();
      track_fills();
      track_miss_requests();
      decoder_step();
`ifdef UOP_PROBES
      if (!core_in_reset)
        count_conflicts();
`endif
    end

    core_sync = {core_sync[0], rst_n};
    core_running_next = core_sync[1];
    if (core_sync == 2'b00)
      core_armed = 1'b1;

    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    if (errors >= MAX_ERRORS)
      finish_run();
  end

  always @(posedge hclk) begin
    fabric_sync = {fabric_sync[0], hresetn};
    fabric_running_next = fabric_sync[1];
    fabric_reset_edges = hresetn ? 0 : fabric_reset_edges + 1;
  end

  // ahb_hreadyout while the slave is held in reset
  // Sampled at the falling edge, in every cycle from the edge at which the
  // synchronised reset takes hold to its release, and reported once a reset.
  bit readyout_check = 1'b0;
  int readyout_reset_cycles = 0;
  int readyout_low_cycles = 0;

  always @(negedge hclk) begin
    if (readyout_check && !fabric_sync[1]) begin
      readyout_reset_cycles++;
      if (ahb_hreadyout !== 1'b1)
        readyout_low_cycles++;
    end else if (readyout_reset_cycles != 0) begin
      if (readyout_low_cycles != 0)
        fail($sformatf("ahb_hreadyout not high in %0d of the %0d fabric cycles in which hresetn held the slave in reset",
                       readyout_low_cycles, readyout_reset_cycles));
      readyout_reset_cycles = 0;
      readyout_low_cycles = 0;
    end
  end

  // engine, driving the core-side inputs at the falling edge
  function automatic void drive_fill_line(addr_t address);
    fill_valid = 1'b1;
    fill_addr = address;
    fill_count = line_count(address);
    fill_uops = line_uops(address);
  endfunction

  function automatic addr_t background_line(int index);
    return make_addr(background_banks[index % background_banks.size()], (index / background_banks.size()) % SETS,
                     'h30000 + index, index % 16);
  endfunction

  function automatic void drive_targets();
    int count;
    bit keep;
    if (redirect_go) begin
      redir_valid = 1'b1;
      redir_addr = redirect_go_addr;
      redir_ptr = redirect_go_ptr;
      ft_pending = redirect_followers;
      redirect_go = 1'b0;
      ft_junk_driven = redirect_junk;
      ft_valid = redirect_junk ? 2'b11 : 2'b00;
      ft_addr0 = make_addr(7, 63, 'h7FFF0, 1);
      ft_addr1 = make_addr(6, 62, 'h7FFF1, 2);
      ft_accepted_flag = 1'b0;
      return;
    end
    redir_valid = 1'b0;
    count = (ft_valid == 2'b11) ? 2 : (ft_valid == 2'b01) ? 1 : 0;
    keep = count != 0 && !ft_accepted_flag && !ft_junk_driven && ft_pending.size() >= count &&
           ft_pending[0] == ft_addr0 && (count == 1 || ft_pending[1] == ft_addr1);
    ft_junk_driven = 1'b0;
    ft_accepted_flag = 1'b0;
    if (keep)
      return;
    count = ft_pending.size() < ft_rate ? ft_pending.size() : ft_rate;
    if (ft_stall_percent != 0 && $urandom_range(99) < ft_stall_percent)
      count = 0;
    ft_valid = (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
    ft_addr0 = count >= 1 ? ft_pending[0] : '0;
    ft_addr1 = count == 2 ? ft_pending[1] : '0;
  endfunction

  function automatic void drive_fills();
    bit keep;
    keep = fill_valid && !fill_accepted_flag &&
           (fill_background_driven || (fill_q.size() != 0 && fill_q[0] == fill_addr));
    fill_accepted_flag = 1'b0;
    if (keep)
      return;
    if (fill_enable && fill_q.size() != 0) begin
      drive_fill_line(fill_q[0]);
      fill_background_driven = 1'b0;
    end else if (fill_background) begin
      drive_fill_line(background_line(background_count));
      background_count++;
      fill_background_driven = 1'b1;
    end else begin
      fill_valid = 1'b0;
      fill_background_driven = 1'b0;
    end
  endfunction

  function automatic void drive_credits();
    int most;
    most = queue_uops < 8 ? queue_uops : 8;
    if (!core_running_next)
      most = 0;
    case (credit_mode)
      CREDIT_NOW: uq_credit = 4'(most);
      CREDIT_SLOW: uq_credit = most != 0 ? 4'd1 : 4'd0;
      CREDIT_STOP: uq_credit = 4'd0;
      default: uq_credit = 4'($urandom_range(most));
    endcase
  endfunction

  always @(negedge clk) begin
    drive_targets();
    drive_fills();
    case (req_ready_mode)
      0: fill_req_ready = 1'b0;
      1: fill_req_ready = 1'b1;
      default: fill_req_ready = 1'($urandom_range(1));
    endcase
    if (cycle == req_ready_cycle)
      fill_req_ready = 1'b1;
    drive_credits();
  end

  // core-side sequencing
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int start;
    start = cycle;
    while (ft_pending.size() != 0 || stream_q.size() != 0 || cycle < switch_cycle) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d targets still waiting after %0d cycles", what,
                       ft_pending.size() + stream_q.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_fills(int limit);
    int start;
    start = cycle;
    while (fill_q.size() != 0 || decoder_q.size() != 0 || (fill_valid && !fill_background_driven)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d fills not accepted after %0d cycles", fill_q.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic fill_lines(addr_t lines[$]);
    foreach (lines[i])
      fill_q.push_back(lines[i]);
    wait_fills(4000);
    step(12);
  endtask

  task automatic redirect(addr_t target, logic [PTR_W-1:0] pointer, addr_t followers[$], bit junk = 1'b0);
    redirect_go_addr = target;
    redirect_go_ptr = pointer;
    redirect_followers = followers;
    redirect_junk = junk;
    redirect_go = 1'b1;
    do
      step();
    while (redirect_go);
  endtask

  task automatic push_pass(addr_t loop[$]);
    foreach (loop[i])
      ft_pending.push_back(loop[i]);
  endtask

  task automatic stream_until(addr_t loop[$], int windows, int limit, string what);
    int start;
    start = cycle;
    while (path_delivered < windows) begin
      if (ft_pending.size() < loop.size())
        push_pass(loop);
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d windows after %0d cycles", what, path_delivered, windows, limit));
        finish_run();
      end
    end
  endtask

  task automatic stream_for(addr_t loop[$], int cycles);
    repeat (cycles) begin
      if (ft_pending.size() < loop.size())
        push_pass(loop);
      step();
    end
  endtask

  task automatic start_loop(addr_t loop[$]);
    addr_t followers[$];
    followers = loop[1:$];
    redirect(loop[0], make_ptr(loop[0], 0), followers);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    step(cycles);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_running_next)
      step();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    step(8);
    while (fabric_reset_edges < 3)
      @(posedge hclk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_running_next || !fabric_running_next)
      step();
    step(30);
  endtask

  // AHB-Lite master
  real address_phase_ns = -1.0;

  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit lost);
    int  waited;
    bit  error_first;
    read_data = '0;
    error = 1'b0;
    lost = 1'b0;
    error_first = 1'b0;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        lost = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (++waited > 400) begin
        fail($sformatf("AHB address phase at %h never taken", address));
        break;
      end
    end
    address_phase_ns = $realtime;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (lost)
      return;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        lost = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      error_first = ahb_hresp === 1'b1;
      if (++waited > 400) begin
        fail($sformatf("AHB access at %h never completed", address));
        return;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error && !error_first)
      fail($sformatf("ERROR response at %h without its first cycle", address));
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    bit lost;
    ahb_transfer(1'b0, address, '0, data, error, lost);
    if (error || lost)
      fail($sformatf("AHB read at %h: ERROR response", address));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit lost;
    ahb_transfer(1'b1, address, data, unused, error, lost);
    if (error || lost)
      fail($sformatf("AHB write at %h: ERROR response", address));
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [31:0] address, input string why);
    logic [31:0] data;
    bit error;
    bit lost;
    ahb_transfer(write, address, 32'h0000_0002, data, error, lost);
    if (!error)
      fail($sformatf("AHB %s at %h: OKAY, expected ERROR (%s)", write ? "write" : "read", address, why));
  endtask

  task automatic hstep(int count = 1);
    repeat (count) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  // counters are read with the pipeline quiet
  task automatic check_counters(int reissues_min, int conflicts_min);
    logic [31:0] windows;
    logic [31:0] conflicts;
    logic [31:0] reissues;
    logic [31:0] misses;
    step(20);
    ahb_read(REG_WINDOWS, windows);
    ahb_read(REG_CONFLICTS, conflicts);
    ahb_read(REG_REISSUES, reissues);
    ahb_read(REG_MISSES, misses);
    $display("counters: WINDOWS %0d CONFLICTS %0d REISSUES %0d MISSES %0d (bench: %0d windows, %0d miss requests)",
             windows, conflicts, reissues, misses, windows_since_clear, requests_since_clear);
    if (int'(windows) != windows_since_clear)
      fail($sformatf("WINDOWS reads %0d, %0d windows delivered", windows, windows_since_clear));
    if (int'(misses) != requests_since_clear)
      fail($sformatf("MISSES reads %0d, %0d miss requests raised", misses, requests_since_clear));
    if (int'(reissues) < reissues_min)
      fail($sformatf("REISSUES reads %0d, at least %0d expected", reissues, reissues_min));
    if (int'(conflicts) < conflicts_min)
      fail($sformatf("CONFLICTS reads %0d, at least %0d expected", conflicts, conflicts_min));
  endtask

  task automatic clear_counters();
    step(20);
    ahb_write(REG_CONTROL, 32'h4);
    windows_since_clear = 0;
    requests_since_clear = 0;
  endtask

  task automatic invalidate_by_ahb();
    model.invalidate_begin();
    wait_may_end = 1'b1;
    ahb_write(REG_CONTROL, 32'h1);
    model.invalidate_end(cycle);
  endtask

  // The clocks repeat their phase, so a CONTROL write started at one phase
  // reaches the core the same number of cycles after its start every time.
  function automatic int fabric_phase();
    return int'(longint'($realtime * 1000.0) % FABRIC_PERIOD_PS);
  endfunction

  task automatic align_fabric_phase(input int phase_ps, input string what);
    int start;
    start = cycle;
    while (fabric_phase() != phase_ps) begin
      step();
      if (cycle - start > 2000) begin
        fail($sformatf("%s: hclk never came back to %0d ps against clk", what, phase_ps));
        finish_run();
      end
    end
  endtask

  // test access port
  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] data;
    tap_shift(1'b0, 32, '0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %h", when, data[31:0]));
  endtask

  task automatic tap_bist_result(output logic [50:0] result);
    logic [63:0] data;
    tap_instruction(IR_BIST_RESULT);
    tap_shift(1'b0, 51, '0, data);
    result = data[50:0];
  endtask

  // trst_n lands in Shift-DR with BYPASS loaded, and IDCODE is read from the
  // first tck edge after its release
  task automatic tap_reset_in_scan();
    bit unused;
    tap_reset();
    tap_instruction(IR_BYPASS);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    repeat (5)
      tap_clock(1'b0, 1'b1, unused);
    #2;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    tap_expect_idcode("in the first cycle after trst_n");
  endtask

  // fail flags that +ram_fault must raise, by the macro models' own match
  function automatic logic [47:0] fault_flags();
    string text;
    string path;
    logic [47:0] flags;
    flags = '0;
    if (!$value$plusargs("ram_fault=%s", text) || text.len() == 0)
      return flags;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int macro = 0; macro < MACROS_PER_BANK; macro++) begin
        if (macro < 4)
          path = $sformatf("dut.u_bank%0d.u_data%0d.u_ram", bank, macro);
        else
          path = $sformatf("dut.u_bank%0d.u_meta%0d.u_ram", bank, macro - 4);
        for (int start = 0; start + text.len() <= path.len(); start++)
          if (path.substr(start, start + text.len() - 1) == text)
            flags[MACROS_PER_BANK * bank + macro] = 1'b1;
      end
    end
    return flags;
  endfunction

  // memory BIST through the registers
  task automatic bist_by_ahb(output logic [31:0] status);
    model.invalidate_begin();
    ahb_write(REG_CONTROL, 32'h2);
    bist_wait(status);
  endtask

  task automatic bist_wait(output logic [31:0] status);
    int  polls;
    bit  busy_seen;
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      ahb_read(REG_BIST_STATUS, status);
      if (status[0] && !busy_seen) begin
        busy_seen = 1'b1;
        bist_quiet_from = cycle;
        bist_quiet_until = cycle + 400;
      end
      if (busy_seen && !status[0] && status[1])
        break;
      if (++polls > 2000) begin
        fail($sformatf("BIST never finished, BIST_STATUS %h", status));
        finish_run();
      end
    end
    model.invalidate_end(cycle);
    bist_quiet_until = 0;
  endtask

  // addresses used by the runs
  function automatic addr_t line_at(int bank, int set, int tag, int offset);
    return make_addr(bank, set, tag, offset);
  endfunction

  function automatic void two_bank_loop(output addr_t loop[$], input int length, input int bank_even,
                                        input int bank_odd, input int first_set, input int tag);
    loop.delete();
    for (int k = 0; k < length; k++)
      loop.push_back(line_at(k % 2 == 0 ? bank_even : bank_odd, first_set + k / 2, tag + k, k % 16));
  endfunction

  // A window of four uops takes all the credit reserved for it, so one
  // window issued beyond the credits overruns the uop queue.
  function automatic addr_t full_line(int bank, int set, int tag, int offset);
    addr_t line;
    line = line_at(bank, set, tag, offset);
    for (int step = 1; line_count(line) != 2'd3; step++)
      line = line_at(bank, set, tag + 'h100000 * step, offset);
    return line;
  endfunction

  // Sets step by 37, so every set bit is seen at 0 and at 1. A shadow line
  // filled first into each unused set puts the loop line in way 1.
  function automatic void way1_loop(output addr_t loop[$], output addr_t shadows[$], input int banks[$],
                                    input int length, input int first_set, input int tag);
    int set;
    loop.delete();
    shadows.delete();
    for (int k = 0; k < length; k++) begin
      set = (first_set + 37 * k) % SETS;
      loop.push_back(full_line(banks[k % banks.size()], set, tag + k, k % 16));
      shadows.push_back(line_at(banks[k % banks.size()], set, tag + 'h800 + k, (k + 9) % 16));
    end
  endfunction

  function automatic void rotate(output addr_t result[$], input addr_t loop[$], input int first, input int count);
    result.delete();
    for (int i = 0; i < count; i++)
      result.push_back(loop[(first + i) % loop.size()]);
  endfunction

  task automatic read_reissues(output int value);
    logic [31:0] data;
    ahb_read(REG_REISSUES, data);
    value = int'(data);
  endtask

  task automatic expect_reissues(input int earlier, input string what);
    int now;
    read_reissues(now);
    if (now != earlier)
      fail($sformatf("%s: %0d re-issues in a trained loop", what, now - earlier));
  endtask

  function automatic int busy_span(int first, int last, output int windows, output int span);
    int begin_cycle;
    int end_cycle;
    begin_cycle = -1;
    end_cycle = -1;
    windows = 0;
    for (int c = first; c <= last; c++) begin
      if (windows_at.exists(c) && windows_at[c] != 0) begin
        if (begin_cycle < 0)
          begin_cycle = c;
        end_cycle = c;
        windows += windows_at[c];
      end
    end
    span = begin_cycle < 0 ? 0 : end_cycle - begin_cycle + 1;
    return begin_cycle;
  endfunction

  // runs
  task automatic test_workload();
    addr_t loop[$];
    int    length;
    int    start;
    int    stop;
    int    windows;
    int    span;
    int    fills;
    int    reissues;
    real   start_ns;
    real   stop_ns;
    $display("workload: 32-line loop over banks 0 and 1, trained, with a fill to banks 2 to 7 every cycle");
    length = 32;
    two_bank_loop(loop, length, 0, 1, 2, 'h100);
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 2 * length, 4000, "workload training");
    fill_background = 1'b1;
    stream_until(loop, 3 * length, 2000, "workload steady state");
    fork
      read_reissues(reissues);
      stream_for(loop, 40);
    join

    start = cycle + 1;
    start_ns = $realtime;
    stream_for(loop, 600);
    stop = cycle;
    stop_ns = $realtime;
    fill_background = 1'b0;

    void'(busy_span(start, stop, windows, span));
    fills = 0;
    for (int c = start; c <= stop; c++)
      if (fills_at.exists(c))
        fills++;
    $display("workload: %0d windows in %0d cycles, %0d fills in %0d cycles", windows, span, fills, stop - start + 1);
    if (span == 0)
      fail("workload: no window delivered in the measured phase");
    else
      $display("FIGURE windows_per_cycle %0.3f", real'(windows) / real'(span));
    if (windows < 2 * span)
      fail($sformatf("workload: %0d windows in %0d cycles, below two per cycle", windows, span));
    $display("FIGURE fills_per_cycle %0.3f", real'(fills) / real'(stop - start + 1));
    if (fills < stop - start + 1)
      fail($sformatf("workload: %0d fills in %0d cycles, below one per cycle", fills, stop - start + 1));
    $display("FIGURE power_from_ns %0.1f", start_ns);
    $display("FIGURE power_to_ns %0.1f", stop_ns);
    wait_drained(2000, "workload drain");
    expect_reissues(reissues, "workload");
    check_counters(0, 0);
  endtask

  task automatic test_conflict();
    addr_t loop[$];
    int    banks[$];
    int    length;
    int    start;
    int    stop;
    int    first;
    int    last;
    int    windows;
    int    span;
    int    conflicts;
    int    reissues;
    int    quiet_ns;
    logic [31:0] counter;
    $display("conflict: 25-line loop with two same-bank neighbours, windows lost per bank conflict");
    banks = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 3, 4, 5, 6, 7, 0, 1, 2, 2, 3, 4, 5, 6};
    length = banks.size();
    foreach (banks[k])
      loop.push_back(line_at(banks[k], 10 + k, 'h200 + k, k % 16));
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * length, 4000, "conflict training");
    fork
      read_reissues(reissues);
      stream_for(loop, 40);
    join

    start = cycle + 1;
    stream_for(loop, 300);
    stop = cycle;

    first = -1;
    last = -1;
    foreach (path_log_cycle[i]) begin
      if (path_log_cycle[i] >= start && path_log_cycle[i] <= stop) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
    void'(busy_span(start, stop, windows, span));
    conflicts = conflicts_in(banks, first, last);
    $display("conflict: %0d windows in %0d cycles, %0d conflicts by the issue rule", windows, span, conflicts);
    if (conflicts == 0)
      fail("conflict: no conflict in the measured phase");
    else
      $display("FIGURE windows_lost_per_conflict %0.3f", real'(2 * span - windows) / real'(conflicts));
    if (2 * span - windows > conflicts)
      fail($sformatf("conflict: %0d windows lost to %0d conflicts", 2 * span - windows, conflicts));
    wait_drained(2000, "conflict drain");
    expect_reissues(reissues, "conflict");
    ahb_read(REG_CONFLICTS, counter);
    $display("conflict: CONFLICTS reads %0d", counter);
    if (int'(counter) < conflicts)
      fail($sformatf("CONFLICTS reads %0d, fewer than the %0d seen", counter, conflicts));
    check_counters(0, conflicts);

    // Once its trainings are written the block is idle, and the macro models
    // flag any enable after +no_access_after_ns.
    if ($value$plusargs("no_access_after_ns=%d", quiet_ns)) begin
      if ($realtime > real'(quiet_ns) - 100.0 * period_ns)
        fail($sformatf("conflict: traffic still running at %0.1f ns, too close to the idle limit", $realtime));
      while ($realtime < real'(quiet_ns) + 1000.0 * period_ns)
        step();
      $display("conflict: no macro enabled from %0d ns to %0.1f ns", quiet_ns, $realtime);
    end
  endtask

  task automatic measure_redirect(input addr_t target, input logic [PTR_W-1:0] pointer, input addr_t followers[$],
                                  input bit junk, input string what, input int expected, output int latency);
    redirect(target, pointer, followers, junk);
    wait_drained(3000, what);
    latency = latency_seen;
    $display("redirect %s: first window %0d cycles after the redirect", what, latency);
    if (expected > 0 && latency != expected)
      fail($sformatf("redirect %s: first window after %0d cycles, expected %0d", what, latency, expected));
  endtask

  task automatic test_redirect();
    addr_t loop[$];
    addr_t line;
    addr_t next1;
    addr_t next2;
    addr_t missing;
    addr_t missing2;
    addr_t followers[$];
    addr_t way1[$];
    addr_t shadows[$];
    addr_t way0[$];
    int    latency;
    int    worst;
    int    first;
    int    reissues;
    $display("redirect: latency from idle, with a stale way, in mid-stream, with a wrong bank, to a missing line");
    line = line_at(2, 5, 'h2000, 3);
    next1 = line_at(3, 6, 'h2001, 7);
    next2 = line_at(4, 7, 'h2002, 0);
    missing = line_at(5, 10, 'h2003, 9);
    missing2 = line_at(6, 11, 'h2004, 2);
    two_bank_loop(loop, 16, 0, 1, 30, 'h2100);
    fill_lines('{line, next1, next2});
    fill_lines(loop);
    worst = 0;

    step(300);
    measure_redirect(line, make_ptr(line, 0), '{next1, next2}, 1'b0, "from idle", 5, latency);
    worst = latency > worst ? latency : worst;

    step(100);
    measure_redirect(line, make_ptr(line, 1), '{next1, next2}, 1'b0, "with a stale way", 5, latency);
    worst = latency > worst ? latency : worst;

    step(100);
    measure_redirect(line, make_ptr(line, 0), '{next1, next2}, 1'b0, "to a trained line", 5, latency);
    worst = latency > worst ? latency : worst;

    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "redirect loop training");
    stream_for(loop, 20);
    measure_redirect(line, make_ptr(line, 0), '{next1, next2}, 1'b1, "in mid-stream", 5, latency);
    worst = latency > worst ? latency : worst;

    step(50);
    measure_redirect(line, {3'(bank_of(line) + 1), set_of(line), 1'b0}, '{next1, next2}, 1'b0,
                     "with a wrong bank", 0, latency);
    if (latency <= 5)
      fail("redirect with a wrong bank: no re-issue seen");

    step(50);
    measure_redirect(missing, make_ptr(missing, 0), '{next1}, 1'b0, "to a missing line", 0, latency);
    if (!requests_for.exists(missing))
      fail("redirect to a missing line: no miss request");

    // a held miss request survives a redirect that ends its wait
    req_ready_mode = 0;
    redirect(missing2, make_ptr(missing2, 0), '{});
    while (!(fill_req_valid === 1'b1 && fill_req_addr == missing2)) begin
      step();
      if (cycle - redirect_cycle > 200) begin
        fail("redirect to a second missing line: no miss request");
        break;
      end
    end
    step(10);
    measure_redirect(line, make_ptr(line, 0), '{next1, next2}, 1'b0, "during a miss wait", 5, latency);
    worst = latency > worst ? latency : worst;
    if (fill_req_valid !== 1'b1 || fill_req_addr != missing2)
      fail("miss request withdrawn by a redirect before it was accepted");
    req_ready_mode = 1;
    step(20);
    wait_fills(200);

    // Two trained loops share their sets, one in each way, and run in
    // opposite orders. A redirect that takes its pointers from the wrong way,
    // or a bank that reads the wrong data way, then costs re-issues.
    way1_loop(way1, shadows, '{0, 6, 3, 5}, 16, 9, 'h2300);
    fill_lines(shadows);
    fill_lines(way1);
    foreach (shadows[i])
      way0.push_front(shadows[i]);
    redirect(way0[0], make_ptr(way0[0], 0), way0[1:$]);
    stream_until(way0, 3 * way0.size(), 4000, "way 0 loop training");
    wait_drained(2000, "way 0 loop drain");
    redirect(way1[0], make_ptr(way1[0], 1), way1[1:$]);
    stream_until(way1, 3 * way1.size(), 4000, "way 1 loop training");
    wait_drained(2000, "way 1 loop drain");
    read_reissues(reissues);
    for (int entry = 0; entry < 4; entry++) begin
      first = (5 * entry + 2) % way1.size();
      rotate(followers, way1, first + 1, 2 * way1.size() - 1 - first);
      if (entry == 0)
        step(100);
      else
        stream_for(way1, 20);
      measure_redirect(way1[first], make_ptr(way1[first], 1), followers, entry != 0,
                       $sformatf("to line %0d of a trained loop in way 1", first), 5, latency);
      worst = latency > worst ? latency : worst;
    end
    expect_reissues(reissues, "redirects into a trained loop in way 1");

    $display("FIGURE redirect_latency_cycles %0d", worst);
    if (worst != 5)
      fail($sformatf("redirect latency %0d cycles, expected 5", worst));
    step(20);
    check_counters(1, 0);
  endtask

  task automatic test_idle();
    $display("idle: clock running after reset with no request; no macro may be enabled");
    step(3000);
    if (delivered_total != 0 || requests_raised != 0)
      fail("idle: output activity without a request");
    $display("idle: %0d cycles from %0.1f ns", 3000, $realtime - 3000.0 * period_ns);
  endtask

  task automatic test_one_window();
    addr_t loop[$];
    int    start;
    int    stop;
    int    windows;
    int    span;
    $display("one_window: 16-line loop in bank 0, one lookup per cycle, no fills");
    for (int k = 0; k < 16; k++)
      loop.push_back(line_at(0, 20 + k, 'h400 + k, k % 16));
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "one_window training");
    start = cycle + 1;
    $display("one_window: measured phase from %0.1f ns", $realtime);
    stream_for(loop, 600);
    stop = cycle;
    $display("one_window: measured phase to %0.1f ns", $realtime);
    void'(busy_span(start, stop, windows, span));
    $display("one_window: %0d windows in %0d cycles", windows, span);
    if (span == 0 || windows > span)
      fail("one_window: more than one window per cycle from a single bank");
    wait_drained(2000, "one_window drain");
  endtask

  // The decoder takes the miss request and holds back its answer until delay
  // cycles after the CONTROL write starts, or for good when delay is below 0.
  task automatic miss_across_invalidation(input addr_t line, input int delay, input int phase_ps,
                                          output int accepted, output int requests, output int raised);
    int start;
    decoder_on = 1'b0;
    ft_pending.push_back(line);
    start = cycle;
    while (!requests_for.exists(line) || fill_req_valid === 1'b1) begin
      step();
      if (cycle - start > 100) begin
        fail($sformatf("line %h gave no miss request", line));
        finish_run();
      end
    end
    step(6);

    align_fabric_phase(phase_ps, "invalidation of a waiting miss");
    start = cycle;
    accepted = -1000;
    fork
      invalidate_by_ahb();
      begin
        decoder_on = 1'b1;
        if (delay >= 0) begin
          step(delay);
          fill_q.push_back(line);
          while (fill_q.size() != 0)
            step();
          accepted = cycle - start;
        end
      end
    join

    wait_drained(400, $sformatf("waiting miss of %h across an invalidation", line));
    requests = requests_for[line];
    raised = last_raise_addr == line && requests > 1 ? last_raise_cycle - start : -1000;
    step(5);
  endtask

  // A second wait for a missing line starts while its first request is held,
  // and a redirect or an invalidation ends it in the cycle in which the first
  // request is taken. The held-back request must then never be raised. The
  // invalidation is placed as in the sweep that found its delay.
  task automatic wait_ended_behind_request(input addr_t missing, input addr_t neighbour, input addr_t present,
                                           input bit by_redirect, input int phase_ps = 0, input int invalidated = 0);
    int    start;
    int    ended;
    int    quiet;
    string how;
    how = by_redirect ? "a redirect" : "an invalidation";
    start = cycle;
    while (fill_req_valid === 1'b1 && cycle - start < 100)
      step();
    decoder_on = 1'b0;
    req_ready_mode = 0;
    redirect(missing, make_ptr(missing, 0), '{});
    start = cycle;
    while (!(fill_req_valid === 1'b1 && fill_req_addr == missing)) begin
      step();
      if (cycle - start > 100) begin
        fail($sformatf("line %h gave no miss request", missing));
        finish_run();
      end
    end

    // the neighbour's write ends the first wait, and the re-issue starts the second
    fill_q.push_back(neighbour);
    wait_fills(200);
    step(20);
    if (!(fill_req_valid === 1'b1 && fill_req_addr == missing))
      fail($sformatf("miss request for %h not held while fill_req_ready is low", missing));

    if (by_redirect) begin
      redirect(present, make_ptr(present, 0), '{});
      req_ready_cycle = cycle;
      ended = redirect_cycle + 1;
      quiet = 30;
      step(quiet + 2);
    end else begin
      align_fabric_phase(phase_ps, "invalidation behind a taken miss request");
      ended = cycle + invalidated;
      req_ready_cycle = ended - 1;
      invalidate_by_ahb();
      quiet = 3;
      step(quiet + 2);
    end
    req_ready_cycle = -1;

    // the new wait after an invalidation raises its request from v+4 on
    if (ended < 0 || taken_cycle != ended || taken_addr != missing)
      fail($sformatf("%s: the first miss request for %h was not taken in the cycle that ended its wait", how, missing));
    foreach (raise_cycles[i])
      if (raise_cycles[i] > ended && raise_cycles[i] <= ended + quiet)
        fail($sformatf("miss request for %h raised %0d cycles after %s ended the wait in the cycle in which the older request was taken",
                       raise_addrs[i], raise_cycles[i] - ended, how));

    req_ready_mode = 1;
    decoder_on = 1'b1;
    wait_drained(1000, $sformatf("miss request behind a taken one, wait ended by %s", how));
    step(20);
    wait_fills(200);
  endtask

  task automatic test_misses();
    addr_t loop[$];
    addr_t single;
    addr_t target;
    addr_t anchor;
    addr_t late;
    addr_t first_buffered;
    addr_t second_buffered;
    addr_t every[$];
    int    start;
    int    earlier;
    int    first_fill;
    int    last_fill;
    int    phase;
    int    accepted;
    int    requests;
    int    raised;
    int    invalidated;
    int    relative;
    bit    dropped_at_pins;
    bit    dropped_in_register;
    $display("misses: plain miss, a fill buffered behind a busy bank, fills racing the check, invalidation of buffered fills");

    // plain miss after reset, with no redirect
    single = line_at(1, 3, 'h3000, 5);
    ft_pending.push_back(single);
    wait_drained(500, "plain miss");
    if (!requests_for.exists(single) || requests_for[single] != 1)
      fail("plain miss: expected exactly one miss request");

    // a fill waits while its bank is read every cycle, then its line is fetched
    two_bank_loop(loop, 16, 3, 1, 20, 'h3100);
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "busy bank training");
    target = line_at(3, 40, 'h3200, 6);
    fill_q.push_back(target);
    stream_for(loop, 60);
    ft_pending.push_back(target);
    push_pass(loop);
    wait_drained(2000, "buffered fill");
    if (requests_for.exists(target))
      fail($sformatf("line %h missed although its fill was accepted first", target));

    // Fills reach the bank around the lookup's read and check. The decoder
    // stays silent, so a wait for a fill that was already written hangs.
    anchor = line_at(2, 50, 'h3300, 1);
    fill_lines('{anchor});
    decoder_on = 1'b0;
    for (int delay = 0; delay < 12; delay++) begin
      late = line_at(4, 30 + delay, 'h3400 + delay, delay);
      redirect(anchor, make_ptr(anchor, 0), '{late});
      step(delay);
      fill_q.push_back(late);
      wait_drained(400, $sformatf("fill %0d cycles after the redirect", delay));
      step(5);
    end
    decoder_on = 1'b1;

    // invalidation while fills wait in a busy bank
    two_bank_loop(loop, 16, 0, 1, 2, 'h3500);
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "invalidation loop training");
    first_buffered = line_at(0, 60, 'h3600, 2);
    second_buffered = line_at(0, 61, 'h3601, 3);
    fill_q.push_back(first_buffered);
    fill_q.push_back(second_buffered);
    start = cycle;
    while (fill_q.size() != 0 && cycle - start < 200) begin
      if (ft_pending.size() < loop.size())
        push_pass(loop);
      step();
    end
    stream_for(loop, 4);
    stale_window_margin = 40;
    fork
      invalidate_by_ahb();
      stream_for(loop, 40);
    join
    redirect(first_buffered, make_ptr(first_buffered, 0), '{second_buffered});
    wait_drained(2000, "lines after invalidation");
    stale_window_margin = 12;
    if (!requests_for.exists(first_buffered) || !requests_for.exists(second_buffered))
      fail("a fill buffered at the invalidation was written: its line did not miss afterwards");

    // A waiting miss that gets no fill raises its new request four cycles
    // after the invalidation, which places the invalidation for the sweep.
    // No redirect follows in any of these cases.
    phase = fabric_phase();
    miss_across_invalidation(line_at(5, 20, 'h3700, 4), -1, phase, accepted, requests, raised);
    if (requests != 2)
      fail($sformatf("waiting miss with no fill: %0d miss requests, expected a new one after the invalidation", requests));
    invalidated = raised - 4;
    $display("misses: invalidation reaches the core %0d cycles after the CONTROL write starts", invalidated);

    // A fill taken in the invalidation's cycle is discarded at the pins and
    // one taken in the cycle before is still in the fill register. The
    // re-issue is checked three cycles after the invalidation, so a fill taken
    // one or two cycles after it must be found without a new request.
    dropped_at_pins = 1'b0;
    dropped_in_register = 1'b0;
    for (int k = 0; k < 7; k++) begin
      miss_across_invalidation(line_at(5, 21 + k, 'h3701 + k, (k + 5) % 16), invalidated - 6 + k, phase,
                               accepted, requests, raised);
      relative = accepted - invalidated;
      $display("misses: fill taken %0d cycles from the invalidation, %0d miss requests", relative, requests);
      if (relative >= -4 && relative <= 0 && requests != 2)
        fail($sformatf("fill taken %0d cycles from the invalidation: %0d miss requests, expected a new one",
                       relative, requests));
      if (relative >= 1 && relative <= 2 && requests != 1)
        fail($sformatf("fill taken %0d cycles after the invalidation was requested again", relative));
      dropped_at_pins |= relative == 0;
      dropped_in_register |= relative == -1;
    end
    if (!dropped_at_pins || !dropped_in_register)
      fail("no fill was taken in the invalidation's cycle or the cycle before");

    // Both ways of every set of every bank are filled at one fill per cycle,
    // four to a bank in turn, so that two fills into one set are written in
    // consecutive cycles.
    invalidate_by_ahb();
    for (int set = 0; set < SETS; set += 2)
      for (int bank = 0; bank < BANKS; bank++)
        for (int k = 0; k < 4; k++)
          every.push_back(line_at(bank, set + k / 2, 'h10000 + 256 * bank + 2 * set + k, (set + bank + k) % 16));
    start = cycle;
    fill_lines(every);
    first_fill = -1;
    last_fill = -1;
    for (int c = start; c <= cycle; c++) begin
      if (fills_at.exists(c)) begin
        if (first_fill < 0)
          first_fill = c;
        last_fill = c;
      end
    end
    $display("misses: %0d fills accepted in %0d cycles", every.size(), last_fill - first_fill + 1);
    if (last_fill - first_fill + 1 != every.size())
      fail($sformatf("%0d fills took %0d cycles, not one per cycle", every.size(), last_fill - first_fill + 1));

    // every line hits, then misses after an invalidation
    foreach (every[i])
      ft_pending.push_back(every[i]);
    wait_drained(8000, "every line before the invalidation");
    invalidate_by_ahb();
    decoder_on = 1'b0;
    foreach (every[i]) begin
      earlier = requests_for.exists(every[i]) ? requests_for[every[i]] : 0;
      redirect(every[i], make_ptr(every[i], i % 2), '{});
      start = cycle;
      while (!requests_for.exists(every[i]) || requests_for[every[i]] == earlier) begin
        step();
        if (cycle - start > 60) begin
          fail($sformatf("line %h, written before the invalidation, gave no miss request after it", every[i]));
          break;
        end
      end
    end
    decoder_on = 1'b1;
    fill_q.push_back(every[every.size() - 1]);
    wait_drained(1000, "last line after the invalidation");
    step(20);
    check_counters(0, 0);

    // a held-back miss request after the wait has ended
    fill_lines('{line_at(2, 44, 'h3902, 5)});
    wait_ended_behind_request(line_at(6, 44, 'h3900, 3), line_at(6, 44, 'h3901, 4), line_at(2, 44, 'h3902, 5), 1'b1);
    wait_ended_behind_request(line_at(7, 45, 'h3910, 6), line_at(7, 45, 'h3911, 7), '0, 1'b0, phase, invalidated);
  endtask

  // The lines that point to line 1 are retrained in the first pass after a
  // change. A lookup read before its training is written still holds the
  // old pointers, so the second pass may re-issue too, and no later pass may.
  task automatic retrain_aliases(addr_t ring[$], addr_t aliases[$]);
    addr_t pass[$];
    int    reissues;
    redirect(ring[0], make_ptr(ring[0], 0), ring[1:$]);
    push_pass(ring);
    push_pass(ring);
    wait_drained(1000, "pointer alias training");
    foreach (aliases[i]) begin
      for (int change = 0; change < 2; change++) begin
        pass = ring;
        if (change == 0)
          pass[1] = aliases[i];
        push_pass(pass);
        push_pass(pass);
        wait_drained(1000, "pointer alias change");
        read_reissues(reissues);
        push_pass(pass);
        push_pass(pass);
        wait_drained(1000, "pointer alias retrained");
        if (change == 0)
          expect_reissues(reissues, $sformatf("line %h put into the loop", aliases[i]));
        else
          expect_reissues(reissues, $sformatf("line %h taken out of the loop", aliases[i]));
      end
    end
  endtask

  // Consecutive lines of the loop share a bank, so that its pointer pairs
  // conflict, and the branch predictor leaves out about one line in six, so
  // that pointer lookups fail their check and conflicts meet re-issues.
  task automatic conflicts_during_reissues();
    addr_t loop[$];
    addr_t pass[$];
    logic [31:0] counted;
    int    start;
    for (int k = 0; k < 12; k++)
      loop.push_back(line_at((k / 2) % BANKS, 40 + k, 'h5900 + k, (k + 3) % 16));
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "conflict loop training");
    wait_drained(2000, "conflict loop training");
    clear_counters();

`ifdef UOP_PROBES
    conflicts_seen = 0;
    pairs_seen = 0;
    singles_seen = 0;
    pairs_unexplained = 0;
    conflict_count_on = 1'b1;
`endif
    start_loop(loop);
    start = cycle;
    while (cycle - start < 2000) begin
      if (ft_pending.size() < loop.size()) begin
        pass.delete();
        foreach (loop[i])
          if ($urandom_range(5) != 0)
            pass.push_back(loop[i]);
        push_pass(pass);
      end
      step();
    end
    wait_drained(2000, "conflicts during re-issues");
    step(20);

`ifdef UOP_PROBES
    conflict_count_on = 1'b0;
    ahb_read(REG_CONFLICTS, counted);
    $display("stream: CONFLICTS reads %0d, %0d conflicts, %0d pairs and %0d single pointer lookups seen at the bank ports",
             counted, conflicts_seen, pairs_seen, singles_seen);
    if (pairs_unexplained != 0)
      fail($sformatf("bench lost the pointer pair of %0d lookups at the bank ports", pairs_unexplained));
    if (int'(counted) != conflicts_seen)
      fail($sformatf("CONFLICTS reads %0d, %0d conflicts seen at the bank ports", counted, conflicts_seen));
`else
    $display("stream: probe check not compiled in this build (UOP_PROBES undefined): conflict count");
`endif
  endtask

  // Lines Z, A, B and Y lie in four banks and way 0 of fresh sets. Z is
  // delivered alone and the check stage idles until its clock gate closes.
  task automatic history_across_idle(input int variant);
    addr_t z;
    addr_t a;
    addr_t b;
    addr_t y;
    addr_t first_in_set;
    addr_t second_in_set;
    addr_t last;
    int    reissues;
    string what;
    z = line_at(4, 50 + variant, 'h5a00 + 'h10 * variant, 2);
    a = line_at(5, 50 + variant, 'h5a01 + 'h10 * variant, 3);
    b = line_at(6, 50 + variant, 'h5a02 + 'h10 * variant, 4);
    y = line_at(7, 50 + variant, 'h5a03 + 'h10 * variant, 5);
    first_in_set = line_at(4, 50 + variant, 'h5a04 + 'h10 * variant, 6);
    second_in_set = line_at(4, 50 + variant, 'h5a05 + 'h10 * variant, 7);
    fill_lines('{z, a, b, y});
    redirect(z, make_ptr(z, 0), '{});
    wait_drained(200, "line delivered alone");
    step(40);

    // A redirect clears the history, so Z is never trained with A and B.
    // Two fills into Z's set put the second into Z's way, so a training for
    // Z's place after them would land on that line.
    if (variant == 0) begin
      what = "redirect after an idle check stage";
      redirect(a, make_ptr(a, 0), '{b});
      wait_drained(200, what);
      last = z;
    end else begin
      what = "fill into the set of a line delivered before an idle check stage";
      fill_lines('{first_in_set, second_in_set});
      push_pass('{a, b});
      wait_drained(200, what);
      last = second_in_set;
    end
    step(40);

    read_reissues(reissues);
    redirect(last, make_ptr(last, 0), '{y});
    wait_drained(200, what);
    step(20);
    expect_reissues(reissues, $sformatf("%s, line %h then %h", what, last, y));
  endtask

  task automatic test_stream();
    addr_t loop[$];
    addr_t start_line;
    addr_t predicted;
    addr_t set_alias;
    addr_t bank_alias;
    addr_t after;
    addr_t line;
    addr_t neighbour;
    addr_t next1;
    addr_t next2;
    addr_t newcomer;
    addr_t second_newcomer;
    addr_t tail1;
    addr_t tail2;
    addr_t pool[$];
    addr_t shadows[$];
    addr_t ring[$];
    addr_t single[$];
    addr_t aliases[$];
    addr_t first_in_set[$];
    addr_t second_in_set[$];
    addr_t third_in_set[$];
    int    reissues;
    logic [31:0] reissues_before;
    logic [31:0] now;
    int    seed;
    int    refill_banks[$] = '{6, 0};
    int    refill_sets[$] = '{12, 50};
    int    windows_before;
    int    late_windows;
    int    loop_banks[6][3] = '{'{7, 3, 5}, '{0, 1, 2}, '{0, 1, 3}, '{0, 4, 5}, '{1, 4, 6}, '{2, 6, 7}};
    int    idle_banks[$];
    int    shared_set;
    int    elder_steps[$] = '{1, 4, 7};
    int    pair_banks[$];
    int    pair_set;
    int    alternate_banks[$] = '{0, 1, 3, 2};
    int    elder;
    int    sweep;
    int    start;
    int    stop;
    int    windows;
    int    span;
    int    fills;
    $display("stream: aliases in bank and set, training against fills, credits, late targets, banks beside a loop, full load from every bank, pairs named from another bank, pairs from banks 0 and 3, random traffic");

    // targets that differ from the predicted line only in set or in bank
    start_line = line_at(2, 24, 'h4000, 0);
    predicted = 48'h0000_0040_3000;
    set_alias = 48'h0000_0040_3400;
    bank_alias = predicted | 48'h10;
    after = line_at(5, 24, 'h4001, 4);
    fill_lines('{start_line, predicted, set_alias, bank_alias, after});
    redirect(start_line, make_ptr(start_line, 0), '{predicted, after, start_line, predicted, after, start_line, predicted, after});
    wait_drained(1000, "alias training");
    redirect(start_line, make_ptr(start_line, 0), '{set_alias, after});
    wait_drained(1000, "set alias");
    redirect(start_line, make_ptr(start_line, 0), '{predicted, after, start_line, predicted, after});
    wait_drained(1000, "alias retraining");
    redirect(start_line, make_ptr(start_line, 0), '{bank_alias, after});
    wait_drained(1000, "bank alias");

    // Line 1 of a trained 8-line loop is replaced by a line whose place
    // differs in one pointer bit. The first ring issues pairs, and the second
    // is held in bank 0, so that every lookup comes from pointer 0 and every
    // window is checked alone.
    ring = '{line_at(3, 20, 'h4300, 1), line_at(0, 17, 'h4301, 2), line_at(5, 21, 'h4302, 3),
             line_at(6, 22, 'h4303, 4), line_at(7, 23, 'h4304, 5), line_at(1, 24, 'h4305, 6),
             line_at(2, 25, 'h4306, 7), line_at(4, 26, 'h4307, 8)};
    single = '{line_at(0, 2, 'h4340, 9), ring[1]};
    for (int k = 2; k < 8; k++)
      single.push_back(line_at(0, 2 * k, 'h4340 + k, k + 8));
    for (int bit_index = 0; bit_index < SET_W; bit_index++)
      aliases.push_back(line_at(0, 17 ^ (1 << bit_index), 'h4310 + bit_index, bit_index));
    for (int bit_index = 0; bit_index < BANK_W; bit_index++)
      aliases.push_back(line_at(1 << bit_index, 17, 'h4320 + bit_index, bit_index + 8));
    aliases.push_back(line_at(0, 17, 'h4330, 12));
    fill_lines(ring);
    fill_lines('{single[0]});
    fill_lines(single[2:$]);
    fill_lines(aliases);
    retrain_aliases(ring, aliases);
    retrain_aliases(single, aliases);

    // a training that is due after its line's way has been refilled
    foreach (refill_banks[pass]) begin
      line = line_at(refill_banks[pass], refill_sets[pass], 'h4100 + 'h10 * pass, 5);
      neighbour = line_at(refill_banks[pass], refill_sets[pass], 'h4101 + 'h10 * pass, 6);
      next1 = line_at(1, 13, 'h4102 + 'h10 * pass, 7);
      next2 = line_at(2, 14, 'h4103 + 'h10 * pass, 8);
      newcomer = line_at(refill_banks[pass], refill_sets[pass], 'h4104 + 'h10 * pass, 9);
      second_newcomer = line_at(refill_banks[pass], refill_sets[pass], 'h4105 + 'h10 * pass, 10);
      tail1 = line_at(3, 15, 'h4106 + 'h10 * pass, 11);
      tail2 = line_at(4, 16, 'h4107 + 'h10 * pass, 12);
      fill_lines('{line, neighbour, next1, next2, tail1, tail2});
      redirect(line, make_ptr(line, 0), '{next1, next2, line, next1, next2, line, next1, next2});
      wait_drained(1000, "training before the refill");
      stale_check = 1'b0;
      redirect(line, make_ptr(line, 0), '{newcomer, second_newcomer});
      wait_drained(2000, "refill of a trained line");
      stale_check = 1'b1;
      for (int way = 0; way < 2; way++) begin
        step(20);
        ahb_read(REG_REISSUES, reissues_before);
        redirect(second_newcomer, make_ptr(second_newcomer, way), '{tail1, tail2});
        wait_drained(1000, "refilled line");
        step(20);
        ahb_read(REG_REISSUES, now);
        if (now != reissues_before)
          fail($sformatf("refilled line in bank %0d way %0d carries pointers from before its fill (%0d re-issues)",
                         refill_banks[pass], way, now - reissues_before));
      end
    end

    // credits held back, then returned one at a time, on a loop in way 1
    // The shadows are invalidated before the loop is filled, so that way 0 of
    // every loop set is empty while its way 1 line is trained.
    way1_loop(loop, shadows, '{0, 7, 4, 1}, 16, 3, 'h4200);
    fill_lines(shadows);
    invalidate_by_ahb();
    fill_lines(loop);
    redirect(loop[0], make_ptr(loop[0], 1), loop[1:$]);
    stream_until(loop, 3 * loop.size(), 4000, "credit loop training");
    windows_before = path_delivered;
    fork
      read_reissues(reissues);
      stream_for(loop, 40);
    join
    if (path_delivered - windows_before < 76)
      fail($sformatf("trained loop in way 1: %0d windows in 40 cycles, expected two per cycle",
                     path_delivered - windows_before));
    credit_mode = CREDIT_STOP;
    stream_for(loop, 100);
    if (queue_uops == 0)
      fail("credits: no slot sent before the credits ran out");

    // The issue rule lets the block stop only when the credits left cannot
    // take one more window, so once the stream is quiet at most three are left.
    late_windows = 0;
    for (int c = cycle - 19; c <= cycle; c++)
      if (windows_at.exists(c))
        late_windows += windows_at[c];
    if (late_windows != 0)
      fail($sformatf("credits: %0d windows sent in the last 20 of 100 cycles without returns", late_windows));
    else if (QUEUE_UOPS - queue_uops >= 4)
      fail($sformatf("credits: stream stopped with %0d credits left and no window in flight, fewer than 4 expected",
                     QUEUE_UOPS - queue_uops));
    credit_mode = CREDIT_SLOW;
    stream_for(loop, 200);
    credit_mode = CREDIT_RANDOM;
    stream_for(loop, 200);
    credit_mode = CREDIT_NOW;

    // targets arrive late and stop, so that windows wait in the hold
    ft_rate = 1;
    ft_stall_percent = 70;
    stream_for(loop, 200);
    ft_stall_percent = 0;
    ft_rate = 2;
    wait_drained(2000, "late targets");
    step(60);
    push_pass(loop);
    wait_drained(2000, "targets after a pause");
    expect_reissues(reissues, "credit stalls and late targets");

    // Each three-line loop reads way 0 of one fresh set in three banks, and
    // with an odd length its pairs start in turn from the pointers of each.
    // The other five banks are never read, so in each of them the set keeps
    // the replacement bit of its two fills and a third fill evicts the first
    // line. For every two banks, one loop starts pairs in the first while the
    // second is idle.
    foreach (loop_banks[phase]) begin
      shared_set = 54 + phase;
      loop.delete();
      idle_banks.delete();
      first_in_set.delete();
      second_in_set.delete();
      third_in_set.delete();
      foreach (loop_banks[phase][k])
        loop.push_back(line_at(loop_banks[phase][k], shared_set, 'h4400 + 'h40 * phase + k, k + 1));
      for (int bank = 0; bank < BANKS; bank++)
        if (!(bank inside {loop_banks[phase][0], loop_banks[phase][1], loop_banks[phase][2]}))
          idle_banks.push_back(bank);
      foreach (idle_banks[i]) begin
        first_in_set.push_back(line_at(idle_banks[i], shared_set, 'h4410 + 'h40 * phase + i, i));
        second_in_set.push_back(line_at(idle_banks[i], shared_set, 'h4420 + 'h40 * phase + i, i + 5));
        third_in_set.push_back(line_at(idle_banks[i], shared_set, 'h4430 + 'h40 * phase + i, i + 10));
      end
      fill_lines(first_in_set);
      fill_lines(second_in_set);
      fill_lines(loop);
      start_loop(loop);
      stream_until(loop, 20 * loop.size(), 4000, "loop beside idle banks");
      wait_drained(2000, "loop beside idle banks");

      fill_lines(third_in_set);
      foreach (idle_banks[i]) begin
        redirect(second_in_set[i], make_ptr(second_in_set[i], 1), '{third_in_set[i]});
        wait_drained(1000, $sformatf("second line of bank %0d set %0d", idle_banks[i], shared_set));
        if (requests_for.exists(second_in_set[i]) || requests_for.exists(third_in_set[i]))
          fail($sformatf("bank %0d set %0d: line %h or %h missed after the third fill, although the bank was not read since the first two",
                         idle_banks[i], shared_set, second_in_set[i], third_in_set[i]));
        redirect(first_in_set[i], make_ptr(first_in_set[i], 0), '{});
        wait_drained(1000, $sformatf("first line of bank %0d set %0d", idle_banks[i], shared_set));
        if (!requests_for.exists(first_in_set[i]))
          fail($sformatf("bank %0d set %0d: the first line survived the third fill into the set", idle_banks[i], shared_set));
      end
    end

    // full load from every bank
    // Each bank gives the pointers of three loops, as the youngest lookup of
    // every pair, with the elder lookup one, four and seven banks above it.
    // Steps of one and seven put pointer 0 in both banks beside the
    // youngest, so for every bank it also names the bank that differs from
    // it in bit 0 alone.
    // Every other bank then takes fills in some phase while this bank's
    // pointers issue the pairs. Each phase sends twice FILL_DEPTH fills to
    // every idle bank, so a fill buffer cannot hide a bank that is enabled
    // without a lookup. Line 0 is issued alone after the redirect, so the
    // youngest lookups fall on the even lines.
    foreach (elder_steps[pass]) begin
      for (int youngest = 0; youngest < BANKS; youngest++) begin
        elder = (youngest + elder_steps[pass]) % BANKS;
        sweep = BANKS * pass + youngest;
        two_bank_loop(loop, 16, youngest, elder, (8 * sweep) % SETS, 'h4800 + 'h20 * sweep);
        background_banks.delete();
        for (int bank = 0; bank < BANKS; bank++)
          if (bank != elder && bank != youngest)
            background_banks.push_back(bank);
        fill_lines(loop);
        start_loop(loop);
        stream_until(loop, 2 * loop.size(), 2000, "full load training");
        fill_background = 1'b1;
        stream_until(loop, 3 * loop.size(), 1000, "full load steady state");
        fork
          read_reissues(reissues);
          stream_for(loop, 8);
        join

        start = cycle + 1;
        stream_for(loop, 2 * FILL_DEPTH * background_banks.size());
        stop = cycle;
        fill_background = 1'b0;

        void'(busy_span(start, stop, windows, span));
        fills = 0;
        for (int c = start; c <= stop; c++)
          if (fills_at.exists(c))
            fills++;
        if (span == 0 || windows < 2 * span)
          fail($sformatf("full load, pairs in banks %0d and %0d: %0d windows in %0d cycles, below two per cycle",
                         elder, youngest, windows, span));
        if (fills < stop - start + 1)
          fail($sformatf("full load, pairs in banks %0d and %0d: %0d fills in %0d cycles, below one per cycle",
                         elder, youngest, fills, stop - start + 1));
        wait_drained(2000, "full load drain");
        expect_reissues(reissues, $sformatf("full load, pairs in banks %0d and %0d", elder, youngest));
      end
    end
    background_banks = '{2, 3, 4, 5, 6, 7};

    // pairs named from another bank
    // The sweep above takes every pair from the bank that pointer 1 names.
    // Here the line in bank source names a pair in banks target ^ 1 and
    // target, for every source other than target, and with three lines in the
    // loop every line gives the pointers in turn. Where source is target ^ 1
    // the first two lines share a bank, and the conflict leaves the first
    // line as the only source. A line in bank k goes to set
    // 8 * ((k + 6) % 8) + 4, or the set after it, where no line fetched
    // elsewhere in this run is placed.
    for (int source = 0; source < BANKS; source++) begin
      for (int target = 0; target < BANKS; target++) begin
        if (source == target)
          continue;
        sweep = BANKS * source + target;
        pair_banks = '{source, target ^ 1, target};
        loop.delete();
        foreach (pair_banks[k]) begin
          pair_set = 8 * ((pair_banks[k] + 6) % BANKS) + 4;
          if (k == 1 && source == (target ^ 1))
            pair_set++;
          loop.push_back(line_at(pair_banks[k], pair_set, 'h4e00 + 4 * sweep + k, (sweep + k) % 16));
        end
        fill_lines(loop);
        start_loop(loop);
        stream_until(loop, 8 * loop.size(), 1000, "pairs named from another bank, training");
        fork
          read_reissues(reissues);
          stream_for(loop, 8);
        join
        stream_for(loop, 16);
        wait_drained(1000, "pairs named from another bank");
        expect_reissues(reissues, $sformatf("pairs in banks %0d and %0d named from bank %0d", target ^ 1, target, source));
      end
    end

    // pairs from banks 0 and 3 in turn
    // A core reset first clears the replacement bits, so that every line is
    // filled into way 0. The even lines give the pointers, and pointer 1 of
    // every line in bank 0 names a line in way 0 of bank 3.
    core_reset(6);
    loop.delete();
    for (int k = 0; k < 16; k++)
      loop.push_back(line_at(alternate_banks[k % 4], 8 + k / 4, 'h4c00 + k, k % 16));
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "banks 0 and 3 training");
    fork
      read_reissues(reissues);
      stream_for(loop, 8);
    join

    start = cycle + 1;
    stream_for(loop, 40);
    stop = cycle;
    void'(busy_span(start, stop, windows, span));
    if (span == 0 || windows < 2 * span)
      fail($sformatf("pairs from banks 0 and 3: %0d windows in %0d cycles, below two per cycle", windows, span));
    wait_drained(2000, "banks 0 and 3 drain");
    expect_reissues(reissues, "pairs from banks 0 and 3");

    // random traffic on a pool that collides in a few sets
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 24; k++)
      pool.push_back(line_at(k % 3, 40 + (k / 3) % 2, 'h5000 + k, $urandom_range(15)));
    stale_check = 1'b0;
    for (int segment = 0; segment < 24; segment++) begin
      addr_t picked[$];
      addr_t followers[$];
      int    length;
      int    passes;
      length = 3 + $urandom_range(7);
      for (int i = 0; i < length; i++)
        picked.push_back(pool[$urandom_range(pool.size() - 1)]);
      passes = 1 + $urandom_range(3);
      for (int p = 0; p < passes; p++)
        foreach (picked[i])
          followers.push_back(picked[i]);
      credit_mode = credit_mode_t'($urandom_range(3) == 0 ? CREDIT_RANDOM : CREDIT_NOW);
      req_ready_mode = $urandom_range(2) == 0 ? 2 : 1;
      ft_stall_percent = $urandom_range(3) == 0 ? 30 : 0;
      if ($urandom_range(4) == 0)
        fill_q.push_back(pool[$urandom_range(pool.size() - 1)]);
      if (segment == 23 || $urandom_range(2) == 0) begin
        foreach (followers[i])
          ft_pending.push_back(followers[i]);
      end else begin
        logic [PTR_W-1:0] pointer;
        pointer = make_ptr(followers[0], $urandom_range(1));
        if ($urandom_range(5) == 0)
          pointer[PTR_W-1 -: BANK_W] = pointer[PTR_W-1 -: BANK_W] + 3'd1;
        redirect(followers[0], pointer, followers[1:$]);
      end
      step($urandom_range(40));
    end
    credit_mode = CREDIT_NOW;
    req_ready_mode = 1;
    ft_stall_percent = 0;
    wait_drained(6000, "random traffic");
    stale_check = 1'b1;
    step(20);
    check_counters(1, 0);

    // conflicts counted during re-issues
    conflicts_during_reissues();

    // training history across an idle check stage
    // A core reset clears the replacement bits, so that every line below is
    // filled into way 0. It also empties the history, and the fills run first
    // because an older valid entry would open the check stage's clock for them.
    core_reset(6);
    history_across_idle(1);
    history_across_idle(0);
  endtask

  task automatic test_parity();
    addr_t line;
    addr_t other;
    addr_t next;
    $display("parity: tag parity error in bank 2 way 0 set 9; the line must miss and be refilled");
    line = line_at(2, 9, 'h6000, 1);
    other = line_at(2, 9, 'h6001, 2);
    next = line_at(4, 9, 'h6002, 3);
    stale_check = 1'b0;

    // Only the faulty set's own line is fetched. The fault is permanent, and a
    // hit on the other way would steer every refill back into the bad way.
    fill_lines('{line});
    ft_pending = '{line, next};
    wait_drained(2000, "parity, first fill");
    fill_lines('{line, other});
    redirect(line, make_ptr(line, 0), '{next});
    wait_drained(2000, "parity, second fill");
    $display("parity: %0d miss requests for the line", requests_for.exists(line) ? requests_for[line] : 0);
    if (!requests_for.exists(line))
      fail("parity: the copy with a tag parity error hit");
    check_counters(0, 0);
  endtask

  task automatic test_resets();
    addr_t loop[$];
    logic [31:0] data;
    bit    error;
    bit    lost;
    int    delivered_before;
    int    earlier;
    addr_t pair[$];
    bit    one_cycle;
    string left;
    string credits;
    $display("resets: rst_n, hresetn and trst_n alone in mid-traffic, each followed at once by an access");
    two_bank_loop(loop, 16, 0, 1, 2, 'h7000);
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "reset loop training");
    first_cycle_check = 1'b1;

    // core reset, then a fetch target in its first cycle
    fill_q.push_back(line_at(3, 3, 'h7100, 1));
    stream_for(loop, 10);
    core_reset(6);
    ft_pending.push_back(loop[0]);
    ft_pending.push_back(loop[1]);
    wait_drained(1000, "target after core reset");
    if (!requests_for.exists(loop[0]))
      fail("core reset left a valid line behind");

    // core reset, then a redirect in its first cycle
    start_loop(loop);
    stream_for(loop, 40);
    core_reset(6);
    redirect(loop[2], make_ptr(loop[2], 0), '{loop[3], loop[4]});
    wait_drained(1000, "redirect after core reset");

    // core reset, then a fill in its first cycle
    stream_for(loop, 10);
    core_reset(6);
    fill_q.push_back(loop[5]);
    earlier = requests_for.exists(loop[5]) ? requests_for[loop[5]] : 0;
    step(20);
    ft_pending.push_back(loop[5]);
    wait_drained(1000, "fill after core reset");
    if (requests_for.exists(loop[5]) && requests_for[loop[5]] != earlier)
      fail("fill accepted in the first cycle after a core reset was lost");

    // fabric reset while a core register access waits
    fill_lines(loop);
    start_loop(loop);
    stream_until(loop, 2 * loop.size(), 4000, "fabric reset traffic");
    delivered_before = path_delivered;
    fork
      ahb_transfer(1'b0, REG_WINDOWS, '0, data, error, lost);
      begin
        hstep(2);
        @(negedge hclk);
        hresetn = 1'b0;
      end
      stream_for(loop, 20);
    join
    hstep(4);
    @(negedge hclk);
    hresetn = 1'b1;
    while (!fabric_running_next)
      hstep();
    ahb_expect(REG_ID, ID_VALUE, "ID in the first cycle after the fabric reset");
    ahb_expect(REG_FABRIC_STATUS, 32'h0, "FABRIC_STATUS after the fabric reset");
    ahb_read(REG_WINDOWS, data);
    stream_for(loop, 20);
    if (path_delivered <= delivered_before + 20)
      fail("fabric reset stopped the pipeline");

    // test access port reset in the middle of a scan
    fork
      tap_reset_in_scan();
      stream_for(loop, 80);
    join
    stream_for(loop, 20);
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after trst_n");
    wait_drained(2000, "reset traffic drain");
    check_counters(0, 0);

    // shortest core reset, with the check stage idle after deliveries
    // The two lines are new, so that the younger has no valid pointers and
    // the predictor stops behind it. A trained loop keeps lookups in flight.
    pair = '{line_at(4, 20, 'h7200, 0), line_at(5, 21, 'h7201, 3)};
    fill_lines(pair);
    redirect(pair[0], make_ptr(pair[0], 0), '{pair[1]});
    wait_drained(1000, "windows before the one-cycle core reset");
    step(40);
`ifdef UOP_PROBES
    $display("resets: before the one-cycle core reset, history valid %b%b, gate enables check %b align %b fill %b",
             dut.u_check.history[1].valid, dut.u_check.history[0].valid,
             dut.u_check.gate_enable, dut.u_align.gate_enable, dut.u_fill_dist.gate_enable);
    if (dut.u_check.history[0].valid !== 1'b1 || dut.u_check.history[1].valid !== 1'b1)
      fail("training history not full before the one-cycle core reset");
    if (dut.u_check.gate_enable !== 1'b0 || dut.u_align.gate_enable !== 1'b0 || dut.u_fill_dist.gate_enable !== 1'b0)
      fail("clock gates still open before the one-cycle core reset");
`endif

    // rst_n is sampled low at exactly one rising edge, so the synchronised
    // reset is low in one cycle and acts at the edge that ends it
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    step();
`ifdef UOP_PROBES
    one_cycle = dut.core_rst_n === 1'b0;
    step();
    one_cycle &= dut.core_rst_n === 1'b1 && core_running_next;
    if (!one_cycle)
      fail("synchronised core reset not low for exactly one cycle");

    // reset state, in the first cycle after it
    left = "";
    if (dut.u_check.history[0].valid !== 1'b0 || dut.u_check.history[1].valid !== 1'b0)
      left = {left, " history"};
    if (dut.u_check.hold[0].valid !== 1'b0 || dut.u_check.hold[1].valid !== 1'b0)
      left = {left, " hold"};
    if (dut.u_check.window_valid !== 2'b00)
      left = {left, " window"};
    if (dut.u_check.tr_valid !== '0)
      left = {left, " training"};
    if (dut.u_align.slot_valid !== '0)
      left = {left, " slots"};
    if (dut.u_fill_dist.held !== 1'b0)
      left = {left, " held-fill"};
    credits = "";
    for (int b = 0; b < BANKS; b++) begin
      credits = {credits, $sformatf(" %0d", dut.u_fill_dist.credit[b])};
      if (dut.u_fill_dist.credit[b] !== FILL_DEPTH)
        left = {left, $sformatf(" credit%0d", b)};
    end
    $display("resets: after the one-cycle core reset, history valid %b%b, hold valid %b%b, window valid %b, training %b, slot valid %b, fill held %b, credits%s (full %0d)",
             dut.u_check.history[1].valid, dut.u_check.history[0].valid,
             dut.u_check.hold[1].valid, dut.u_check.hold[0].valid, dut.u_check.window_valid,
             dut.u_check.tr_valid, dut.u_align.slot_valid, dut.u_fill_dist.held, credits, FILL_DEPTH);
    if (left != "")
      fail($sformatf("one-cycle core reset left state behind:%s", left));
`else
    step();
    $display("resets: probe check not compiled in this build (UOP_PROBES undefined): one-cycle core reset state");
`endif

    // a fetch target in the first cycle after it
    earlier = requests_for.exists(pair[0]) ? requests_for[pair[0]] : 0;
    ft_pending.push_back(pair[0]);
    wait_drained(1000, "target after the one-cycle core reset");
    if (!requests_for.exists(pair[0]) || requests_for[pair[0]] == earlier)
      fail("one-cycle core reset left a valid line behind");
    check_counters(0, 0);
  endtask

  task automatic test_ahb();
    addr_t loop[$];
    addr_t extra;
    addr_t held_fill;
    addr_t after_reset[$];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] unmapped[5];
    bit    error;
    bit    lost;
    int    polls;
    int    earlier;
    unmapped = '{32'h28, 32'h2C, 32'h40, 32'h80, 32'hFC};
    $display("ahb: every register, ERROR responses, counters, invalidation, BIST, core reset during an access");
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_FABRIC_STATUS, 32'h0, "FABRIC_STATUS");
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after reset");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after reset");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after reset");
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i], "unmapped");
      ahb_expect_error(1'b1, unmapped[i], "unmapped");
    end

    // counters after traffic with conflicts and misses
    two_bank_loop(loop, 16, 0, 0, 2, 'h8000);
    fill_lines(loop[0:11]);
    start_loop(loop);
    stream_until(loop, 3 * loop.size(), 4000, "ahb traffic");
    wait_drained(2000, "ahb traffic drain");
    check_counters(0, 1);
    clear_counters();
    ahb_expect(REG_WINDOWS, 32'h0, "WINDOWS after clear");
    ahb_expect(REG_CONFLICTS, 32'h0, "CONFLICTS after clear");
    ahb_expect(REG_REISSUES, 32'h0, "REISSUES after clear");
    ahb_expect(REG_MISSES, 32'h0, "MISSES after clear");

    // every line misses after an invalidation
    invalidate_by_ahb();
    redirect(loop[0], make_ptr(loop[0], 0), '{loop[1], loop[2]});
    wait_drained(2000, "after invalidation");
    if (requests_since_clear < 3)
      fail("invalidation left valid lines behind");
    check_counters(0, 0);

    // BIST through the registers, with a target and a fill waiting at the pins
    held_fill = line_at(6, 50, 'h8101, 5);
    earlier = requests_for.exists(loop[0]) ? requests_for[loop[0]] : 0;
    model.invalidate_begin();
    ahb_write(REG_CONTROL, 32'h2);
    ft_pending.push_back(loop[0]);
    fill_q.push_back(held_fill);
    bist_wait(status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("BIST_STATUS %h after a passing run", status));
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a passing run");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after a passing run");
    wait_drained(2000, "target held through the BIST");
    if (requests_for[loop[0]] == earlier)
      fail("BIST left valid lines behind");

    // a core reset in the middle of a run stops it and leaves the block usable
    model.invalidate_begin();
    ahb_write(REG_CONTROL, 32'h2);
    polls = 0;
    do begin
      ahb_read(REG_BIST_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 50);
    if (status[0] !== 1'b1)
      fail("BIST never showed busy");
    step(200);
    core_reset(6);
    polls = 0;
    do begin
      ahb_read(REG_FABRIC_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 50);
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset during a run");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a core reset during a run");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after a core reset during a run");
    two_bank_loop(after_reset, 8, 2, 3, 50, 'h8300);
    ft_pending.push_back(after_reset[0]);
    wait_drained(1000, "target after a core reset during a run");
    if (!requests_for.exists(after_reset[0]))
      fail("no miss request for a target after a core reset during a BIST run");
    fill_lines(after_reset);
    start_loop(after_reset);
    stream_until(after_reset, 2 * after_reset.size(), 2000, "loop after a core reset during a run");
    wait_drained(2000, "loop after a core reset during a run");
    bist_by_ahb(status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("BIST_STATUS %h after a passing run that followed a stopped one", status));
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a run that followed a stopped one");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after a run that followed a stopped one");

    // core registers answer ERROR during the core reset
    @(negedge clk);
    rst_n = 1'b0;
    polls = 0;
    do begin
      ahb_read(REG_FABRIC_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 50);
    if (data[0] !== 1'b1)
      fail("FABRIC_STATUS never showed the core reset");
    ahb_expect_error(1'b0, REG_WINDOWS, "core in reset");
    ahb_expect_error(1'b0, REG_BIST_STATUS, "core in reset");
    ahb_expect_error(1'b1, REG_CONTROL, "core in reset");
    ahb_expect(REG_ID, ID_VALUE, "ID during the core reset");
    @(negedge clk);
    rst_n = 1'b1;
    polls = 0;
    do begin
      ahb_read(REG_FABRIC_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 50);
    ahb_expect(REG_WINDOWS, 32'h0, "WINDOWS after the core reset");

    // core reset arriving while a core register access waits
    @(posedge hclk);
    rst_n = 1'b0;
    ahb_transfer(1'b0, REG_WINDOWS, '0, data, error, lost);
    if (!error)
      fail("read waiting for the core when its reset came: OKAY, expected ERROR");
    hstep(10);
    rst_n = 1'b1;
    hstep(20);
    @(posedge hclk);
    rst_n = 1'b0;
    ahb_transfer(1'b1, REG_CONTROL, 32'h2, data, error, lost);
    if (!error)
      fail("write waiting for the core when its reset came: OKAY, expected ERROR");
    hstep(10);
    rst_n = 1'b1;
    while (!core_running_next)
      step();
    step(100);
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a start lost to a core reset");
    extra = line_at(3, 33, 'h8200, 6);
    ft_pending.push_back(extra);
    wait_drained(1000, "target after the lost write");

    // a new run started after a passing one
    bist_result_after_restart('0, "after a passing run");
  endtask

  // BIST_RESULT captured by the test access port from 4 to 20 ns after a new
  // run is started through CONTROL. Once done reads 1 the bits are final, so a
  // capture must read the previous run's final result or busy. Every capture
  // is judged, in the range or not.
  // The captures are placed from the address phase of the CONTROL write, in
  // steps of one fabric cycle, because the start is not seen at the pins. The
  // start is taken 2.5 to 15 ns after the address phase (about 6 ns in the
  // RTL), so the sweep reaches 4 ns after the earliest start and 20 ns after
  // the latest.
  localparam real START_EARLIEST_NS = 2.5;
  localparam real START_LATEST_NS = 15.0;

  task automatic bist_result_after_restart(input logic [47:0] flags, input string what);
    logic [50:0] final_result;
    logic [50:0] result;
    logic [63:0] data;
    logic [31:0] status;
    real   capture_ns;
    real   offset_ns;
    real   after_write_ns;
    real   earliest_ns;
    real   latest_ns;
    real   previous_ns;
    real   widest_ns;
    final_result = {flags, flags == '0, 2'b10};

    // a full run from the registers, so that the last result is final
    tap_reset();
    tap_instruction(IR_BIST_RESULT);
    model.invalidate_begin();
    ahb_write(REG_CONTROL, 32'h2);
    bist_wait(status);

    earliest_ns = 1.0e9;
    latest_ns = -1.0;
    previous_ns = -1.0;
    widest_ns = 0.0;
    for (int point = 0; point < 20 && latest_ns < START_LATEST_NS + 20.0; point++) begin
      offset_ns = START_EARLIEST_NS + 1.5 + 2.5 * point;

      // four tck cycles in Run-Test/Idle, then Select-DR, Capture-DR and the
      // capture at the following rising edge
      @(posedge tck);
      capture_ns = $realtime + 70.0;
      model.invalidate_begin();
      fork
        begin
          bit unused;
          repeat (4)
            tap_clock(1'b0, 1'b0, unused);
          tap_shift(1'b0, 51, '0, data);
        end
        begin
          // started off the hclk grid, so the address phase falls within
          // -0.75 and +1.75 ns of its aim
          #(capture_ns - offset_ns - 2.1 - $realtime);
          ahb_write(REG_CONTROL, 32'h2);
        end
      join
      result = data[50:0];
      after_write_ns = capture_ns - address_phase_ns;
      $display("%s: BIST_RESULT captured %0.2f ns after the CONTROL write's address phase reads busy %b done %b passed %b flags %h",
               what, after_write_ns, result[0], result[1], result[2], result[50:3]);
      if (result[0] !== 1'b1 && result !== final_result)
        fail($sformatf("%s: BIST_RESULT %h captured %0.2f ns after the address phase of a new start, expected the final %h or busy",
                       what, result, after_write_ns, final_result));
      if (previous_ns >= 0.0 && after_write_ns - previous_ns > widest_ns)
        widest_ns = after_write_ns - previous_ns;
      previous_ns = after_write_ns;
      if (after_write_ns < earliest_ns)
        earliest_ns = after_write_ns;
      if (after_write_ns > latest_ns)
        latest_ns = after_write_ns;
      bist_wait(status);
    end
    if (earliest_ns > START_EARLIEST_NS + 4.0 || latest_ns < START_LATEST_NS + 20.0 || widest_ns > 2.501)
      fail($sformatf("%s: captures from %0.2f to %0.2f ns after the address phase in steps up to %0.2f ns, expected %0.1f to %0.1f ns in steps up to 2.5 ns",
                     what, earliest_ns, latest_ns, widest_ns, START_EARLIEST_NS + 4.0, START_LATEST_NS + 20.0));
  endtask

  task automatic test_tap();
    logic [63:0] data;
    logic [50:0] result;
    logic [31:0] status;
    logic [47:0] expected;
    int    polls;
    bit    unused;
    $display("tap: reset with tck stopped, IDCODE, BYPASS, BIST_START and BIST_RESULT, a start during core reset");
    tck_running = 1'b0;
    #40;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    #40;
    tck_running = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
    tap_expect_idcode("after trst_n with tck stopped");
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 8, 64'hA5, data);
    if (data[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted %h out, expected 4a", data[7:0]));
    tap_instruction(4'h5);
    tap_shift(1'b0, 8, 64'h3C, data);
    if (data[7:0] !== 8'h78)
      fail($sformatf("unassigned code shifted %h out, expected the 1-bit bypass 78", data[7:0]));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");

    // BIST started from the port, failing on the macros that +ram_fault names
    expected = fault_flags();
    model.invalidate_begin();
    tap_instruction(IR_BIST_START);
    tap_shift(1'b0, 1, 64'h1, data);
    polls = 0;
    do begin
      tap_bist_result(result);
      polls++;
    end while (!(result[1] && !result[0]) && polls < 100);
    model.invalidate_end(cycle);
    if (result !== {expected, expected == '0, 2'b10})
      fail($sformatf("BIST_RESULT %h after a run from the port, expected %h", result, {expected, expected == '0, 2'b10}));
    ahb_read(REG_BIST_STATUS, status);
    if (status[2:0] !== {expected == '0, 2'b10})
      fail($sformatf("BIST_STATUS %h after a run from the port", status));
    ahb_expect(REG_BIST_FAIL0, {8'h0, expected[23:0]}, "BIST_FAIL0 after a run from the port");
    ahb_expect(REG_BIST_FAIL1, {8'h0, expected[47:24]}, "BIST_FAIL1 after a run from the port");

    // a start requested while the core is in reset is not an edge after reset
    @(negedge clk);
    rst_n = 1'b0;
    step(4);
    tap_instruction(IR_BIST_START);
    tap_shift(1'b0, 1, 64'h1, data);
    step(10);
    @(negedge clk);
    rst_n = 1'b1;
    while (!core_running_next)
      step();
    step(200);
    tap_bist_result(result);
    if (result[1:0] !== 2'b00)
      fail($sformatf("BIST_RESULT %h: a start from the core reset ran", result));

    // a new run started after a failing one
    bist_result_after_restart(expected, "after a run with fail flags");
  endtask

  task automatic test_bist_fail();
    logic [31:0] status;
    logic [50:0] result;
    logic [47:0] expected;
    expected = fault_flags();
    $display("bist_fail: bit 0 of word 5 stuck at 1 in %0d macros; the run must flag exactly those", $countones(expected));
    if (expected == '0)
      fail("bist_fail: +ram_fault names no macro");
    bist_by_ahb(status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("BIST_STATUS %h after a failing run", status));
    ahb_expect(REG_BIST_FAIL0, {8'h0, expected[23:0]}, "BIST_FAIL0 after a failing run");
    ahb_expect(REG_BIST_FAIL1, {8'h0, expected[47:24]}, "BIST_FAIL1 after a failing run");
    tap_reset();
    tap_bist_result(result);
    if (result !== {expected, 3'b010})
      fail($sformatf("BIST_RESULT %h, expected %h", result, {expected, 3'b010}));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    readyout_check = test_name == "resets";
    start_up();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "redirect": test_redirect();
      "idle": test_idle();
      "one_window": test_one_window();
      "misses": test_misses();
      "stream": test_stream();
      "parity": test_parity();
      "resets": test_resets();
      "ahb": test_ahb();
      "tap": test_tap();
      "bist_fail": test_bist_fail();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    step(20);
    finish_run();
  end

endmodule

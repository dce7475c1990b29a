module uop_bank
  import uop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // lookup, on the next-line pointer loop
  input  logic                 lk_en,
  input  logic [SET_W-1:0]     lk_set,
  input  logic                 lk_way,
  input  logic                 lk_by_addr,
  input  logic [KEY_W-1:0]     lk_key,

  // next-line pointers of the predicted way
  output logic                 nl_valid,
  output logic [PTR_W-1:0]     nl_ptr0,
  output logic [PTR_W-1:0]     nl_ptr1,

  // response register
  output logic                 rsp_hit,
  output logic                 rsp_way,
  output logic                 rsp_fill_match,
  output logic [META_W-1:0]    rsp_meta,
  output logic [LINE_W-1:0]    rsp_uops,

  // fills into the write buffer
  input  logic                 fl_valid,
  input  logic [SET_W-1:0]     fl_set,
  input  logic [KEY_W-1:0]     fl_key,
  input  logic [COUNT_W-1:0]   fl_count,
  input  logic [LINE_W-1:0]    fl_uops,
  input  logic                 fl_invalidate,
  output logic                 fl_done,
  output logic [SET_W-1:0]     fl_done_set,

  // pointer training
  input  logic                 tr_valid,
  input  logic [SET_W-1:0]     tr_set,
  input  logic                 tr_way,
  input  logic [PTR_GROUP_W-1:0] tr_ptrs,

  // memory BIST
  input  logic                 bist_en,
  input  logic                 bist_req,
  input  logic                 bist_write,
  input  logic [SET_W-1:0]     bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic [MACROS_PER_BANK-1:0] bist_fail,

  // scan, stitched after placement
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = FILL_DEPTH > 1 ? $clog2(FILL_DEPTH) : 1;
  localparam int HALF_W = LINE_W / 2;
  localparam int DATA_MACROS = 2 * WAYS;
  localparam logic [META_W-1:0] POINTER_MASK = {{(PTR_GROUP_W + 1){1'b1}}, {META_PTR_VALID{1'b0}}};

  // lookup registers
  logic             read_q;
  logic [SET_W-1:0] read_set_q;
  logic             read_way_q;
  logic             read_by_addr_q;
  logic [KEY_W-1:0] read_key_q;
  logic             update_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_set_q <= '0;
      read_way_q <= 1'b0;
      read_by_addr_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      read_q <= lk_en;
      read_set_q <= lk_set;
      read_way_q <= lk_way;
      read_by_addr_q <= lk_by_addr;
      update_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_key_q <= lk_key;
  end

  // bist select
  logic bist_mode_q;
  logic bist_tail_q;
  logic bist_clear_q;
  logic bist_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_tail_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_en;
      bist_tail_q <= bist_mode_q;
      bist_clear_q <= bist_clear;
    end
  end

  assign bist_block = bist_en | bist_mode_q;

  // fill buffer storage
  logic [ENTRY_W-1:0]                  write_ptr_q;
  logic [ENTRY_W-1:0]                  read_ptr_q;
  logic [FILL_DEPTH-1:0]               entry_busy_q;
  logic [FILL_DEPTH-1:0]               entry_stale_q;
  logic [FILL_DEPTH-1:0][SET_W-1:0]    entry_set;
  logic [FILL_DEPTH-1:0][KEY_W-1:0]    entry_key;
  logic [FILL_DEPTH-1:0][COUNT_W-1:0]  entry_count;
  logic [FILL_DEPTH-1:0][LINE_W-1:0]   entry_uops;
  logic [FILL_DEPTH-1:0]               entry_accept;
  logic [FILL_DEPTH-1:0]               entry_read_match;
  logic [FILL_DEPTH-1:0]               entry_train_match;

  for (genvar entry = 0; entry < FILL_DEPTH; entry++) begin : gen_entry
    logic               entry_clk;
    logic [SET_W-1:0]   set_q;
    logic [KEY_W-1:0]   key_q;
    logic [COUNT_W-1:0] count_q;
    logic [LINE_W-1:0]  uops_q;

    assign entry_accept[entry] = fl_valid & (write_ptr_q == ENTRY_W'(entry));

    uop_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_accept[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= fl_set;
      key_q <= fl_key;
      count_q <= fl_count;
      uops_q <= fl_uops;
    end

    assign entry_set[entry] = set_q;
    assign entry_key[entry] = key_q;
    assign entry_count[entry] = count_q;
    assign entry_uops[entry] = uops_q;
    assign entry_read_match[entry] = entry_busy_q[entry] & (set_q == read_set_q);
    assign entry_train_match[entry] = entry_busy_q[entry] & (set_q == tr_set);
  end

  // oldest entry
  logic               head_busy;
  logic               head_stale;
  logic [SET_W-1:0]   head_set;
  logic [KEY_W-1:0]   head_key;
  logic [COUNT_W-1:0] head_count;
  logic [LINE_W-1:0]  head_uops;
  logic               head_read_hazard;
  logic               fill_ready;
  logic               fill_write;
  logic               fill_way;
  logic               drain;

  assign head_busy = entry_busy_q[read_ptr_q];
  assign head_stale = entry_stale_q[read_ptr_q];
  assign head_set = entry_set[read_ptr_q];
  assign head_key = entry_key[read_ptr_q];
  assign head_count = entry_count[read_ptr_q];
  assign head_uops = entry_uops[read_ptr_q];

  // A fill waits out the RD cycle of a read of its own set, so that the
  // read's replacement update is applied before the fill picks its way.
  assign head_read_hazard = read_q & (read_set_q == head_set);

  assign fill_ready = head_busy & ~head_stale & ~bist_block & ~head_read_hazard;
  assign fill_write = fill_ready & ~lk_en;
  assign drain = (head_busy & head_stale) | fill_write;

  function automatic logic [ENTRY_W-1:0] next_entry(logic [ENTRY_W-1:0] entry);
    return entry == ENTRY_W'(FILL_DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  // buffer occupancy
  logic [FILL_DEPTH-1:0] entry_busy_next;
  logic [FILL_DEPTH-1:0] entry_stale_next;

  always_comb begin
    for (int entry = 0; entry < FILL_DEPTH; entry++) begin
      entry_busy_next[entry] = (entry_busy_q[entry] & ~(drain & (read_ptr_q == ENTRY_W'(entry)))) | entry_accept[entry];
      entry_stale_next[entry] = fl_invalidate ? entry_busy_next[entry] : entry_stale_q[entry] & ~entry_accept[entry];
    end
  end

  // state behind the state gate
  logic                      state_clk;
  logic                      done_q;
  logic                      done_write_q;
  logic                      done_live_q;
  logic [SET_W-1:0]          done_set_q;
  logic                      done_way_q;
  logic [WAYS*SETS-1:0]      line_valid_q;
  logic [SETS-1:0]           repl_q;
  logic [SET_W-1:0]          rsp_set_q;
  logic                      hit_update;

  assign hit_update = update_q & rsp_hit;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      entry_busy_q <= '0;
      entry_stale_q <= '0;
      done_q <= 1'b0;
      done_write_q <= 1'b0;
      done_live_q <= 1'b0;
      done_set_q <= '0;
      done_way_q <= 1'b0;
    end else begin
      if (fl_valid)
        write_ptr_q <= next_entry(write_ptr_q);
      if (drain)
        read_ptr_q <= next_entry(read_ptr_q);
      entry_busy_q <= entry_busy_next;
      entry_stale_q <= entry_stale_next;
      done_q <= drain;
      done_write_q <= fill_write;
      done_live_q <= fill_write & ~fl_invalidate;
      if (drain) begin
        done_set_q <= head_set;
        done_way_q <= fill_way;
      end
    end
  end

  assign fl_done = done_q;
  assign fl_done_set = done_set_q;

  // The valid and replacement bits of a written line are set one cycle
  // after the macro write, to keep lk_en off about 200 flops.
  always_ff @(posedge state_clk) begin
    if (!rst_n || fl_invalidate)
      line_valid_q <= '0;
    else if (done_live_q)
      line_valid_q[{done_way_q, done_set_q}] <= 1'b1;
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      repl_q <= '0;
    end else begin
      if (hit_update)
        repl_q[rsp_set_q] <= ~rsp_way;
      if (done_write_q)
        repl_q[done_set_q] <= ~done_way_q;
    end
  end

  // victim way, with both pending updates bypassed
  always_comb begin
    if (done_write_q && done_set_q == head_set)
      fill_way = ~done_way_q;
    else if (hit_update && rsp_set_q == head_set)
      fill_way = ~rsp_way;
    else
      fill_way = repl_q[head_set];
  end

  // fill metadata word
  logic [META_TAG_PARITY-1:0] fill_fields;
  logic [META_W-1:0]          fill_meta;

  assign fill_fields = {head_count, head_key[OFFSET_W-1:0], head_key[KEY_W-1:OFFSET_W]};
  assign fill_meta = {1'b0, {PTR_GROUP_W{1'b0}}, ^fill_fields, fill_fields};

  // pointer training
  logic                   train_pending_q;
  logic [SET_W-1:0]       train_set_q;
  logic                   train_way_q;
  logic [PTR_GROUP_W-1:0] train_ptrs_q;
  logic                   train_line_valid;
  logic                   train_buffered;
  logic                   train_refilled;
  logic                   train_write;
  logic [META_W-1:0]      train_meta;

  assign train_line_valid = line_valid_q[{train_way_q, train_set_q}];

  // The valid bits of the eight sets that share the read set's upper bits are
  // captured with the lookup, with this edge's update applied as above. Only an
  // 8:1 mux then lies on each side of the edge, since lk_set arrives at the end
  // of the pointer loop and nl_valid starts it.
  localparam int GROUP = 8;
  localparam int GROUP_W = $clog2(GROUP);

  logic [WAYS-1:0][GROUP-1:0] valid_group_q;
  logic [WAYS-1:0]            group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || fl_invalidate) begin
      valid_group_q <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        valid_group_q[way] <= line_valid_q[way * SETS + GROUP * int'(lk_set[SET_W-1:GROUP_W]) +: GROUP];
        if (done_live_q && done_way_q == 1'(way) && done_set_q[SET_W-1:GROUP_W] == lk_set[SET_W-1:GROUP_W])
          valid_group_q[way][done_set_q[GROUP_W-1:0]] <= 1'b1;
      end
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : gen_read_valid
    assign group_valid[way] = valid_group_q[way][read_set_q[GROUP_W-1:0]];
  end
  assign train_buffered = (|entry_train_match) | (fl_valid & (fl_set == tr_set));
  assign train_refilled = fl_valid & (fl_set == train_set_q);

  // A training also waits while a fill is ready but held off by a lookup,
  // so that the write port's data, mask and address never depend on lk_en.
  assign train_write = train_pending_q & train_line_valid & ~bist_block & ~fill_ready;

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      train_pending_q <= 1'b0;
      train_set_q <= '0;
      train_way_q <= 1'b0;
    end else if (tr_valid) begin
      train_pending_q <= ~fl_invalidate & ~train_buffered;
      train_set_q <= tr_set;
      train_way_q <= tr_way;
    end else if (fl_invalidate || train_write || !train_line_valid || train_refilled) begin
      train_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge state_clk) begin
    if (tr_valid)
      train_ptrs_q <= tr_ptrs;
  end

  assign train_meta = {^train_ptrs_q, train_ptrs_q, {META_PTR_VALID{1'b0}}};

  // clock gates
  logic read_clk;
  logic bist_clk;
  logic read_enable;
  logic state_enable;
  logic bist_enable;

  assign read_enable = read_q | ~rst_n;
  assign state_enable = ~rst_n | fl_valid | fl_invalidate | tr_valid | (|entry_busy_q) | train_pending_q | done_q | hit_update;
  assign bist_enable = ~rst_n | bist_mode_q | bist_tail_q | bist_clear_q;

  uop_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  uop_clock_gate u_gate_state (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  uop_clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (bist_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // macro read data
  logic [DATA_MACROS-1:0][HALF_W-1:0] data_rdata;
  logic [WAYS-1:0][META_W-1:0]        meta_rdata;

  // tag compare and way select
  logic [WAYS-1:0] read_valid;
  logic [WAYS-1:0] tag_ok;
  logic [WAYS-1:0] way_match;
  logic            data_way;
  logic            data_hit;

  for (genvar way = 0; way < WAYS; way++) begin : gen_compare
    assign read_valid[way] = group_valid[way];
    assign tag_ok[way] = ~^meta_rdata[way][META_TAG_PARITY:0];
    assign way_match[way] = read_valid[way] & tag_ok[way] & (meta_rdata[way][META_OFFSET_LSB+OFFSET_W-1:0] == {read_key_q[OFFSET_W-1:0], read_key_q[KEY_W-1:OFFSET_W]});
  end

  assign data_way = read_by_addr_q ? (~way_match[0] & way_match[1]) : read_way_q;
  assign data_hit = read_by_addr_q ? (|way_match) : (read_valid[data_way] & tag_ok[data_way]);

  // response register
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rsp_hit <= 1'b0;
      rsp_way <= 1'b0;
      rsp_fill_match <= 1'b0;
    end else begin
      rsp_hit <= data_hit;
      rsp_way <= data_way;
      rsp_fill_match <= |entry_read_match;
    end
  end

  always_ff @(posedge read_clk) begin
    rsp_set_q <= read_set_q;
    rsp_meta <= meta_rdata[data_way];
    rsp_uops <= {data_rdata[2 * data_way + 1], data_rdata[2 * data_way]};
  end

  // next-line pointers of the predicted way
  // the pointers are not masked, since the top ignores them while nl_valid is low
  logic [META_W-1:0] pointer_word;

  assign pointer_word = read_way_q ? meta_rdata[1] : meta_rdata[0];
  assign nl_valid = read_valid[read_way_q] & pointer_word[META_PTR_VALID];
  assign nl_ptr0 = pointer_word[META_PTR0_LSB +: PTR_W];
  assign nl_ptr1 = pointer_word[META_PTR1_LSB +: PTR_W];

  // collar side of each macro
  logic [DATA_MACROS-1:0]             collar_ce;
  logic [DATA_MACROS-1:0]             collar_we;
  logic [DATA_MACROS-1:0][SET_W-1:0]  collar_addr;
  logic [DATA_MACROS-1:0][HALF_W-1:0] collar_wdata;
  logic [WAYS-1:0]                    collar_meta_read;
  logic [WAYS-1:0]                    collar_meta_write;
  logic [WAYS-1:0][SET_W-1:0]         collar_meta_addr;
  logic [WAYS-1:0][META_W-1:0]        collar_meta_wdata;

  // data macro pins
  logic [DATA_MACROS-1:0]             data_ce;
  logic [DATA_MACROS-1:0]             data_we;
  logic [DATA_MACROS-1:0][SET_W-1:0]  data_addr;
  logic [DATA_MACROS-1:0][HALF_W-1:0] data_wdata;
  logic [DATA_MACROS-1:0]             data_other_ce;
  logic [DATA_MACROS-1:0]             data_other_we;
  logic [DATA_MACROS-1:0][SET_W-1:0]  data_other_addr;

  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : gen_data_pins
    logic fill_here;

    assign fill_here = fill_ready & (fill_way == 1'(macro / 2));
    assign data_other_ce[macro] = bist_mode_q ? collar_ce[macro] : fill_here;
    assign data_other_we[macro] = bist_mode_q ? collar_we[macro] : fill_here;
    assign data_other_addr[macro] = bist_mode_q ? collar_addr[macro] : head_set;

    assign data_ce[macro] = lk_en | data_other_ce[macro];
    assign data_we[macro] = ~lk_en & data_other_we[macro];
    assign data_addr[macro] = lk_en ? lk_set : data_other_addr[macro];
    assign data_wdata[macro] = bist_mode_q ? collar_wdata[macro] : head_uops[(macro % 2) * HALF_W +: HALF_W];
  end

  // metadata macro pins
  logic [WAYS-1:0]              meta_read_en;
  logic [WAYS-1:0][SET_W-1:0]   meta_read_addr;
  logic [WAYS-1:0]              meta_write_en;
  logic [WAYS-1:0][SET_W-1:0]   meta_write_addr;
  logic [WAYS-1:0][META_W-1:0]  meta_write_mask;
  logic [WAYS-1:0][META_W-1:0]  meta_write_data;

  for (genvar way = 0; way < WAYS; way++) begin : gen_meta_pins
    logic fill_here;
    logic other_write;

    assign fill_here = fill_ready & (fill_way == 1'(way));
    assign other_write = bist_mode_q ? collar_meta_write[way] : train_write & (train_way_q == 1'(way));

    assign meta_read_en[way] = lk_en | (bist_mode_q & collar_meta_read[way]);
    assign meta_read_addr[way] = lk_en ? lk_set : collar_meta_addr[way];
    assign meta_write_en[way] = (~lk_en & fill_here) | other_write;
    assign meta_write_addr[way] = bist_mode_q ? collar_meta_addr[way] : fill_ready ? head_set : train_set_q;
    assign meta_write_mask[way] = (bist_mode_q | fill_ready) ? '1 : POINTER_MASK;
    assign meta_write_data[way] = bist_mode_q ? collar_meta_wdata[way] : fill_ready ? fill_meta : train_meta;
  end

  // data macros, uops 0-1 and 2-3 of each way
  uop_data_ram u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr[0]),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  uop_data_ram u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr[1]),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1])
  );

  uop_data_ram u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr[2]),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2])
  );

  uop_data_ram u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr[3]),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3])
  );

  // metadata macros
  uop_meta_ram u_meta0 (
    .clk        (clk),
    .read_en    (meta_read_en[0]),
    .read_addr  (meta_read_addr[0]),
    .read_data  (meta_rdata[0]),
    .write_en   (meta_write_en[0]),
    .write_addr (meta_write_addr[0]),
    .write_mask (meta_write_mask[0]),
    .write_data (meta_write_data[0])
  );

  uop_meta_ram u_meta1 (
    .clk        (clk),
    .read_en    (meta_read_en[1]),
    .read_addr  (meta_read_addr[1]),
    .read_data  (meta_rdata[1]),
    .write_en   (meta_write_en[1]),
    .write_addr (meta_write_addr[1]),
    .write_mask (meta_write_mask[1]),
    .write_data (meta_write_data[1])
  );

  // bist collars, fail bits in macro order
  uop_data_collar u_collar_data0 (
    .clk        (bist_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[0]),
    .ram_ce     (collar_ce[0]),
    .ram_we     (collar_we[0]),
    .ram_addr   (collar_addr[0]),
    .ram_wdata  (collar_wdata[0]),
    .ram_rdata  (data_rdata[0])
  );

  uop_data_collar u_collar_data1 (
    .clk        (bist_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[1]),
    .ram_ce     (collar_ce[1]),
    .ram_we     (collar_we[1]),
    .ram_addr   (collar_addr[1]),
    .ram_wdata  (collar_wdata[1]),
    .ram_rdata  (data_rdata[1])
  );

  uop_data_collar u_collar_data2 (
    .clk        (bist_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[2]),
    .ram_ce     (collar_ce[2]),
    .ram_we     (collar_we[2]),
    .ram_addr   (collar_addr[2]),
    .ram_wdata  (collar_wdata[2]),
    .ram_rdata  (data_rdata[2])
  );

  uop_data_collar u_collar_data3 (
    .clk        (bist_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail[3]),
    .ram_ce     (collar_ce[3]),
    .ram_we     (collar_we[3]),
    .ram_addr   (collar_addr[3]),
    .ram_wdata  (collar_wdata[3]),
    .ram_rdata  (data_rdata[3])
  );

  uop_meta_collar u_collar_meta0 (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[4]),
    .ram_read_en  (collar_meta_read[0]),
    .ram_write_en (collar_meta_write[0]),
    .ram_addr     (collar_meta_addr[0]),
    .ram_wdata    (collar_meta_wdata[0]),
    .ram_rdata    (meta_rdata[0])
  );

  uop_meta_collar u_collar_meta1 (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[5]),
    .ram_read_en  (collar_meta_read[1]),
    .ram_write_en (collar_meta_write[1]),
    .ram_addr     (collar_meta_addr[1]),
    .ram_wdata    (collar_meta_wdata[1]),
    .ram_rdata    (meta_rdata[1])
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};
  // verilator lint_on UNUSEDSIGNAL

endmodule

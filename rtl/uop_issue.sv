module uop_issue
  import uop_pkg::*;
#(
  parameter int POS_W = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // next-line pointers of the lookups in RD
  input  logic [BANKS-1:0]                 nl_valid,
  input  logic [BANKS-1:0][PTR_W-1:0]      nl_ptr0,
  input  logic [BANKS-1:0][PTR_W-1:0]      nl_ptr1,

  // pointer groups of the responses in CK
  input  logic [BANKS-1:0]                 rsp_hit,
  input  logic [BANKS-1:0][PTR_GROUP_W-1:0] rsp_ptrs,

  // redirect
  input  logic                             redirect_pending,
  input  logic [KEY_W-1:0]                 redirect_key,
  input  logic [PTR_W-1:0]                 redirect_ptr,
  output logic                             redirect_issued,

  // target at the next position
  input  logic [POS_W-1:0]                 received,
  output logic [POS_W-1:0]                 next_pos,
  input  logic [ADDR_W-1:0]                next_target,
  input  logic                             next_present,

  // stalls
  input  logic                             credit_ok0,
  input  logic                             credit_ok1,
  input  logic                             miss_wait,
  input  logic                             bist_active,

  // failed check
  input  logic                             squash,
  input  logic [POS_W-1:0]                 squash_pos,

  // lookups
  output logic [BANKS-1:0]                 lk_en,
  output logic [BANKS-1:0][SET_W-1:0]      lk_set,
  output logic [BANKS-1:0]                 lk_way,
  output logic [BANKS-1:0]                 lk_by_addr,
  output logic [KEY_W-1:0]                 lk_key,

  // lookups in RD
  output logic [1:0]                       rd_valid,
  output logic [1:0][BANK_W-1:0]           rd_bank,
  output logic [1:0][SET_W-1:0]            rd_set,
  output logic [1:0]                       rd_own,

  output logic                             ev_conflict
);

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_READ,
    SOURCE_WAIT,
    SOURCE_CHECK,
    SOURCE_SAVED
  } source_t;

  source_t                 source;
  logic [BANKS-1:0]        youngest;
  logic [PTR_W-1:0]        saved_ptr0;
  logic [PTR_W-1:0]        saved_ptr1;

  logic [BANKS-1:0]        read_select;
  logic [BANKS-1:0]        check_select;
  logic                    saved_select;
  logic                    ptr_valid;
  logic [PTR_W-1:0]        ptr0;
  logic [PTR_W-1:0]        ptr1;

  logic [POS_W-1:0]        limit_distance;
  logic                    base_ok;
  logic                    issue_ok0;
  logic                    issue_ok1;
  logic                    go0;
  logic                    go1;
  logic                    conflict;
  logic                    second;

  logic                    request_valid;
  logic [BANK_W-1:0]       request_bank;
  logic [SET_W-1:0]        request_set;
  logic                    request_way;
  logic                    request_issued;
  logic                    youngest_missed;

  logic [BANKS-1:0]        select_request;

  // pointer sources, gated from registers
  assign read_select = youngest & {BANKS{source == SOURCE_READ && !redirect_pending}};
  assign check_select = youngest & {BANKS{source == SOURCE_CHECK && !redirect_pending}};
  assign saved_select = source == SOURCE_SAVED && !redirect_pending;

  // pointer sources that are known early: a saved pair or a response in CK
  logic             early_valid;
  logic [PTR_W-1:0] early_ptr0;
  logic [PTR_W-1:0] early_ptr1;

  always_comb begin
    early_valid = saved_select;
    early_ptr0 = saved_ptr0 & {PTR_W{saved_select}};
    early_ptr1 = saved_ptr1 & {PTR_W{saved_select}};
    for (int b = 0; b < BANKS; b++) begin
      early_valid = early_valid | (check_select[b] & rsp_hit[b] & rsp_ptrs[b][0]);
      early_ptr0 = early_ptr0 | (rsp_ptrs[b][PTR_W:1] & {PTR_W{check_select[b]}});
      early_ptr1 = early_ptr1 | (rsp_ptrs[b][2*PTR_W:PTR_W+1] & {PTR_W{check_select[b]}});
    end
  end

  // pointer select over the banks, for the sets and the issue state
  always_comb begin
    ptr_valid = early_valid;
    ptr0 = early_ptr0;
    ptr1 = early_ptr1;
    for (int b = 0; b < BANKS; b++) begin
      ptr_valid = ptr_valid | (read_select[b] & nl_valid[b]);
      ptr0 = ptr0 | (nl_ptr0[b] & {PTR_W{read_select[b]}});
      ptr1 = ptr1 | (nl_ptr1[b] & {PTR_W{read_select[b]}});
    end
  end

  // stall conditions
  assign limit_distance = received + POS_W'(1) - next_pos;
  assign base_ok = rst_n & !bist_active & credit_ok0;
  assign issue_ok0 = base_ok & !miss_wait & !limit_distance[POS_W-1];
  assign issue_ok1 = issue_ok0 & credit_ok1 & limit_distance != '0;

  assign go0 = ptr_valid & issue_ok0;
  assign go1 = ptr_valid & issue_ok1;
  assign conflict = go1 && ptr0[PTR_W-1 -: BANK_W] == ptr1[PTR_W-1 -: BANK_W];
  assign second = go1 & !conflict;

  // an address-driven lookup that missed fails its check, so nothing is issued
  // behind it; the bank then gets a free cycle to write the fill it waits for
  assign youngest_missed = source == SOURCE_CHECK && (youngest & rsp_hit) == '0;

  // redirect, or an address-driven lookup of the next target
  always_comb begin
    if (redirect_pending) begin
      request_valid = base_ok;
      request_bank = redirect_ptr[PTR_W-1 -: BANK_W];
      request_set = redirect_ptr[SET_W:1];
      request_way = redirect_ptr[0];
      lk_key = redirect_key;
    end else begin
      request_valid = next_present & issue_ok0 & source != SOURCE_WAIT & !youngest_missed;
      request_bank = next_target[OFFSET_W +: BANK_W];
      request_set = next_target[OFFSET_W + BANK_W +: SET_W];
      request_way = 1'b0;
      lk_key = {next_target[ADDR_W-1 -: TAG_W], next_target[OFFSET_W-1:0]};
    end
  end

  assign request_issued = request_valid & !ptr_valid;
  assign redirect_issued = redirect_pending & request_valid;

  // Requests that are known from registers: the early sources and the
  // address-driven request, one-hot by bank. The late select over the nl_
  // inputs is a module of its own, kept through synthesis so that it is
  // mapped for the depth from those inputs.
  logic [BANKS-1:0]          read_ok0;
  logic [BANKS-1:0]          read_ok1;
  logic [BANKS-1:0]          early0;
  logic [BANKS-1:0]          early1;
  logic [BANKS-1:0]          early_en;
  logic [BANKS-1:0][SET_W:0] early_line;
  logic [BANKS-1:0]          request_ready;

  assign read_ok0 = read_select & {BANKS{issue_ok0}};
  assign read_ok1 = read_select & {BANKS{issue_ok1}};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      early0[b] = early_valid && issue_ok0 && early_ptr0[PTR_W-1 -: BANK_W] == BANK_W'(b);
      early1[b] = early_valid && issue_ok1 && early_ptr1[PTR_W-1 -: BANK_W] == BANK_W'(b);
      early_en[b] = early0[b] | early1[b];
      early_line[b] = (early_ptr0[SET_W:0] & {(SET_W + 1){early0[b]}})
                    | (early_ptr1[SET_W:0] & {(SET_W + 1){early1[b] & !early0[b]}});
      request_ready[b] = request_valid && !early_valid && request_bank == BANK_W'(b);
    end
  end

  uop_pointer_select u_select (
    .nl_valid       (nl_valid),
    .nl_ptr0        (nl_ptr0),
    .nl_ptr1        (nl_ptr1),
    .read_select    (read_select),
    .read_ok0       (read_ok0),
    .read_ok1       (read_ok1),
    .early_en       (early_en),
    .early_line     (early_line),
    .request_ready  (request_ready),
    .request_line   ({request_set, request_way}),
    .lk_en          (lk_en),
    .lk_set         (lk_set),
    .lk_way         (lk_way),
    .select_request (select_request)
  );

  assign lk_by_addr = select_request;

  // lookups in RD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid[0] <= (go0 | request_issued) & !squash;
      rd_valid[1] <= second & !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (go0) begin
      rd_bank[0] <= ptr0[PTR_W-1 -: BANK_W];
      rd_set[0] <= ptr0[SET_W:1];
      rd_own[0] <= 1'b0;
    end else begin
      rd_bank[0] <= request_bank;
      rd_set[0] <= request_set;
      rd_own[0] <= !redirect_pending;
    end
    rd_bank[1] <= ptr1[PTR_W-1 -: BANK_W];
    rd_set[1] <= ptr1[SET_W:1];
    rd_own[1] <= 1'b0;
  end

  // issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= SOURCE_NONE;
      youngest <= '0;
      next_pos <= '0;
    end else if (squash) begin
      source <= SOURCE_NONE;
      next_pos <= squash_pos;
    end else if (request_issued) begin
      source <= redirect_pending ? SOURCE_READ : SOURCE_WAIT;
      youngest <= BANKS'(1) << request_bank;
      next_pos <= (redirect_pending ? '0 : next_pos) + POS_W'(1);
    end else if (go0) begin
      source <= SOURCE_READ;
      youngest <= BANKS'(1) << (second ? ptr1[PTR_W-1 -: BANK_W] : ptr0[PTR_W-1 -: BANK_W]);
      next_pos <= next_pos + (second ? POS_W'(2) : POS_W'(1));
    end else if (ptr_valid) begin
      source <= SOURCE_SAVED;
    end else if (source == SOURCE_WAIT && !redirect_pending) begin
      source <= SOURCE_CHECK;
    end else begin
      source <= SOURCE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (ptr_valid && !go0) begin
      saved_ptr0 <= ptr0;
      saved_ptr1 <= ptr1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_conflict <= 1'b0;
    end else begin
      ev_conflict <= conflict;
    end
  end

endmodule

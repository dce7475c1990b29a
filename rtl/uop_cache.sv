module uop_cache
  import uop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // fetch targets from the branch predictor
  input  logic [1:0]           ft_valid,
  input  logic [ADDR_W-1:0]    ft_addr0,
  input  logic [ADDR_W-1:0]    ft_addr1,
  output logic                 ft_ready,

  // redirect from the back end
  input  logic                 redir_valid,
  input  logic [ADDR_W-1:0]    redir_addr,
  input  logic [PTR_W-1:0]     redir_ptr,

  // line fills from the decoders, and miss requests to them
  input  logic                 fill_valid,
  input  logic [ADDR_W-1:0]    fill_addr,
  input  logic [COUNT_W-1:0]   fill_count,
  input  logic [LINE_W-1:0]    fill_uops,
  output logic                 fill_ready,
  output logic                 fill_req_valid,
  output logic [ADDR_W-1:0]    fill_req_addr,
  input  logic                 fill_req_ready,

  // uop queue
  output logic [SLOTS-1:0]     uq_valid,
  output logic [SLOTS*UOP_W-1:0] uq_uops,
  input  logic [3:0]           uq_credit,

  // AHB-Lite slave on the fabric clock
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [31:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // test access port
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  // scan, stitched after placement
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);


  localparam int POS_W = 5;
  localparam int RSP_W = 3 + META_W + LINE_W;

  logic                              core_rst_n;
  logic                              fabric_rst_n;

  logic                              ctl_invalidate;
  logic                              ctl_bist_start;
  logic                              tap_bist_start;
  logic                              bist_active;
  logic                              bist_invalidate;
  logic                              bist_busy;
  logic                              bist_done;
  logic                              bist_pass;
  logic                              invalidate;

  logic                              bist_en;
  logic                              bist_req;
  logic                              bist_write;
  logic [SET_W-1:0]                  bist_addr;
  logic                              bist_data;
  logic                              bist_clear;
  logic [BANKS*MACROS_PER_BANK-1:0]  bist_fail;
  logic                              bist_final_pass;
  logic [BANKS*MACROS_PER_BANK-1:0]  bist_final_fail;

  logic [BANKS-1:0]                  lk_en;
  logic [BANKS-1:0][SET_W-1:0]       lk_set;
  logic [BANKS-1:0]                  lk_way;
  logic [BANKS-1:0]                  lk_by_addr;
  logic [KEY_W-1:0]                  lk_key;
  logic [BANKS-1:0]                  nl_valid;
  logic [BANKS-1:0][PTR_W-1:0]       nl_ptr0;
  logic [BANKS-1:0][PTR_W-1:0]       nl_ptr1;
  logic [BANKS-1:0]                  rsp_hit;
  logic [BANKS-1:0]                  rsp_way;
  logic [BANKS-1:0]                  rsp_fill_match;
  logic [BANKS-1:0][META_W-1:0]      rsp_meta;
  logic [BANKS-1:0][KEY_W-1:0]       rsp_key;
  logic [BANKS-1:0][LINE_W-1:0]      rsp_uops;
  logic [BANKS-1:0][PTR_GROUP_W-1:0] rsp_ptrs;
  logic [BANKS-1:0][RSP_W-1:0]       bank_rsp;
  logic [BANKS-1:0]                  fl_valid;
  logic [SET_W-1:0]                  fl_set;
  logic [KEY_W-1:0]                  fl_key;
  logic [COUNT_W-1:0]                fl_count;
  logic [LINE_W-1:0]                 fl_uops;
  logic [BANKS-1:0]                  fl_done;
  logic [BANKS-1:0][SET_W-1:0]       fl_done_set;
  logic [BANKS-1:0]                  tr_valid;
  logic [SET_W-1:0]                  tr_set;
  logic                              tr_way;
  logic [PTR_GROUP_W-1:0]            tr_ptrs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CORE_CHAINS-1:0]            bank_scan_out;
  logic                              fabric_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                              redirect_first;
  logic                              redirect_pending;
  logic [KEY_W-1:0]                  redirect_key;
  logic [PTR_W-1:0]                  redirect_ptr;
  logic                              redirect_issued;
  logic [POS_W-1:0]                  head;
  logic [POS_W-1:0]                  received;
  logic [POS_W-1:0]                  next_pos;
  logic [ADDR_W-1:0]                 next_target;
  logic                              next_present;
  logic [ADDR_W-1:0]                 target0;
  logic [ADDR_W-1:0]                 target1;
  logic                              present0;
  logic                              present1;

  logic                              credit_ok0;
  logic                              credit_ok1;
  logic                              miss_wait;
  logic                              squash;
  logic [POS_W-1:0]                  squash_pos;
  logic [1:0]                        deliver_count;
  logic [1:0]                        rd_valid;
  logic [1:0][BANK_W-1:0]            rd_bank;
  logic [1:0][SET_W-1:0]             rd_set;
  logic [1:0]                        rd_own;
  logic [1:0]                        ck_valid;
  logic [1:0][BANKS-1:0]             ck_select;
  logic [4:0][1:0][RSP_W-1:0]        response_chain;
  logic [1:0]                        hold_count;
  logic                              check_busy;
  logic [1:0]                        window_valid;
  logic [1:0][COUNT_W-1:0]           window_count;
  logic [1:0][LINE_W-1:0]            window_uops;
  logic [3:0]                        slots_sent;

  logic                              fill_sent;
  logic [BANK_W-1:0]                 fill_bank;
  logic                              fill_enable_next;
  logic                              miss_valid;

  logic [1:0]                        ev_windows;
  logic                              ev_conflict;
  logic                              ev_reissue;
  logic                              ev_miss;

  // resets
  uop_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  uop_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_n_sync (fabric_rst_n)
  );

  // control, BIST and test access port
  uop_ctrl u_ctrl (
    .hclk           (hclk),
    .fabric_rst_n   (fabric_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ctl_invalidate (ctl_invalidate),
    .ctl_bist_start (ctl_bist_start),
    .ev_windows     (ev_windows),
    .ev_conflict    (ev_conflict),
    .ev_reissue     (ev_reissue),
    .ev_miss        (ev_miss),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

  uop_bist_seq u_bist_seq (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .start           (ctl_bist_start | tap_bist_start),
    .bist_active     (bist_active),
    .bist_invalidate (bist_invalidate),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .final_pass      (bist_final_pass),
    .final_fail      (bist_final_fail)
  );

  uop_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .bist_start (tap_bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_final_pass),
    .bist_fail  (bist_final_fail)
  );

  assign invalidate = ctl_invalidate | bist_invalidate;

  // IN
  uop_fetch_queue #(
    .POS_W (POS_W)
  ) u_fetch_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .ft_valid         (ft_valid),
    .ft_addr0         (ft_addr0),
    .ft_addr1         (ft_addr1),
    .ft_ready         (ft_ready),
    .redir_valid      (redir_valid),
    .redir_addr       (redir_addr),
    .redir_ptr        (redir_ptr),
    .redirect_first   (redirect_first),
    .redirect_pending (redirect_pending),
    .redirect_key     (redirect_key),
    .redirect_ptr     (redirect_ptr),
    .redirect_issued  (redirect_issued),
    .deliver_count    (deliver_count),
    .head             (head),
    .received         (received),
    .target0          (target0),
    .target1          (target1),
    .present0         (present0),
    .present1         (present1),
    .request_pos      (next_pos),
    .request_target   (next_target),
    .request_present  (next_present)
  );

  // IS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rsp_ptrs[b] = rsp_meta[b][META_PTR1_LSB + PTR_W - 1:META_PTR_VALID];
      rsp_key[b] = {rsp_meta[b][META_TAG_LSB +: TAG_W], rsp_meta[b][META_OFFSET_LSB +: OFFSET_W]};
      bank_rsp[b] = {rsp_hit[b], rsp_way[b], rsp_fill_match[b], rsp_meta[b], rsp_uops[b]};
    end
  end

  uop_issue #(
    .POS_W (POS_W)
  ) u_issue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .nl_valid         (nl_valid),
    .nl_ptr0          (nl_ptr0),
    .nl_ptr1          (nl_ptr1),
    .rsp_hit          (rsp_hit),
    .rsp_ptrs         (rsp_ptrs),
    .redirect_pending (redirect_pending),
    .redirect_key     (redirect_key),
    .redirect_ptr     (redirect_ptr),
    .redirect_issued  (redirect_issued),
    .received         (received),
    .next_pos         (next_pos),
    .next_target      (next_target),
    .next_present     (next_present),
    .credit_ok0       (credit_ok0),
    .credit_ok1       (credit_ok1),
    .miss_wait        (miss_wait),
    .bist_active      (bist_active),
    .squash           (squash),
    .squash_pos       (squash_pos),
    .lk_en            (lk_en),
    .lk_set           (lk_set),
    .lk_way           (lk_way),
    .lk_by_addr       (lk_by_addr),
    .lk_key           (lk_key),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_set           (rd_set),
    .rd_own           (rd_own),
    .ev_conflict      (ev_conflict)
  );

  // banks
  uop_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[0]),
    .lk_set         (lk_set[0]),
    .lk_way         (lk_way[0]),
    .lk_by_addr     (lk_by_addr[0]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[0]),
    .nl_ptr0        (nl_ptr0[0]),
    .nl_ptr1        (nl_ptr1[0]),
    .rsp_hit        (rsp_hit[0]),
    .rsp_way        (rsp_way[0]),
    .rsp_fill_match (rsp_fill_match[0]),
    .rsp_meta       (rsp_meta[0]),
    .rsp_uops       (rsp_uops[0]),
    .fl_valid       (fl_valid[0]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[0]),
    .fl_done_set    (fl_done_set[0]),
    .tr_valid       (tr_valid[0]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (bank_scan_out[1:0])
  );

  uop_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[1]),
    .lk_set         (lk_set[1]),
    .lk_way         (lk_way[1]),
    .lk_by_addr     (lk_by_addr[1]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[1]),
    .nl_ptr0        (nl_ptr0[1]),
    .nl_ptr1        (nl_ptr1[1]),
    .rsp_hit        (rsp_hit[1]),
    .rsp_way        (rsp_way[1]),
    .rsp_fill_match (rsp_fill_match[1]),
    .rsp_meta       (rsp_meta[1]),
    .rsp_uops       (rsp_uops[1]),
    .fl_valid       (fl_valid[1]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[1]),
    .fl_done_set    (fl_done_set[1]),
    .tr_valid       (tr_valid[1]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[11:6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (bank_scan_out[3:2])
  );

  uop_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[2]),
    .lk_set         (lk_set[2]),
    .lk_way         (lk_way[2]),
    .lk_by_addr     (lk_by_addr[2]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[2]),
    .nl_ptr0        (nl_ptr0[2]),
    .nl_ptr1        (nl_ptr1[2]),
    .rsp_hit        (rsp_hit[2]),
    .rsp_way        (rsp_way[2]),
    .rsp_fill_match (rsp_fill_match[2]),
    .rsp_meta       (rsp_meta[2]),
    .rsp_uops       (rsp_uops[2]),
    .fl_valid       (fl_valid[2]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[2]),
    .fl_done_set    (fl_done_set[2]),
    .tr_valid       (tr_valid[2]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[17:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (bank_scan_out[5:4])
  );

  uop_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[3]),
    .lk_set         (lk_set[3]),
    .lk_way         (lk_way[3]),
    .lk_by_addr     (lk_by_addr[3]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[3]),
    .nl_ptr0        (nl_ptr0[3]),
    .nl_ptr1        (nl_ptr1[3]),
    .rsp_hit        (rsp_hit[3]),
    .rsp_way        (rsp_way[3]),
    .rsp_fill_match (rsp_fill_match[3]),
    .rsp_meta       (rsp_meta[3]),
    .rsp_uops       (rsp_uops[3]),
    .fl_valid       (fl_valid[3]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[3]),
    .fl_done_set    (fl_done_set[3]),
    .tr_valid       (tr_valid[3]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[23:18]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (bank_scan_out[7:6])
  );

  uop_bank u_bank4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[4]),
    .lk_set         (lk_set[4]),
    .lk_way         (lk_way[4]),
    .lk_by_addr     (lk_by_addr[4]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[4]),
    .nl_ptr0        (nl_ptr0[4]),
    .nl_ptr1        (nl_ptr1[4]),
    .rsp_hit        (rsp_hit[4]),
    .rsp_way        (rsp_way[4]),
    .rsp_fill_match (rsp_fill_match[4]),
    .rsp_meta       (rsp_meta[4]),
    .rsp_uops       (rsp_uops[4]),
    .fl_valid       (fl_valid[4]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[4]),
    .fl_done_set    (fl_done_set[4]),
    .tr_valid       (tr_valid[4]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[29:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (bank_scan_out[9:8])
  );

  uop_bank u_bank5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[5]),
    .lk_set         (lk_set[5]),
    .lk_way         (lk_way[5]),
    .lk_by_addr     (lk_by_addr[5]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[5]),
    .nl_ptr0        (nl_ptr0[5]),
    .nl_ptr1        (nl_ptr1[5]),
    .rsp_hit        (rsp_hit[5]),
    .rsp_way        (rsp_way[5]),
    .rsp_fill_match (rsp_fill_match[5]),
    .rsp_meta       (rsp_meta[5]),
    .rsp_uops       (rsp_uops[5]),
    .fl_valid       (fl_valid[5]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[5]),
    .fl_done_set    (fl_done_set[5]),
    .tr_valid       (tr_valid[5]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[35:30]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       (bank_scan_out[11:10])
  );

  uop_bank u_bank6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[6]),
    .lk_set         (lk_set[6]),
    .lk_way         (lk_way[6]),
    .lk_by_addr     (lk_by_addr[6]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[6]),
    .nl_ptr0        (nl_ptr0[6]),
    .nl_ptr1        (nl_ptr1[6]),
    .rsp_hit        (rsp_hit[6]),
    .rsp_way        (rsp_way[6]),
    .rsp_fill_match (rsp_fill_match[6]),
    .rsp_meta       (rsp_meta[6]),
    .rsp_uops       (rsp_uops[6]),
    .fl_valid       (fl_valid[6]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[6]),
    .fl_done_set    (fl_done_set[6]),
    .tr_valid       (tr_valid[6]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[41:36]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (bank_scan_out[13:12])
  );

  uop_bank u_bank7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lk_en          (lk_en[7]),
    .lk_set         (lk_set[7]),
    .lk_way         (lk_way[7]),
    .lk_by_addr     (lk_by_addr[7]),
    .lk_key         (lk_key),
    .nl_valid       (nl_valid[7]),
    .nl_ptr0        (nl_ptr0[7]),
    .nl_ptr1        (nl_ptr1[7]),
    .rsp_hit        (rsp_hit[7]),
    .rsp_way        (rsp_way[7]),
    .rsp_fill_match (rsp_fill_match[7]),
    .rsp_meta       (rsp_meta[7]),
    .rsp_uops       (rsp_uops[7]),
    .fl_valid       (fl_valid[7]),
    .fl_set         (fl_set),
    .fl_key         (fl_key),
    .fl_count       (fl_count),
    .fl_uops        (fl_uops),
    .fl_invalidate  (invalidate),
    .fl_done        (fl_done[7]),
    .fl_done_set    (fl_done_set[7]),
    .tr_valid       (tr_valid[7]),
    .tr_set         (tr_set),
    .tr_way         (tr_way),
    .tr_ptrs        (tr_ptrs),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[47:42]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       (bank_scan_out[15:14])
  );

  // response crossbar, joined column by column from the west
  assign response_chain[0] = '0;

  uop_response_xbar u_response_xbar0 (
    .chain_in     (response_chain[0]),
    .north_rsp    (bank_rsp[0]),
    .south_rsp    (bank_rsp[4]),
    .north_select ({ck_select[1][0], ck_select[0][0]}),
    .south_select ({ck_select[1][4], ck_select[0][4]}),
    .chain_out    (response_chain[1])
  );

  uop_response_xbar u_response_xbar1 (
    .chain_in     (response_chain[1]),
    .north_rsp    (bank_rsp[1]),
    .south_rsp    (bank_rsp[5]),
    .north_select ({ck_select[1][1], ck_select[0][1]}),
    .south_select ({ck_select[1][5], ck_select[0][5]}),
    .chain_out    (response_chain[2])
  );

  uop_response_xbar u_response_xbar2 (
    .chain_in     (response_chain[2]),
    .north_rsp    (bank_rsp[2]),
    .south_rsp    (bank_rsp[6]),
    .north_select ({ck_select[1][2], ck_select[0][2]}),
    .south_select ({ck_select[1][6], ck_select[0][6]}),
    .chain_out    (response_chain[3])
  );

  uop_response_xbar u_response_xbar3 (
    .chain_in     (response_chain[3]),
    .north_rsp    (bank_rsp[3]),
    .south_rsp    (bank_rsp[7]),
    .north_select ({ck_select[1][3], ck_select[0][3]}),
    .south_select ({ck_select[1][7], ck_select[0][7]}),
    .chain_out    (response_chain[4])
  );

  // CK
  uop_check #(
    .POS_W (POS_W)
  ) u_check (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .redirect_first   (redirect_first),
    .redirect_next    (redir_valid),
    .invalidate       (invalidate),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_set           (rd_set),
    .rd_own           (rd_own),
    .bank_hit         (rsp_hit),
    .bank_key         (rsp_key),
    .ck_select        (ck_select),
    .window_rsp       (response_chain[4]),
    .head             (head),
    .target0          (target0),
    .target1          (target1),
    .present0         (present0),
    .present1         (present1),
    .deliver_count    (deliver_count),
    .squash           (squash),
    .squash_pos       (squash_pos),
    .miss_wait        (miss_wait),
    .fill_sent        (fill_sent),
    .fill_bank        (fill_bank),
    .fill_set         (fl_set),
    .fill_enable_next (fill_enable_next),
    .fl_done          (fl_done),
    .fl_done_set      (fl_done_set),
    .fill_req_valid   (miss_valid),
    .fill_req_addr    (fill_req_addr),
    .fill_req_ready   (fill_req_ready),
    .tr_valid         (tr_valid),
    .tr_set           (tr_set),
    .tr_way           (tr_way),
    .tr_ptrs          (tr_ptrs),
    .window_valid     (window_valid),
    .window_count     (window_count),
    .window_uops      (window_uops),
    .ck_valid         (ck_valid),
    .hold_count       (hold_count),
    .busy             (check_busy),
    .ev_reissue       (ev_reissue),
    .ev_miss          (ev_miss)
  );

  assign fill_req_valid = miss_valid & core_rst_n;

  // AL
  uop_align u_align (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .redirect_first (redirect_first),
    .busy           (check_busy),
    .window_valid   (window_valid),
    .window_count   (window_count),
    .window_uops    (window_uops),
    .uq_valid       (uq_valid),
    .uq_uops        (uq_uops),
    .slots_sent     (slots_sent),
    .ev_windows     (ev_windows)
  );

  // uop-queue credits
  uop_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .uq_credit    (uq_credit),
    .slots_sent   (slots_sent),
    .flush        (redirect_first),
    .rd_valid     (rd_valid),
    .ck_valid     (ck_valid),
    .hold_count   (hold_count),
    .window_valid (window_valid),
    .credit_ok0   (credit_ok0),
    .credit_ok1   (credit_ok1)
  );

  // fills
  uop_fill_dist u_fill_dist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .invalidate       (invalidate),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_count       (fill_count),
    .fill_uops        (fill_uops),
    .fill_ready       (fill_ready),
    .fl_valid         (fl_valid),
    .fl_set           (fl_set),
    .fl_key           (fl_key),
    .fl_count         (fl_count),
    .fl_uops          (fl_uops),
    .fl_done          (fl_done),
    .fill_sent        (fill_sent),
    .fill_bank        (fill_bank),
    .gate_enable_next (fill_enable_next)
  );

  // the flow stitches the chains after placement
  assign fabric_scan_in = scan_in[CHAINS-1];
  assign scan_out = '0;

endmodule

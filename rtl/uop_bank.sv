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

endmodule

module uop_ctrl
  import uop_pkg::*;
(
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  // every access is taken as a word at haddr[7:2]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        ctl_invalidate,
  output logic        ctl_bist_start,

  input  logic [1:0]  ev_windows,
  input  logic        ev_conflict,
  input  logic        ev_reissue,
  input  logic        ev_miss,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [BANKS*MACROS_PER_BANK-1:0] bist_fail
);

  logic        fabric_up;
  logic        core_up;
  logic        xfer_req;
  logic        xfer_write;
  logic [2:0]  xfer_index;
  logic [2:0]  xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  uop_ahb_slave u_slave (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_word      (ahb_haddr[7:2]),
    .ahb_htrans_seq (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata[2:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .fabric_up     (fabric_up),
    .core_up       (core_up),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_index    (xfer_index),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata)
  );

  uop_ctrl_regs u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .fabric_up      (fabric_up),
    .core_up        (core_up),
    .xfer_req       (xfer_req),
    .xfer_write     (xfer_write),
    .xfer_index     (xfer_index),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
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

endmodule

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

endmodule

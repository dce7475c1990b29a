module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_LOW = 0.556;
  localparam real CORE_HIGH = 0.555;
  localparam real FABRIC_HALF = 1.25;
  localparam real TEST_HALF = 5.0;
  localparam real SAMPLE_LEAD = 0.020;
  localparam int  RUN_CYCLES = 400;
  localparam int  MAX_REPORTS = 10;
  localparam int  DECODER_DELAY = 4;

  // a line in bank 7, set 44, looked up once after reset
  localparam logic [47:0] LINE_ADDR = 48'h0000_1234_5670;
  localparam logic [31:0] REG_BIST_STATUS = 32'h0C;

  // resets are released between clock edges, and trst_n while tck is low
  localparam real RESET_RELEASE = 20.3;
  localparam real TRST_PULSE_START = 4.0;
  localparam real TRST_PULSE_END = 12.0;

  // first judged edge, counted from assertion. The synchronised reset is low
  // after two edges and gates the ready and valid outputs at once, but
  // ahb_hresp is a plain register, reset at the third edge.
  localparam int GATED_FROM_EDGE = 3;
  localparam int REGISTERED_FROM_EDGE = 4;

  bit    tck_stopped = 1'b0;
  string case_name = "running";

  // pins
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1:0]    ft_valid = 2'b00;
  logic [47:0]   ft_addr0 = '0;
  logic [47:0]   ft_addr1 = '0;
  logic          ft_ready;
  logic          redir_valid = 1'b0;
  logic [47:0]   redir_addr = '0;
  logic [9:0]    redir_ptr = '0;
  logic          fill_valid = 1'b0;
  logic [47:0]   fill_addr = '0;
  logic [1:0]    fill_count = '0;
  logic [511:0]  fill_uops = '0;
  logic          fill_ready;
  logic          fill_req_valid;
  logic [47:0]   fill_req_addr;
  logic          fill_req_ready = 1'b1;
  logic [7:0]    uq_valid;
  logic [1023:0] uq_uops;
  logic [3:0]    uq_credit = '0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          tck = 1'b0;
  logic          trst_n;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  uop_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ft_valid       (ft_valid),
    .ft_addr0       (ft_addr0),
    .ft_addr1       (ft_addr1),
    .ft_ready       (ft_ready),
    .redir_valid    (redir_valid),
    .redir_addr     (redir_addr),
    .redir_ptr      (redir_ptr),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_count     (fill_count),
    .fill_uops      (fill_uops),
    .fill_ready     (fill_ready),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_ready (fill_req_ready),
    .uq_valid       (uq_valid),
    .uq_uops        (uq_uops),
    .uq_credit      (uq_credit),
    .hclk           (hclk),
    .hresetn        (hresetn),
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
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // judgement
  int    core_edge = 0;
  int    fabric_edge = 0;
  int    test_edge = 0;
  bit    trst_asserted = 1'b0;
  int    unknowns = 0;
  string first_unknown = "";
  event  core_sampled;
  event  fabric_sampled;

  function automatic void judge(input string name, input logic parity, input string clock_name, input int edge_number);
    string text;
    if (parity === 1'bx) begin
      text = $sformatf("%s unknown at %0.3f ns, %s cycle %0d", name, $realtime, clock_name, edge_number);
      unknowns++;
      if (unknowns == 1)
        first_unknown = text;
      if (unknowns <= MAX_REPORTS)
        $display("UNKNOWN %s", text);
    end
  endfunction

  // what the lookup and the register read did
  int misses = 0;
  int fills = 0;
  int slots = 0;
  int reads = 0;
  logic [31:0] read_data;
  logic        read_error;

  // data outputs, noted but not judged
  int last_unknown_uops = 0;
  int last_unknown_req_addr = 0;
  int last_unknown_scan_out = 0;
  int last_unknown_hrdata = 0;

  function automatic string known_from(input string name, input int last_unknown, input int edges, input string clock_name);
    if (last_unknown == edges)
      return $sformatf("NOTE %s unknown at the end", name);
    return $sformatf("NOTE %s known from %s cycle %0d", name, clock_name, last_unknown + 1);
  endfunction

`ifdef FOUR_STATE_NETLIST
`include "netlist_probes.svh"
`endif

  function automatic void judge_core();
    if (core_edge >= GATED_FROM_EDGE) begin
      judge("ft_ready", ^ft_ready, "core", core_edge);
      judge("fill_ready", ^fill_ready, "core", core_edge);
      judge("fill_req_valid", ^fill_req_valid, "core", core_edge);
      judge("uq_valid", ^uq_valid, "core", core_edge);
    end
    if (trst_asserted)
      judge("tdo", ^tdo, "core", core_edge);
    // test access port and bist request, through the hierarchy
`ifdef FOUR_STATE_NETLIST
    judge_netlist();
`else
    if (trst_asserted) begin
      judge("u_tap.state", ^dut.u_tap.state, "core", core_edge);
      judge("u_tap.instruction", ^dut.u_tap.instruction, "core", core_edge);
    end
    if (core_edge >= REGISTERED_FROM_EDGE) begin
      judge("u_bist_seq.start", ^dut.u_bist_seq.start, "core", core_edge);
      judge("u_bist_seq.busy", ^dut.u_bist_seq.busy, "core", core_edge);
    end
`endif
    if (fill_req_valid === 1'b1)
      misses++;
    if (fill_valid && fill_ready === 1'b1)
      fills++;
    for (int slot = 0; slot < 8; slot++)
      slots += uq_valid[slot] === 1'b1;
    if (^uq_uops === 1'bx)
      last_unknown_uops = core_edge;
    if (^fill_req_addr === 1'bx)
      last_unknown_req_addr = core_edge;
    if (^scan_out === 1'bx)
      last_unknown_scan_out = core_edge;
  endfunction

  function automatic void judge_fabric();
    if (fabric_edge >= GATED_FROM_EDGE)
      judge("ahb_hreadyout", ^ahb_hreadyout, "fabric", fabric_edge);
    if (fabric_edge >= REGISTERED_FROM_EDGE)
      judge("ahb_hresp", ^ahb_hresp, "fabric", fabric_edge);
    if (^ahb_hrdata === 1'bx)
      last_unknown_hrdata = fabric_edge;
  endfunction

  function automatic void judge_test();
    if (trst_asserted)
      judge("tdo", ^tdo, "tck", test_edge);
  endfunction

  // clocks, each judged just before its rising edge
  initial begin
    forever begin
      #(CORE_LOW - SAMPLE_LEAD);
      core_edge++;
      judge_core();
      -> core_sampled;
      #(SAMPLE_LEAD) clk = 1'b1;
      #(CORE_HIGH) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(FABRIC_HALF - SAMPLE_LEAD);
      fabric_edge++;
      judge_fabric();
      -> fabric_sampled;
      #(SAMPLE_LEAD) hclk = 1'b1;
      #(FABRIC_HALF) hclk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(TEST_HALF - SAMPLE_LEAD);
      if (!tck_stopped) begin
        test_edge++;
        judge_test();
      end
      #(SAMPLE_LEAD) tck = !tck_stopped;
      #(TEST_HALF) tck = 1'b0;
    end
  end

  // resets
  initial begin
    void'($value$plusargs("case=%s", case_name));
    tck_stopped = case_name == "stopped";
    if (tck_stopped) begin
      trst_n = 1'b1;
      #(TRST_PULSE_START) trst_n = 1'b0;
      trst_asserted = 1'b1;
      #(TRST_PULSE_END - TRST_PULSE_START) trst_n = 1'b1;
      #(RESET_RELEASE - TRST_PULSE_END);
    end else begin
      trst_n = 1'b0;
      trst_asserted = 1'b1;
      #(RESET_RELEASE);
      trst_n = 1'b1;
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // one lookup from the unwritten macros in the first cycle after the
  // synchronised reset, its miss and its fill
  initial begin
    wait (rst_n === 1'b1);
    repeat (2) @(negedge clk);
    redir_valid = 1'b1;
    redir_addr = LINE_ADDR;
    redir_ptr = {LINE_ADDR[6:4], LINE_ADDR[12:7], 1'b0};
    @(negedge clk);
    redir_valid = 1'b0;
  end

  initial begin
    logic [47:0] address;
    forever begin
      @(core_sampled);
      if (fill_req_valid === 1'b1) begin
        address = fill_req_addr;
        repeat (DECODER_DELAY) @(negedge clk);
        fill_valid = 1'b1;
        fill_addr = address;
        fill_count = 2'd3;
        fill_uops = {8{address, 16'h0F0F}};
        do @(core_sampled); while (fill_ready !== 1'b1);
        @(negedge clk);
        fill_valid = 1'b0;
      end
    end
  end

  // one read of a core register through the crossing
  initial begin
    wait (hresetn === 1'b1);
    repeat (20) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_BIST_STATUS;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    do @(fabric_sampled); while (ahb_hreadyout !== 1'b1);
    reads++;
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
  end

  // verdict
  initial begin
    #(RESET_RELEASE);
    repeat (RUN_CYCLES) @(posedge clk);
    #(SAMPLE_LEAD);
    $display("%s", known_from("uq_uops", last_unknown_uops, core_edge, "core"));
    $display("%s", known_from("fill_req_addr", last_unknown_req_addr, core_edge, "core"));
    $display("%s", known_from("scan_out", last_unknown_scan_out, core_edge, "core"));
    $display("%s", known_from("ahb_hrdata", last_unknown_hrdata, fabric_edge, "fabric"));
    $display("NOTE %0d core, %0d fabric and %0d tck edges, %0d unknown samples", core_edge, fabric_edge, test_edge, unknowns);
    $display("NOTE lookup: %0d miss request cycles, %0d fills taken, %0d slots delivered", misses, fills, slots);
    $display("NOTE read of BIST_STATUS: %0d completed, data %h, hresp %b", reads, read_data, read_error);
    if (unknowns != 0)
      $display("FOUR_STATE FAIL %s: %s", case_name, first_unknown);
    else if (slots == 0)
      $display("FOUR_STATE FAIL %s: the lookup after reset delivered no window", case_name);
    else if (reads == 0 || read_error !== 1'b0)
      $display("FOUR_STATE FAIL %s: the register read after reset did not end with OKAY", case_name);
    else
      $display("FOUR_STATE PASS %s", case_name);
    $finish;
  end

endmodule

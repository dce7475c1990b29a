module uop_ctrl_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import uop_pkg::*;

  localparam int CORE_PERIOD_PS = 1111;
  localparam int CORE_FIRST_RISE_PS = 555;
  localparam int FABRIC_PERIOD_PS = 2500;
  localparam int PHASES = 10;
  localparam int PHASE_TOLERANCE_PS = 15;

  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_BIST_STATUS = 6'h03;
  localparam logic [5:0] WORD_WINDOWS = 6'h06;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(CORE_FIRST_RISE_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
      #0.556;
    end
  end

  initial forever #(FABRIC_PERIOD_PS / 2000.0) hclk = ~hclk;

  // resets, through the block's own synchronisers
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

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

  // fabric side
  logic        ahb_hsel = 1'b0;
  logic [5:0]  ahb_word = '0;
  logic        ahb_htrans_seq = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        slave_fabric_up;
  logic        slave_req;
  logic        slave_write;
  logic [2:0]  slave_index;
  logic [2:0]  slave_wdata;
  logic        slave_core_up = 1'b0;
  logic        slave_ack = 1'b0;
  logic [31:0] slave_rdata = '0;

  // core side
  logic        regs_fabric_up = 1'b0;
  logic        regs_req = 1'b0;
  logic        regs_write = 1'b0;
  logic [2:0]  regs_index = '0;
  logic [2:0]  regs_wdata = '0;
  logic        regs_core_up;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        ctl_invalidate;
  logic        ctl_bist_start;

  uop_ahb_slave u_slave (
    .hclk           (hclk),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_word       (ahb_word),
    .ahb_htrans_seq (ahb_htrans_seq),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fabric_up      (slave_fabric_up),
    .core_up        (slave_core_up),
    .xfer_req       (slave_req),
    .xfer_write     (slave_write),
    .xfer_index     (slave_index),
    .xfer_wdata     (slave_wdata),
    .xfer_ack       (slave_ack),
    .xfer_rdata     (slave_rdata)
  );

  // windows count every core cycle, so a counter clear shows in WINDOWS
  uop_ctrl_regs u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .fabric_up      (regs_fabric_up),
    .core_up        (regs_core_up),
    .xfer_req       (regs_req),
    .xfer_write     (regs_write),
    .xfer_index     (regs_index),
    .xfer_wdata     (regs_wdata),
    .xfer_ack       (regs_ack),
    .xfer_rdata     (regs_rdata),
    .ctl_invalidate (ctl_invalidate),
    .ctl_bist_start (ctl_bist_start),
    .ev_windows     (2'd1),
    .ev_conflict    (1'b0),
    .ev_reissue     (1'b0),
    .ev_miss        (1'b0),
    .bist_busy      (1'b0),
    .bist_done      (1'b0),
    .bist_pass      (1'b0),
    .bist_fail      ('0)
  );

  // crossing wires
  // Transport delays, so that every edge arrives however close the next one
  // follows. Each stays below the 1,111 ps max-delay bound of the crossing.
  real req_delay = 0.0;
  real write_delay = 0.0;
  real index_delay = 0.0;
  real wdata_delay = 0.0;
  real other_delay = 0.0;

  always @(slave_req) regs_req <= #(req_delay) slave_req;
  always @(slave_write) regs_write <= #(write_delay) slave_write;
  always @(slave_index) regs_index <= #(index_delay) slave_index;
  always @(slave_wdata) regs_wdata <= #(wdata_delay) slave_wdata;
  always @(slave_fabric_up) regs_fabric_up <= #(other_delay) slave_fabric_up;
  always @(regs_core_up) slave_core_up <= #(other_delay) regs_core_up;
  always @(regs_ack) slave_ack <= #(other_delay) regs_ack;
  always @(regs_rdata) slave_rdata <= #(other_delay) regs_rdata;

  // control pulses and core cycles
  int invalidates = 0;
  int bist_starts = 0;
  int core_cycles = 0;

  always @(posedge clk) begin
    if (ctl_invalidate === 1'b1)
      invalidates++;
    if (ctl_bist_start === 1'b1)
      bist_starts++;
    if (core_rst_n === 1'b1)
      core_cycles++;
  end

  int errors = 0;
  int trials = 0;
  int failed_trials = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // AHB-Lite master
  task automatic ahb_access(input bit write, input logic [5:0] word, input logic [2:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans_seq = 1'b1;
    ahb_word = word;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans_seq = 1'b0;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (waited >= 200) begin
      fail($sformatf("AHB access to word %0d never completed", word));
      error = 1'b1;
    end
  endtask

  // WINDOWS counts core cycles from zero_cycle, which the previous read
  // places at most one read early
  int zero_cycle = 0;

  task automatic windows_check(input int cleared_after, input string what);
    logic [31:0] value;
    bit          error;
    int          floor;
    int          ceiling;
    int          start;
    start = core_cycles;
    floor = start - zero_cycle - 16;
    ahb_access(1'b0, WORD_WINDOWS, '0, value, error);
    ceiling = core_cycles - zero_cycle + 2;
    if (cleared_after >= 0) begin
      floor = 0;
      ceiling = core_cycles - cleared_after + 2;
    end
    if (error)
      fail($sformatf("%s: WINDOWS read got ERROR", what));
    else if (int'(value) < floor || int'(value) > ceiling)
      fail($sformatf("%s: WINDOWS reads %0d, expected %0d to %0d", what, value, floor, ceiling));
    zero_cycle = start - int'(value);
  endtask

  task automatic plain_control_write(input logic [2:0] data, input string what);
    logic [31:0] unused;
    bit          error;
    int          invalidates_before;
    int          bist_starts_before;
    invalidates_before = invalidates;
    bist_starts_before = bist_starts;
    ahb_access(1'b1, WORD_CONTROL, data, unused, error);
    repeat (10)
      @(posedge clk);
    if (error)
      fail($sformatf("%s: ERROR response", what));
    if (invalidates - invalidates_before != int'(data[0]) || bist_starts - bist_starts_before != int'(data[1]))
      fail($sformatf("%s: %0d invalidate and %0d BIST start pulses, expected %0d and %0d", what,
                     invalidates - invalidates_before, bist_starts - bist_starts_before, data[0], data[1]));
  endtask

  // delay of the next core edge after an hclk edge at time_ps
  function automatic int core_phase(longint time_ps);
    longint gap;
    gap = (longint'(CORE_FIRST_RISE_PS) - time_ps) % CORE_PERIOD_PS;
    return int'(gap < 0 ? gap + CORE_PERIOD_PS : gap);
  endfunction

  // A write of data to BIST_STATUS, with the fabric reset taking hold at the
  // hold_edge-th hclk edge after the address phase (2 is the edge after the
  // request rises) and the first core edge phase_ps after the request edge.
  task automatic reset_during_write(input logic [2:0] data, input int hold_edge, input int phase_ps,
                                    input string delays);
    longint now_ps;
    int     waited;
    int     invalidates_before;
    int     bist_starts_before;
    int     seen;
    int     errors_before;
    string  what;
    trials++;
    errors_before = errors;
    what = $sformatf("write of %0d to BIST_STATUS, fabric reset at address edge +%0d, core edge %0d ps after the request edge, %s",
                     data, hold_edge, phase_ps, delays);

    // the address phase is sampled at A + 3T and the request rises at A + 4T
    waited = 0;
    forever begin
      @(posedge hclk);
      now_ps = longint'($realtime * 1000.0 + 0.5);
      seen = core_phase(now_ps + 4 * FABRIC_PERIOD_PS);
      if ((seen - phase_ps + CORE_PERIOD_PS) % CORE_PERIOD_PS <= PHASE_TOLERANCE_PS ||
          (phase_ps - seen + CORE_PERIOD_PS) % CORE_PERIOD_PS <= PHASE_TOLERANCE_PS)
        break;
      if (++waited > 4000) begin
        fail($sformatf("%s: phase never reached", what));
        return;
      end
    end
    invalidates_before = invalidates;
    bist_starts_before = bist_starts;

    // hresetn falls two edges ahead of the edge at which the slave sees it
    for (int edge_index = 1; edge_index <= 3 + 8; edge_index++) begin
      @(negedge hclk);
      if (edge_index == 3) begin
        ahb_hsel = 1'b1;
        ahb_htrans_seq = 1'b1;
        ahb_word = WORD_BIST_STATUS;
        ahb_hwrite = 1'b1;
      end else if (edge_index == 4) begin
        ahb_hsel = 1'b0;
        ahb_htrans_seq = 1'b0;
        ahb_hwdata = data;
      end
      if (edge_index == 3 + hold_edge - 2)
        hresetn = 1'b0;
    end

    // release, then let both halves of the crossing come back
    repeat (4)
      @(negedge hclk);
    hresetn = 1'b1;
    repeat (24)
      @(negedge hclk);

    if (invalidates != invalidates_before || bist_starts != bist_starts_before)
      fail($sformatf("%s: %0d invalidate and %0d BIST start pulses, a CONTROL write", what,
                     invalidates - invalidates_before, bist_starts - bist_starts_before));
    windows_check(-1, {what, ", a counter clear"});
    if (errors != errors_before)
      failed_trials++;
  endtask

  int    req_delays[4] = '{0, 100, 600, 1000};
  int    other_delays[4] = '{0, 300, 800, 50};
  string delays;
  logic [31:0] unused;
  bit    error;
  int    phase;
  int    failed_before;
  int    cleared_at;

  initial begin
    repeat (6)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40)
      @(posedge hclk);

    // plain writes must pulse, a write to a read-only register must not
    plain_control_write(3'd1, "CONTROL write of 1");
    plain_control_write(3'd2, "CONTROL write of 2");
    plain_control_write(3'd3, "CONTROL write of 3");
    invalidates = 0;
    bist_starts = 0;
    ahb_access(1'b1, WORD_BIST_STATUS, 3'd3, unused, error);
    repeat (10)
      @(posedge clk);
    if (error || invalidates != 0 || bist_starts != 0)
      fail("write of 3 to BIST_STATUS without a reset: a control pulse or ERROR");
    windows_check(-1, "WINDOWS before any clear");
    $display("plain writes: %0d errors", errors);

    // fabric reset against a write in flight
    // index 50 ps, write flag and data 600 ps, the rest swept
    foreach (req_delays[set]) begin
      index_delay = (set == 0) ? 0.0 : 0.050;
      write_delay = (set == 0) ? 0.0 : 0.600;
      wdata_delay = (set == 0) ? 0.0 : 0.600;
      req_delay = req_delays[set] / 1000.0;
      other_delay = other_delays[set] / 1000.0;
      delays = $sformatf("delays index %0d, write and data %0d, request %0d, other wires %0d ps",
                         int'(index_delay * 1000.0), int'(write_delay * 1000.0), req_delays[set], other_delays[set]);
      failed_before = failed_trials;
      for (int step_index = 0; step_index < PHASES; step_index++) begin
        phase = step_index * CORE_PERIOD_PS / PHASES;
        for (int hold_edge = 1; hold_edge <= 4; hold_edge++) begin
          reset_during_write(3'd3, hold_edge, phase, delays);
          reset_during_write(3'd7, hold_edge, phase, delays);
        end
      end
      $display("%s: %0d of %0d trials failed", delays, failed_trials - failed_before, 8 * PHASES);
    end

    // a plain clear must show in WINDOWS
    index_delay = 0.050;
    write_delay = 0.600;
    wdata_delay = 0.600;
    req_delay = 0.100;
    other_delay = 0.300;
    cleared_at = core_cycles;
    plain_control_write(3'd4, "CONTROL write of 4");
    windows_check(cleared_at, "CONTROL write of 4");

    $display("%0d trials with a fabric reset, %0d failed", trials, failed_trials);
    if (errors == 0)
      $display("PASS crossing");
    else
      $display("FAIL crossing, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL crossing, time-out");
    $finish;
  end

endmodule

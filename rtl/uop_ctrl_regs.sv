module uop_ctrl_regs
  import uop_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        fabric_up,
  output logic        core_up,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [2:0]  xfer_index,
  input  logic [2:0]  xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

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

  localparam int COUNTERS = 4;
  localparam int FAIL_HALF = BANKS * MACROS_PER_BANK / 2;

  // the core half is held for 12 cycles after rst_n because the fabric needs
  // up to four hclk edges (10 ns) to see the core reset and drop its request
  localparam logic [3:0] CORE_HOLD = 4'd12;

  logic [3:0]  core_hold;
  logic        fabric_running;
  logic        crossing_rst_n;
  logic        req_seen;
  logic        access_q;
  logic        take;
  logic        control_write;
  logic        clear_q;
  logic        read_clk;
  logic [31:0] read_value;
  logic [4:0]  event_q;
  logic [COUNTERS-1:0][1:0]  step;
  logic [COUNTERS-1:0][31:0] counter;

  // reset crossing
  // core_up is a register because it feeds the fabric side's synchroniser,
  // which must never see the counter's decode glitch
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_hold <= '0;
      core_up <= 1'b0;
    end else begin
      if (core_hold != CORE_HOLD)
        core_hold <= core_hold + 4'd1;
      core_up <= core_hold == CORE_HOLD;
    end
  end

  uop_sync u_fabric_up_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fabric_up),
    .q     (fabric_running)
  );

  assign crossing_rst_n = core_rst_n & core_up & fabric_running;

  // core half of the register handshake
  uop_sync u_req_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  assign take = crossing_rst_n & req_seen & !xfer_ack & !access_q;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      access_q <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      access_q <= take;
      if (access_q) begin
        xfer_ack <= 1'b1;
      end else if (!req_seen) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // control pulses
  assign control_write = take & xfer_write & (xfer_index == 3'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctl_invalidate <= 1'b0;
      ctl_bist_start <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      ctl_invalidate <= control_write & xfer_wdata[0];
      ctl_bist_start <= control_write & xfer_wdata[1];
      clear_q <= control_write & xfer_wdata[2];
    end
  end

  // read data
  always_comb begin
    case (xfer_index)
      3'd1: read_value = {29'b0, bist_pass, bist_done, bist_busy};
      3'd2: read_value = 32'(bist_fail[FAIL_HALF-1:0]);
      3'd3: read_value = 32'(bist_fail[2*FAIL_HALF-1:FAIL_HALF]);
      3'd4: read_value = counter[0];
      3'd5: read_value = counter[1];
      3'd6: read_value = counter[2];
      3'd7: read_value = counter[3];
      default: read_value = '0;
    endcase
  end

  // no reset, so read data that was already acknowledged stays valid for the
  // fabric across a core reset
  uop_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xfer_rdata <= read_value;
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_miss, ev_reissue, ev_conflict, ev_windows};
    end
  end

  assign step[0] = event_q[1:0];
  assign step[1] = {1'b0, event_q[2]};
  assign step[2] = {1'b0, event_q[3]};
  assign step[3] = {1'b0, event_q[4]};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    uop_clock_gate u_gate (
      .clk       (clk),
      .enable    ((step[i] != 2'd0) | clear_q | !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || clear_q) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(step[i]);
      end
    end
  end

endmodule

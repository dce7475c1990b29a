module uop_tap
  import uop_pkg::*;
(
  input  logic tck,
  // also synchronised into the core clock for the bist start crossing
  /* verilator lint_off SYNCASYNCNET */
  input  logic trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  input  logic clk,
  input  logic core_rst_n,
  output logic bist_start,

  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [BANKS*MACROS_PER_BANK-1:0] bist_fail
);

  localparam int FAILS = BANKS * MACROS_PER_BANK;
  localparam int RESULT_W = 3 + FAILS;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C0_0001;
  localparam logic [3:0] OPCODE_IDCODE = 4'h1;
  localparam logic [3:0] OPCODE_BIST_START = 4'h8;
  localparam logic [3:0] OPCODE_BIST_RESULT = 4'h9;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]          state;
  logic [3:0]          state_next;
  logic [3:0]          ir_shift;
  logic [3:0]          instruction;
  logic [RESULT_W-1:0] dr_shift;
  logic [RESULT_W-1:0] result;
  logic                start_toggle;
  logic                busy_seen;
  logic                done_seen;
  logic                tap_running;
  logic                crossing_rst_n;
  logic                start_synced;
  logic                start_delayed;
  logic                start_seen;
  logic [3:0]          settle;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= OPCODE_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= OPCODE_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // bist status from the core
  uop_sync #(
    .ASYNC_RESET (1'b1)
  ) u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_seen)
  );

  uop_sync #(
    .ASYNC_RESET (1'b1)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // the final pass and fail flags change only as done rises, while the
  // synchronised done is still low
  assign result = {bist_fail & {FAILS{done_seen}}, bist_pass & done_seen, done_seen, busy_seen};

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        OPCODE_IDCODE:      dr_shift <= RESULT_W'(IDCODE_VALUE);
        OPCODE_BIST_RESULT: dr_shift <= result;
        default:            dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        OPCODE_IDCODE:      dr_shift <= RESULT_W'({tdi, dr_shift[31:1]});
        OPCODE_BIST_RESULT: dr_shift <= {tdi, dr_shift[RESULT_W-1:1]};
        default:            dr_shift <= RESULT_W'(tdi);
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == OPCODE_BIST_START && dr_shift[0]) begin
      start_toggle <= !start_toggle;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // bist start crossing
  uop_sync u_trst_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (trst_n),
    .q     (tap_running)
  );

  assign crossing_rst_n = core_rst_n & tap_running;

  uop_sync u_start_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (start_toggle),
    .q     (start_synced)
  );

  // trst_n clears the toggle, so the toggle takes one stage more than the
  // reset to arrive and its change is never taken for a request. after a
  // reset, requests count once the stages hold four fresh samples.
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      start_delayed <= 1'b0;
      start_seen <= 1'b0;
      settle <= '0;
    end else begin
      start_delayed <= start_synced;
      start_seen <= start_delayed;
      settle <= {settle[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= crossing_rst_n & settle[3] & (start_delayed ^ start_seen);
    end
  end

endmodule

module uop_bist_seq
  import uop_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             start,

  output logic             bist_active,
  output logic             bist_invalidate,
  output logic             bist_en,
  output logic             bist_req,
  output logic             bist_write,
  output logic [SET_W-1:0] bist_addr,
  output logic             bist_data,
  output logic             bist_clear,
  input  logic [BANKS*MACROS_PER_BANK-1:0] bist_fail,

  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic             final_pass,
  output logic [BANKS*MACROS_PER_BANK-1:0] final_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_MARCH,
    SEQ_DRAIN,
    SEQ_INVALIDATE
  } seq_state_t;

  seq_state_t       state;
  logic             run_q;
  logic             seq_clk;
  logic [1:0]       count;
  logic [2:0]       element;
  logic [SET_W-1:0] step;
  logic             phase;
  logic             has_read;
  logic             has_write;
  logic             op_write;
  logic             read_value;
  logic             write_value;
  logic             descending;
  logic             last_op;

  // run enable and clock gate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_q <= 1'b0;
    end else if (state == SEQ_INVALIDATE) begin
      run_q <= 1'b0;
    end else if (start) begin
      run_q <= 1'b1;
    end
  end

  assign busy = run_q;

  uop_clock_gate u_gate (
    .clk       (clk),
    .enable    (run_q | !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  // march c- elements
  assign has_read = (element != 3'd0);
  assign has_write = (element != LAST_ELEMENT);
  assign op_write = phase | !has_read;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op = op_write | !has_write;

  // sequence
  // the first request leaves in the third cycle of bist_active and reaches
  // the macros in the fifth, which gives the pipeline four cycles to drain
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      state <= SEQ_IDLE;
      count <= '0;
      element <= '0;
      step <= '0;
      phase <= 1'b0;
      bist_active <= 1'b0;
      bist_invalidate <= 1'b0;
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          bist_active <= 1'b1;
          done <= 1'b0;
          pass <= 1'b0;
          element <= '0;
          step <= '0;
          phase <= 1'b0;
          count <= 2'd1;
          state <= SEQ_WAIT;
        end

        SEQ_WAIT: begin
          count <= count - 2'd1;
          if (count == 2'd0) begin
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            state <= SEQ_MARCH;
          end
        end

        SEQ_MARCH: begin
          bist_clear <= 1'b0;
          bist_req <= 1'b1;
          bist_write <= op_write;
          bist_addr <= descending ? ~step : step;
          bist_data <= op_write ? write_value : read_value;
          if (last_op) begin
            phase <= 1'b0;
            step <= step + 1'b1;
            if (&step) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                count <= 2'd3;
                state <= SEQ_DRAIN;
              end
            end
          end else begin
            phase <= 1'b1;
          end
        end

        // the last read is compared two cycles after its request
        SEQ_DRAIN: begin
          bist_req <= 1'b0;
          bist_write <= 1'b0;
          count <= count - 2'd1;
          if (count == 2'd0) begin
            bist_invalidate <= 1'b1;
            state <= SEQ_INVALIDATE;
          end
        end

        default: begin
          bist_invalidate <= 1'b0;
          bist_active <= 1'b0;
          bist_en <= 1'b0;
          done <= 1'b1;
          pass <= ~|bist_fail;
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // result of the last run for the test access port
  // It is taken as done rises and kept through a new start and a core reset,
  // because the port reads it unsynchronised while its copy of done is set.
  always_ff @(posedge seq_clk) begin
    if (core_rst_n && state == SEQ_INVALIDATE) begin
      final_pass <= ~|bist_fail;
      final_fail <= bist_fail;
    end
  end

endmodule

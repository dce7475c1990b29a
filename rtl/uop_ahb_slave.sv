module uop_ahb_slave (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [5:0]  ahb_word,
  input  logic        ahb_htrans_seq,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        fabric_up,
  input  logic        core_up,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [2:0]  xfer_index,
  output logic [2:0]  xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554F_4301;

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_CORE,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t state;
  logic         ready_q;
  logic         resp_q;
  logic [1:0]   fabric_hold;
  logic         core_running;
  logic         crossing_rst_n;
  logic         ack_seen;
  logic         transfer;
  logic         fabric_hit;
  logic         core_hit;
  logic         core_done;
  logic         raise;
  logic         access_write;
  logic [2:0]   access_index;
  logic         data_load;
  logic [31:0]  data_next;
  logic         data_clk;

  // address decode
  assign transfer = ahb_hsel & ahb_htrans_seq & ahb_hready;
  assign fabric_hit = ahb_word < 6'd2;
  assign core_hit = (ahb_word >= 6'd2) && (ahb_word <= 6'd9);

  // reset crossing
  // the fabric half is held two cycles past fabric_rst_n, so the core half,
  // at most four core edges behind, is reset before a new request is raised
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      fabric_hold <= '0;
    end else begin
      fabric_hold <= {fabric_hold[0], 1'b1};
    end
  end

  assign fabric_up = fabric_hold[1];

  // taken as running while the fabric is in reset, so that an access in the
  // first cycle after hresetn alone waits instead of failing
  uop_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_up_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_up),
    .q     (core_running)
  );

  assign crossing_rst_n = fabric_rst_n & fabric_up & core_running;

  uop_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  assign core_done = xfer_req & ack_seen;
  assign raise = crossing_rst_n & (state == SLAVE_CORE) & !xfer_req & !ack_seen;

  // response
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= SLAVE_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          if (transfer && !fabric_hit) begin
            ready_q <= 1'b0;
            if (core_hit && core_running) begin
              state <= SLAVE_CORE;
            end else begin
              state <= SLAVE_ERROR;
              resp_q <= 1'b1;
            end
          end
        end
        SLAVE_CORE: begin
          if (!core_running) begin
            state <= SLAVE_ERROR;
            resp_q <= 1'b1;
          end else if (core_done) begin
            state <= SLAVE_IDLE;
            ready_q <= 1'b1;
          end
        end
        default: begin
          state <= SLAVE_IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = ready_q | !fabric_rst_n;
  assign ahb_hresp = resp_q & fabric_rst_n;

  // read data
  assign data_load = (state == SLAVE_IDLE && transfer && fabric_hit) ||
                     (state == SLAVE_CORE && core_running && core_done);

  always_comb begin
    if (state == SLAVE_CORE) begin
      data_next = xfer_rdata;
    end else if (ahb_word[0]) begin
      data_next = {31'b0, !core_running};
    end else begin
      data_next = ID_VALUE;
    end
  end

  uop_clock_gate u_data_gate (
    .clk       (hclk),
    .enable    (data_load | !fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= data_next;
    end
  end

  // fabric half of the register handshake
  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      xfer_req <= 1'b0;
    end else begin
      if (raise) begin
        xfer_req <= 1'b1;
      end else if (state == SLAVE_CORE && core_done) begin
        xfer_req <= 1'b0;
      end
    end
  end

  // The request's fields load only as the request rises and have no reset,
  // because the core can still take a request for up to four core edges
  // after a fabric reset has dropped it. A request rises at least three hclk
  // cycles after a fabric reset, once the crossing is out of reset.
  always_ff @(posedge hclk) begin
    if (state == SLAVE_IDLE && transfer && core_hit) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_word[2:0] - 3'd2;
    end
    if (raise) begin
      xfer_write <= access_write;
      xfer_index <= access_index;
      xfer_wdata <= ahb_hwdata;
    end
  end

endmodule

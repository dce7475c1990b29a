module uop_fetch_queue
  import uop_pkg::*;
#(
  parameter int POS_W = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,

  // fetch targets
  input  logic [1:0]           ft_valid,
  input  logic [ADDR_W-1:0]    ft_addr0,
  input  logic [ADDR_W-1:0]    ft_addr1,
  output logic                 ft_ready,

  // redirect
  input  logic                 redir_valid,
  input  logic [ADDR_W-1:0]    redir_addr,
  input  logic [PTR_W-1:0]     redir_ptr,
  output logic                 redirect_first,
  output logic                 redirect_pending,
  output logic [KEY_W-1:0]     redirect_key,
  output logic [PTR_W-1:0]     redirect_ptr,
  input  logic                 redirect_issued,

  // positions
  input  logic [1:0]           deliver_count,
  output logic [POS_W-1:0]     head,
  output logic [POS_W-1:0]     received,

  // targets for the check
  output logic [ADDR_W-1:0]    target0,
  output logic [ADDR_W-1:0]    target1,
  output logic                 present0,
  output logic                 present1,

  // target for an address-driven lookup
  input  logic [POS_W-1:0]     request_pos,
  output logic [ADDR_W-1:0]    request_target,
  output logic                 request_present
);

  localparam int INDEX_W = $clog2(FTQ_DEPTH);

  logic                 gate_enable;
  logic [ADDR_W-1:0]    redirect_addr;
  logic                 gated_clk;
  logic                 ready_q;
  logic [ADDR_W-1:0]    entry [FTQ_DEPTH];

  logic [1:0]           accept;
  logic [1:0]           accept_count;
  logic [ADDR_W-1:0]    first_addr;
  logic [ADDR_W-1:0]    second_addr;
  logic [POS_W-1:0]     base;
  logic [POS_W-1:0]     head_next;
  logic [POS_W-1:0]     received_next;
  logic [POS_W-1:0]     request_distance;
  logic [POS_W-1:0]     head_step [4];
  logic [3:0]           ready_step;
  logic [POS_W-1:0]     stored;

  // queue clock, opened by a valid at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= |ft_valid | redir_valid;
    end
  end

  uop_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign ft_ready = ready_q & gate_enable & rst_n & !bist_active;

  // accepted targets, packed from the first slot
  assign accept = ft_valid & {2{ft_ready}};
  assign accept_count = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign first_addr = accept[0] ? ft_addr0 : ft_addr1;
  assign second_addr = ft_addr1;

  // redirect capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_first <= 1'b0;
      redirect_pending <= 1'b0;
    end else begin
      redirect_first <= redir_valid & !bist_active;
      if (redir_valid && !bist_active) begin
        redirect_pending <= 1'b1;
      end else if (redirect_issued) begin
        redirect_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (redir_valid) begin
      redirect_addr <= redir_addr;
      redirect_ptr <= redir_ptr;
    end
  end

  assign redirect_key = {redirect_addr[ADDR_W-1 -: TAG_W], redirect_addr[OFFSET_W-1:0]};

  // positions
  assign base = redirect_first ? POS_W'(1) : received;
  assign received_next = base + POS_W'(accept_count);
  // The delivery count comes late in the cycle, from the check stage's compare of the
  // returned metadata. The next head and the ready flag are formed for each of its four
  // values ahead of it, and the count selects one at the end (same function as adding
  // the count first).
  for (genvar step = 0; step < 4; step++) begin : g_step
    logic [POS_W-1:0] count_step;
    assign head_step[step] = redirect_first ? '0 : head + POS_W'(step);
    assign count_step = received_next - head_step[step];
    assign ready_step[step] = count_step <= POS_W'(FTQ_DEPTH - 2);
  end

  assign head_next = head_step[deliver_count];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      received <= '0;
      ready_q <= 1'b1;
    end else begin
      head <= head_next;
      received <= received_next;
      ready_q <= ready_step[deliver_count];
    end
  end

  // target storage
  always_ff @(posedge gated_clk) begin
    if (redirect_first) begin
      entry[0] <= redirect_addr;
    end
    if (|accept) begin
      entry[base[INDEX_W-1:0]] <= first_addr;
    end
    if (&accept) begin
      entry[base[INDEX_W-1:0] + INDEX_W'(1)] <= second_addr;
    end
  end

  // reads
  assign stored = received - head;
  assign target0 = entry[head[INDEX_W-1:0]];
  assign target1 = entry[head[INDEX_W-1:0] + INDEX_W'(1)];
  assign present0 = stored != '0;
  assign present1 = stored > POS_W'(1);

  assign request_distance = received - request_pos;
  assign request_target = entry[request_pos[INDEX_W-1:0]];
  assign request_present = !request_distance[POS_W-1] && request_distance != '0;

endmodule

module uop_meta_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail,

  output logic        ram_read_en,
  output logic        ram_write_en,
  output logic [5:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  logic       request_q;
  logic       write_q;
  logic [5:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       mismatch;

  // access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      request_q <= bist_en & bist_req;
      check_q <= request_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= bist_write;
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= data_q;
  end

  assign ram_read_en = request_q & ~write_q;
  assign ram_write_en = request_q & write_q;
  assign ram_addr = addr_q;
  assign ram_wdata = {64{data_q}};

  // compare stage
  assign mismatch = |(ram_rdata ^ {64{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear)
      bist_fail <= 1'b0;
    else if (check_q && mismatch)
      bist_fail <= 1'b1;
  end

endmodule

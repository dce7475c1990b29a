module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [64];
  logic        parity_flip;

  bit     read_fault;
  bit     parity_fault;
  bit     access_check;
  integer access_limit_ns;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0)
      return 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // fault and idle checks from plusargs
  initial begin
    string text;
    read_fault = 1'b0;
    parity_fault = 1'b0;
    access_check = 1'b0;
    access_limit_ns = 0;
    if ($value$plusargs("ram_fault=%s", text))
      read_fault = path_contains($sformatf("%m"), text);
    if ($value$plusargs("meta_parity_fault=%s", text))
      parity_fault = path_contains($sformatf("%m"), text);
    if ($value$plusargs("no_access_after_ns=%d", access_limit_ns))
      access_check = 1'b1;
  end

  // read port, which sees the old word when both ports use one address on one edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (read_fault && raddr_in == 6'd5)
        rdata_out <= memory[raddr_in] | 64'd1;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // write port, per-bit mask
  assign parity_flip = parity_fault && waddr_in == 6'd9 && wmask_in[0];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ {63'd0, parity_flip};
  end

  always @(posedge rclk) begin
    if (access_check && $realtime > access_limit_ns && ren_in !== 1'b0)
      $error("ren_in high at %0.3f ns, after the idle limit of %0d ns", $realtime, access_limit_ns);
  end

  always @(posedge wclk) begin
    if (access_check && $realtime > access_limit_ns && wen_in !== 1'b0)
      $error("wen_in high at %0.3f ns, after the idle limit of %0d ns", $realtime, access_limit_ns);
  end

endmodule

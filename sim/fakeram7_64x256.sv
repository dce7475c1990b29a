module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [255:0] memory [64];

  bit     read_fault;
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
    access_check = 1'b0;
    access_limit_ns = 0;
    if ($value$plusargs("ram_fault=%s", text))
      read_fault = path_contains($sformatf("%m"), text);
    if ($value$plusargs("no_access_after_ns=%d", access_limit_ns))
      access_check = 1'b1;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else if (read_fault && addr_in == 6'd5)
        rd_out <= memory[addr_in] | 256'd1;
      else
        rd_out <= memory[addr_in];
    end
  end

  always @(posedge clk) begin
    if (access_check && $realtime > access_limit_ns && ce_in !== 1'b0)
      $error("ce_in high at %0.3f ns, after the idle limit of %0d ns", $realtime, access_limit_ns);
  end

endmodule

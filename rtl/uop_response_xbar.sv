module uop_response_xbar
  import uop_pkg::*;
#(
  parameter int RSP_W = 3 + META_W + LINE_W
) (
  // windows from the columns to the west
  input  logic [1:0][RSP_W-1:0] chain_in,

  // the column's north and south banks
  input  logic [RSP_W-1:0]      north_rsp,
  input  logic [RSP_W-1:0]      south_rsp,
  input  logic [1:0]            north_select,
  input  logic [1:0]            south_select,

  output logic [1:0][RSP_W-1:0] chain_out
);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      chain_out[w] = chain_in[w]
                   | (north_rsp & {RSP_W{north_select[w]}})
                   | (south_rsp & {RSP_W{south_select[w]}});
    end
  end

endmodule

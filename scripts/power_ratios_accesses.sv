module power_ratios_accesses #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns;
  real    to_ns;
  bit     counting;
  longint cycles;
  longint accesses;

  initial begin
    cycles = 0;
    accesses = 0;
    counting = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);
  end

  // edges inside the window as the trace takes it, after its start and up to its end
  always @(posedge clk)
    if (counting && $realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      if (enable === 1'b1)
        accesses++;
    end

  final
    if (counting)
      $display("POWER ACCESSES %s %0d in %0d cycles at %m", KIND, accesses, cycles);

endmodule

bind fakeram7_64x256 power_ratios_accesses #(.KIND("64x256")) u_power_access (.clk(clk), .enable(ce_in));
bind fakeregfile_64x64 power_ratios_accesses #(.KIND("64x64")) u_power_read (.clk(rclk), .enable(ren_in));
bind fakeregfile_64x64 power_ratios_accesses #(.KIND("64x64")) u_power_write (.clk(wclk), .enable(wen_in));

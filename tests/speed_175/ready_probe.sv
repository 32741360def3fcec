module ready_probe (
  input logic clk,
  input logic ev_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import speed_probe_pkg::*;

  // ev_ready at the partition's pins
  always @(posedge clk) begin
    ready_sample($sformatf("%m"), $realtime, ev_ready);
  end

endmodule

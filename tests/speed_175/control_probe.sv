module control_probe (
  input logic        clk,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [7:0]  cfg_addr,
  input logic [15:0] cfg_wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import speed_probe_pkg::*;

  // a write of 1 to the partition's CONTROL register at its pins
  always @(posedge clk) begin
    if (cfg_valid === 1'b1 && cfg_write === 1'b1 && cfg_addr === 8'h84 && cfg_wdata[0] === 1'b1) begin
      control_write($sformatf("%m"), $realtime);
    end
  end

endmodule

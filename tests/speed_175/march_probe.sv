module march_probe #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             functional_men,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [7:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din
);

  timeunit 1ns;
  timeprecision 1ps;

  import speed_probe_pkg::*;

  // the macro's clock and BIST port, as the macro samples them
  always @(posedge clk) begin
    march_clock($sformatf("%m"), $realtime, bist_en === 1'b1, functional_men !== 1'b0);
    if (bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1)) begin
      march_access($sformatf("%m"), $realtime, bist_wen, bist_addr, 64'(bist_din));
    end
  end

endmodule

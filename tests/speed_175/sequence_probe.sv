module sequence_probe #(
  parameter int WIDTH = 64,
  parameter bit CLEARED = 1'b1
) (
  input logic             clk,
  input logic             men,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [7:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm,
  input logic             port_b_men,
  input logic             port_b_bist_en,
  input logic             port_b_bist_men
);

  timeunit 1ns;
  timeprecision 1ps;

  import speed_probe_pkg::*;

  localparam logic [WIDTH-1:0] FULL_MASK = '1;

  string  name;
  bit     seen;
  longint previous_edge;
  logic   previous_en;
  logic   previous_men;
  logic   previous_bist_men;
  bit     cleared [WORDS];

  initial begin
    name = $sformatf("%m");
  end

  always @(bist_en) begin
    sequence_en_now[$sformatf("%m")] = bist_en;
  end

  function automatic string operation(input logic write, input logic read, input logic [7:0] address);
    return $sformatf("%s at %02h", write === 1'b1 ? (read === 1'b1 ? "write-through" : "w") : (read === 1'b1 ? "r" : "?"),
                     address);
  endfunction

  // one BIST access at the pins against the next step of March C-, or the clear after it
  function automatic void access(input longint edge_number);
    int position;
    int element;
    bit write;
    logic [7:0] address;
    logic [63:0] data;
    bit wrong;

    position = sequence_position.exists(name) ? sequence_position[name] : 0;
    sequence_last_access[name] = edge_number;
    if (position < MARCH_ACCESSES) begin
      march_operation(position, element, write, address, data);
      wrong = bist_wen !== write || bist_ren !== !write || bist_addr !== address;
      if (write && (bist_din !== data[WIDTH-1:0] || bist_bm !== FULL_MASK)) begin
        wrong = 1'b1;
      end
      if (wrong) begin
        sequence_error(name, $sformatf("access %0d of %s: %s, data %h, mask %h, not %s at %02h%s", position,
                                       march_element(element), operation(bist_wen, bist_ren, bist_addr), bist_din,
                                       bist_bm, write ? "w" : "r", address,
                                       write ? $sformatf(" with %h and a full mask", data[WIDTH-1:0]) : ""));
      end
      sequence_position[name] = position + 1;
    end else if (CLEARED) begin
      sequence_clear_writes[name] = sequence_clear_writes.exists(name) ? sequence_clear_writes[name] + 1 : 1;
      if (bist_wen !== 1'b1 || bist_ren !== 1'b0 || $isunknown(bist_addr) || bist_din !== '0 || bist_bm !== FULL_MASK) begin
        sequence_error(name, $sformatf("clear after the march: %s, data %h, mask %h, not a write of 0",
                                       operation(bist_wen, bist_ren, bist_addr), bist_din, bist_bm));
      end else if (cleared[bist_addr]) begin
        sequence_error(name, $sformatf("clear after the march: %02h written twice", bist_addr));
      end else begin
        cleared[bist_addr] = 1'b1;
        sequence_cleared[name] = sequence_cleared.exists(name) ? sequence_cleared[name] + 1 : 1;
      end
    end else begin
      sequence_error(name, $sformatf("extra access after March C-: %s", operation(bist_wen, bist_ren, bist_addr)));
    end
  endfunction

  // every edge of the macro's clock, as the macro samples its pins
  always @(posedge clk) begin
    longint edge_number;
    if (sequence_armed) begin
      edge_number = edge_at($realtime);
      if (clk !== 1'b1 || $isunknown({bist_en, men, bist_men})) begin
        sequence_error(name, $sformatf("unknown clock or control: clock %b, A_BIST_EN %b, MEN %b, A_BIST_MEN %b", clk,
                                       bist_en, men, bist_men));
      end

      // MEN low in the cycle before and the cycle after a change of A_BIST_EN, with the clock running
      if (seen && bist_en !== previous_en) begin
        sequence_changes[name] = sequence_changes.exists(name) ? sequence_changes[name] + 1 : 1;
        if (edge_number != previous_edge + 1) begin
          sequence_error(name, $sformatf("A_BIST_EN %b at clk edge %0d, %b at the clock's previous edge %0d: clock stopped",
                                         bist_en, edge_number, previous_en, previous_edge));
        end
        if (previous_men !== 1'b0 || previous_bist_men !== 1'b0) begin
          sequence_error(name, $sformatf("A_MEN %b, A_BIST_MEN %b in the cycle before A_BIST_EN changes to %b",
                                         previous_men, previous_bist_men, bist_en));
        end
        if (men !== 1'b0 || bist_men !== 1'b0) begin
          sequence_error(name, $sformatf("A_MEN %b, A_BIST_MEN %b in the cycle after A_BIST_EN changes to %b", men,
                                         bist_men, bist_en));
        end
      end

      // functional ports idle during the march
      if (bist_en !== 1'b0) begin
        if (men !== 1'b0) begin
          sequence_error(name, $sformatf("functional A_MEN %b with A_BIST_EN %b", men, bist_en));
        end
        if (port_b_men !== 1'b0 || port_b_bist_en !== 1'b0 || port_b_bist_men !== 1'b0) begin
          sequence_error(name, $sformatf("port B not idle: B_MEN %b, B_BIST_EN %b, B_BIST_MEN %b", port_b_men,
                                         port_b_bist_en, port_b_bist_men));
        end
      end

      if (bist_en === 1'b1 && bist_men !== 1'b0) begin
        if ($isunknown({bist_men, bist_wen, bist_ren})) begin
          sequence_error(name, $sformatf("unknown BIST control: A_BIST_MEN %b, A_BIST_WEN %b, A_BIST_REN %b", bist_men,
                                         bist_wen, bist_ren));
        end else if (bist_wen || bist_ren) begin
          access(edge_number);
        end
      end
      sequence_last_en[name] = bist_en;
    end else begin
      edge_number = edge_index($realtime);
    end
    seen = 1'b1;
    previous_edge = edge_number;
    previous_en = bist_en;
    previous_men = men;
    previous_bist_men = bist_men;
  end

endmodule

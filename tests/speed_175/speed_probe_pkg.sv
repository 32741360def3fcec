package speed_probe_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // clk grid, set by the testbench
  longint clock_first_ps;
  longint clock_period_ps;

  // first clock and access at each macro, start write at each partition
  bit march_armed;
  longint clock_edge[string];
  bit clock_bist_en[string];
  bit clock_functional[string];
  longint control_edge[string];
  longint march_edge[string];
  bit march_write[string];
  logic [7:0] march_address[string];
  logic [63:0] march_data[string];
  int march_off_grid;

  function automatic longint to_ps(input realtime time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // clk edges strictly before a time off the grid
  function automatic longint edges_before(input realtime time_ns);
    longint elapsed;
    elapsed = to_ps(time_ns) - clock_first_ps;
    if (elapsed <= 0) begin
      return 0;
    end
    return (elapsed - 1) / clock_period_ps + 1;
  endfunction

  // index of the clk edge at a time on the grid, the first edge being 1
  function automatic longint edge_at(input realtime time_ns);
    longint elapsed;
    elapsed = to_ps(time_ns) - clock_first_ps;
    if (elapsed % clock_period_ps != 0) begin
      march_off_grid++;
    end
    return elapsed / clock_period_ps + 1;
  endfunction

  function automatic void march_clock(input string name, input realtime time_ns, input logic bist_en,
                                      input logic functional);
    if (march_armed && !clock_edge.exists(name)) begin
      clock_edge[name] = edge_at(time_ns);
      clock_bist_en[name] = bist_en;
      clock_functional[name] = functional;
    end
  endfunction

  function automatic void control_write(input string name, input realtime time_ns);
    if (march_armed && !control_edge.exists(name)) begin
      control_edge[name] = edge_at(time_ns);
    end
  endfunction

  function automatic void march_access(input string name, input realtime time_ns, input logic write,
                                       input logic [7:0] address, input logic [63:0] data);
    if (march_armed && !march_edge.exists(name)) begin
      march_edge[name] = edge_at(time_ns);
      march_write[name] = write;
      march_address[name] = address;
      march_data[name] = data;
    end
  endfunction

endpackage

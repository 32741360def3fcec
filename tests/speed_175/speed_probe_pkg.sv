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

  // clk edge index at any time, without the grid count
  function automatic longint edge_index(input realtime time_ns);
    return (to_ps(time_ns) - clock_first_ps) / clock_period_ps + 1;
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

  // March C- at the macro pins (specification, Memory BIST)
  localparam int WORDS = 256;
  localparam int MARCH_ACCESSES = 10 * WORDS;
  localparam int ERRORS_SHOWN = 4;

  bit sequence_armed;
  int sequence_position[string];
  int sequence_cleared[string];
  int sequence_clear_writes[string];
  int sequence_changes[string];
  int sequence_errors[string];
  int sequence_error_total;
  longint sequence_last_access[string];
  logic sequence_last_en[string];
  logic sequence_en_now[string];
  longint ready_high[string][$];

  function automatic logic [63:0] march_d1(input logic [7:0] address);
    return {address, ~address, address, ~address, address, ~address, address, ~address};
  endfunction

  function automatic string march_element(input int element);
    case (element)
      0: return "up(w D0)";
      1: return "up(r D0, w D1)";
      2: return "up(r D1, w D0)";
      3: return "down(r D0, w D1)";
      4: return "down(r D1, w D0)";
      default: return "up(r D0)";
    endcase
  endfunction

  // operation at a position of the sequence, with the data written or expected
  function automatic void march_operation(input int position, output int element, output bit write,
                                          output logic [7:0] address, output logic [63:0] data);
    int step;
    bit ones;
    if (position < WORDS) begin
      element = 0;
      write = 1'b1;
      address = 8'(position);
      data = ~march_d1(address);
    end else if (position >= MARCH_ACCESSES - WORDS) begin
      element = 5;
      write = 1'b0;
      address = 8'(position - (MARCH_ACCESSES - WORDS));
      data = ~march_d1(address);
    end else begin
      step = position - WORDS;
      element = 1 + step / (2 * WORDS);
      step = step % (2 * WORDS);
      write = step % 2 == 1;
      address = 8'(step / 2);
      if (element >= 3) begin
        address = ~address;
      end
      // elements 1 and 3 read D0 and write D1, elements 2 and 4 the reverse
      ones = (element % 2 == 1) == write;
      data = ones ? march_d1(address) : ~march_d1(address);
    end
  endfunction

  // macro path below the top, from a probe's name
  function automatic string macro_of(input string name);
    string path;
    path = name;
    if (path.substr(0, 19) == "speed_bist_tb.u_top.") begin
      path = path.substr(20, path.len() - 1);
    end
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == ".u_macro") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  function automatic void sequence_error(input string name, input string message);
    sequence_errors[name] = sequence_errors.exists(name) ? sequence_errors[name] + 1 : 1;
    sequence_error_total++;
    if (sequence_errors[name] <= ERRORS_SHOWN) begin
      $display("error: %s: %s (at %0.3f ns)", macro_of(name), message, $realtime);
    end
  endfunction

  function automatic void ready_sample(input string name, input realtime time_ns, input logic ready);
    if (sequence_armed && ready !== 1'b0) begin
      ready_high[name].push_back(edge_at(time_ns));
    end
  endfunction

endpackage

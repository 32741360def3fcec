module speed_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import speed_probe_pkg::*;

  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam logic [7:0] TOP_CONTROL = 8'h00;
  localparam logic [7:0] TOP_STATUS = 8'h01;
  localparam logic [7:0] TOP_INPUT_STALL = 8'h06;
  localparam int FRAME_BITS = 28;
  localparam int RING_GAP = 12;
  localparam real RESET_NS = 400.0;
  localparam int READY_LIMIT = 5000;
  localparam int QUIET_CYCLES = 300;
  localparam int FULL_CYCLES = 64;
  localparam int STATUS_POLLS = 60;

  // first operation of March C-, w D0 at address 0 (specification, Memory BIST)
  localparam logic [63:0] FIRST_MARCH_DATA = 64'hFF00_FF00_FF00_FF00;
  localparam int MACRO_COUNT = 30;

  logic        clk;
  logic        rst_n;
  logic        ev_valid;
  logic        ev_ready;
  logic [63:0] ev_data;
  logic        feat_valid;
  logic        feat_ready;
  logic [63:0] feat_data;
  logic        feat_last;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sel;
  logic        ring_din;
  logic        ring_dout;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tse_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sel(ring_sel),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // probes at the SRAM and partition bus pins
  bind RM_IHPSG13_1P_256x64_c2_bm_bist march_probe #(.WIDTH(64)) march_probe_1p (
    .clk(A_CLK),
    .functional_men(A_MEN),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist march_probe #(.WIDTH(32)) march_probe_2p (
    .clk(A_CLK),
    .functional_men(A_MEN | B_MEN),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN)
  );

  bind RM_IHPSG13_1P_256x64_c2_bm_bist sequence_probe #(.WIDTH(64), .CLEARED(1'b1)) sequence_probe_1p (
    .clk(A_CLK),
    .men(A_MEN),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM),
    .port_b_men(1'b0),
    .port_b_bist_en(1'b0),
    .port_b_bist_men(1'b0)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sequence_probe #(.WIDTH(32), .CLEARED(1'b0)) sequence_probe_2p (
    .clk(A_CLK),
    .men(A_MEN),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM),
    .port_b_men(B_MEN),
    .port_b_bist_en(B_BIST_EN),
    .port_b_bist_men(B_BIST_MEN)
  );

  bind tse_stripe ready_probe stripe_ready_probe (
    .clk(clk),
    .ev_ready(ev_ready)
  );

  bind tse_stripe control_probe control_write_probe (
    .clk(clk),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata)
  );

  string test;
  string verdict_name;
  int errors;
  real clock_period_ns;
  real ring_period_ns;

  // capture window in clk edges after E (interface, Input stall and 175 MHz speed grade)
  int first_edge;
  int next_edge;
  int bist_next_edge;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "march";
    end
    verdict_name = test == "stall" ? "input stall window" : (test == "sequence" ? "march sequence" : "march alignment");
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 5.714;
    end
    if (!$value$plusargs("stall_first_edge=%d", first_edge)) begin
      first_edge = 2;
    end
    if (!$value$plusargs("stall_next_edge=%d", next_edge)) begin
      next_edge = 4;
    end
    if (!$value$plusargs("stall_bist_next_edge=%d", bist_next_edge)) begin
      bist_next_edge = 11;
    end
    ring_period_ns = 50.0;
  end

  // clk edges lie on odd picoseconds and ring_clk edges on even ones, so that no clk edge
  // coincides with E
  initial begin
    clk = 1'b0;
    #0;
    clock_first_ps = 301;
    clock_period_ps = to_ps(clock_period_ns);
    if (clock_period_ps % 2 != 0) begin
      $fatal(1, "the clk period must be an even number of picoseconds");
    end
    #0.301;
    forever begin
      clk = 1'b1;
      #(clock_period_ns / 2.0);
      clk = 1'b0;
      #(clock_period_ns / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) begin
      limit_us = 5000.0;
    end
    #(limit_us * 1000.0);
    $display("error: no end after %0.0f us", limit_us);
    $display("FAIL %s: timeout", verdict_name);
    $fatal(1, "timeout");
  end

  task automatic error(input string message);
    errors++;
    $display("error: %s (at %0.3f ns)", message, $realtime);
  endtask

  // event pins
  logic [63:0] event_beat;
  int          fill_beats;
  longint      stall_edge;
  int          beats_taken;
  int          stalls_seen;

  function automatic logic [31:0] lane_event(input int x, input int y, input int timestamp);
    return {1'b1, 1'b0, 15'(timestamp), 1'b0, 7'(y), 7'(x)};
  endfunction

  // beats are offered only while ev_ready is high, apart from the one planned stall
  always @(negedge clk) begin
    longint upcoming;
    upcoming = edges_before($realtime) + 1;
    if (fill_beats > 0 && ev_ready === 1'b1) begin
      ev_valid <= 1'b1;
      ev_data <= event_beat;
      fill_beats = fill_beats - 1;
    end else if (upcoming == stall_edge) begin
      ev_valid <= 1'b1;
      ev_data <= event_beat;
    end else begin
      ev_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    longint current;
    current = edge_at($realtime);
    if (rst_n === 1'b1 && ev_valid === 1'b1) begin
      if (ev_ready === 1'b1) begin
        beats_taken++;
        if (current == stall_edge) begin
          error($sformatf("the beat planned as a stall at clk edge %0d was taken", current));
        end
      end else begin
        stalls_seen++;
        if (current != stall_edge) begin
          error($sformatf("unplanned stall at clk edge %0d", current));
        end
      end
    end else if (current == stall_edge) begin
      error($sformatf("the stall planned at clk edge %0d was not offered", current));
    end
  end

  // ring frames
  longint frame_end_edges;

  function automatic logic [27:0] top_read(input logic [7:0] address);
    return {1'b0, TARGET_TOP, address, 16'h0000};
  endfunction

  function automatic logic [27:0] top_write(input logic [7:0] address, input logic [15:0] data);
    return {1'b1, TARGET_TOP, address, data};
  endfunction

  // One frame, and its response word about the frame before. E is the ring_clk edge that first
  // samples ring_sel low after the frame. A stall is planned from E's predicted time, so that it
  // can also fall before E.
  task automatic ring_frame(input logic [27:0] frame, input bit stall, input int stall_offset,
                            input int extra_gap, output logic [17:0] response);
    realtime end_time;
    response = '0;
    @(negedge ring_clk);
    ring_sel <= 1'b1;
    ring_din <= frame[27];
    for (int edge_index = 1; edge_index <= FRAME_BITS; edge_index++) begin
      @(posedge ring_clk);
      if (edge_index == 1 && stall) begin
        end_time = $realtime + FRAME_BITS * ring_period_ns;
        stall_edge = edges_before(end_time) + stall_offset;
      end
      if (edge_index >= 2 && edge_index <= 19) begin
        response[19 - edge_index] = ring_dout;
      end
      @(negedge ring_clk);
      if (edge_index < FRAME_BITS) begin
        ring_din <= frame[27 - edge_index];
      end else begin
        ring_sel <= 1'b0;
        ring_din <= 1'b0;
      end
    end
    @(posedge ring_clk);
    frame_end_edges = edges_before($realtime);
    if (stall && frame_end_edges + stall_offset != stall_edge) begin
      error("a planned stall missed its clk edge");
    end
    repeat (RING_GAP - 1 + extra_gap) @(negedge ring_clk);
  endtask

  task automatic check_performed(input logic [17:0] response, input string what);
    if (response[17:16] !== 2'b10 || $isunknown(response)) begin
      error($sformatf("%s: response word %05h, not performed", what, response));
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    fill_beats = 0;
    stall_edge = 0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (ev_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (ev_ready !== 1'b1) begin
      error($sformatf("ev_ready still low %0d cycles after the release", READY_LIMIT));
    end
  endtask

  // STATUS polls until BIST done, with the read data of the frame before them
  task automatic wait_bist_done(output logic [15:0] previous_data);
    logic [17:0] response;
    bit done;
    done = 1'b0;
    ring_frame(top_read(TOP_STATUS), 1'b0, 0, 0, response);
    check_performed(response, "frame before the STATUS polls");
    previous_data = response[15:0];
    for (int poll = 0; poll < STATUS_POLLS && !done; poll++) begin
      ring_frame(top_read(TOP_STATUS), 1'b0, 0, 0, response);
      check_performed(response, "STATUS read");
      done = response[1] && !response[0];
    end
    if (!done) begin
      error($sformatf("BIST not done after %0d STATUS polls", STATUS_POLLS));
    end
  endtask

  // the 30 macros and their levels
  task automatic list_macros(output string paths[$], output string levels[$]);
    paths.push_back("u_ev_fifo.u_ram0");
    paths.push_back("u_ev_fifo.u_ram1");
    levels.push_back("top");
    levels.push_back("top");
    for (int stripe = 0; stripe < 4; stripe++) begin
      for (int bank = 0; bank < 5; bank++) begin
        paths.push_back($sformatf("u_stripe%0d.u_surface.u_bank%0d", stripe, bank));
        levels.push_back($sformatf("stripe%0d", stripe));
      end
      for (int bank = 0; bank < 2; bank++) begin
        paths.push_back($sformatf("u_stripe%0d.u_state.u_bank%0d", stripe, bank));
        levels.push_back($sformatf("stripe%0d", stripe));
      end
    end
  endtask

  // march alignment
  function automatic string macro_name(input string path);
    return $sformatf("speed_bist_tb.u_top.%s.u_macro.%s", path,
                     path.substr(0, 8) == "u_ev_fifo" ? "march_probe_2p" : "march_probe_1p");
  endfunction

  // A partition's march starts in the cycle in which its CONTROL write takes effect, three after
  // the write at its pins (interface, Register bus and Partition registers). The top's starts
  // with its entry, the first cycle of the FIFO macros' clock, which runs with MEN low before
  // A_BIST_EN rises (specification, Memory BIST). +march_start=access judges the first March C-
  // access at the pins of all 30 macros instead.
  task automatic run_march();
    logic [17:0] response;
    logic [15:0] status;
    string paths[$];
    string levels[$];
    string judged;
    longint start_edges;
    longint level_access[string];
    longint level_start[string];
    longint level_clock[string];
    longint top_start;
    longint top_access;
    bit aligned;

    if (!$value$plusargs("march_start=%s", judged)) begin
      judged = "entry";
    end
    feat_ready = 1'b1;
    reset_all();
    wait_ready();
    march_armed = 1'b1;
    ring_frame(top_write(TOP_CONTROL, 16'h0001), 1'b0, 0, 0, response);
    start_edges = frame_end_edges;
    wait_bist_done(status);
    list_macros(paths, levels);

    if (march_edge.num() != MACRO_COUNT) begin
      error($sformatf("%0d macros made a BIST access, not %0d", march_edge.num(), MACRO_COUNT));
    end
    if (march_off_grid != 0) begin
      error($sformatf("%0d probe samples off the clk grid", march_off_grid));
    end

    // first access and first clock of every macro
    foreach (paths[index]) begin
      string name;
      string level;
      longint access;
      logic [63:0] expected;
      name = macro_name(paths[index]);
      level = levels[index];
      if (!march_edge.exists(name) || !clock_edge.exists(name)) begin
        error($sformatf("%s made no BIST access", paths[index]));
        continue;
      end
      access = march_edge[name] - start_edges;
      expected = level == "top" ? {32'd0, FIRST_MARCH_DATA[31:0]} : FIRST_MARCH_DATA;
      if (march_write[name] !== 1'b1 || march_address[name] !== 8'd0 || march_data[name] !== expected) begin
        error($sformatf("%s: first BIST access is %s at %02h with %016h, not w D0 at 00", paths[index],
                        march_write[name] ? "w" : "r", march_address[name], march_data[name]));
      end
      if (clock_functional[name] || clock_bist_en[name]) begin
        error($sformatf("%s: first clock after the start with MEN %b and A_BIST_EN %b", paths[index],
                        clock_functional[name], clock_bist_en[name]));
      end
      if (!level_access.exists(level)) begin
        level_access[level] = access;
        level_clock[level] = clock_edge[name] - start_edges;
      end else if (access != level_access[level] || clock_edge[name] - start_edges != level_clock[level]) begin
        error($sformatf("%s: first clock at edge %0d and access at edge %0d, not with the rest of %s", paths[index],
                        clock_edge[name] - start_edges, access, level));
      end
    end

    // start of each controller
    for (int stripe = 0; stripe < 4; stripe++) begin
      string name;
      string level;
      name = $sformatf("speed_bist_tb.u_top.u_stripe%0d.control_write_probe", stripe);
      level = $sformatf("stripe%0d", stripe);
      if (!control_edge.exists(name)) begin
        error($sformatf("%s took no CONTROL write", level));
      end else begin
        level_start[level] = control_edge[name] + 3 - start_edges;
      end
    end
    if (level_clock.exists("top")) begin
      level_start["top"] = level_clock["top"];
    end
    if (level_start.num() != 5 || level_access.num() != 5) begin
      error("not every level started a march");
    end

    foreach (level_start[level]) begin
      if (level == "top") begin
        $display("march top: entry from cycle %0d, first access in cycle %0d after E of the starting frame",
                 level_start[level], level_access.exists(level) ? level_access[level] : 0);
      end else begin
        $display("march %s: CONTROL write effective in cycle %0d, SRAM clock from cycle %0d, first access in cycle %0d",
                 level, level_start[level], level_clock.exists(level) ? level_clock[level] : 0,
                 level_access.exists(level) ? level_access[level] : 0);
      end
    end

    aligned = 1'b1;
    top_start = level_start.exists("top") ? level_start["top"] : 0;
    top_access = level_access.exists("top") ? level_access["top"] : 0;
    foreach (level_start[level]) begin
      if (judged == "access") begin
        if (level_access[level] != top_access) begin
          aligned = 1'b0;
        end
      end else if (level_start[level] != top_start) begin
        aligned = 1'b0;
      end
    end
    $display("march start judged by %s: top in cycle %0d after E", judged, judged == "access" ? top_access : top_start);
    if (!aligned) begin
      error($sformatf("the five marches do not start in one clk cycle (%s)", judged));
    end
  endtask

  // March C- sequence
  function automatic string sequence_name(input string path);
    return $sformatf("speed_bist_tb.u_top.%s.u_macro.%s", path,
                     path.substr(0, 8) == "u_ev_fifo" ? "sequence_probe_2p" : "sequence_probe_1p");
  endfunction

  // Every BIST access at the pins of all 30 macros against March C-, then the partitions' clear,
  // a write of 0 to each address once in any order (specification, Memory BIST and Time base and
  // ages). ev_ready at a partition's pins is low from the cycle after the CONTROL write takes
  // effect to the last clear write (interface, Entries). +ready_first_cycle judges the cycle of the
  // write's effect as well, in which ev_ready is still high.
  task automatic run_sequence();
    logic [17:0] response;
    logic [15:0] status;
    string paths[$];
    string levels[$];
    longint start_edges;
    int level_macros[string];
    int level_accesses[string];
    int level_clears[string];
    int level_changes[string];
    int level_errors[string];
    longint level_last[string];
    bit judge_first;

    judge_first = $test$plusargs("ready_first_cycle");
    feat_ready = 1'b1;
    reset_all();
    wait_ready();
    march_armed = 1'b1;
    sequence_armed = 1'b1;
    ring_frame(top_write(TOP_CONTROL, 16'h0001), 1'b0, 0, 0, response);
    start_edges = frame_end_edges;
    wait_bist_done(status);
    sequence_armed = 1'b0;
    list_macros(paths, levels);

    // every macro's sequence complete
    foreach (paths[index]) begin
      string name;
      string level;
      int position;
      int cleared;
      int changes;
      name = sequence_name(paths[index]);
      level = levels[index];
      position = sequence_position.exists(name) ? sequence_position[name] : 0;
      cleared = sequence_cleared.exists(name) ? sequence_cleared[name] : 0;
      changes = sequence_changes.exists(name) ? sequence_changes[name] : 0;
      if (position != MARCH_ACCESSES) begin
        error($sformatf("%s: %0d of the %0d March C- accesses", paths[index], position, MARCH_ACCESSES));
      end
      if (level != "top" && cleared != WORDS) begin
        error($sformatf("%s: %0d of the %0d addresses cleared after the march", paths[index], cleared, WORDS));
      end
      if (changes < 2) begin
        error($sformatf("%s: A_BIST_EN changed %0d times, not into BIST and out", paths[index], changes));
      end
      if (!sequence_last_en.exists(name) || !sequence_en_now.exists(name) || sequence_last_en[name] !== 1'b0 ||
          sequence_en_now[name] !== 1'b0) begin
        error($sformatf("%s: A_BIST_EN not back to 0 at the clock's last edge and after it", paths[index]));
      end
      if (!level_macros.exists(level)) begin
        level_macros[level] = 0;
        level_accesses[level] = 0;
        level_clears[level] = 0;
        level_changes[level] = 0;
        level_errors[level] = 0;
        level_last[level] = 0;
      end
      level_macros[level]++;
      level_accesses[level] += position;
      level_clears[level] += sequence_clear_writes.exists(name) ? sequence_clear_writes[name] : 0;
      level_changes[level] += changes;
      level_errors[level] += sequence_errors.exists(name) ? sequence_errors[name] : 0;
      if (sequence_last_access.exists(name) && sequence_last_access[name] > level_last[level]) begin
        level_last[level] = sequence_last_access[name];
      end
    end
    if (march_off_grid != 0) begin
      error($sformatf("%0d probe samples off the clk grid", march_off_grid));
    end
    foreach (level_macros[level]) begin
      $display("sequence %s: %0d macros, %0d March C- accesses checked, %0d clear writes, %0d A_BIST_EN changes, %0d errors",
               level, level_macros[level], level_accesses[level], level_clears[level], level_changes[level],
               level_errors[level]);
    end

    // ev_ready at each partition's pins
    for (int stripe = 0; stripe < 4; stripe++) begin
      string level;
      string control_name;
      string ready_name;
      longint effect;
      longint first;
      longint last;
      int high;
      longint first_high;
      bit effect_high;
      longint high_edges[$];
      level = $sformatf("stripe%0d", stripe);
      control_name = $sformatf("speed_bist_tb.u_top.u_stripe%0d.control_write_probe", stripe);
      ready_name = $sformatf("speed_bist_tb.u_top.u_stripe%0d.stripe_ready_probe", stripe);
      if (!control_edge.exists(control_name) || !level_last.exists(level) || level_last[level] == 0) begin
        error($sformatf("%s: no CONTROL write or no BIST access, so ev_ready was not judged", level));
        continue;
      end
      effect = control_edge[control_name] + 3;
      first = judge_first ? effect : effect + 1;
      last = level_last[level];
      high = 0;
      first_high = 0;
      effect_high = 1'b0;
      high_edges.delete();
      if (ready_high.exists(ready_name)) begin
        high_edges = ready_high[ready_name];
      end
      foreach (high_edges[index]) begin
        if (high_edges[index] == effect) begin
          effect_high = 1'b1;
        end
        if (high_edges[index] >= first && high_edges[index] <= last) begin
          if (high == 0) begin
            first_high = high_edges[index];
          end
          high++;
        end
      end
      $display("sequence %s: ev_ready judged from cycle %0d to the last clear write in cycle %0d after E, not low in %0d",
               level, first - start_edges, last - start_edges, high);
      $display("sequence %s: ev_ready %s in cycle %0d, the first of the march, %s", level,
               effect_high ? "not low" : "low", effect - start_edges,
               judge_first ? "judged" : "judged only with +ready_first_cycle");
      if (high != 0) begin
        error($sformatf("%s: ev_ready not low in %0d cycles of the march and clear, first in cycle %0d after E", level,
                        high, first_high - start_edges));
      end
    end
    errors += sequence_error_total;
  endtask

  // input stall window
  int this_read_count[int];
  int next_read_count[int];

  task automatic judge(input int offset, input bit first, input bit second, input bit during_bist, input string phase);
    int bound;
    bound = during_bist ? bist_next_edge : next_edge;
    if (first && second) begin
      error($sformatf("%s, stall at edge %0d after E: reported by both reads", phase, offset));
    end else if (!first && !second) begin
      error($sformatf("%s, stall at edge %0d after E: reported by neither read", phase, offset));
    end else if (offset <= first_edge && !first) begin
      error($sformatf("%s, stall at edge %0d after E: at or before edge %0d, but reported by the next read", phase,
                      offset, first_edge));
    end else if (offset > bound && first) begin
      error($sformatf("%s, stall at edge %0d after E: after edge %0d, but reported by this read", phase, offset,
                      bound));
    end
    if (first) begin
      this_read_count[offset]++;
    end
    if (second) begin
      next_read_count[offset]++;
    end
  endtask

  // each trial: a read with one stall at an offset from its E, then a read without
  task automatic stall_sweep(input bit during_bist, input int low, input int high, input int repeats,
                             output logic [17:0] first_response, output int last_this_read,
                             output int first_next_read);
    string phase;
    logic [17:0] response;
    int span;
    int offset;
    int previous_offset;
    bit first;

    phase = during_bist ? "during a BIST" : "outside a BIST";
    span = high - low + 1;
    this_read_count.delete();
    next_read_count.delete();
    ring_frame(top_read(TOP_INPUT_STALL), 1'b0, 0, 0, first_response);
    for (int trial = 0; trial < span * repeats; trial++) begin
      offset = low + trial % span;
      ring_frame(top_read(TOP_INPUT_STALL), 1'b1, offset, (trial * 5) % 8, response);
      check_performed(response, "INPUT_STALL read");
      if (response[15:1] !== '0) begin
        error($sformatf("INPUT_STALL read %04h", response[15:0]));
      end
      if (trial == 0) begin
        if (response[0] !== 1'b0) begin
          error($sformatf("%s: INPUT_STALL set before the first stall", phase));
        end
      end else begin
        judge(previous_offset, first, response[0], during_bist, phase);
      end
      ring_frame(top_read(TOP_INPUT_STALL), 1'b0, 0, (trial * 3) % 8, response);
      check_performed(response, "INPUT_STALL read");
      first = response[0];
      previous_offset = offset;
    end
    ring_frame(top_read(TOP_STATUS), 1'b0, 0, 0, response);
    check_performed(response, "INPUT_STALL read");
    judge(previous_offset, first, response[0], during_bist, phase);

    last_this_read = low - 1;
    first_next_read = high + 1;
    for (int index = low; index <= high; index++) begin
      $display("%s, stall at edge %0d after E: this read %0d, next read %0d", phase, index,
               this_read_count.exists(index) ? this_read_count[index] : 0,
               next_read_count.exists(index) ? next_read_count[index] : 0);
      if (this_read_count.exists(index)) begin
        last_this_read = index;
      end
      if (next_read_count.exists(index) && first_next_read > high) begin
        first_next_read = index;
      end
    end
    $display("%s: last offset reported by this read %0d, first offset reported by the next read %0d", phase,
             last_this_read, first_next_read);
    $display("%s: bounds this read at or before edge %0d, next read after edge %0d", phase, first_edge,
             during_bist ? bist_next_edge : next_edge);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = (feat_valid === 1'b0 && ev_ready === 1'b1) ? quiet + 1 : 0;
    end
  endtask

  task automatic run_stall();
    logic [17:0] response;
    logic [15:0] status;
    int low_cycles;
    int last_this_read;
    int first_next_read;
    int outside_low;
    int outside_high;
    int outside_repeats;
    int bist_low;
    int bist_high;
    int bist_repeats;

    if (!$value$plusargs("outside_repeats=%d", outside_repeats)) begin
      outside_repeats = 2;
    end
    if (!$value$plusargs("bist_repeats=%d", bist_repeats)) begin
      bist_repeats = 16;
    end
    outside_low = -2;
    outside_high = 8;
    bist_low = -2;
    bist_high = 14;

    feat_ready = 1'b0;
    reset_all();
    wait_ready();

    // outside a BIST, ev_ready held low by a full FIFO
    event_beat = {lane_event(9, 9, 100), lane_event(9, 9, 100)};
    fill_beats = 1 << 20;
    low_cycles = 0;
    while (low_cycles < FULL_CYCLES) begin
      @(posedge clk);
      low_cycles = ev_ready === 1'b0 ? low_cycles + 1 : 0;
    end
    fill_beats = 0;
    $display("outside a BIST: %0d beats taken before ev_ready stayed low", beats_taken);
    stall_sweep(1'b0, outside_low, outside_high, outside_repeats, response, last_this_read, first_next_read);

    // Features are held back during the BIST, so that the sequencer keeps polling the partitions
    // and a ring request meets its bus access (interface, Memory BIST).
    feat_ready = 1'b1;
    wait_quiet();
    feat_ready = 1'b0;
    event_beat = {lane_event(9, 9, 200), lane_event(9, 9, 200)};
    fill_beats = 4;
    wait (fill_beats == 0);
    repeat (QUIET_CYCLES) @(posedge clk);

    ring_frame(top_write(TOP_CONTROL, 16'h0001), 1'b0, 0, 0, response);
    check_performed(response, "STATUS read after the sweep outside a BIST");
    if (response[2:0] !== 3'b000) begin
      error($sformatf("STATUS %04h after the sweep outside a BIST, not ev_ready low and no BIST", response[15:0]));
    end
    ring_frame(top_read(TOP_STATUS), 1'b0, 0, 0, response);
    check_performed(response, "BIST start");
    stall_sweep(1'b1, bist_low, bist_high, bist_repeats, response, last_this_read, first_next_read);
    check_performed(response, "STATUS read at the BIST start");
    if (response[2:0] !== 3'b001) begin
      error($sformatf("STATUS %04h before the sweep, not a running BIST", response[15:0]));
    end
    if (last_this_read <= next_edge - 1) begin
      error($sformatf("no read captured after edge %0d during the BIST, so the sweep never met the sequencer's access",
                      next_edge));
    end

    feat_ready = 1'b1;
    wait_bist_done(status);
    if (status[2:0] !== 3'b001) begin
      error($sformatf("STATUS %04h at the end of the sweep during a BIST, not a running BIST", status));
    end
    $display("stalls offered %0d, beats taken %0d", stalls_seen, beats_taken);
  endtask

  initial begin
    errors = 0;
    beats_taken = 0;
    stalls_seen = 0;
    march_armed = 1'b0;
    sequence_armed = 1'b0;
    march_off_grid = 0;
    #0;
    if (test == "march") begin
      run_march();
    end else if (test == "stall") begin
      run_stall();
    end else if (test == "sequence") begin
      run_sequence();
    end else begin
      error($sformatf("unknown test %s", test));
    end
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors == 0) begin
      $display("PASS %s", verdict_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", verdict_name, errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule

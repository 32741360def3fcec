`timescale 1ns/1ps

module top_reset_tb;

  localparam real CLK_PERIOD_NS = 6.4;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 11.9;
  localparam real RESET_NS = 150.0;
  localparam int RING_GAP = 10;
  localparam int READY_LIMIT = 2000;
  localparam int BEATS = 48;
  localparam real MAXIMUM_TIME_NS = 1.0e6;

  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam logic [2:0] TARGET_BROADCAST = 3'd4;
  localparam logic [7:0] TOP_ID = 8'h04;
  localparam logic [7:0] THRESHOLD = 8'h83;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sel;
  logic        ring_din;
  logic        ring_dout;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        ev_valid;
  logic        ev_ready;
  logic [63:0] ev_data;
  logic        feat_valid;
  logic        feat_ready;
  logic [63:0] feat_data;
  logic        feat_last;

  tse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sel(ring_sel),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last)
  );

  bit checking;
  int errors;
  longint samples;
  longint beats_taken;
  longint feature_beats;
  int unsigned random_state;
  logic [14:0] timestamp;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(MAXIMUM_TIME_NS);
    report_outputs();
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

  // control outputs, sampled before every edge of either clock once the first reset has ended;
  // scan_out is left out, since in functional mode it shows the storage flip-flop that ends each chain
  localparam int OUTPUTS = 4;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"ev_ready", "feat_valid", "feat_last", "ring_dout"};
  longint unknown_count [OUTPUTS];
  real unknown_first [OUTPUTS];
  real unknown_last [OUTPUTS];
  logic [15:0] unknown_value [OUTPUTS];

  task automatic check_outputs();
    logic [15:0] values [OUTPUTS];
    if (!checking) begin
      return;
    end
    samples++;
    values = '{16'(ev_ready), 16'(feat_valid), 16'(feat_last), 16'(ring_dout)};
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if ($isunknown(values[output_index])) begin
        if (unknown_count[output_index] == 0) begin
          unknown_first[output_index] = $realtime;
        end
        unknown_count[output_index]++;
        unknown_last[output_index] = $realtime;
        unknown_value[output_index] = values[output_index];
      end
    end
  endtask

  task automatic report_outputs();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_count[output_index] > 0) begin
        errors++;
        $display("ERROR %s unknown in %0d samples, from %0.1f ns to %0.1f ns, last %b",
                 OUTPUT_NAME[output_index], unknown_count[output_index],
                 unknown_first[output_index], unknown_last[output_index],
                 unknown_value[output_index]);
      end else begin
        $display("%s known in every sample", OUTPUT_NAME[output_index]);
      end
    end
  endtask

  always @(negedge clk) begin
    check_outputs();
  end

  always @(negedge ring_clk) begin
    check_outputs();
  end

  always @(posedge clk) begin
    if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
      beats_taken++;
    end
    if (feat_valid === 1'b1 && feat_ready === 1'b1) begin
      feature_beats++;
    end
  end

  // the consumer is ready at random
  always @(negedge clk) begin
    feat_ready <= next_random() % 4 != 0;
  end

  task automatic ring_frame(input bit write, input logic [2:0] target, input logic [7:0] address,
                            input logic [15:0] data);
    logic [27:0] frame;
    frame = {write, target, address, write ? data : 16'h0000};
    @(negedge ring_clk);
    ring_sel = 1'b1;
    ring_din = frame[27];
    for (int position = 1; position <= 28; position++) begin
      @(negedge ring_clk);
      if (position < 28) begin
        ring_din = frame[27 - position];
      end else begin
        ring_sel = 1'b0;
        ring_din = 1'b0;
      end
    end
    repeat (RING_GAP) @(negedge ring_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ev_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ev_ready !== 1'b1) begin
      errors++;
      $display("ERROR at %0.1f ns: ev_ready not high %0d cycles after reset", $realtime,
               READY_LIMIT);
    end
  endtask

  // two events a beat at random pixels, timestamps a few microseconds apart
  function automatic logic [31:0] event_of();
    logic [6:0] x;
    logic [6:0] y;
    x = next_random() % 128;
    y = next_random() % 128;
    timestamp += next_random() % 4;
    return {1'b1, 1'b0, timestamp, 1'(next_random()), y, x};
  endfunction

  task automatic send_beats(input int count);
    int waited;
    for (int beat = 0; beat < count; beat++) begin
      repeat (next_random() % 3) @(negedge clk);
      ev_valid = 1'b1;
      ev_data = {event_of(), event_of()};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (ev_ready !== 1'b1 && rst_n === 1'b1 && waited < READY_LIMIT);
      if (waited >= READY_LIMIT) begin
        errors++;
        $display("ERROR at %0.1f ns: beat not taken in %0d cycles", $realtime, READY_LIMIT);
        return;
      end
      @(negedge clk);
      ev_valid = 1'b0;
      ev_data = 64'(next_random());
    end
  endtask

  initial begin
    errors = 0;
    samples = 0;
    checking = 1'b0;
    random_state = 32'h2545F491;
    timestamp = 15'd100;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;

    // both resets at their minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    wait_ready();

    // ring traffic, a threshold of one so that features leave, then events
    ring_frame(1'b0, TARGET_TOP, TOP_ID, 16'h0);
    ring_frame(1'b1, TARGET_BROADCAST, THRESHOLD, 16'h0001);
    ring_frame(1'b0, TARGET_TOP, TOP_ID, 16'h0);
    send_beats(BEATS);

    // the core reset alone in mid-traffic
    fork
      send_beats(BEATS);
      begin
        repeat (BEATS) @(negedge clk);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    wait_ready();
    send_beats(BEATS / 2);

    // the ring reset alone in mid-frame
    fork
      ring_frame(1'b0, TARGET_TOP, TOP_ID, 16'h0);
      begin
        repeat (9) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    ring_frame(1'b0, TARGET_TOP, TOP_ID, 16'h0);
    send_beats(BEATS / 2);
    repeat (400) @(negedge clk);

    $display("%0d samples of the control outputs, %0d beats taken, %0d feature beats", samples,
             beats_taken, feature_beats);
    report_outputs();
    if (beats_taken == 0 || feature_beats == 0) begin
      errors++;
      $display("ERROR: no traffic");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("unknown control output");
    end
    $finish;
  end

endmodule

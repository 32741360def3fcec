`timescale 1ns/1ps

module stripe_reset_tb;

  localparam real CLK_PERIOD_NS = 6.4;
  localparam real RESET_NS = 150.0;
  localparam int READY_LIMIT = 2000;
  localparam int ENTRIES = 96;
  localparam real MAXIMUM_TIME_NS = 1.0e6;

  localparam logic [1:0] KIND_TIME = 2'd0;
  localparam logic [1:0] KIND_OWN = 2'd1;
  localparam logic [1:0] KIND_HALO = 2'd2;
  localparam logic [7:0] THRESHOLD = 8'h83;
  localparam logic [7:0] STATUS = 8'h85;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [2:0]  scan_in;
  logic [2:0]  scan_out;
  logic        ev_valid;
  logic        ev_ready;
  logic [31:0] ev_data;
  logic        feat_valid;
  logic        feat_ready;
  logic [63:0] feat_data;
  logic        feat_last;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;

  tse_stripe dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .feat_last(feat_last),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  bit checking;
  int errors;
  longint samples;
  longint entries_taken;
  longint feature_beats;
  longint reads_returned;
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
    #(MAXIMUM_TIME_NS);
    report_outputs();
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

  // control outputs, sampled before every rising edge once the first reset has ended
  localparam int OUTPUTS = 4;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"ev_ready", "feat_valid", "feat_last", "cfg_rvalid"};
  longint unknown_count [OUTPUTS];
  real unknown_first [OUTPUTS];
  real unknown_last [OUTPUTS];

  always @(negedge clk) begin
    logic values [OUTPUTS];
    if (checking) begin
      samples++;
      values = '{ev_ready, feat_valid, feat_last, cfg_rvalid};
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (unknown_count[output_index] == 0) begin
            unknown_first[output_index] = $realtime;
          end
          unknown_count[output_index]++;
          unknown_last[output_index] = $realtime;
        end
      end
    end
  end

  task automatic report_outputs();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_count[output_index] > 0) begin
        errors++;
        $display("ERROR %s unknown in %0d samples, from %0.1f ns to %0.1f ns",
                 OUTPUT_NAME[output_index], unknown_count[output_index],
                 unknown_first[output_index], unknown_last[output_index]);
      end else begin
        $display("%s known in every sample", OUTPUT_NAME[output_index]);
      end
    end
  endtask

  always @(posedge clk) begin
    if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
      entries_taken++;
    end
    if (feat_valid === 1'b1) begin
      feature_beats++;
    end
    if (cfg_rvalid === 1'b1) begin
      reads_returned++;
    end
  end

  // The receiver may lower ready at random, since the partition drives a beat only after a
  // cycle with ready high and every such beat is taken.
  always @(negedge clk) begin
    feat_ready <= next_random() % 4 != 0;
  end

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

  // one register access, with the bus idle long enough for the read data to return
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [15:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // own events at random pixels with a few halo writes and time entries
  function automatic logic [31:0] entry_of();
    logic [1:0] kind;
    logic [6:0] y;
    logic [5:0] column;
    timestamp += next_random() % 4;
    kind = next_random() % 8 == 0 ? KIND_HALO : next_random() % 16 == 0 ? KIND_TIME : KIND_OWN;
    y = next_random() % 128;
    column = kind == KIND_HALO ? 6'(next_random() % 2 * 34 + next_random() % 2) :
             6'(2 + next_random() % 32);
    return {1'b0, kind, timestamp, 1'(next_random()), column, y};
  endfunction

  task automatic send_entries(input int count);
    int waited;
    for (int entry = 0; entry < count; entry++) begin
      repeat (next_random() % 3) @(negedge clk);
      ev_valid = 1'b1;
      ev_data = entry_of();
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (ev_ready !== 1'b1 && rst_n === 1'b1 && waited < READY_LIMIT);
      if (waited >= READY_LIMIT) begin
        errors++;
        $display("ERROR at %0.1f ns: entry not taken in %0d cycles", $realtime, READY_LIMIT);
        return;
      end
      @(negedge clk);
      ev_valid = 1'b0;
      ev_data = next_random();
    end
  endtask

  initial begin
    errors = 0;
    samples = 0;
    checking = 1'b0;
    random_state = 32'h1F123BB5;
    timestamp = 15'd200;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // the reset at its minimum length, then the clearing
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_ready();

    // a threshold of one so that every event sends a feature, then traffic with reads
    register_access(1'b1, THRESHOLD, 16'h0001);
    register_access(1'b0, STATUS, 16'h0);
    fork
      send_entries(ENTRIES);
      repeat (8) register_access(1'b0, STATUS, 16'h0);
    join

    // the reset in mid-traffic
    fork
      send_entries(ENTRIES);
      begin
        repeat (ENTRIES) @(negedge clk);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    wait_ready();
    register_access(1'b1, THRESHOLD, 16'h0001);
    send_entries(ENTRIES / 2);
    register_access(1'b0, STATUS, 16'h0);
    repeat (400) @(negedge clk);

    $display("%0d samples of the control outputs, %0d entries taken, %0d feature beats, %0d reads",
             samples, entries_taken, feature_beats, reads_returned);
    report_outputs();
    if (entries_taken == 0 || feature_beats == 0 || reads_returned == 0) begin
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

`timescale 1ns/1ps

module top_bist_tb;

  localparam real CLK_PERIOD_NS = 6.4;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 7.3;
  localparam real RESET_NS = 200.0;
  localparam int RING_GAP = 10;
  localparam int READY_LIMIT = 2000;
  localparam int BIST_POLLS = 40;
  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam real MAXIMUM_TIME_NS = 2.0e6;

  localparam logic [7:0] OP_BIST = 8'h07;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [2:0] TARGET_TOP = 3'd5;
  localparam logic [7:0] TOP_CONTROL = 8'h00;
  localparam logic [7:0] TOP_STATUS = 8'h01;
  localparam logic [7:0] TOP_SIGNATURE_LOW = 8'h02;
  localparam logic [7:0] TOP_SIGNATURE_HIGH = 8'h03;
  localparam logic [7:0] TOP_ID = 8'h04;
  localparam logic [7:0] STRIPE_SIGNATURE_LOW = 8'h86;
  localparam logic [7:0] STRIPE_SIGNATURE_HIGH = 8'h87;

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

  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] expected_signature;
  logic [17:0] response;
  int errors;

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
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // the signature that the reference model gives for good memories, from the bist case
  task automatic load_signature();
    int index;
    $readmemh("tests/cases/bist/stim.hex", stimulus);
    index = 0;
    while (index < STIMULUS_DEPTH && stimulus[index][127:120] !== OP_BIST &&
           stimulus[index][127:120] !== OP_END) begin
      index++;
    end
    if (index >= STIMULUS_DEPTH || stimulus[index][127:120] !== OP_BIST) begin
      $display("BENCH FAIL tests/cases/bist/stim.hex holds no BIST record");
      $error("no expected signature");
      $finish;
    end
    expected_signature = stimulus[index][31:0];
  endtask

  // one 28-bit frame on the falling edges; the response word of the frame before it is read
  // after each of the first 18 rising edges with ring_sel high
  task automatic ring_frame(input bit write, input logic [2:0] target, input logic [7:0] address,
                            input logic [15:0] data);
    logic [27:0] frame;
    frame = {write, target, address, write ? data : 16'h0000};
    response = '0;
    @(negedge ring_clk);
    ring_sel = 1'b1;
    ring_din = frame[27];
    for (int position = 1; position <= 28; position++) begin
      @(negedge ring_clk);
      if (position <= 18) begin
        response[18 - position] = ring_dout;
      end
      if (position < 28) begin
        ring_din = frame[27 - position];
      end else begin
        ring_sel = 1'b0;
        ring_din = 1'b0;
      end
    end
    repeat (RING_GAP) @(negedge ring_clk);
  endtask

  // a read, answered in the response word of the next frame, a read of ID
  task automatic ring_read(input logic [2:0] target, input logic [7:0] address,
                           output logic [15:0] value);
    ring_frame(1'b0, target, address, 16'h0);
    ring_frame(1'b0, TARGET_TOP, TOP_ID, 16'h0);
    if (response[17:16] !== 2'b10) begin
      fail($sformatf("read of register %02h of target %0d: response %05h, not performed", address,
                     target, response));
    end
    value = response[15:0];
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] signature;
    bit done;
    int waited;
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    feat_ready = 1'b1;
    load_signature();

    // both resets, then the partitions' clearing
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (ev_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ev_ready !== 1'b1) begin
      fail($sformatf("ev_ready not high %0d cycles after reset", READY_LIMIT));
    end

    // the ring works: the ID register, read twice since the first frame may meet the release
    ring_read(TARGET_TOP, TOP_ID, value);
    ring_read(TARGET_TOP, TOP_ID, value);
    if (value[15:4] !== 12'h7E5) begin
      fail($sformatf("ID %04h", value));
    end

    // start the BIST of all 30 macros and poll until it is done
    ring_frame(1'b1, TARGET_TOP, TOP_CONTROL, 16'h0001);
    done = 1'b0;
    for (int poll = 0; poll < BIST_POLLS && !done; poll++) begin
      ring_frame(1'b0, TARGET_TOP, TOP_STATUS, 16'h0);
      if (poll == 0 && response[17:16] !== 2'b10) begin
        fail($sformatf("BIST start: response %05h, not performed", response));
      end
      if (poll > 0) begin
        done = response[17:16] === 2'b10 && response[1] === 1'b1 && response[0] === 1'b0;
      end
    end
    if (!done) begin
      fail($sformatf("BIST not done after %0d status reads", BIST_POLLS));
    end
    $display("BIST done at %0.1f ns", $realtime);

    ring_read(TARGET_TOP, TOP_SIGNATURE_LOW, low);
    ring_read(TARGET_TOP, TOP_SIGNATURE_HIGH, high);
    signature = {high, low};
    if (signature !== expected_signature) begin
      fail($sformatf("combined signature %08h, expected %08h", signature, expected_signature));
    end else begin
      $display("combined signature %08h matches the reference model", signature);
    end

    // the partition signatures locate a failing level; the combined one is the check
    for (int stripe = 0; stripe < 4; stripe++) begin
      ring_read(3'(stripe), STRIPE_SIGNATURE_LOW, low);
      ring_read(3'(stripe), STRIPE_SIGNATURE_HIGH, high);
      $display("partition %0d signature %08h", stripe, {high, low});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("BIST check failed");
    end
    $finish;
  end

endmodule

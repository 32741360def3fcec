`timescale 1ns/1ps

module stripe_bist_reset_tb;

  localparam real CLK_PERIOD_NS = 6.4;
  localparam int RESET_CYCLES = 24;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT = 1000;
  localparam int BIST_LIMIT = 4000;
  localparam real MAXIMUM_TIME_NS = 2.0e5;

  localparam logic [7:0] CONTROL = 8'h84;
  localparam logic [7:0] STATUS = 8'h85;
  localparam logic [7:0] SIGNATURE_LOW = 8'h86;
  localparam logic [7:0] SIGNATURE_HIGH = 8'h87;
  localparam logic [31:0] SIGNATURE = 32'h3066_5F65;
  localparam logic [15:0] STATUS_IDLE = 16'h0002;
  localparam logic [15:0] STATUS_DONE = 16'h000A;

  // codes of the partition's BIST controller
  localparam int IDLE = 0;
  localparam int DRAIN = 1;
  localparam int ENTER = 2;
  localparam int START = 3;
  localparam int RUN = 4;
  localparam int STOP = 5;
  localparam int LEAVE = 6;
  localparam string PHASE_NAME [7] = '{"IDLE", "DRAIN", "ENTER", "START", "RUN", "STOP", "LEAVE"};

  // bist_clock, bist_en and bist_men as the controller leaves them on entering each phase
  localparam logic [2:0] PHASE_OUTPUTS [7] = '{3'b100, 3'b000, 3'b000, 3'b100, 3'b111, 3'b111, 3'b110};

  logic        clk = 1'b0;
  // low from the start, so that the synchronizer sees no falling edge, as in sign-off's runs
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [31:0] ev_data = '0;
  logic        feat_valid;
  logic        feat_ready = 1'b1;
  logic [63:0] feat_data;
  logic        feat_last;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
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

  int phase;
  int errors = 0;
  int resets = 0;
  bit started = 1'b0;
  longint cycle = 0;
  longint enable_changes = 0;
  logic bist_en_before = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(MAXIMUM_TIME_NS);
    fail($sformatf("watchdog at %0.1f ns", $realtime));
    finish_run();
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // changes of the BIST enable that the entry assertion judges, with both resets high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started && rst_n === 1'b1 && dut.reset_n === 1'b1 && dut.bist_en !== bist_en_before) begin
      enable_changes++;
    end
    bist_en_before = dut.bist_en;
  end

  // no entry is offered in reset, during the clearing or during a BIST
  always @(negedge clk) begin
    if (started && rst_n === 1'b0 && ev_ready !== 1'b0) begin
      fail($sformatf("ev_ready %b with rst_n low", ev_ready));
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [15:0] data, output logic [15:0] read_data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    read_data = 'x;
    repeat (4) begin
      @(posedge clk);
      if (cfg_rvalid === 1'b1) begin
        read_data = cfg_rdata;
      end
    end
    @(negedge clk);
  endtask

  task automatic expect_status(input logic [15:0] expected, input string when);
    logic [15:0] value;
    register_access(1'b0, STATUS, 16'h0000, value);
    if (value !== expected) begin
      fail($sformatf("STATUS %04h %s, expected %04h", value, when, expected));
    end
  endtask

  // the clearing after a release: ev_ready low for at least the 256 clearing cycles
  task automatic wait_cleared(input string when);
    int waited;
    waited = 0;
    while (ev_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ev_ready !== 1'b1) begin
      fail($sformatf("ev_ready still low %0d cycles after the reset %s", waited, when));
    end else if (waited < CLEAR_CYCLES) begin
      fail($sformatf("ev_ready high %0d cycles after the reset %s, before the clearing", waited, when));
    end else begin
      $display("reset %s: ev_ready after %0d cycles", when, waited);
    end
  endtask

  // called just after a rising edge; returns just after the edge that enters the phase, or a
  // number of edges later
  task automatic wait_phase(input int wanted, input int extra_cycles);
    int waited;
    waited = 0;
    while (int'(dut.u_bist.mode_q) != wanted && waited < BIST_LIMIT) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (int'(dut.u_bist.mode_q) != wanted) begin
      fail($sformatf("phase %s not reached", PHASE_NAME[wanted]));
    end
    repeat (extra_cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // rst_n falls somewhere within the cycle and is released at a falling edge after 24 cycles
  task automatic pulse_reset(input string when);
    #($urandom_range(0, 62) / 10.0);
    $display("rst_n low in %s, element %0d, address %0d (%s)", PHASE_NAME[int'(dut.u_bist.mode_q)],
             dut.u_bist.element_q, dut.u_bist.address_q, when);
    rst_n = 1'b0;
    resets++;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_cleared(when);
  endtask

  task automatic run_bist(output logic [31:0] signature);
    logic [15:0] value;
    int rounds;
    register_access(1'b1, CONTROL, 16'h0001, value);
    rounds = 0;
    do begin
      register_access(1'b0, STATUS, 16'h0000, value);
      rounds++;
    end while (value !== STATUS_DONE && rounds * 7 < BIST_LIMIT);
    if (value !== STATUS_DONE) begin
      fail($sformatf("BIST not done after %0d cycles, STATUS %04h", rounds * 7, value));
    end
    register_access(1'b0, SIGNATURE_LOW, 16'h0000, value);
    signature[15:0] = value;
    register_access(1'b0, SIGNATURE_HIGH, 16'h0000, value);
    signature[31:16] = value;
  endtask

  task automatic finish_run();
    $display("phase %s: %0d resets, %0d BIST enable changes judged, %0d cycles",
             PHASE_NAME[phase], resets, enable_changes, cycle);
    if (enable_changes == 0) begin
      fail("the assertion judged no change of the BIST enable");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] signature;
    logic [15:0] value;
    int offset;

    if (!$value$plusargs("phase=%d", phase) || phase < IDLE || phase > LEAVE) begin
      $display("BENCH FAIL +phase=0 to 6 is required");
      $finish;
    end

    // Random start in the chosen phase, with the synchronizer out of reset so that the first
    // rising edge still sees the start state. The synchronizer takes the reset at that edge.
    dut.u_reset_sync.stage = 1'b1;
    dut.u_reset_sync.q = 1'b1;
    dut.u_bist.mode_q = 3'(phase);
    {dut.u_bist.bist_clock, dut.u_bist.bist_en, dut.u_bist.bist_men} = PHASE_OUTPUTS[phase];
    @(posedge clk);
    $display("start in %s, reset from time zero", PHASE_NAME[phase]);
    @(negedge clk);
    started = 1'b1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    resets++;

    // a reset in the same phase of the clearing that follows, which runs from ENTER to LEAVE
    if (phase >= ENTER) begin
      while (dut.reset_n !== 1'b1) begin
        @(posedge clk);
        #0.1;
      end
      wait_phase(phase, phase == RUN ? $urandom_range(0, 254) : 0);
      pulse_reset("in the clearing");
    end else begin
      wait_cleared("from the start");
    end
    expect_status(STATUS_IDLE, "after the clearing");

    // a reset in the same phase of a BIST; in IDLE, just after a finished one
    if (phase == IDLE) begin
      run_bist(signature);
      pulse_reset("after a BIST");
    end else begin
      // the march starts three cycles after the write, before an access would end
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = CONTROL;
      cfg_wdata = 16'h0001;
      @(posedge clk);
      #0.1;
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
      offset = phase == RUN ? $urandom_range(0, 2814) : phase == DRAIN ? $urandom_range(0, 6) : 0;
      wait_phase(phase, offset);
      pulse_reset("in a BIST");
    end
    expect_status(STATUS_IDLE, "after a reset");

    // a whole BIST after all that, with its signature
    run_bist(signature);
    if (signature !== SIGNATURE) begin
      fail($sformatf("signature %08h, expected %08h", signature, SIGNATURE));
    end else begin
      $display("signature %08h", signature);
    end
    expect_status(STATUS_DONE, "after the BIST");
    finish_run();
  end

endmodule

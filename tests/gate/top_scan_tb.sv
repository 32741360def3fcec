`timescale 1ns/1ps

module top_scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int MAXIMUM_LENGTH = 8192;
  localparam int EXTRA_BITS = 96;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.0;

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

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAXIMUM_LENGTH + EXTRA_BITS];
  int checked [CHAINS];
  int errors;
  int shifts;
  bit core_done;
  bit ring_done;

  // both clocks at the shift rate, the ring clock at its own phase
  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // chain lengths and polarities traced from the netlist
  initial begin
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("BENCH FAIL no +chains=%0d from the chain trace", CHAINS);
      $error("chain trace missing");
      $finish;
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          length[chain] > MAXIMUM_LENGTH) begin
        $display("BENCH FAIL no usable +length%0d", chain);
        $error("chain length missing");
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      shifts = shifts > length[chain] ? shifts : length[chain];
    end
    shifts += EXTRA_BITS;
  end

  // a maximal-length sequence per chain, each from its own start state
  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int bit_index = 0; bit_index < MAXIMUM_LENGTH + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // Bit k enters at rising edge k, so before rising edge s the last of L
  // flip-flops holds bit s - L.
  task automatic check_and_drive(input int chain, input int edge_index);
    if (edge_index >= length[chain]) begin
      if (scan_out[chain] !== (pattern[chain][edge_index - length[chain]] ^ invert[chain])) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR chain %0d: scan_out %b before edge %0d, expected bit %0d (%b)", chain,
                   scan_out[chain], edge_index, edge_index - length[chain],
                   pattern[chain][edge_index - length[chain]] ^ invert[chain]);
        end
      end
      checked[chain]++;
    end
    scan_in[chain] = pattern[chain][edge_index];
  endtask

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    ev_valid = 1'b0;
    ev_data = '0;
    feat_ready = 1'b0;
    errors = 0;
    #1;
    fork
      begin
        for (int edge_index = 0; edge_index <= shifts; edge_index++) begin
          @(negedge clk);
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain != RING_CHAIN) begin
              check_and_drive(chain, edge_index);
            end
          end
        end
      end
      begin
        for (int edge_index = 0; edge_index <= shifts; edge_index++) begin
          @(negedge ring_clk);
          check_and_drive(RING_CHAIN, edge_index);
        end
      end
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked at scan_out", chain, length[chain],
               checked[chain]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d wrong bits", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

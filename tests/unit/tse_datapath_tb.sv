module tse_datapath_tb;
  import tse_pkg::*;

  localparam int ROWS = 132;
  localparam int COLUMNS = 36;
  localparam longint NEVER = -64'sd1000000000;

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = !clk;

  // u_in side
  logic         slot_start = 0;
  logic [6:0]   slot_y = 0;
  logic [5:0]   slot_column = 0;
  logic         slot_polarity = 0;
  logic [14:0]  slot_time = 0;
  logic         halo_write = 0;
  logic [6:0]   halo_y = 0;
  logic [5:0]   halo_column = 0;
  logic         halo_polarity = 0;
  logic [14:0]  halo_time = 0;
  logic [14:0]  now = 0;
  logic         time_valid = 0;
  logic [14:0]  scrub_base;

  logic         bist_busy = 0;
  logic         bist_clock = 0;
  logic         bist_en = 0;
  logic         bist_men = 0;
  logic         bist_wen = 0;
  logic         bist_ren = 0;
  logic [7:0]   bist_addr = 0;
  logic [63:0]  bist_din = 0;
  logic [63:0]  bist_bm = 0;
  logic [319:0] bank_dout;

  logic         read_valid;
  logic [319:0] read_word0;
  logic [319:0] read_word1;
  logic [1:0]   read_offset;
  logic [2:0]   read_phase;
  logic [14:0]  read_time;
  logic         read_polarity;

  logic [3:0]   decay_shift = 5;
  logic [3:0]   sum_shift = 6;
  logic [KERNELS*TAPS*4-1:0] weights;
  logic         tap_valid;
  logic [TAPS*9-1:0] tap_values;
  logic         sum_valid;
  logic [KERNELS*SUM_WIDTH-1:0] sums;

  tse_surface u_surface (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .slot_start(slot_start), .slot_y(slot_y), .slot_column(slot_column), .slot_polarity(slot_polarity),
    .slot_time(slot_time), .halo_write(halo_write), .halo_y(halo_y), .halo_column(halo_column),
    .halo_polarity(halo_polarity), .halo_time(halo_time), .now(now), .time_valid(time_valid),
    .scrub_base(scrub_base), .bist_busy(bist_busy), .bist_clock(bist_clock), .bist_en(bist_en),
    .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_din(bist_din), .bist_bm(bist_bm), .bank_dout(bank_dout),
    .read_valid(read_valid), .read_word0(read_word0), .read_word1(read_word1),
    .read_offset(read_offset), .read_phase(read_phase), .read_time(read_time), .read_polarity(read_polarity)
  );

  tse_taps u_taps (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .read_valid(read_valid), .read_word0(read_word0), .read_word1(read_word1),
    .read_offset(read_offset), .read_phase(read_phase), .read_time(read_time), .read_polarity(read_polarity),
    .decay_shift(decay_shift), .tap_valid(tap_valid), .tap_values(tap_values)
  );

  tse_sum u_sum (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .tap_valid(tap_valid), .tap_values(tap_values), .weights(weights), .sum_shift(sum_shift),
    .sum_valid(sum_valid), .sums(sums)
  );

  // reference state: unwrapped relative time and polarity of each stored pixel
  longint pixel_time [ROWS][COLUMNS];
  bit     pixel_polarity [ROWS][COLUMNS];
  int     weight [KERNELS][TAPS];

  typedef struct {
    longint cycle;
    int     sum [KERNELS];
  } expect_t;
  expect_t expected [$];

  longint cycle = 0;
  longint last_slot = -100;
  longint first_time;
  longint true_now;          // unwrapped time of the last entry
  bit     started = 0;
  int     errors = 0;
  int     slots = 0;
  int     halos = 0;
  int     time_entries = 0;
  int     hold_cycles = 0;
  int     checked = 0;
  int     nonzero_taps = 0;
  int     passes = 0;
  int     collisions = 0;
  logic [14:0] last_base = 15'd16384;

  // pending head entry
  bit     head_valid = 0;
  int     head_kind;         // 0 time, 1 own, 2 halo
  int     head_y;
  int     head_column;
  bit     head_polarity;
  longint head_time;

  // phase parameters
  int     ph_time_step;
  int     ph_big_step_percent;
  int     ph_halo_percent;
  int     ph_time_percent;
  int     ph_y_low;
  int     ph_y_high;
  int     ph_column_low;
  int     ph_column_high;

  function automatic int decay_value(longint age, int shift);
    longint a;
    int m [32] = '{255, 250, 244, 239, 234, 229, 224, 219, 214, 210, 205, 201, 197, 192, 188, 184,
                   180, 176, 173, 169, 165, 162, 158, 155, 152, 148, 145, 142, 139, 136, 133, 130};
    if (age >= 16384) return 0;
    a = age >> shift;
    if (a >= 256) return 0;
    return m[a % 32] >> (a / 32);
  endfunction

  function automatic int rel15(longint t);
    return int'((t - first_time + 16384) % 32768);
  endfunction

  task automatic reference_slot(int y, int column, bit polarity, longint t);
    expect_t e;
    int v [TAPS];
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        int r = y + 2 + dy;
        int c = column + dx;
        int tap = 5 * (dy + 2) + (dx + 2);
        int value = 0;
        if (pixel_time[r][c] != NEVER) begin
          value = decay_value(t - pixel_time[r][c], int'(decay_shift));
          if (pixel_polarity[r][c] != polarity) value = -value;
        end
        if (value != 0) nonzero_taps++;
        v[tap] = value;
      end
    end
    for (int k = 0; k < KERNELS; k++) begin
      int s = 0;
      for (int tap = 0; tap < TAPS; tap++) s += weight[k][tap] * v[tap];
      e.sum[k] = s >>> int'(sum_shift);
    end
    e.cycle = cycle + 10;
    expected.push_back(e);
  endtask

  task automatic new_head();
    int step;
    int roll = $urandom_range(99);
    if ($urandom_range(99) < ph_big_step_percent) step = $urandom_range(8191);
    else step = $urandom_range(ph_time_step);
    head_time = true_now + step;
    head_polarity = 1'($urandom_range(1));
    head_y = $urandom_range(ph_y_high, ph_y_low);
    if (roll < ph_time_percent) begin
      head_kind = 0;
    end else if (roll < ph_time_percent + ph_halo_percent) begin
      head_kind = 2;
      head_column = $urandom_range(3);
      if (head_column >= 2) head_column += 32;
    end else begin
      head_kind = 1;
      head_column = $urandom_range(ph_column_high, ph_column_low);
    end
    head_valid = 1;
  endtask

  // one cycle of the entry side, called just after the rising edge
  task automatic entry_cycle(bit allow);
    bit take = 0;
    bit held;
    longint since = cycle - last_slot;
    slot_start = 0;
    halo_write = 0;
    if (!allow) return;
    if (!head_valid) new_head();
    if (!started) begin
      first_time = head_time;
      held = 0;
    end else begin
      held = 15'(rel15(head_time) - int'(scrub_base)) >= 15'd12288;
    end
    if (held) begin
      hold_cycles++;
      return;
    end
    case (head_kind)
      0: take = 1;
      1: take = since >= 5;
      default: take = since >= 5 || since == 3 || since == 4;
    endcase
    if (!take) return;
    head_valid = 0;
    started = 1;
    true_now = head_time;
    case (head_kind)
      0: time_entries++;
      1: begin
        slot_start = 1;
        slot_y = 7'(head_y);
        slot_column = 6'(head_column);
        slot_polarity = head_polarity;
        slot_time = 15'(rel15(head_time));
        reference_slot(head_y, head_column, head_polarity, head_time);
        pixel_time[head_y + 2][head_column] = head_time;
        pixel_polarity[head_y + 2][head_column] = head_polarity;
        last_slot = cycle;
        slots++;
      end
      default: begin
        halo_write = 1;
        halo_y = 7'(head_y);
        halo_column = 6'(head_column);
        halo_polarity = head_polarity;
        halo_time = 15'(rel15(head_time));
        pixel_time[head_y + 2][head_column] = head_time;
        pixel_polarity[head_y + 2][head_column] = head_polarity;
        halos++;
      end
    endcase
  endtask

  // output check, every cycle
  task automatic check_cycle();
    if (sum_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: sum_valid without a slot", cycle);
        errors++;
        return;
      end
      e = expected.pop_front();
      if (e.cycle != cycle) begin
        $display("ERROR cycle %0d: sum_valid expected in cycle %0d", cycle, e.cycle);
        errors++;
      end
      for (int k = 0; k < KERNELS; k++) begin
        int got = int'(signed'(sums[k*SUM_WIDTH +: SUM_WIDTH]));
        if (got != e.sum[k]) begin
          if (errors < 20) $display("ERROR cycle %0d kernel %0d: sum %0d, expected %0d", cycle, k, got, e.sum[k]);
          errors++;
        end
      end
      checked++;
    end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
      $display("ERROR cycle %0d: missing sum_valid", cycle);
      errors++;
      void'(expected.pop_front());
    end
  endtask

  // scrub observation: collisions clear mask bits between read and write
  always @(posedge clk) begin
    if (u_surface.u_port0.scrub_hit & u_surface.u_port0.scrub_mask & {4{u_surface.u_port0.scrub_read_pins | u_surface.u_port0.scrub_read_capture | u_surface.u_port0.scrub_check | u_surface.u_port0.scrub_pending}}) collisions++;
    if (u_surface.u_port1.scrub_hit & u_surface.u_port1.scrub_mask & {4{u_surface.u_port1.scrub_read_pins | u_surface.u_port1.scrub_read_capture | u_surface.u_port1.scrub_check | u_surface.u_port1.scrub_pending}}) collisions++;
    if (u_surface.u_port2.scrub_hit & u_surface.u_port2.scrub_mask & {4{u_surface.u_port2.scrub_read_pins | u_surface.u_port2.scrub_read_capture | u_surface.u_port2.scrub_check | u_surface.u_port2.scrub_pending}}) collisions++;
    if (u_surface.u_port3.scrub_hit & u_surface.u_port3.scrub_mask & {4{u_surface.u_port3.scrub_read_pins | u_surface.u_port3.scrub_read_capture | u_surface.u_port3.scrub_check | u_surface.u_port3.scrub_pending}}) collisions++;
    if (u_surface.u_port4.scrub_hit & u_surface.u_port4.scrub_mask & {4{u_surface.u_port4.scrub_read_pins | u_surface.u_port4.scrub_read_capture | u_surface.u_port4.scrub_check | u_surface.u_port4.scrub_pending}}) collisions++;
    if (scrub_base != last_base) begin
      passes++;
      last_base = scrub_base;
    end
  end

  task automatic run_cycles(int count, bit allow);
    repeat (count) begin
      @(posedge clk);
      #1;
      cycle++;
      check_cycle();
      now = started ? 15'(rel15(true_now)) : 15'd0;
      time_valid = started;
      entry_cycle(allow);
    end
  endtask

  // directed scrub collisions: a write lands 1 to 4 cycles after the scrub read of its word
  function automatic logic [4:0] scrub_reading();
    return {u_surface.u_port4.scrub_read_pins, u_surface.u_port3.scrub_read_pins, u_surface.u_port2.scrub_read_pins,
            u_surface.u_port1.scrub_read_pins, u_surface.u_port0.scrub_read_pins};
  endfunction

  task automatic collision_phase(int count);
    int done = 0;
    int start_collisions = collisions;
    int start_checked = checked;
    while (done < count) begin
      int port = -1;
      int address;
      int row;
      int y;
      int column;
      int own_column;
      logic [4:0] reading;
      run_cycles(1, 0);
      reading = scrub_reading();
      for (int p = 0; p < 5; p++) if (reading[p]) port = p;
      if (port < 0) continue;
      address = int'(u_surface.scrub_address);
      row = 5 * (address / 9) + port;
      y = row - 2;
      if (y < 0 || y > 127) continue;
      column = 4 * (address % 9) + $urandom_range(3);
      if (done % 4 != 0) run_cycles(done % 4, 0);
      halo_write = 1;
      halo_y = 7'(y);
      halo_column = 6'(column);
      halo_polarity = 1'($urandom_range(1));
      halo_time = 15'(rel15(true_now));
      pixel_time[row][column] = true_now;
      pixel_polarity[row][column] = halo_polarity;
      halos++;
      run_cycles(8, 0);
      own_column = column < 2 ? 2 : column > 33 ? 33 : column;
      slot_start = 1;
      slot_y = 7'(y);
      slot_column = 6'(own_column);
      slot_polarity = 1'($urandom_range(1));
      slot_time = 15'(rel15(true_now));
      reference_slot(y, own_column, slot_polarity, true_now);
      pixel_time[row][own_column] = true_now;
      pixel_polarity[row][own_column] = slot_polarity;
      last_slot = cycle;
      slots++;
      done++;
    end
    drain();
    $display("phase collide    %0d directed writes, %0d slots checked, %0d collisions, errors so far %0d",
             count, checked - start_checked, collisions - start_collisions, errors);
  endtask

  task automatic clear_memories();
    @(posedge clk);
    #1;
    bist_busy = 1;
    bist_clock = 1;
    time_valid = 0;
    @(posedge clk);
    #1;
    bist_en = 1;
    @(posedge clk);
    #1;
    for (int a = 0; a < 256; a++) begin
      bist_men = 1;
      bist_wen = 1;
      bist_addr = 8'(a);
      bist_din = 64'd0;
      bist_bm = {64{1'b1}};
      @(posedge clk);
      #1;
    end
    bist_men = 0;
    bist_wen = 0;
    @(posedge clk);
    #1;
    bist_en = 0;
    @(posedge clk);
    #1;
    bist_busy = 0;
    bist_clock = 0;
    started = 0;
    head_valid = 0;
    true_now = 0;
    last_slot = -100;
    for (int r = 0; r < ROWS; r++) for (int c = 0; c < COLUMNS; c++) pixel_time[r][c] = NEVER;
  endtask

  task automatic drain();
    run_cycles(20, 0);
    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic phase(string name, int entries, int time_step, int big_percent, int halo_percent,
                       int time_percent, int y_low, int y_high, int column_low, int column_high);
    int start_slots = slots;
    int start_checked = checked;
    int start_hold = hold_cycles;
    int start_passes = passes;
    int start_collisions = collisions;
    int start_nonzero = nonzero_taps;
    int target = slots + halos + time_entries + entries;
    longint start_cycle = cycle;
    ph_time_step = time_step;
    ph_big_step_percent = big_percent;
    ph_halo_percent = halo_percent;
    ph_time_percent = time_percent;
    ph_y_low = y_low;
    ph_y_high = y_high;
    ph_column_low = column_low;
    ph_column_high = column_high;
    while (slots + halos + time_entries < target) run_cycles(1, 1);
    drain();
    $display("phase %-10s decay %0d shift %0d: %0d cycles, %0d slots checked, %0d nonzero taps, %0d hold cycles, %0d passes, %0d collisions, errors so far %0d",
             name, decay_shift, sum_shift, cycle - start_cycle, checked - start_checked, nonzero_taps - start_nonzero,
             hold_cycles - start_hold, passes - start_passes, collisions - start_collisions, errors);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < KERNELS; k++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        weight[k][tap] = $urandom_range(15) - 8;
        weights[(k*TAPS+tap)*4 +: 4] = 4'(weight[k][tap]);
      end
    end
    for (int r = 0; r < ROWS; r++) for (int c = 0; c < COLUMNS; c++) pixel_time[r][c] = NEVER;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1;
    clear_memories();

    // first events after clearing, all neighbours expired
    decay_shift = 4'd5;
    sum_shift = 4'd0;
    phase("first", 200, 30, 0, 10, 0, 0, 127, 2, 33);

    collision_phase(400);

    // busy partition on a small area, time wraps several times
    decay_shift = 4'($urandom_range(3));
    sum_shift = 4'($urandom_range(4));
    phase("dense", 30000, 12, 0, 25, 0, 20, 24, 2, 9);

    // full stripe with halos and fast time, hold rule in use
    decay_shift = 4'($urandom_range(9, 6));
    sum_shift = 4'($urandom_range(8));
    phase("wide", 30000, 400, 2, 30, 5, 0, 127, 2, 33);

    // quiet scene of time entries across several wraps, then events near old pixels
    decay_shift = 4'd6;
    phase("quiet", 60, 8191, 0, 0, 100, 0, 127, 2, 33);
    phase("after", 2000, 20, 0, 20, 0, 0, 127, 2, 33);

    // sensor edges, rows 0, 1, 126, 127 and edge columns
    decay_shift = 4'($urandom_range(15));
    sum_shift = 4'($urandom_range(15));
    phase("edges", 5000, 30, 1, 30, 5, 0, 3, 2, 5);
    phase("edges2", 5000, 30, 1, 30, 5, 124, 127, 30, 33);

    // cleared again mid-stream
    clear_memories();
    phase("recleared", 3000, 50, 1, 20, 5, 0, 127, 2, 33);

    $display("slots %0d, halos %0d, time entries %0d, checked %0d, passes %0d, collisions %0d, errors %0d",
             slots, halos, time_entries, checked, passes, collisions, errors);
    if (errors == 0 && collisions > 0 && checked == slots) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #400000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule

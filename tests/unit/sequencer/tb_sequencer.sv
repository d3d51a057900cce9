module tb_sequencer;

  import tb_sequencer_pkg::*;

  localparam int BEATS_PER_PLANE = ROWS * 16;
  localparam longint TIMEOUT = 400000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         hold = 1'b0;

  logic         event_valid;
  logic         event_swap;
  logic         event_slot;
  logic [2:0]   event_pass;
  logic [3:0]   event_index;
  logic         event_unload;
  logic         event_load;
  logic         event_load_ct;
  logic [7:0]   event_load_exp;
  logic [3:0]   event_load_set;
  logic         engine_busy;
  logic         engine_resident;

  logic         pair_ready;
  logic [7:0]   header_exp;
  logic [3:0]   header_xset;
  logic [3:0]   header_yset;
  logic [7:0]   header_tag;
  logic         header_take;
  logic         beat_reserve;
  logic         holding;
  logic [127:0] load_noc_data;
  int           arrived_items;

  logic         egress_space;
  logic         egress_reserve;
  logic         egress_first;
  logic [5:0]   egress_column;
  logic [7:0]   egress_tag;
  logic [3:0]   egress_xset;
  logic [3:0]   egress_yset;
  int           sent_pencils;
  longint       last_send_cycle;

  logic         ct_read;
  logic         ct_read_half;
  logic [4:0]   ct_read_pair;
  logic [3:0]   ct_read_beat;
  logic [3:0]   ct_read_rotation;
  logic         ct_read_parity;
  logic         ct_write;
  logic [5:0]   ct_write_row;
  logic [3:0]   ct_write_beat;
  logic [3:0]   ct_write_rotation;
  logic         ct_write_parity;
  logic [15:0]  ct_exp_max;
  logic [127:0] load_ct_data;

  logic         unload_valid;
  logic         unload_first;
  logic [127:0] unload_data;
  logic [7:0]   unload_exp;

  logic         conflict_stall;
  logic         drained;

  always #5 clk = !clk;

  // units under test
  ksp_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .event_valid       (event_valid),
    .event_swap        (event_swap),
    .event_slot        (event_slot),
    .event_pass        (event_pass),
    .event_index       (event_index),
    .event_unload      (event_unload),
    .event_load        (event_load),
    .event_load_ct     (event_load_ct),
    .event_load_exp    (event_load_exp),
    .event_load_set    (event_load_set),
    .engine_busy       (engine_busy),
    .pair_ready        (pair_ready),
    .header_exp        (header_exp),
    .header_xset       (header_xset),
    .header_yset       (header_yset),
    .header_tag        (header_tag),
    .header_take       (header_take),
    .beat_reserve      (beat_reserve),
    .holding           (holding),
    .egress_space      (egress_space),
    .egress_reserve    (egress_reserve),
    .egress_first      (egress_first),
    .egress_column     (egress_column),
    .egress_tag        (egress_tag),
    .egress_xset       (egress_xset),
    .egress_yset       (egress_yset),
    .ct_read           (ct_read),
    .ct_read_half      (ct_read_half),
    .ct_read_pair      (ct_read_pair),
    .ct_read_beat      (ct_read_beat),
    .ct_read_rotation  (ct_read_rotation),
    .ct_read_parity    (ct_read_parity),
    .ct_write          (ct_write),
    .ct_write_row      (ct_write_row),
    .ct_write_beat     (ct_write_beat),
    .ct_write_rotation (ct_write_rotation),
    .ct_write_parity   (ct_write_parity),
    .ct_exp_max        (ct_exp_max),
    .conflict_stall    (conflict_stall),
    .drained           (drained)
  );

  ksp_corner_turn u_corner_turn (
    .clk               (clk),
    .reset             (reset),
    .scan_mode         (1'b0),
    .ct_read           (ct_read),
    .ct_read_half      (ct_read_half),
    .ct_read_pair      (ct_read_pair),
    .ct_read_beat      (ct_read_beat),
    .ct_read_rotation  (ct_read_rotation),
    .ct_read_parity    (ct_read_parity),
    .ct_write          (ct_write),
    .ct_write_row      (ct_write_row),
    .ct_write_beat     (ct_write_beat),
    .ct_write_rotation (ct_write_rotation),
    .ct_write_parity   (ct_write_parity),
    .unload_valid      (unload_valid),
    .unload_first      (unload_first),
    .unload_data       (unload_data),
    .unload_exp        (unload_exp),
    .load_ct_data      (load_ct_data),
    .ct_exp_max        (ct_exp_max)
  );

  // stand-ins
  tb_engine u_engine (
    .clk            (clk),
    .reset          (reset),
    .event_valid    (event_valid),
    .event_swap     (event_swap),
    .event_slot     (event_slot),
    .event_pass     (event_pass),
    .event_index    (event_index),
    .event_unload   (event_unload),
    .event_load     (event_load),
    .event_load_ct  (event_load_ct),
    .event_load_exp (event_load_exp),
    .unload_valid   (unload_valid),
    .unload_first   (unload_first),
    .unload_data    (unload_data),
    .unload_exp     (unload_exp),
    .load_noc_data  (load_noc_data),
    .load_ct_data   (load_ct_data),
    .engine_busy    (engine_busy),
    .resident       (engine_resident)
  );

  tb_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold),
    .holding        (holding),
    .pair_ready     (pair_ready),
    .header_exp     (header_exp),
    .header_xset    (header_xset),
    .header_yset    (header_yset),
    .header_tag     (header_tag),
    .header_take    (header_take),
    .beat_reserve   (beat_reserve),
    .load_noc_data  (load_noc_data),
    .arrived_items  (arrived_items)
  );

  tb_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .egress_space    (egress_space),
    .egress_reserve  (egress_reserve),
    .egress_first    (egress_first),
    .egress_column   (egress_column),
    .egress_tag      (egress_tag),
    .egress_xset     (egress_xset),
    .egress_yset     (egress_yset),
    .unload_valid    (unload_valid),
    .unload_first    (unload_first),
    .unload_data     (unload_data),
    .unload_exp      (unload_exp),
    .sent_pencils    (sent_pencils),
    .last_send_cycle (last_send_cycle)
  );

  // monitors
  typedef struct {
    longint       due;
    logic [127:0] data;
    int           number;
  } delivery_t;

  typedef struct {
    longint      due;
    logic [10:0] address;
    int          half;
  } access_t;

  longint    cycle;
  longint    first_event_cycle;
  int        x_loaded;
  int        y_loaded;
  int        write_beats;
  int        read_beats;
  delivery_t deliveries [$];
  access_t   word_writes [$];
  access_t   word_reads [$];
  logic [1:0] unread [2048];
  logic [7:0] write_banks_at [longint];
  logic [7:0] read_banks_at [longint];
  longint    plane_start [MAX_PLANES];

  // conflict cycles of each y round that also unloads an x pair
  logic      in_swap;
  int        swap_conflicts;
  int        swap_read_plane;
  int        swap_read_pair;
  int        swap_write_pair;
  logic      holding_before;
  logic      swap_writes;
  int        total_stalls;
  int        y_rounds;
  int        round_conflicts_sum;
  int        worst_conflicts;
  int        worst_plane;
  int        worst_pair;
  int        conflict_histogram [int];

  always @(posedge clk) begin
    if (reset) begin
      cycle = 0;
      first_event_cycle = -1;
      x_loaded = 0;
      y_loaded = 0;
      write_beats = 0;
      read_beats = 0;
      deliveries.delete();
      word_writes.delete();
      word_reads.delete();
      write_banks_at.delete();
      read_banks_at.delete();
      for (int a = 0; a < 2048; a++)
        unread[a] = 2'b00;
      in_swap = 1'b0;
      total_stalls = 0;
    end else begin
      if (event_valid && first_event_cycle < 0)
        first_event_cycle = cycle;

      check_event_stream();
      check_loads();
      count_conflicts();
      check_corner_turn_commands();
      check_words();
      check_drained();
      holding_before = holding;
      cycle++;
    end
  end

  function automatic void check_event_stream();
    logic swap_beat;
    swap_beat = event_valid & event_swap;
    if (beat_reserve != (swap_beat & event_load & !event_load_ct))
      fail("beat_reserve does not match the swap beat");
    if (ct_read != (swap_beat & event_load & event_load_ct))
      fail("ct_read does not match the swap beat");
    if ((egress_reserve | ct_write) != (swap_beat & event_unload) || (egress_reserve & ct_write))
      fail("unload goes to neither or both of egress and corner-turn");
    if (egress_reserve & (egress_first != (event_index == 4'd0)))
      fail("egress_first does not mark beat 0");
  endfunction

  function automatic void check_loads();
    int p;
    int r;
    if (!(event_valid & event_swap & event_load & (event_index == 4'd0)))
      return;
    if (event_load_ct) begin
      p = y_loaded / ROWS;
      if (event_load_exp != plane_max(p) || event_load_set != row_yset[p][0])
        fail($sformatf("y pencil %0d loaded with exponent %0d set %0d", y_loaded, signed'(event_load_exp),
                       event_load_set));
      y_loaded++;
    end else begin
      p = x_loaded / ROWS;
      r = x_loaded % ROWS;
      if (event_load_exp != row_exp[p][r] || event_load_set != row_xset[p][r])
        fail($sformatf("x pencil %0d loaded with exponent %0d set %0d", x_loaded, signed'(event_load_exp),
                       event_load_set));
      x_loaded++;
    end
  endfunction

  function automatic void check_corner_turn_commands();
    int p;
    int k;
    int half;
    int beat;
    int row;
    logic [7:0] banks;
    logic [10:0] address;

    if (ct_write) begin
      p = write_beats / BEATS_PER_PLANE;
      row = (write_beats / 16) % ROWS;
      beat = write_beats % 16;
      if (ct_write_row != 6'(row) || ct_write_beat != 4'(beat) || ct_write_rotation != 4'(p % 11)
          || ct_write_parity != 1'(p % 2))
        fail($sformatf("ct write %0d: row %0d beat %0d rotation %0d parity %0d", write_beats, ct_write_row,
                       ct_write_beat, ct_write_rotation, ct_write_parity));
      if (write_beats % BEATS_PER_PLANE == 0)
        plane_start[p] = cycle;
      banks = '0;
      for (int h = 0; h < 2; h++) begin
        address = physical(row, 2*beat + h, p);
        banks[ksp_pkg::ct_bank(address)] = 1'b1;
        word_writes.push_back('{due: cycle + ksp_pkg::CT_W_OFF, address: address, half: 0});
      end
      if ($countones(banks) != 2)
        fail("two writes of one beat in one bank");
      if (read_banks_at.exists(cycle + ksp_pkg::CT_W_OFF) && (read_banks_at[cycle + ksp_pkg::CT_W_OFF] & banks) != '0)
        fail($sformatf("bank read and written in cycle %0d", cycle + ksp_pkg::CT_W_OFF));
      write_banks_at[cycle + ksp_pkg::CT_W_OFF] = banks;
      write_beats++;
    end

    if (ct_read) begin
      p = read_beats / BEATS_PER_PLANE;
      k = (read_beats / 32) % 32;
      half = (read_beats / 16) % 2;
      beat = read_beats % 16;
      if (ct_read_pair != 5'(k) || ct_read_half != 1'(half) || ct_read_beat != 4'(beat)
          || ct_read_rotation != 4'(p % 11) || ct_read_parity != 1'(p % 2))
        fail($sformatf("ct read %0d: pair %0d half %0d beat %0d rotation %0d parity %0d", read_beats,
                       ct_read_pair, ct_read_half, ct_read_beat, ct_read_rotation, ct_read_parity));
      banks = '0;
      for (int i = 0; i < 4; i++) begin
        address = physical(4*beat + i, k, p);
        banks[ksp_pkg::ct_bank(address)] = 1'b1;
        word_reads.push_back('{due: cycle + ksp_pkg::CT_R_OFF, address: address, half: half});
      end
      if ($countones(banks) != 4)
        fail("two reads of one beat in one bank");
      if (write_banks_at.exists(cycle + ksp_pkg::CT_R_OFF) && (write_banks_at[cycle + ksp_pkg::CT_R_OFF] & banks) != '0)
        fail($sformatf("bank read and written in cycle %0d", cycle + ksp_pkg::CT_R_OFF));
      read_banks_at[cycle + ksp_pkg::CT_R_OFF] = banks;
      deliveries.push_back('{due: cycle + ksp_pkg::LOAD_LAT, data: column_beat(p, 2*k + half, beat),
                             number: read_beats});
      read_beats++;
    end

    if (deliveries.size() > 0 && deliveries[0].due == cycle) begin
      if (load_ct_data !== deliveries[0].data)
        fail($sformatf("y load beat %0d is %h, expected %h", deliveries[0].number, load_ct_data,
                       deliveries[0].data));
      void'(deliveries.pop_front());
    end
    write_banks_at.delete(cycle - 8);
    read_banks_at.delete(cycle - 8);
  endfunction

  // every half word is read once after it is written, before it is written again
  function automatic void check_words();
    while (word_writes.size() > 0 && word_writes[0].due == cycle) begin
      if (unread[word_writes[0].address] != 2'b00)
        fail($sformatf("word %h written before both halves were read", word_writes[0].address));
      unread[word_writes[0].address] = 2'b11;
      void'(word_writes.pop_front());
    end
    while (word_reads.size() > 0 && word_reads[0].due == cycle) begin
      if (!unread[word_reads[0].address][word_reads[0].half])
        fail($sformatf("half %0d of word %h read but not written", word_reads[0].half, word_reads[0].address));
      unread[word_reads[0].address][word_reads[0].half] = 1'b0;
      void'(word_reads.pop_front());
    end
  endfunction

  function automatic void count_conflicts();
    int expected;
    if (conflict_stall) begin
      total_stalls++;
      if (!in_swap)
        fail("conflict stall outside a swap");
      swap_conflicts++;
    end
    if (!(event_valid & event_swap))
      return;
    if (event_slot == 1'b0 && event_index == 4'd0) begin
      in_swap = 1'b1;
      swap_conflicts = 0;
      swap_writes = event_unload & ct_write;
      swap_write_pair = int'(ct_write_row) / 2;
      swap_read_plane = read_beats / BEATS_PER_PLANE;
      swap_read_pair = (read_beats / 32) % 32;
    end
    if (event_slot == 1'b1 && event_index == 4'd15) begin
      in_swap = 1'b0;
      if (event_load & event_load_ct & swap_writes) begin
        expected = enumerated_conflicts(swap_read_plane, swap_read_pair, swap_write_pair);
        if (swap_conflicts != expected)
          fail($sformatf("y round of plane %0d pair %0d with x pair %0d: %0d conflict cycles, enumeration gives %0d",
                         swap_read_plane, swap_read_pair, swap_write_pair, swap_conflicts, expected));
        y_rounds++;
        round_conflicts_sum += swap_conflicts;
        if (conflict_histogram.exists(swap_conflicts))
          conflict_histogram[swap_conflicts]++;
        else
          conflict_histogram[swap_conflicts] = 1;
        if (swap_conflicts > worst_conflicts) begin
          worst_conflicts = swap_conflicts;
          worst_plane = swap_read_plane;
          worst_pair = swap_read_pair;
        end
      end else if (swap_conflicts != 0) begin
        fail("conflict stalls in a swap without corner-turn reads and writes");
      end
    end
  endfunction

  function automatic void check_drained();
    if (drained && (!(holding || holding_before) || event_valid || engine_resident || engine_busy))
      fail($sformatf("drained with holding %0b event %0b resident %0b busy %0b", holding, event_valid,
                     engine_resident, engine_busy));
  endfunction

  // scenario
  string scenario;
  int    seed;

  function automatic void make_plane(input int p);
    int style;
    int base;
    style = p % 3;
    base = $urandom_range(120) - 60;
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < ROWS; s++)
        sample[p][r][s] = $urandom();
      case (style)
        0: row_exp[p][r] = 8'($urandom_range(255));
        1: row_exp[p][r] = 8'(base + int'($urandom_range(20)) - 10);
        default: row_exp[p][r] = (r == 37) ? 8'(base + 3) : 8'(base);
      endcase
      row_xset[p][r] = 4'($urandom_range(15));
      row_yset[p][r] = 4'($urandom_range(15));
      row_tag[p][r] = 8'($urandom_range(255));
    end
    if (style == 0) begin
      row_exp[p][5] = 8'h80;
      row_exp[p][60] = 8'h7f;
    end
  endfunction

  function automatic int item_of(input int pencil, input int beat);
    return pencil * ITEMS_PER_PENCIL + beat;
  endfunction

  task automatic run_clock(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic tick_or_timeout(input string what, inout int waited, input int limit);
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("timeout waiting for %s", what));
      finish();
    end
  endtask

  task automatic drain_at(input int pencil);
    longint start;
    int waited;
    if (pencil > 0) begin
      while (arrived_items <= item_of(pencil - 2, 0))
        @(posedge clk);
    end
    hold = 1'b1;
    waited = 0;
    while (!holding)
      tick_or_timeout("holding", waited, 100000);
    start = cycle;
    waited = 0;
    while (!drained)
      tick_or_timeout("drained", waited, 40000);
    $display("drain before pencil %0d: drained %0d cycles after holding", pencil, cycle - start);
    if (write_beats != 16 * pencil)
      fail($sformatf("drained with %0d of %0d row beats written", write_beats, 16 * pencil));
    if (read_beats != BEATS_PER_PLANE * (pencil / ROWS))
      fail($sformatf("drained with %0d of %0d column beats read", read_beats, BEATS_PER_PLANE * (pencil / ROWS)));
    for (int a = 0; a < 2048; a++)
      if (unread[a] != 2'b00)
        fail($sformatf("drained with word %h of the corner-turn still to be read", a));
    repeat (300) begin
      @(posedge clk);
      if (!drained || event_valid)
        fail("activity while drained and holding");
    end
    hold = 1'b0;
  endtask

  task automatic finish();
    int pencils_total;
    real per_pencil;
    longint steady;
    int steady_planes;
    pencils_total = 2 * pencils();
    if (scenario == "sustained") begin
      steady = 0;
      steady_planes = 0;
      for (int p = 2; p < planes - 1; p++) begin
        steady += plane_start[p + 1] - plane_start[p];
        steady_planes++;
      end
      per_pencil = real'(steady) / real'(steady_planes * 2 * ROWS);
      $display("steady state: %0d cycles per plane, %.2f cycles per pencil", steady / steady_planes, per_pencil);
      $display("stream: %0d cycles from the first event to the last egress beat, %.2f per pencil",
               last_send_cycle - first_event_cycle, real'(last_send_cycle - first_event_cycle) / real'(pencils_total));
    end
    if (y_rounds > 0) begin
      $display("conflict cycles per y round: worst %0d (plane %0d, rotation %0d, y pair %0d), mean %.2f over %0d rounds",
               worst_conflicts, worst_plane, worst_plane % 11, worst_pair, real'(round_conflicts_sum) / real'(y_rounds),
               y_rounds);
      foreach (conflict_histogram[count])
        $display("  %0d conflict cycles: %0d rounds", count, conflict_histogram[count]);
    end
    if (total_stalls != round_conflicts_sum)
      fail($sformatf("%0d conflict stalls, %0d counted in y rounds", total_stalls, round_conflicts_sum));
    if (errors == 0) begin
      $display("PASS %s", scenario);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", scenario, errors);
      $fatal(1, "unit test failed");
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "sustained";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ingress_depth=%d", ingress_depth))
      ingress_depth = 32;
    void'($urandom(seed));
    errors = 0;
    egress_stall_percent = 0;
    hold_before.delete();
    for (int i = 0; i <= MAX_ITEMS; i++)
      pause_before[i] = 0;

    case (scenario)
      "sustained": begin
        planes = 13;
      end
      "pauses": begin
        planes = 4;
        egress_stall_percent = 20;
        for (int r = 0; r < ROWS; r += 2) begin
          pause_before[item_of(r, 0)] = 400;
          pause_before[item_of(ROWS + r, 0)] = 400;
          pause_before[item_of(2*ROWS + r + 1, 0)] = 150;
        end
        for (int r = 0; r < ROWS; r += 3)
          pause_before[item_of(2*ROWS + r, 9)] = 40;
      end
      "single": begin
        planes = 1;
        hold_before.push_back(64);
      end
      "drain": begin
        planes = 4;
        egress_stall_percent = 10;
        hold_before = '{0, 64, 128, 192, 256};
      end
      "random": begin
        planes = 5;
        egress_stall_percent = 30;
        for (int i = 0; i < planes * ROWS * ITEMS_PER_PENCIL; i++)
          if ($urandom_range(99) < 3)
            pause_before[i] = $urandom_range(60, 1);
        hold_before.push_back(ROWS * $urandom_range(2, 1));
        hold_before.push_back(ROWS * $urandom_range(5, 3));
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase
    for (int p = 0; p < planes; p++)
      make_plane(p);
    $display("scenario %s, %0d planes, seed %0d, %0d ingress buffer entries", scenario, planes, seed, ingress_depth);

    repeat (4) @(posedge clk);
    reset = 1'b0;

    foreach (hold_before[i])
      drain_at(hold_before[i]);

    while (sent_pencils < pencils()) begin
      @(posedge clk);
      if (cycle > TIMEOUT) begin
        fail($sformatf("timeout with %0d of %0d columns sent", sent_pencils, pencils()));
        finish();
      end
    end
    repeat (200) begin
      @(posedge clk);
      if (event_valid)
        fail("event after the last column");
    end
    if (x_loaded != pencils() || y_loaded != pencils() || write_beats != 16 * pencils()
        || read_beats != 16 * pencils())
      fail($sformatf("%0d x and %0d y pencils loaded, %0d beats written and %0d read", x_loaded, y_loaded,
                     write_beats, read_beats));
    for (int a = 0; a < 2048; a++)
      if (unread[a] != 2'b00)
        fail($sformatf("word %h left unread", a));
    finish();
  end

endmodule

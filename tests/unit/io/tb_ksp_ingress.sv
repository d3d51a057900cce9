module tb_ksp_ingress;

  localparam int LOAD_LAT = ksp_pkg::LOAD_LAT;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         scan_mode = 1'b0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [127:0] noc_in_data = '0;
  logic         noc_in_first = 1'b0;
  logic         noc_in_last = 1'b0;
  logic         hold = 1'b0;
  logic         holding;
  logic         pair_ready;
  logic [7:0]   header_exp;
  logic [3:0]   header_xset;
  logic [3:0]   header_yset;
  logic [7:0]   header_tag;
  logic         header_take = 1'b0;
  logic         beat_reserve = 1'b0;
  logic [127:0] load_noc_data;
  logic         packet_accepted;
  logic         packet_error;

  always #0.5 clk = !clk;

  ksp_ingress dut (.*);

  // beats to send
  logic [127:0] send_data [$];
  logic         send_first [$];
  logic         send_last [$];

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send(logic [127:0] data, logic first, logic last);
    send_data.push_back(data);
    send_first.push_back(first);
    send_last.push_back(last);
  endfunction

  // a header and data_beats beats, the last one with last unless cut
  function automatic void make_packet(int data_beats, bit with_last = 1'b1, int index = -1);
    logic [127:0] header;
    header = random_beat();
    if (index >= 0)
      header[13:8] = 6'(index);
    send(header, 1'b1, with_last & (data_beats == 0));
    for (int i = 0; i < data_beats; i++)
      send(random_beat(), 1'b0, with_last & (i == data_beats - 1));
  endfunction

  function automatic void make_junk(int beats);
    for (int i = 0; i < beats; i++)
      send(random_beat(), 1'b0, ($urandom % 4) == 0);
  endfunction

  // reference framing on the accepted beats
  logic [23:0]  expected_header [$];
  logic [127:0] expected_beat [$];
  bit           model_searching = 1'b1;
  bit           model_in_packet = 1'b0;
  bit           model_tail = 1'b0;
  bit           model_discard = 1'b0;
  int           model_count = 0;
  int           model_rows = 0;
  int           model_packets = 0;
  int           model_errors = 0;
  int           dropped_in_search = 0;

  function automatic void pad_pencil();
    for (int i = model_count; i < 16; i++)
      expected_beat.push_back('0);
  endfunction

  function automatic void model_beat(logic [127:0] data, logic first, logic last);
    if (first && (!model_searching || data[13:8] == 6'd0)) begin
      if (model_in_packet) begin
        pad_pencil();
        model_errors++;
      end else if (last) begin
        model_errors++;
      end
      expected_header.push_back({data[31:16], data[7:0]});
      model_packets++;
      model_searching = 1'b0;
      model_in_packet = !last;
      model_tail = 1'b0;
      model_discard = 1'b0;
      model_count = 0;
      model_rows = (model_rows + 1) % 64;
      if (last)
        pad_pencil();
    end else if (model_searching) begin
      dropped_in_search++;
    end else if (model_in_packet) begin
      expected_beat.push_back(data);
      model_count++;
      if (model_count == 16) begin
        model_in_packet = 1'b0;
        model_tail = !last;
        if (!last)
          model_errors++;
      end else if (last) begin
        model_in_packet = 1'b0;
        model_errors++;
        pad_pencil();
      end
    end else if (model_tail) begin
      model_tail = !last;
    end else if (!model_discard) begin
      model_discard = 1'b1;
      model_errors++;
    end
  endfunction

  function automatic bit model_boundary();
    return model_rows == 0 && !model_in_packet && !model_tail;
  endfunction

  // noc source and hold monitor
  int  gap_percent = 0;
  bit  hold_before = 1'b0;
  bit  boundary_before = 1'b0;
  bit  parked = 1'b0;
  int  hold_waiting = 0;
  int  holds_reached = 0;
  int  parks = 0;
  bit  stale = 1'b0;

  always @(posedge clk) begin
    if (!reset && noc_in_valid && noc_in_ready) begin
      if (hold_before && (boundary_before || parked))
        $error("beat accepted while hold was in force at a plane boundary");
      if (hold && noc_in_first && model_rows == 0 && (model_in_packet || model_tail)
          && (noc_in_data[13:8] == 6'd0 || !model_searching)) begin
        parked = 1'b1;
        parks++;
      end
      model_beat(noc_in_data, noc_in_first, noc_in_last);
      if (stale) begin
        stale = 1'b0;
      end else begin
        void'(send_data.pop_front());
        void'(send_first.pop_front());
        void'(send_last.pop_front());
      end
    end
    if (!reset && holding && !(hold_before && (boundary_before || parked)))
      $error("holding without hold at a plane boundary");
    if (!hold)
      parked = 1'b0;
    if (holding && noc_in_ready)
      $error("ready while holding");
    hold_waiting <= (hold && (model_boundary() || parked) && !holding) ? hold_waiting + 1 : 0;
    if (hold_waiting > 400)
      $error("hold at a plane boundary without holding");
    hold_before <= hold;
    boundary_before <= model_boundary();
    if (!(noc_in_valid & !noc_in_ready)) begin
      if (!reset && send_data.size() != 0 && ($urandom % 100) >= gap_percent) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= send_data[0];
        noc_in_first <= send_first[0];
        noc_in_last <= send_last[0];
      end else begin
        noc_in_valid <= 1'b0;
      end
    end
  end

  // sequencer stand-in: a pair is taken whole once it is ready
  int stall_percent = 0;
  bit stopped = 1'b0;
  int pair_beat = -1;
  int cycle = 0;
  int delivered = 0;
  int pairs_taken = 0;
  logic [127:0] pipe_data [16];
  bit           pipe_valid [16];
  int accepted_pulses = 0;
  int error_pulses = 0;

  always @(posedge clk) begin
    beat_reserve <= 1'b0;
    header_take <= 1'b0;
    if (reset) begin
      pair_beat = -1;
      for (int i = 0; i < 16; i++)
        pipe_valid[i] = 1'b0;
    end else if (pair_beat < 0) begin
      if (pair_ready && !stopped && ($urandom % 100) >= stall_percent) begin
        if (expected_header.size() < 2 || expected_beat.size() < 32)
          $error("pair ready with %0d headers and %0d beats expected", expected_header.size(), expected_beat.size());
        pair_beat = 0;
      end
    end else if (pair_ready && pair_beat > 0) begin
      $error("pair ready while a pair is taken");
    end
    if (!reset && pair_beat >= 0 && (pair_beat % 16 != 0 || ($urandom % 100) >= stall_percent)) begin
      beat_reserve <= 1'b1;
      if (pair_beat % 16 == 0) begin
        header_take <= 1'b1;
        if ({header_yset, header_xset, header_tag, header_exp} != expected_header[0])
          $error("header %h, expected %h", {header_yset, header_xset, header_tag, header_exp}, expected_header[0]);
        void'(expected_header.pop_front());
      end
      pipe_data[(cycle + LOAD_LAT + 1) % 16] = expected_beat.pop_front();
      pipe_valid[(cycle + LOAD_LAT + 1) % 16] = 1'b1;
      pair_beat = (pair_beat == 31) ? -1 : pair_beat + 1;
      if (pair_beat < 0)
        pairs_taken++;
    end
    if (pipe_valid[cycle % 16]) begin
      if (load_noc_data !== pipe_data[cycle % 16])
        $error("beat %0d is %h, expected %h", delivered, load_noc_data, pipe_data[cycle % 16]);
      pipe_valid[cycle % 16] = 1'b0;
      delivered <= delivered + 1;
    end
    if (packet_accepted)
      accepted_pulses <= accepted_pulses + 1;
    if (packet_error)
      error_pulses <= error_pulses + 1;
    cycle <= cycle + 1;
  end

  // A pencil left open or an odd pencil at the end of a phase is completed by
  // one more good packet.
  task automatic wait_idle();
    int waited;
    waited = 0;
    forever begin
      while (send_data.size() != 0 || noc_in_valid)
        @(posedge clk);
      if (model_in_packet)
        make_packet(16);
      while (send_data.size() != 0 || expected_beat.size() > 16 || pair_beat >= 0) begin
        @(posedge clk);
        waited++;
        if (waited > 100000)
          $fatal(1, "stream stuck with %0d beats to send and %0d expected", send_data.size(), expected_beat.size());
      end
      repeat (LOAD_LAT + 40)
        @(posedge clk);
      if (expected_header.size() == 0)
        break;
      if (expected_header.size() == 1)
        make_packet(16);
    end
  endtask

  task automatic check_counts(string phase);
    if (accepted_pulses != model_packets)
      $error("%s: %0d packet_accepted pulses for %0d packets", phase, accepted_pulses, model_packets);
    if (error_pulses != model_errors)
      $error("%s: %0d packet_error pulses for %0d framing errors", phase, error_pulses, model_errors);
    if (delivered != 16 * model_packets)
      $error("%s: %0d beats delivered, expected %0d", phase, delivered, 16 * model_packets);
  endtask

  task automatic core_reset(int cycles);
    #0.1;
    reset = 1'b1;
    repeat (cycles)
      @(posedge clk);
    send_data.delete();
    send_first.delete();
    send_last.delete();
    // a beat left on the port is offered again after the reset
    stale = noc_in_valid;
    expected_header.delete();
    expected_beat.delete();
    for (int i = 0; i < 16; i++)
      pipe_valid[i] = 1'b0;
    model_searching = 1'b1;
    model_in_packet = 1'b0;
    model_tail = 1'b0;
    model_discard = 1'b0;
    model_rows = 0;
    model_count = 0;
    model_packets = 0;
    model_errors = 0;
    accepted_pulses = 0;
    error_pulses = 0;
    delivered = 0;
    #0.1;
    reset = 1'b0;
  endtask

  // random packets with every kind of framing fault
  function automatic void make_faulty(int packets);
    for (int i = 0; i < packets; i++) begin
      case ($urandom % 10)
        0: make_packet(0);
        1: make_packet(1 + $urandom % 15);
        2: make_packet(17 + $urandom % 6);
        3: make_packet($urandom % 16, 1'b0);
        4: make_packet(16 + $urandom % 4, 1'b0);
        5: make_junk(1 + $urandom % 5);
        default: make_packet(16);
      endcase
    end
  endfunction

  initial begin
    int start;
    int first_pair;
    for (int i = 0; i < 16; i++)
      pipe_valid[i] = 1'b0;

    repeat (4)
      @(posedge clk);
    if (noc_in_ready)
      $error("ready during reset");
    #0.1;
    reset = 1'b0;
    #0.1;
    if (!noc_in_ready)
      $error("ready not set in the first cycle after reset");

    // full-rate stream of good packets
    for (int i = 0; i < 64; i++)
      make_packet(16, 1'b1, i);
    start = cycle;
    wait_idle();
    $display("good packets at full rate: %0.2f cycles per packet", real'(cycle - start - LOAD_LAT - 40) / 64.0);
    check_counts("good packets");

    // a source that pauses inside packets and between the rows of a pair
    first_pair = pairs_taken;
    stopped = 1'b1;
    make_packet(16);
    make_packet(16);
    repeat (100)
      @(posedge clk);
    gap_percent = 95;
    stopped = 1'b0;
    make_packet(16);
    make_packet(16);
    repeat (400)
      @(posedge clk);
    gap_percent = 0;
    wait_idle();
    if (pairs_taken != first_pair + 2)
      $error("%0d pairs taken across the pauses, expected 2", pairs_taken - first_pair);

    // every framing fault under gaps and stalls
    gap_percent = 20;
    stall_percent = 30;
    make_faulty(800);
    wait_idle();
    check_counts("framing faults");

    // search for row 0 after a reset in the middle of a packet
    for (int round = 0; round < 20; round++) begin
      make_faulty(6);
      make_packet(5 + $urandom % 10, 1'b0);
      while (send_data.size() > 8)
        @(posedge clk);
      core_reset(2 + $urandom % 4);
      make_junk($urandom % 6);
      make_packet($urandom % 17, 1'b1, 1 + $urandom % 63);
      make_junk($urandom % 3);
      if (round % 2 == 0)
        make_packet(16, 1'b0, 9);
      make_packet(16, 1'b1, 0);
      make_faulty(10);
      wait_idle();
      check_counts($sformatf("search after reset %0d", round));
    end

    // hold at the end of row 63 and at once between planes
    core_reset(3);
    fork
      begin
        make_packet(16, 1'b1, 0);
        for (int plane = 0; plane < 8; plane++) begin
          for (int row = (plane == 0) ? 1 : 0; row < 64; row++) begin
            case ($urandom % 8)
              0: make_packet($urandom % 16);
              1: make_packet(17 + $urandom % 3);
              2: make_packet($urandom % 17, 1'b0);
              3: begin
                make_packet(16);
                make_junk(1 + $urandom % 3);
              end
              default: make_packet(16);
            endcase
          end
        end
        wait_idle();
      end
      begin
        while (send_data.size() > 600) begin
          repeat ($urandom % 1500)
            @(posedge clk);
          #0.1;
          hold = 1'b1;
          for (int i = 0; i < 20000 && !holding; i++)
            @(posedge clk);
          if (!holding)
            $error("hold never reached a plane boundary");
          else
            holds_reached++;
          repeat ($urandom % 200)
            @(posedge clk);
          #0.1;
          hold = 1'b0;
        end
      end
    join
    check_counts("hold");

    // row 63 cut short by the next header while hold is set
    for (int round = 0; round < 4; round++) begin
      first_pair = pairs_taken;
      gap_percent = 60;
      for (int row = 0; row < 63; row++)
        make_packet(16);
      make_packet(3 + $urandom % 10, 1'b0);
      for (int row = 0; row < 64; row++)
        make_packet(16);
      while (!(model_rows == 0 && model_in_packet))
        @(posedge clk);
      #0.1;
      hold = 1'b1;
      while (!holding)
        @(posedge clk);
      repeat (600)
        @(posedge clk);
      if (pairs_taken != first_pair + 32)
        $error("%0d pairs taken before the hold, expected 32", pairs_taken - first_pair);
      #0.1;
      hold = 1'b0;
      wait_idle();
      check_counts("hold after a cut row 63");
    end

    $display("ingress: %0d pairs, %0d holds (%0d at a header after row 63), %0d beats dropped in the search after reset",
             pairs_taken, holds_reached, parks, dropped_in_search);
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "timeout");
  end

endmodule

module tb_ksp_ingress #(
  parameter int DEPTH = 8
);

  localparam int LOAD_LAT = ksp_pkg::LOAD_LAT;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [127:0] noc_in_data = '0;
  logic         noc_in_last = 1'b0;
  logic         hold = 1'b0;
  logic         holding;
  logic         header_valid;
  logic [7:0]   header_exp;
  logic [3:0]   header_xset;
  logic [3:0]   header_yset;
  logic [7:0]   header_tag;
  logic         header_take = 1'b0;
  logic         beat_available;
  logic         beat_reserve = 1'b0;
  logic [127:0] load_noc_data;
  logic         packet_accepted;
  logic         packet_error;

  always #0.5 clk = !clk;

  ksp_ingress #(.DEPTH(DEPTH)) dut (.*);

  // expected pencils
  logic [27:0]  expected_header [$];
  logic [127:0] expected_beat [$];
  logic [127:0] send_data [$];
  logic         send_last [$];
  int           packets_sent = 0;
  int           errors_sent = 0;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // one packet of a header and data_beats beats
  function automatic void make_packet(int data_beats);
    logic [127:0] header;
    logic [127:0] beat;
    header = random_beat();
    expected_header.push_back({header[31:24], header[23:16], header[7:0], 4'd0});
    send_data.push_back(header);
    send_last.push_back(data_beats == 0);
    for (int i = 0; i < data_beats; i++) begin
      beat = random_beat();
      send_data.push_back(beat);
      send_last.push_back(i == data_beats - 1);
      if (i < 16)
        expected_beat.push_back(beat);
    end
    for (int i = data_beats; i < 16; i++)
      expected_beat.push_back('0);
    packets_sent++;
    if (data_beats != 16)
      errors_sent++;
  endfunction

  // noc source
  int gap_percent = 0;
  int accepted_packets = 0;
  bit in_packet = 1'b0;
  int hold_cycles = 0;

  always @(posedge clk) begin
    if (noc_in_valid & noc_in_ready) begin
      if (hold_cycles > 0 && !in_packet && (accepted_packets % 2 == 0)) begin
        $error("beat of row %0d accepted while hold was set at a pair boundary", accepted_packets);
      end
      void'(send_data.pop_front());
      void'(send_last.pop_front());
      in_packet <= !noc_in_last;
      if (noc_in_last)
        accepted_packets <= accepted_packets + 1;
    end
    if (!(noc_in_valid & !noc_in_ready)) begin
      if (!reset && send_data.size() != 0 && ($urandom % 100) >= gap_percent) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= send_data[0];
        noc_in_last <= send_last[0];
      end else begin
        noc_in_valid <= 1'b0;
      end
    end
  end

  // hold and holding
  bit boundary;
  bit hold_delayed = 1'b0;

  always_comb begin
    boundary = !in_packet && (accepted_packets % 2 == 0);
  end

  always @(posedge clk) begin
    hold_cycles <= hold ? hold_cycles + 1 : 0;
    hold_delayed <= hold;
    if (!reset && holding != (hold_delayed && boundary))
      $error("holding is %b with hold %b and boundary %b", holding, hold_delayed, boundary);
    if (holding && noc_in_ready)
      $error("ready while holding");
  end

  // sequencer stand-in
  int stall_percent = 0;
  bit stopped = 1'b0;
  int reserves = 0;
  int pause = 0;
  int sequencer_beat = 0;
  int cycle = 0;
  int delivered = 0;
  logic [127:0] pipe_data [16];
  bit           pipe_valid [16];
  int accepted_pulses = 0;
  int error_pulses = 0;

  always @(posedge clk) begin
    beat_reserve <= 1'b0;
    header_take <= 1'b0;
    if (pause > 0) begin
      pause <= pause - 1;
    end else if (!reset && !stopped && beat_available && (sequencer_beat != 0 || header_valid) && ($urandom % 100) >= stall_percent) begin
      beat_reserve <= 1'b1;
      reserves <= reserves + 1;
      if (sequencer_beat == 0) begin
        header_take <= 1'b1;
        if ({header_yset, header_xset, header_tag, header_exp, 4'd0} != expected_header[0])
          $error("header %h, expected %h", {header_yset, header_xset, header_tag, header_exp}, expected_header[0][27:4]);
        void'(expected_header.pop_front());
      end
      if (expected_beat.size() == 0) begin
        $error("reserve with no beat left");
      end else begin
        pipe_data[(cycle + LOAD_LAT + 1) % 16] = expected_beat.pop_front();
        pipe_valid[(cycle + LOAD_LAT + 1) % 16] = 1'b1;
      end
      sequencer_beat <= (sequencer_beat + 1) % 16;
      if (sequencer_beat == 15 && stall_percent > 0)
        pause <= $urandom % 120;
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

  task automatic wait_idle();
    while (send_data.size() != 0 || expected_beat.size() != 0)
      @(posedge clk);
    repeat (LOAD_LAT + 4)
      @(posedge clk);
  endtask

  initial begin
    int start;
    int first;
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
      make_packet(16);
    start = cycle;
    wait_idle();
    $display("good packets at full rate: %0.2f cycles per packet", real'(cycle - start - LOAD_LAT - 4) / 64.0);

    // one swap's worth of loads after the buffer has filled
    stopped = 1'b1;
    for (int i = 0; i < 4; i++)
      make_packet(16);
    repeat (200)
      @(posedge clk);
    first = reserves;
    stopped = 1'b0;
    while (reserves == first)
      @(posedge clk);
    start = cycle;
    while (reserves < first + 32)
      @(posedge clk);
    $display("32 loads after a fill: %0d cycles", cycle - start + 1);
    wait_idle();

    // short, long and header-only packets under gaps and back-pressure
    gap_percent = 20;
    stall_percent = 30;
    for (int i = 0; i < 600; i++) begin
      case ($urandom % 8)
        0: make_packet(0);
        1: make_packet(1 + $urandom % 15);
        2: make_packet(17 + $urandom % 6);
        default: make_packet(16);
      endcase
    end
    wait_idle();

    // hold at row-pair boundaries
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          case ($urandom % 6)
            0: make_packet($urandom % 16);
            1: make_packet(17 + $urandom % 3);
            default: make_packet(16);
          endcase
        end
        wait_idle();
      end
      begin
        while (send_data.size() > 200) begin
          repeat ($urandom % 300)
            @(posedge clk);
          #0.1;
          hold = 1'b1;
          for (int i = 0; i < 3000 && !holding; i++)
            @(posedge clk);
          if (!holding)
            $error("hold never reached a pair boundary");
          repeat ($urandom % 200)
            @(posedge clk);
          #0.1;
          hold = 1'b0;
        end
      end
    join

    if (accepted_pulses != packets_sent)
      $error("%0d packet_accepted pulses for %0d packets", accepted_pulses, packets_sent);
    if (error_pulses != errors_sent)
      $error("%0d packet_error pulses for %0d bad packets", error_pulses, errors_sent);
    if (delivered != 16 * packets_sent)
      $error("%0d beats delivered, expected %0d", delivered, 16 * packets_sent);

    $display("ingress: %0d packets (%0d repaired), %0d beats checked", packets_sent, errors_sent, delivered);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule

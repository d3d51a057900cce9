module tb_ksp_egress;

  localparam int UNLOAD_LAT = ksp_pkg::UNLOAD_LAT;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         noc_out_valid;
  logic         noc_out_ready = 1'b0;
  logic [127:0] noc_out_data;
  logic         noc_out_first;
  logic         noc_out_last;
  bit           first_due = 1'b1;
  logic         egress_space;
  logic         egress_reserve = 1'b0;
  logic         egress_first = 1'b0;
  logic [5:0]   egress_column = '0;
  logic [7:0]   egress_tag = '0;
  logic [3:0]   egress_xset = '0;
  logic [3:0]   egress_yset = '0;
  logic         unload_valid = 1'b0;
  logic         unload_first = 1'b0;
  logic [127:0] unload_data = '0;
  logic [7:0]   unload_exp = '0;
  logic         packet_sent;

  always #0.5 clk = !clk;

  ksp_egress dut (.*);

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // sequencer and engine stand-ins
  typedef struct {
    bit           valid;
    bit           first;
    logic [127:0] data;
    logic [7:0]   exp;
  } unload_t;

  unload_t      unload_slot [8];
  logic [127:0] expected_beat [$];
  logic         expected_last [$];
  int           packets_wanted = 0;
  int           packets_issued = 0;
  int           beat = 0;
  int           cycle = 0;
  int           reserves = 0;
  int           reserve_percent = 100;
  int           corner_turn_percent = 0;
  logic [7:0]   pencil_exp;
  logic [7:0]   plane_tag;
  logic [3:0]   plane_xset;
  logic [3:0]   plane_yset;

  always @(posedge clk) begin
    egress_reserve <= 1'b0;
    egress_first <= 1'b0;
    if (!reset && packets_issued < packets_wanted && egress_space && ($urandom % 100) < reserve_percent) begin
      unload_t event_unload;
      if (beat == 0) begin
        pencil_exp = 8'($urandom);
        if (packets_issued % 64 == 0) begin
          plane_tag = 8'($urandom);
          plane_xset = 4'($urandom);
          plane_yset = 4'($urandom);
        end
        egress_first <= 1'b1;
        egress_column <= 6'(packets_issued);
        egress_tag <= plane_tag;
        egress_xset <= plane_xset;
        egress_yset <= plane_yset;
        expected_beat.push_back({96'd0, plane_yset, plane_xset, plane_tag, 2'b00, 6'(packets_issued), pencil_exp});
        expected_last.push_back(1'b0);
      end
      egress_reserve <= 1'b1;
      reserves <= reserves + 1;
      event_unload.valid = 1'b1;
      event_unload.first = beat == 0;
      event_unload.data = random_beat();
      event_unload.exp = pencil_exp;
      expected_beat.push_back(event_unload.data);
      expected_last.push_back(beat == 15);
      unload_slot[(cycle + 1 + UNLOAD_LAT) % 8] = event_unload;
      beat <= (beat + 1) % 16;
      if (beat == 15)
        packets_issued <= packets_issued + 1;
    end else if (($urandom % 100) < corner_turn_percent) begin
      unload_slot[(cycle + 1 + UNLOAD_LAT) % 8] = '{1'b1, ($urandom % 16) == 0, random_beat(), 8'($urandom)};
    end
    unload_valid <= unload_slot[(cycle + 1) % 8].valid;
    unload_first <= unload_slot[(cycle + 1) % 8].first;
    unload_data <= unload_slot[(cycle + 1) % 8].data;
    unload_exp <= unload_slot[(cycle + 1) % 8].exp;
    unload_slot[(cycle + 1) % 8].valid = 1'b0;
    cycle <= cycle + 1;
  end

  // noc sink
  int ready_percent = 100;
  int received = 0;
  int sent_pulses = 0;

  always @(posedge clk) begin
    if (noc_out_valid & noc_out_ready) begin
      if (expected_beat.size() == 0) begin
        $error("unexpected beat %h", noc_out_data);
      end else begin
        if (noc_out_data !== expected_beat[0] || noc_out_last !== expected_last[0])
          $error("beat %0d is %h last %b, expected %h last %b", received, noc_out_data, noc_out_last, expected_beat[0], expected_last[0]);
        if (noc_out_first !== first_due)
          $error("beat %0d has first %b", received, noc_out_first);
        first_due = noc_out_last;
        void'(expected_beat.pop_front());
        void'(expected_last.pop_front());
      end
      received <= received + 1;
    end
    if (reset && noc_out_valid)
      $error("valid during reset");
    if (packet_sent)
      sent_pulses <= sent_pulses + 1;
    noc_out_ready <= ($urandom % 100) < ready_percent;
  end

  task automatic run(int packets);
    packets_wanted += packets;
    while (packets_issued < packets_wanted || expected_beat.size() != 0)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  initial begin
    int start;
    int first;
    for (int i = 0; i < 8; i++)
      unload_slot[i].valid = 1'b0;

    repeat (4)
      @(posedge clk);
    #0.1;
    reset = 1'b0;

    // open port
    start = cycle;
    run(64);
    $display("open port: %0.2f cycles per packet", real'(cycle - start) / 64.0);

    // one swap's worth of unloads
    first = reserves;
    packets_wanted += 2;
    while (reserves == first)
      @(posedge clk);
    start = cycle;
    while (reserves < first + 32)
      @(posedge clk);
    $display("32 unloads: %0d cycles", cycle - start + 1);
    run(0);

    // back-pressure, reserve gaps and corner-turn unloads in between
    ready_percent = 60;
    reserve_percent = 70;
    corner_turn_percent = 50;
    run(200);

    // long stalls of the port
    fork
      run(200);
      begin
        while (packets_issued < packets_wanted) begin
          ready_percent = 0;
          repeat ($urandom % 200)
            @(posedge clk);
          ready_percent = 90;
          repeat ($urandom % 100)
            @(posedge clk);
        end
        ready_percent = 100;
      end
    join

    if (sent_pulses != packets_wanted)
      $error("%0d packet_sent pulses for %0d packets", sent_pulses, packets_wanted);
    $display("egress: %0d packets, %0d beats checked", packets_wanted, received);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule

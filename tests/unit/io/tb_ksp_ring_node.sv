module tb_ksp_ring_node;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] CLEAR = 8'h03;
  localparam logic [7:0] PENCILS_IN = 8'h04;
  localparam logic [7:0] PENCILS_OUT = 8'h05;
  localparam logic [7:0] STALLS = 8'h06;
  localparam logic [7:0] RING_STATUS = 8'h07;
  localparam logic [7:0] SET0 = 8'h10;
  localparam logic [7:0] STAGE0 = 8'h20;
  localparam logic [7:0] TABLE = 8'h28;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         core_synchronized;
  logic         ring_synchronized;
  logic         core_reset;
  logic         ring_reset;

  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_first;
  logic         ring_out_pin;

  logic         packet_accepted = 1'b0;
  logic         packet_error = 1'b0;
  logic         packet_sent = 1'b0;
  logic         conflict_stall = 1'b0;
  logic         drained = 1'b0;
  logic         holding = 1'b0;
  logic         hold;
  logic [79:0]  set_config;
  logic         table_write;
  logic         table_select;
  logic [5:0]   table_address;
  logic [255:0] table_data;

  int           failures = 0;

  always #0.588 clk_core = !clk_core;

  initial begin
    #3.3;
    forever #5 clk_ring = !clk_ring;
  end

  // reset release as in the slice
  ksp_sync u_core_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (rst_core_n),
    .data_out (core_synchronized)
  );

  ksp_sync u_ring_sync (
    .clk      (clk_ring),
    .reset    (1'b0),
    .data_in  (rst_ring_n),
    .data_out (ring_synchronized)
  );

  assign core_reset = !core_synchronized;
  assign ring_reset = !ring_synchronized;
  assign ring_out_pin = ring_out_valid & rst_ring_n;

  ksp_ring_node dut (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_mode       (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_first   (ring_in_first),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_first  (ring_out_first),
    .packet_accepted (packet_accepted),
    .packet_error    (packet_error),
    .packet_sent     (packet_sent),
    .conflict_stall  (conflict_stall),
    .drained         (drained),
    .holding         (holding),
    .hold            (hold),
    .set_config      (set_config),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data)
  );

  task automatic fail(string message);
    $error("%s", message);
    failures++;
  endtask

  // core-side events and reference counters
  int           event_percent = 0;
  logic [31:0]  pencils_in_model = '0;
  logic [31:0]  pencils_out_model = '0;
  logic [31:0]  stalls_model = '0;
  int           table_writes = 0;
  logic         last_table_select;
  logic [5:0]   last_table_address;
  logic [255:0] last_table_data;

  always @(posedge clk_core) begin
    if (core_reset) begin
      pencils_in_model <= '0;
      pencils_out_model <= '0;
      stalls_model <= '0;
    end else begin
      pencils_in_model <= pencils_in_model + 32'(packet_accepted);
      pencils_out_model <= pencils_out_model + 32'(packet_sent);
      stalls_model <= stalls_model + 32'(conflict_stall);
    end
    packet_accepted <= ($urandom % 100) < event_percent;
    packet_sent <= ($urandom % 100) < event_percent;
    conflict_stall <= ($urandom % 100) < event_percent;
    if (table_write) begin
      table_writes <= table_writes + 1;
      last_table_select <= table_select;
      last_table_address <= table_address;
      last_table_data <= table_data;
    end
  end

  always @(posedge clk_core) begin
    if (dut.u_registers.pencils_in !== pencils_in_model || dut.u_registers.pencils_out !== pencils_out_model || dut.u_registers.stalls !== stalls_model)
      fail("core counters differ from the reference");
  end

  // shadows must hold one earlier core cycle's registers, all four together
  localparam int HISTORY = 128;
  logic [99:0]  history [HISTORY];
  int           history_count = 0;
  int           oldest_match = 0;
  int           ring_quiet = 0;

  always @(posedge clk_core) begin
    history[history_count % HISTORY] <= {dut.u_registers.packet_error_flag, dut.u_registers.table_error, holding, drained,
                                         dut.u_registers.pencils_in, dut.u_registers.pencils_out, dut.u_registers.stalls};
    history_count <= history_count + 1;
  end

  always @(posedge clk_ring) begin
    logic [99:0] shadow;
    int age;
    shadow = {dut.status_shadow, dut.pencils_in_shadow, dut.pencils_out_shadow, dut.stalls_shadow};
    ring_quiet <= ring_reset ? 0 : ring_quiet + 1;
    if (ring_quiet > 8 && history_count > HISTORY) begin
      age = -1;
      for (int i = 1; i < HISTORY && age < 0; i++) begin
        if (history[(history_count - i) % HISTORY] == shadow)
          age = i;
      end
      if (age < 0)
        fail($sformatf("shadow %h matches no core cycle of the last %0d", shadow, HISTORY));
      else if (age > oldest_match)
        oldest_match <= age;
    end
  end

  // ring controller
  logic [31:0]  command_out;
  logic [31:0]  data_out;

  // inputs change 1 ns after a ring edge, and outputs are sampled then
  task automatic ring_cycle();
    @(posedge clk_ring);
    #1;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_cycle();
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      ring_in_first = 1'($urandom);
    end
  endtask

  task automatic ring_access(logic [7:0] hop, bit write, logic [7:0] address, logic [31:0] data, int gap = 0);
    logic [31:0] command;
    command = {hop, write, 15'($urandom), address};
    ring_cycle();
    ring_in_valid = 1'b1;
    ring_in_data = command;
    ring_in_first = 1'b1;
    ring_cycle();
    command_out = ring_out_data;
    if (!ring_out_valid || !ring_out_first || command_out !== {hop - 8'd1, command[23:0]})
      fail($sformatf("command %h left as %h", command, command_out));
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    repeat (gap) begin
      ring_cycle();
      if (ring_out_valid)
        fail("valid out of an idle ring cycle");
    end
    ring_in_valid = 1'b1;
    ring_in_data = data;
    ring_in_first = 1'b0;
    ring_cycle();
    data_out = ring_out_data;
    if (!ring_out_valid || ring_out_first)
      fail("data word lost");
    if ((hop != 0 || write) && data_out !== data)
      fail($sformatf("data word %h changed to %h", data, data_out));
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(8'd0, 1'b0, address, $urandom, $urandom % 2);
    value = data_out;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_access(8'd0, 1'b1, address, data);
  endtask

  // two writes with their data words two ring cycles apart
  task automatic ring_write_burst(logic [7:0] first_address, logic [31:0] first_data, logic [7:0] second_address, logic [31:0] second_data);
    logic [31:0] words [4];
    words[0] = {8'd0, 1'b1, 15'd0, first_address};
    words[1] = first_data;
    words[2] = {8'd0, 1'b1, 15'd0, second_address};
    words[3] = second_data;
    ring_cycle();
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      ring_in_first = i % 2 == 0;
      ring_cycle();
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  // a write followed by the minimum spacing to the next one
  task automatic write_and_wait(logic [7:0] address, logic [31:0] data);
    ring_write(address, data);
    ring_idle(1);
  endtask

  task automatic reset_core(int length_ns);
    rst_core_n = 1'b0;
    repeat (length_ns)
      #1;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_ring(int length_ns);
    rst_ring_n = 1'b0;
    #0.01;
    if (ring_out_pin)
      fail("ring_out_valid did not fall with the reset input");
    repeat (length_ns)
      #1;
    rst_ring_n = 1'b1;
  endtask

  logic [4:0]   set_model [16];
  logic [31:0]  stage_model [8];
  logic [31:0]  value;
  logic [31:0]  previous [3];
  int           applied_before_core_reset = 0;
  int           applied_before_ring_reset = 0;

  task automatic check_core_copies(bit expected_hold);
    if (hold !== expected_hold)
      fail($sformatf("core hold is %b, expected %b", hold, expected_hold));
    for (int i = 0; i < 16; i++) begin
      if (set_config[5*i +: 5] !== set_model[i])
        fail($sformatf("core set %0d is %h, expected %h", i, set_config[5*i +: 5], set_model[i]));
    end
  endtask

  initial begin
    for (int i = 0; i < 16; i++)
      set_model[i] = '0;

    #60;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(4);

    // reads and hop counts
    expect_read(ID, ksp_pkg::SLICE_ID);
    expect_read(8'h08, '0);
    expect_read(8'hff, '0);
    expect_read(STATUS, '0);
    ring_access(8'd3, 1'b0, ID, 32'h12345678);
    ring_access(8'd255, 1'b0, ID, 32'h9abcdef0);
    ring_access(8'd1, 1'b1, CONTROL, 32'h1);
    ring_idle(8);
    check_core_copies(1'b0);
    expect_read(CONTROL, '0);

    // writes
    write_and_wait(CONTROL, 32'hffff_fff1);
    ring_idle(1);
    check_core_copies(1'b1);
    expect_read(CONTROL, 32'h1);
    for (int i = 0; i < 16; i++) begin
      value = $urandom;
      set_model[i] = value[4:0];
      write_and_wait(SET0 + 8'(i), value);
    end
    ring_idle(2);
    check_core_copies(1'b1);
    for (int i = 0; i < 16; i++)
      expect_read(SET0 + 8'(i), {27'd0, set_model[i]});
    write_and_wait(8'h08, 32'h1);
    write_and_wait(ID, 32'h0);
    write_and_wait(STATUS, 32'hf);
    expect_read(ID, ksp_pkg::SLICE_ID);
    expect_read(RING_STATUS, '0);
    check_core_copies(1'b1);

    // overrun
    ring_write_burst(SET0 + 8'd1, 32'h3, SET0 + 8'd2, 32'h4);
    ring_idle(4);
    set_model[1] = 5'h3;
    check_core_copies(1'b1);
    expect_read(SET0 + 8'd2, {27'd0, set_model[2]});
    expect_read(RING_STATUS, 32'h1);
    ring_write(RING_STATUS, 32'h0);
    expect_read(RING_STATUS, 32'h1);
    ring_write(RING_STATUS, 32'h1);
    expect_read(RING_STATUS, 32'h0);

    // table staging and writes
    for (int i = 0; i < 8; i++) begin
      stage_model[i] = $urandom;
      write_and_wait(STAGE0 + 8'(i), stage_model[i]);
    end
    expect_read(STAGE0, '0);
    drained = 1'b1;
    write_and_wait(TABLE, 32'h0000_012a);
    ring_idle(2);
    if (table_writes != 1 || last_table_select !== 1'b1 || last_table_address !== 6'h2a || last_table_data !== {stage_model[7], stage_model[6], stage_model[5], stage_model[4], stage_model[3], stage_model[2], stage_model[1], stage_model[0]})
      fail("table write with drained");
    drained = 1'b0;
    write_and_wait(TABLE, 32'h0000_0005);
    ring_idle(4);
    if (table_writes != 1)
      fail("table write without drained");
    expect_read(STATUS, 32'h4);
    @(posedge clk_core);
    #0.2;
    packet_error = 1'b1;
    @(posedge clk_core);
    #0.2;
    packet_error = 1'b0;
    ring_idle(4);
    expect_read(STATUS, 32'hc);
    write_and_wait(CLEAR, 32'h4);
    ring_idle(4);
    expect_read(STATUS, 32'h8);
    write_and_wait(CLEAR, 32'h8);
    holding = 1'b1;
    ring_idle(4);
    expect_read(STATUS, 32'h2);
    holding = 1'b0;

    // shadows while the counters run
    event_percent = 30;
    for (int i = 0; i < 3; i++)
      previous[i] = '0;
    for (int n = 0; n < 200; n++) begin
      int which;
      which = $urandom % 3;
      ring_read(PENCILS_IN + 8'(which), value);
      if (value < previous[which])
        fail("counter read went backwards");
      previous[which] = value;
      if (n % 16 == 0)
        drained = !drained;
    end
    if (oldest_match > 80)
      fail($sformatf("shadows lag the core by %0d core cycles", oldest_match));
    drained = 1'b0;

    // core reset, alone and in the middle of a transfer
    for (int n = 0; n < 24; n++) begin
      ring_write(CONTROL, 32'h1);
      repeat (n)
        #0.7;
      if (hold)
        applied_before_core_reset++;
      fork
        reset_core(150);
        begin
          #35;
          ring_write(SET0 + 8'd5, 32'h1f);
          expect_read(RING_STATUS, 32'h2);
          expect_read(PENCILS_IN, '0);
          expect_read(STATUS, '0);
        end
      join
      for (int i = 0; i < 16; i++)
        set_model[i] = '0;
      ring_idle(3);
      check_core_copies(1'b0);
      expect_read(RING_STATUS, 32'h0);
      ring_idle(20);
      check_core_copies(1'b0);
      value = $urandom;
      write_and_wait(SET0 + 8'd9, value);
      set_model[9] = value[4:0];
      ring_idle(1);
      check_core_copies(1'b0);
      write_and_wait(CONTROL, 32'h0);
      expect_read(RING_STATUS, 32'h0);
    end

    // ring reset, alone and in the middle of a transfer
    write_and_wait(CONTROL, 32'h1);
    write_and_wait(SET0 + 8'd3, 32'h15);
    set_model[3] = 5'h15;
    ring_write_burst(SET0 + 8'd4, 32'h2, SET0 + 8'd4, 32'h6);
    set_model[4] = 5'h2;
    ring_idle(4);
    for (int n = 0; n < 24; n++) begin
      if (n > 0) begin
        value = $urandom;
        ring_write(SET0 + 8'd12, value);
        repeat (n)
          #0.4;
      end
      reset_ring(45);
      ring_idle(1);
      if (n > 0 && set_config[5*12 +: 5] === value[4:0] && set_model[12] !== value[4:0]) begin
        set_model[12] = value[4:0];
        applied_before_ring_reset++;
      end
      ring_idle(2);
      expect_read(ID, ksp_pkg::SLICE_ID);
      expect_read(CONTROL, '0);
      expect_read(SET0 + 8'd3, '0);
      expect_read(RING_STATUS, '0);
      ring_idle(20);
      check_core_copies(1'b1);
    end
    write_and_wait(SET0 + 8'd3, 32'h7);
    set_model[3] = 5'h7;
    ring_idle(1);
    check_core_copies(1'b1);
    expect_read(SET0 + 8'd3, 32'h7);

    // both resets together
    fork
      reset_core(50);
      reset_ring(50);
    join
    for (int i = 0; i < 16; i++)
      set_model[i] = '0;
    ring_idle(6);
    check_core_copies(1'b0);
    expect_read(CONTROL, '0);
    expect_read(SET0 + 8'd3, '0);
    expect_read(RING_STATUS, '0);
    write_and_wait(CONTROL, 32'h1);
    ring_idle(1);
    check_core_copies(1'b1);

    // framing: stray data words are dropped, and a command without its data
    // word is forwarded but not executed
    ring_idle(2);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b0;
    ring_in_data = 32'h0;
    ring_cycle();
    if (ring_out_valid)
      fail("stray data word forwarded");
    ring_idle(1);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {8'd0, 1'b1, 15'd0, CONTROL};
    ring_cycle();
    if (!ring_out_valid || !ring_out_first || ring_out_data !== {8'd255, 1'b1, 15'd0, CONTROL})
      fail("command before a command not forwarded");
    ring_in_data = {8'd0, 1'b0, 15'd0, ID};
    ring_cycle();
    if (!ring_out_valid || !ring_out_first)
      fail("second command not forwarded");
    ring_in_first = 1'b0;
    ring_in_data = 32'h0;
    ring_cycle();
    if (!ring_out_valid || ring_out_first || ring_out_data !== ksp_pkg::SLICE_ID)
      fail($sformatf("data word after the second command is %h", ring_out_data));
    ring_in_data = 32'h0;
    ring_cycle();
    if (ring_out_valid)
      fail("second data word after one command forwarded");
    ring_idle(10);
    check_core_copies(1'b1);

    // after a ring reset every word up to the first command is dropped
    reset_ring(50);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b0;
    for (int i = 0; i < 6; i++) begin
      ring_in_data = {8'd0, 1'b1, 15'd0, SET0};
      ring_cycle();
      if (ring_reset == 1'b0 && ring_out_valid)
        fail("data word forwarded after a ring reset before any command");
    end
    ring_idle(1);
    expect_read(ID, ksp_pkg::SLICE_ID);
    write_and_wait(CONTROL, 32'h0);
    ring_idle(10);
    check_core_copies(1'b0);

    $display("ring node: shadows at most %0d core cycles old", oldest_match);
    $display("ring node: %0d of 24 writes applied before a core reset, %0d of 23 before a ring reset", applied_before_core_reset, applied_before_ring_reset);
    if (failures != 0)
      $fatal(1, "%0d failures", failures);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "timeout");
  end

endmodule

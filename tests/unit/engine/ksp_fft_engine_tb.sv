module ksp_fft_engine_tb;

  import ksp_pkg::*;

  localparam int MAX_PENCILS = 64;
  localparam real DRIVE_DELAY = 0.1;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_mode = 1'b0;
  logic         event_valid = 1'b0;
  logic         event_swap = 1'b0;
  logic         event_slot = 1'b0;
  logic [2:0]   event_pass = '0;
  logic [3:0]   event_index = '0;
  logic         event_unload = 1'b0;
  logic         event_load = 1'b0;
  logic         event_load_ct = 1'b0;
  logic [7:0]   event_load_exp = '0;
  logic [3:0]   event_load_set = '0;
  logic         unload_valid;
  logic         unload_first;
  logic [127:0] unload_data;
  logic [7:0]   unload_exp;
  logic [127:0] load_noc_data = '0;
  logic [127:0] load_ct_data = '0;
  logic [79:0]  set_config = '0;
  logic         table_write = 1'b0;
  logic         table_select = 1'b0;
  logic [5:0]   table_address = '0;
  logic [255:0] table_data = '0;
  logic         engine_busy;

  always #0.588 clk = ~clk;

  ksp_fft_engine dut (.*);

  // case files from engine_golden.py
  logic [255:0] twiddle_words [16];
  logic [255:0] coefficient_words [64];
  logic [79:0]  set_config_word [1];
  logic [15:0]  pencil_header [MAX_PENCILS];
  logic [127:0] pencil_data [MAX_PENCILS * 16];
  logic [7:0]   expected_exponent [MAX_PENCILS];
  logic [127:0] expected_data [MAX_PENCILS * 16];

  int now = 0;
  int pencils;
  int errors = 0;
  int checked = 0;
  int idle_cycles = 0;
  int gated_cycles = 0;

  // load beats due in a later cycle
  logic [127:0] due_data [64];
  logic         due_valid [64];
  logic         due_ct [64];

  // unload beats in flight, as cycle and beat number
  int unload_cycle [$];
  int unload_beat [$];

  function automatic logic [127:0] noise();
    noise = {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic issue(input logic valid, input logic swap, input logic slot, input logic [2:0] pass,
                       input logic [3:0] index, input int unload_pencil, input int load_pencil);
    int due;
    @(posedge clk);
    now++;
    #DRIVE_DELAY;
    event_valid = valid;
    event_swap = swap;
    event_slot = slot;
    event_pass = valid && !swap ? pass : 3'($urandom_range(0, 7));
    event_index = index;
    event_unload = unload_pencil >= 0;
    event_load = load_pencil >= 0;
    event_load_ct = load_pencil >= 0 && pencil_header[load_pencil][12];
    event_load_exp = load_pencil >= 0 && index == 0 ? pencil_header[load_pencil][7:0] : 8'($urandom());
    event_load_set = load_pencil >= 0 && index == 0 ? pencil_header[load_pencil][11:8] : 4'($urandom());
    if (load_pencil >= 0) begin
      due = (now + LOAD_LAT) % 64;
      due_valid[due] = 1'b1;
      due_ct[due] = pencil_header[load_pencil][12];
      due_data[due] = pencil_data[16 * load_pencil + int'(index)];
    end
    if (unload_pencil >= 0) begin
      unload_cycle.push_back(now + UNLOAD_LAT);
      unload_beat.push_back(16 * unload_pencil + int'(index));
    end

    // the input that is not selected carries noise
    load_noc_data = due_valid[now % 64] && !due_ct[now % 64] ? due_data[now % 64] : noise();
    load_ct_data = due_valid[now % 64] && due_ct[now % 64] ? due_data[now % 64] : noise();
    due_valid[now % 64] = 1'b0;
  endtask

  task automatic idle();
    issue(1'b0, 1'b0, 1'b0, 3'd0, 4'($urandom()), -1, -1);
  endtask

  task automatic write_table(input logic select, input int address, input logic [255:0] data);
    @(posedge clk);
    now++;
    #DRIVE_DELAY;
    table_write = 1'b1;
    table_select = select;
    table_address = 6'(address);
    table_data = data;
    @(posedge clk);
    now++;
    #DRIVE_DELAY;
    table_write = 1'b0;
    table_data = {noise(), noise()};
  endtask

  // unload check
  always @(negedge clk) begin
    if (!reset) begin
      if (unload_valid) begin
        if (unload_cycle.size() == 0 || unload_cycle[0] != now) begin
          $display("cycle %0d: unexpected unload beat", now);
          errors++;
        end else begin
          int beat;
          beat = unload_beat[0];
          if (unload_data !== expected_data[beat] || unload_exp !== expected_exponent[beat / 16] || unload_first !== (beat % 16 == 0)) begin
            $display("cycle %0d: pencil %0d beat %0d: data %h exp %h first %b, expected %h exp %h", now, beat / 16, beat % 16,
                     unload_data, unload_exp, unload_first, expected_data[beat], expected_exponent[beat / 16]);
            errors++;
          end
          checked++;
          void'(unload_cycle.pop_front());
          void'(unload_beat.pop_front());
        end
      end else if (unload_cycle.size() != 0 && unload_cycle[0] == now) begin
        $display("cycle %0d: unload beat %0d missing", now, unload_beat[0]);
        errors++;
        void'(unload_cycle.pop_front());
        void'(unload_beat.pop_front());
      end
      if (!engine_busy) begin
        idle_cycles++;
      end
      if (!dut.u_clock_gate.enable) begin
        gated_cycles++;
      end
    end
  end

  initial begin
    string case_directory;
    int pairs;

    if (!$value$plusargs("case=%s", case_directory)) begin
      $fatal(1, "no +case=DIRECTORY");
    end
    $readmemh({case_directory, "/twiddle.hex"}, twiddle_words);
    $readmemh({case_directory, "/coefficient.hex"}, coefficient_words);
    $readmemh({case_directory, "/set_config.hex"}, set_config_word);
    $readmemh({case_directory, "/pencil_header.hex"}, pencil_header);
    $readmemh({case_directory, "/pencil_data.hex"}, pencil_data);
    $readmemh({case_directory, "/expected_exponent.hex"}, expected_exponent);
    $readmemh({case_directory, "/expected_data.hex"}, expected_data);
    if (!$value$plusargs("pencils=%d", pencils)) begin
      $fatal(1, "no +pencils=N");
    end
    if (pencils % 2 != 0 || pencils > MAX_PENCILS || $isunknown(expected_data[16 * pencils - 1])) begin
      $fatal(1, "case %s does not hold %0d pencils", case_directory, pencils);
    end
    for (int k = 0; k < 64; k++) begin
      due_valid[k] = 1'b0;
    end

    repeat (4) @(posedge clk);
    #DRIVE_DELAY;
    reset = 1'b0;
    set_config = set_config_word[0];
    for (int word = 0; word < 16; word++) begin
      write_table(1'b0, word, twiddle_words[word]);
    end
    for (int word = 0; word < 64; word++) begin
      write_table(1'b1, word, coefficient_words[word]);
    end

    // rounds of a swap and ten pass slots, then a swap that only unloads
    pairs = pencils / 2;
    for (int round = 0; round <= pairs; round++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int beat = 0; beat < 16; beat++) begin
          while ($urandom_range(0, 3) == 0) begin
            idle();
          end
          issue(1'b1, 1'b1, 1'(slot), 3'd0, 4'(beat), round > 0 ? 2 * (round - 1) + slot : -1,
                round < pairs ? 2 * round + slot : -1);
        end
      end
      if (round < pairs) begin
        for (int pass = 0; pass < 5; pass++) begin
          for (int slot = 0; slot < 2; slot++) begin
            for (int butterfly = 0; butterfly < 16; butterfly++) begin
              issue(1'b1, 1'b0, 1'(slot), 3'(pass), 4'(butterfly), -1, -1);
            end
          end
        end
      end
      if (round % 3 == 2) begin
        repeat (24) idle();
      end
    end
    repeat (24) idle();

    if (engine_busy) begin
      $display("engine_busy still set after the last event");
      errors++;
    end
    if (checked != 16 * pencils) begin
      $display("%0d unload beats checked, expected %0d", checked, 16 * pencils);
      errors++;
    end
    if (gated_cycles == 0) begin
      $display("the pipeline clock was never gated");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d beats checked", errors, checked);
    end
    $display("PASS: %0d pencils, %0d beats checked, %0d idle cycles, %0d of them gated", pencils, checked, idle_cycles, gated_cycles);
    $finish;
  end

endmodule

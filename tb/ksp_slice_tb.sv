`timescale 1ns/1ps

module ksp_slice_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_PACKETS = 512;
  localparam real FAB_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 40.0;
  localparam int FAB_RESET_CYCLES = 4;
  localparam real WATCHDOG_NS = 1_000_000.0;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int TRANSFER_SPACING = 4;
  localparam int COUNTER_WINDOW = 8;
  localparam int DRAIN_READS = 1000;
  localparam int HANG_CYCLES = 60000;
  localparam int DRAIN_CYCLES = 20000;
  localparam int HOLDING_CYCLES = 200;
  localparam int REFRESH_READS = 20;
  localparam int RESETS = 8;
  localparam int EPISODE_WORDS = 40;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CLEAR = 8'h03;
  localparam logic [7:0] REG_PENCILS_IN = 8'h04;
  localparam logic [7:0] REG_PENCILS_OUT = 8'h05;
  localparam logic [7:0] REG_STALLS = 8'h06;
  localparam logic [7:0] REG_RING_STATUS = 8'h07;
  localparam logic [7:0] REG_SET = 8'h10;
  localparam logic [7:0] REG_STAGE = 8'h20;
  localparam logic [7:0] REG_TABLE = 8'h28;

  localparam logic [31:0] SLICE_ID = 32'h4B53_5001;

  localparam logic [31:0] STATUS_DRAINED = 32'h1;
  localparam logic [31:0] STATUS_HOLDING = 32'h2;
  localparam logic [31:0] STATUS_TABLE_ERROR = 32'h4;
  localparam logic [31:0] STATUS_PACKET_ERROR = 32'h8;

  // ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic noc_in_valid = 1'b0;
  logic noc_in_ready;
  logic [127:0] noc_in_data = '0;
  logic noc_in_first = 1'b0;
  logic noc_in_last = 1'b0;
  logic noc_out_valid;
  logic noc_out_ready = 1'b0;
  logic [127:0] noc_out_data;
  logic noc_out_first;
  logic noc_out_last;
  logic [511:0] ft_in_data = '0;
  logic [31:0] ft_in_ctrl = '0;
  logic [511:0] ft_out_data;
  logic [31:0] ft_out_ctrl;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_first = 1'b0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic ring_out_first;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ksp_slice dut (
    .clk_core, .rst_core_n, .clk_fab, .rst_fab_n, .clk_ring, .rst_ring_n,
    .noc_in_valid, .noc_in_ready, .noc_in_data, .noc_in_first, .noc_in_last,
    .noc_out_valid, .noc_out_ready, .noc_out_data, .noc_out_first, .noc_out_last,
    .ft_in_data, .ft_in_ctrl, .ft_out_data, .ft_out_ctrl,
    .ring_in_valid, .ring_in_data, .ring_in_first, .ring_out_valid, .ring_out_data, .ring_out_first,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // clocks
  real core_period = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.27;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // failure and pass
  string test_name = "";
  bit failed = 1'b0;

  string fail_message = "";
  event fail_request;

  // one process reports, so that every call site stays small
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      fail_message = message;
      -> fail_request;
    end
  endtask

  always @(fail_request) begin
    $display("BENCH FAIL test=%s at %0.3f ns: %s", test_name, $realtime, fail_message);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // case vectors
  logic [131:0] ingress_beats [MAX_BEATS];
  logic [131:0] egress_beats [MAX_BEATS];
  logic [255:0] twiddle_words [16];
  logic [255:0] coefficient_words [64];
  logic [255:0] next_coefficient_words [64];
  logic [7:0] set_values [16];
  logic [31:0] case_info [4];
  string case_name = "";
  int case_ingress_beats = 0;
  int case_egress_beats = 0;
  int case_planes = 0;
  int case_malformed = 0;
  int case_ingress_packets = 0;
  int case_egress_packets = 0;
  bit case_xset_used [16];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    else $fclose(handle);
  endtask

  task automatic use_case(input string name);
    string directory;
    int length;
    int malformed;
    directory = {"tests/cases/", name, "/"};
    require_file({directory, "case.hex"});
    require_file({directory, "ingress.hex"});
    require_file({directory, "egress.hex"});
    require_file({directory, "twiddle.hex"});
    require_file({directory, "coefficient.hex"});
    require_file({directory, "sets.hex"});

    foreach (case_info[i]) case_info[i] = '0;
    foreach (ingress_beats[i]) ingress_beats[i] = {4'hF, 128'd0};
    foreach (egress_beats[i]) egress_beats[i] = {4'hF, 128'd0};
    foreach (twiddle_words[i]) twiddle_words[i] = '1;
    foreach (coefficient_words[i]) coefficient_words[i] = '1;
    foreach (set_values[i]) set_values[i] = 8'hFF;
    $readmemh({directory, "case.hex"}, case_info);
    $readmemh({directory, "ingress.hex"}, ingress_beats);
    $readmemh({directory, "egress.hex"}, egress_beats);
    $readmemh({directory, "twiddle.hex"}, twiddle_words);
    $readmemh({directory, "coefficient.hex"}, coefficient_words);
    $readmemh({directory, "sets.hex"}, set_values);

    case_name = name;
    stream_repeats = 1;
    case_ingress_beats = case_info[0];
    case_egress_beats = case_info[1];
    case_planes = case_info[2];
    case_malformed = case_info[3];
    if (case_ingress_beats <= 0 || case_ingress_beats > MAX_BEATS
        || case_egress_beats <= 0 || case_egress_beats > MAX_BEATS || case_planes <= 0)
      fail($sformatf("case %s: implausible case.hex (%0d ingress beats, %0d egress beats, %0d planes)",
                     name, case_ingress_beats, case_egress_beats, case_planes));
    foreach (set_values[i])
      if (set_values[i][7:5] != 0) fail($sformatf("case %s: sets.hex line %0d missing or out of range", name, i));
    foreach (twiddle_words[i])
      if (twiddle_words[i] == '1) fail($sformatf("case %s: twiddle.hex line %0d missing", name, i));
    foreach (coefficient_words[i])
      if (coefficient_words[i] == '1) fail($sformatf("case %s: coefficient.hex line %0d missing", name, i));

    // ingress packets and repairs as the slice sees them, with -1 for a long tail and
    // -2 for the beats of a header without first
    case_ingress_packets = 0;
    malformed = 0;
    length = 0;
    foreach (case_xset_used[i]) case_xset_used[i] = 1'b0;
    for (int i = 0; i < case_ingress_beats; i++) begin
      if (ingress_beats[i][131:130] != 0) fail($sformatf("case %s: ingress beat %0d missing or malformed", name, i));
      if (ingress_beats[i][129]) begin
        if (length > 0) malformed++;
        case_xset_used[ingress_beats[i][27:24]] = 1'b1;
        case_ingress_packets++;
        length = 1;
        if (ingress_beats[i][128]) begin
          malformed++;
          length = 0;
        end
      end else if (length == 0) begin
        malformed++;
        length = -2;
      end else if (length > 0) begin
        length++;
        if (ingress_beats[i][128]) begin
          if (length != 17) malformed++;
          length = 0;
        end else if (length == 17) begin
          malformed++;
          length = -1;
        end
      end else if (length == -1 && ingress_beats[i][128])
        length = 0;
    end
    if (length != 0 || !ingress_beats[case_ingress_beats - 1][128])
      fail($sformatf("case %s: the ingress stream ends inside a packet", name));
    if (case_ingress_packets != 64 * case_planes)
      fail($sformatf("case %s: %0d ingress packets for %0d planes", name, case_ingress_packets, case_planes));
    if (malformed != case_malformed)
      fail($sformatf("case %s: %0d packets of the wrong length, case.hex says %0d", name, malformed, case_malformed));

    // egress packets are always well formed
    case_egress_packets = 0;
    length = 0;
    for (int i = 0; i < case_egress_beats; i++) begin
      if (egress_beats[i][131:130] != 0 || egress_beats[i][129] != (length == 0))
        fail($sformatf("case %s: egress beat %0d missing or malformed", name, i));
      length++;
      if (egress_beats[i][128]) begin
        if (length != 17) fail($sformatf("case %s: egress packet %0d has %0d beats", name, case_egress_packets, length));
        case_egress_packets++;
        length = 0;
      end
    end
    if (length != 0 || case_egress_packets != 64 * case_planes || case_egress_packets > MAX_PACKETS)
      fail($sformatf("case %s: %0d egress packets for %0d planes", name, case_egress_packets, case_planes));
    $display("case %s: %0d planes, %0d ingress beats, %0d egress beats, %0d malformed packets",
             name, case_planes, case_ingress_beats, case_egress_beats, case_malformed);
  endtask

  // stream state, written by the test between clock edges
  bit ingress_enable = 1'b0;
  int ingress_next = 0;
  int ingress_total = 0;
  int ingress_limit = 0;
  int ingress_gap_percent = 0;
  int ingress_pause_left = 0;
  int pause_before [int];
  int egress_next = 0;
  int egress_total = 0;
  int stream_repeats = 1;
  int egress_packet = 0;
  bit egress_mid_packet = 1'b0;
  int egress_ready_percent = 100;
  int egress_stall_per_mille = 0;
  int egress_stall_left = 0;
  longint header_cycle [MAX_PACKETS];

  // counted since the last core reset, from the first row 0 header after it
  int packets_in_started = 0;
  int packets_in_done = 0;
  bit ingress_mid_packet = 1'b0;
  bit ingress_synced = 1'b0;
  int ingress_packet_beats = 0;
  int packets_out_started = 0;
  int packets_out_done = 0;

  longint core_cycle = 0;
  longint progress_cycle = 0;
  longint core_release_cycle = 0;
  bit ready_watch = 1'b0;
  int ready_rise_edges = 0;

  // restart or resume armed for the next core reset
  bit restart_armed = 1'b0;
  int restart_limit = 0;
  bit resume_armed = 1'b0;
  int resume_egress_beat = 0;

  // first ingress beat that hold must keep out, -1 when none
  int ingress_stop_beat = -1;

  function automatic string sample_text(input logic [127:0] beat, input int index);
    return $sformatf("(%0d, %0d)", $signed(beat[32 * index +: 16]), $signed(beat[32 * index + 16 +: 16]));
  endfunction

  function automatic string mismatch_text(input logic [131:0] expected, input logic [131:0] got);
    string text;
    text = $sformatf("expected first=%0d last=%0d %h, got first=%0d last=%0d %h", expected[129], expected[128],
                     expected[127:0], got[129], got[128], got[127:0]);
    if (!egress_mid_packet)
      text = {text, $sformatf(" (header: expected exp %0d column %0d tag %0d xset %0d yset %0d, got exp %0d column %0d tag %0d xset %0d yset %0d)",
                              $signed(expected[7:0]), expected[13:8], expected[23:16], expected[27:24], expected[31:28],
                              $signed(got[7:0]), got[13:8], got[23:16], got[27:24], got[31:28])};
    else
      for (int i = 0; i < 4; i++)
        if (expected[32 * i +: 32] != got[32 * i +: 32]) begin
          text = {text, $sformatf(" (first differing sample %0d: expected %s, got %s)", i,
                                  sample_text(expected[127:0], i), sample_text(got[127:0], i))};
          break;
        end
    return text;
  endfunction

  // NoC driver, egress check and outputs under reset
  always @(posedge clk_core) begin
    logic [131:0] got;
    logic [131:0] expected;
    logic [131:0] beat;
    logic [127:0] data;
    bit offer;
    bit ready;

    core_cycle++;

    if (!rst_core_n && (noc_in_ready || noc_out_valid))
      fail($sformatf("noc_in_ready=%0d noc_out_valid=%0d while rst_core_n is 0", noc_in_ready, noc_out_valid));
    if (scan_out != '0) fail($sformatf("scan_out is %h in functional use", scan_out));

    // noc_in_ready rises one cycle after the two-stage synchronizer lets go
    if (ready_watch && rst_core_n) begin
      if (noc_in_ready) begin
        ready_watch = 1'b0;
        ready_rise_edges = int'(core_cycle - core_release_cycle) - 1;
        if (ready_rise_edges < 2) fail("noc_in_ready rose before the reset synchronizer released");
      end else if (core_cycle - core_release_cycle > 4)
        fail("noc_in_ready did not rise by the third clk_core edge after rst_core_n rose");
    end

    // pencils as the repair rules form them
    if (noc_in_valid && noc_in_ready) begin
      if (ingress_stop_beat >= 0 && ingress_next >= ingress_stop_beat)
        fail($sformatf("ingress beat %0d taken under hold after the plane boundary at beat %0d", ingress_next,
                       ingress_stop_beat));
      if (noc_in_first && noc_in_data[13:8] == 0) ingress_synced = 1'b1;
      if (ingress_synced && noc_in_first) begin
        packets_in_started++;
        ingress_packet_beats = 1;
        ingress_mid_packet = !noc_in_last;
      end else if (ingress_mid_packet) begin
        ingress_packet_beats++;
        if (noc_in_last || ingress_packet_beats == 17) ingress_mid_packet = 1'b0;
      end
      packets_in_done = packets_in_started - int'(ingress_mid_packet);
      ingress_next++;
      progress_cycle = core_cycle;
      if (pause_before.exists(ingress_next)) ingress_pause_left = pause_before[ingress_next];
    end

    if (noc_out_valid && noc_out_ready) begin
      got = {2'b00, noc_out_first, noc_out_last, noc_out_data};
      if (egress_next >= egress_total)
        fail($sformatf("egress beat beyond the %0d expected beats of case %s: last=%0d %h",
                       egress_total, case_name, noc_out_last, noc_out_data));
      expected = egress_beats[egress_next % case_egress_beats];
      if (got != expected)
        fail($sformatf("egress beat %0d of case %s (packet %0d, %s) differs: %s", egress_next, case_name, egress_packet,
                       egress_mid_packet ? "data beat" : "header", mismatch_text(expected, got)));
      if (!egress_mid_packet) begin
        if (egress_packet < MAX_PACKETS) header_cycle[egress_packet] = core_cycle;
        packets_out_started++;
      end
      egress_mid_packet = !noc_out_last;
      if (noc_out_last) begin
        egress_packet++;
        packets_out_done++;
      end
      egress_next++;
      progress_cycle = core_cycle;
    end

    // a beat once offered stays until taken
    offer = 1'b0;
    if (ingress_enable && ingress_next < ingress_limit) begin
      if (noc_in_valid && !noc_in_ready) offer = 1'b1;
      else if (ingress_pause_left > 0) ingress_pause_left--;
      else if (ingress_gap_percent == 0 || $urandom_range(99, 0) >= ingress_gap_percent) offer = 1'b1;
    end
    data = {$urandom, $urandom, $urandom, $urandom};
    noc_in_valid <= #(DRIVE_DELAY) offer;
    beat = ingress_beats[ingress_next % case_ingress_beats];
    noc_in_data <= #(DRIVE_DELAY) offer ? beat[127:0] : data;
    noc_in_first <= #(DRIVE_DELAY) offer ? beat[129] : data[1];
    noc_in_last <= #(DRIVE_DELAY) offer ? beat[128] : data[0];

    if (egress_stall_left > 0) begin
      egress_stall_left--;
      ready = 1'b0;
    end else if (egress_stall_per_mille > 0 && $urandom_range(999, 0) < egress_stall_per_mille) begin
      egress_stall_left = $urandom_range(400, 20);
      ready = 1'b0;
    end else
      ready = egress_ready_percent >= 100 || $urandom_range(99, 0) < egress_ready_percent;
    noc_out_ready <= #(DRIVE_DELAY) ready;
  end

  // reset entry and exit on the core side
  int core_reset_ring_edge = 0;
  bit staging_known = 1'b0;
  logic [31:0] staging_shadow [8];
  logic [31:0] last_pencils_in = 0;
  logic [31:0] last_pencils_out = 0;
  logic [31:0] last_stalls = 0;
  longint last_stalls_cycle = 0;
  int ring_edge = 0;

  task automatic restart_stream(input int limit);
    ingress_next = 0;
    ingress_total = stream_repeats * case_ingress_beats;
    ingress_limit = limit;
    ingress_pause_left = pause_before.exists(0) ? pause_before[0] : 0;
    ingress_enable = 1'b1;
    egress_next = 0;
    egress_total = stream_repeats * case_egress_beats;
    egress_packet = 0;
    egress_mid_packet = 1'b0;
    progress_cycle = core_cycle;
  endtask

  always @(negedge rst_core_n) begin
    #0.001;
    if (noc_in_ready || noc_out_valid)
      fail($sformatf("noc_in_ready=%0d noc_out_valid=%0d just after rst_core_n fell", noc_in_ready, noc_out_valid));
    core_reset_ring_edge = ring_edge;
    staging_known = 1'b0;
    packets_in_started = 0;
    packets_in_done = 0;
    ingress_mid_packet = 1'b0;
    ingress_synced = 1'b0;
    packets_out_started = 0;
    packets_out_done = 0;
    last_pencils_in = 0;
    last_pencils_out = 0;
    last_stalls = 0;
    ready_watch = 1'b0;
    if (restart_armed) begin
      restart_armed = 1'b0;
      restart_stream(restart_limit);
    end else if (resume_armed) begin
      // the source goes on where it was, and the egress resumes at a plane of the case
      resume_armed = 1'b0;
      egress_next = resume_egress_beat;
      egress_packet = resume_egress_beat / 17;
      egress_mid_packet = 1'b0;
    end else begin
      ingress_enable = 1'b0;
      egress_next = 0;
      egress_total = 0;
      egress_packet = 0;
      egress_mid_packet = 1'b0;
    end
  end

  always @(posedge rst_core_n) begin
    core_release_cycle = core_cycle;
    last_stalls_cycle = core_cycle;
    ready_watch = 1'b1;
  end

  // reset pulse generators
  event core_reset_request;
  real core_reset_delay = 0.0;
  real core_reset_length = CORE_RESET_NS;

  always @(core_reset_request) begin
    #(core_reset_delay);
    rst_core_n = 1'b0;
    #(core_reset_length);
    rst_core_n = 1'b1;
  end

  event ring_reset_request;
  real ring_reset_delay = 0.0;

  always @(ring_reset_request) begin
    #(ring_reset_delay);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
  end

  event fab_reset_request;
  real fab_reset_delay = 0.0;
  int fab_reset_cycles = FAB_RESET_CYCLES;

  always @(fab_reset_request) begin
    #(fab_reset_delay);
    rst_fab_n = 1'b0;
    #(fab_reset_cycles * FAB_PERIOD);
    rst_fab_n = 1'b1;
  end

  // feedthrough traffic and latency check
  logic [543:0] feed_history [8];
  int fab_cycle = 0;
  int fab_fall_cycle = 0;
  int fab_rise_cycle = -100;

  always @(negedge rst_fab_n) fab_fall_cycle = fab_cycle;
  always @(posedge rst_fab_n) fab_rise_cycle = fab_cycle;

  always @(posedge clk_fab) begin
    logic [543:0] expected;
    logic [543:0] next;
    fab_cycle++;

    // the output seen at edge m left the west pins at edge m - 4
    if (fab_cycle > 4) begin
      expected = feed_history[(fab_cycle - 4) % 8];
      if (ft_out_data != expected[511:0])
        fail($sformatf("ft_out_data differs from ft_in_data of three clk_fab cycles before (fabric cycle %0d)", fab_cycle));
      if (!rst_fab_n && fab_cycle - fab_fall_cycle >= 4) begin
        if (ft_out_ctrl != 0)
          fail($sformatf("ft_out_ctrl is %h from the third clk_fab edge of rst_fab_n", ft_out_ctrl));
      end else if (!rst_fab_n || fab_cycle - fab_rise_cycle <= 8) begin
        if (ft_out_ctrl != 0 && ft_out_ctrl != expected[543:512])
          fail($sformatf("ft_out_ctrl is %h around a fabric reset, expected 0 or %h", ft_out_ctrl, expected[543:512]));
      end else if (ft_out_ctrl != expected[543:512])
        fail($sformatf("ft_out_ctrl is %h, expected %h from three clk_fab cycles before", ft_out_ctrl, expected[543:512]));
    end

    for (int i = 0; i < 17; i++) next[32 * i +: 32] = $urandom;
    if (next[543:512] == 0) next[512] = 1'b1;
    feed_history[fab_cycle % 8] = next;
    ft_in_data <= #(DRIVE_DELAY) next[511:0];
    ft_in_ctrl <= #(DRIVE_DELAY) next[543:512];
  end

  // no ring word comes out unasked
  int ring_expected_words = 0;
  bit ring_tolerant = 1'b0;
  realtime last_ring_edge_time = 0.0;
  int history_in_done [64];
  int history_out_done [64];

  // a data word leaves only right behind its command, idle cycles aside
  bit ring_out_command_open = 1'b0;

  always @(posedge clk_ring) begin
    ring_edge++;
    last_ring_edge_time = $realtime;
    history_in_done[ring_edge % 64] = packets_in_done;
    history_out_done[ring_edge % 64] = packets_out_done;
    if (!rst_ring_n) begin
      if (ring_out_valid) fail("ring_out_valid is 1 while rst_ring_n is 0");
    end else if (ring_out_valid) begin
      if (!ring_out_first && !ring_out_command_open)
        fail($sformatf("ring data word %h leaves without its command", ring_out_data));
      ring_out_command_open = ring_out_first;
      if (!ring_tolerant) begin
        if (ring_expected_words == 0) fail($sformatf("unexpected ring word %h", ring_out_data));
        else ring_expected_words--;
      end
    end
  end

  always @(negedge rst_ring_n) begin
    #0.001;
    if (ring_out_valid) fail("ring_out_valid still 1 just after rst_ring_n fell");
    ring_expected_words = 0;
    ring_out_command_open = 1'b0;
  end

  // ring transactions, driven 1 ns after a clk_ring edge by one serving process
  localparam int RING_ACCESS = 0;
  localparam int RING_RAW = 1;
  localparam int RING_DOUBLE = 2;

  int ring_data_edge = 0;
  int last_transfer_edge = -100;
  bit ring_pending = 1'b0;
  int ring_kind = RING_ACCESS;
  logic [31:0] ring_words [4];
  logic [31:0] ring_outputs [4];
  bit ring_output_first [4];
  int ring_double_gap = 0;
  logic [31:0] ring_result = '0;
  bit ring_check = 1'b0;
  logic [31:0] ring_expected = '0;
  string ring_description = "";

  task automatic ring_phase();
    @(posedge clk_ring);
    #1.0;
  endtask

  function automatic bit starts_transfer(input logic [7:0] address);
    return address == REG_CONTROL || address == REG_CLEAR || (address >= REG_SET && address <= REG_TABLE);
  endfunction

  task automatic transfer_spacing_wait();
    while (ring_edge + 3 < last_transfer_edge + TRANSFER_SPACING) ring_phase();
  endtask

  always begin
    int count;
    bit addressed;
    bit transfer;
    logic [31:0] command;
    logic [31:0] data;

    wait (ring_pending);
    command = ring_words[0];
    data = ring_words[1];
    addressed = command[31:24] == 0;
    transfer = ring_kind == RING_DOUBLE || (addressed && command[23] && starts_transfer(command[7:0]));
    count = ring_kind == RING_DOUBLE ? 4 : 2;
    if (transfer && ring_kind != RING_RAW) transfer_spacing_wait();

    // words in consecutive cycles, each out one cycle later
    ring_phase();
    if (ring_kind != RING_RAW) begin
      if (ring_out_valid) fail("ring word out of turn before a command");
      ring_expected_words += count;
    end
    ring_in_valid = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i == 2 && ring_double_gap > 0) begin
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
        repeat (ring_double_gap) ring_phase();
        ring_in_valid = 1'b1;
      end
      ring_in_data = ring_words[i];
      ring_in_first = i % 2 == 0;
      ring_phase();
      if (ring_kind != RING_RAW && !ring_out_valid)
        fail($sformatf("ring word %h not forwarded one clk_ring cycle later", ring_words[i]));
      ring_outputs[i] = ring_out_data;
      ring_output_first[i] = ring_out_first;
      if (i == 1) ring_data_edge = ring_edge;
    end
    ring_in_valid = 1'b0;
    ring_in_first = $urandom;
    ring_in_data = $urandom;
    if (ring_kind != RING_RAW)
      for (int i = 0; i < count; i++)
        if (ring_output_first[i] != (i % 2 == 0))
          fail($sformatf("ring word %h forwarded with first=%0d", ring_words[i], ring_output_first[i]));
    ring_result = ring_outputs[1];

    if (ring_kind == RING_ACCESS) begin
      if (ring_outputs[0] != {command[31:24] - 8'd1, command[23:0]})
        fail($sformatf("command %h forwarded as %h", command, ring_outputs[0]));
      if ((!addressed || command[23]) && ring_outputs[1] != data)
        fail($sformatf("data word %h after command %h came out as %h", data, command, ring_outputs[1]));
      if (ring_check && ring_result != ring_expected)
        fail($sformatf("%s: register %h reads %h, expected %h", ring_description, command[7:0], ring_result, ring_expected));
    end else if (ring_kind == RING_DOUBLE) begin
      for (int i = 0; i < 4; i++)
        if (ring_outputs[i] != (i % 2 == 0 ? {8'hFF, ring_words[i][23:0]} : ring_words[i]))
          fail($sformatf("back-to-back word %h forwarded as %h", ring_words[i], ring_outputs[i]));
    end
    if (transfer && ring_kind != RING_RAW) last_transfer_edge = ring_edge;
    ring_pending = 1'b0;
  end

  task automatic ring_access(input logic [31:0] command, input logic [31:0] data, output logic [31:0] result);
    ring_words[0] = command;
    ring_words[1] = data;
    ring_kind = RING_ACCESS;
    ring_check = 1'b0;
    ring_pending = 1'b1;
    wait (!ring_pending);
    result = ring_result;
  endtask

  // words of a transaction that a reset may cut, with no checks
  task automatic ring_transaction_raw(input logic [31:0] command, input logic [31:0] data);
    ring_words[0] = command;
    ring_words[1] = data;
    ring_kind = RING_RAW;
    ring_pending = 1'b1;
    wait (!ring_pending);
  endtask

  // two writes back to back, the second inside the first one's transfer, or with gap
  // idle cycles between them
  task automatic ring_double_write(input logic [7:0] first, input logic [31:0] first_value,
                                   input logic [7:0] second, input logic [31:0] second_value, input int gap = 0);
    ring_words = '{{8'd0, 1'b1, 15'd0, first}, first_value, {8'd0, 1'b1, 15'd0, second}, second_value};
    ring_kind = RING_DOUBLE;
    ring_double_gap = gap;
    ring_pending = 1'b1;
    wait (!ring_pending);
    ring_double_gap = 0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access({8'd0, 1'b0, 15'd0, address}, $urandom, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    ring_access({8'd0, 1'b1, 15'd0, address}, value, result);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_words[0] = {8'd0, 1'b0, 15'd0, address};
    ring_words[1] = $urandom;
    ring_kind = RING_ACCESS;
    ring_check = 1'b1;
    ring_expected = expected;
    ring_description = what;
    ring_pending = 1'b1;
    wait (!ring_pending);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads,
                             input string what, output logic [31:0] status);
    for (int i = 0; i < reads; i++) begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == expected) return;
    end
    fail($sformatf("%s: STATUS is %h after %0d reads", what, status, reads));
  endtask

  task automatic wait_status_cycles(input logic [31:0] mask, input logic [31:0] expected, input int cycles,
                                    input string what, output logic [31:0] status);
    longint start;
    start = core_cycle;
    do ring_read(REG_STATUS, status);
    while ((status & mask) != expected && core_cycle - start < cycles);
    if ((status & mask) != expected)
      fail($sformatf("%s: STATUS is %h after %0d core cycles", what, status, core_cycle - start));
  endtask

  task automatic wait_ring_status(input logic [31:0] expected, input int reads, input string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      ring_read(REG_RING_STATUS, value);
      if (value == expected) return;
    end
    fail($sformatf("%s: RING_STATUS is %h after %0d reads, expected %h", what, value, reads, expected));
  endtask

  // drained is only relied on under hold, where no packet can race a table write
  task automatic hold_and_drain(input string what);
    logic [31:0] status;
    ring_write(REG_CONTROL, 32'h1);
    wait_status(STATUS_DRAINED | STATUS_HOLDING, STATUS_DRAINED | STATUS_HOLDING, DRAIN_READS, what, status);
  endtask

  task automatic release_hold();
    logic [31:0] status;
    ring_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_HOLDING, 0, 10, "release of hold", status);
  endtask

  // STATUS apart from drained
  task automatic expect_status_flags(input logic [31:0] expected, input string what);
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if ((status & ~STATUS_DRAINED) != expected)
      fail($sformatf("%s: STATUS is %h, expected %h apart from drained", what, status, expected));
  endtask

  // tables and sets
  logic [255:0] table_shadow [2][64];
  bit table_known [2][64];

  task automatic stage_word(input logic [255:0] word);
    for (int i = 0; i < 8; i++)
      if (!staging_known || staging_shadow[i] != word[32 * i +: 32]) begin
        ring_write(REG_STAGE + 8'(i), word[32 * i +: 32]);
        staging_shadow[i] = word[32 * i +: 32];
      end
    staging_known = 1'b1;
  endtask

  task automatic table_write(input bit select, input int address, input logic [255:0] word, input bit taken);
    stage_word(word);
    ring_write(REG_TABLE, {23'd0, select, 2'd0, 6'(address)});
    if (taken) begin
      table_shadow[select][address] = word;
      table_known[select][address] = 1'b1;
    end
  endtask

  task automatic load_sets();
    for (int s = 0; s < 16; s++) ring_write(REG_SET + 8'(s), {24'd0, set_values[s]});
  endtask

  task automatic load_tables(input bit changed_only);
    hold_and_drain("drain before the table load");
    for (int w = 0; w < 16; w++)
      if (!changed_only || !table_known[0][w] || table_shadow[0][w] != twiddle_words[w])
        table_write(1'b0, w, twiddle_words[w], 1'b1);
    for (int w = 0; w < 64; w++)
      if (!changed_only || !table_known[1][w] || table_shadow[1][w] != coefficient_words[w])
        table_write(1'b1, w, coefficient_words[w], 1'b1);
    load_sets();
    ring_expect(REG_RING_STATUS, 32'h0, "after the table load");
    ring_expect(REG_STATUS, STATUS_DRAINED | STATUS_HOLDING, "after the table load");
    release_hold();
  endtask

  // counters read while traffic runs
  task automatic check_counters_running();
    logic [31:0] value;
    int low;
    int high;

    ring_read(REG_PENCILS_IN, value);
    low = ring_data_edge - COUNTER_WINDOW > core_reset_ring_edge + COUNTER_WINDOW ?
          history_in_done[(ring_data_edge - COUNTER_WINDOW) % 64] : 0;
    high = packets_in_started;
    if (value < last_pencils_in || int'(value) < low || int'(value) > high)
      fail($sformatf("PENCILS_IN reads %0d: previous read %0d, packets accepted %0d to %0d", value, last_pencils_in, low, high));
    last_pencils_in = value;

    ring_read(REG_PENCILS_OUT, value);
    low = ring_data_edge - COUNTER_WINDOW > core_reset_ring_edge + COUNTER_WINDOW ?
          history_out_done[(ring_data_edge - COUNTER_WINDOW) % 64] : 0;
    high = packets_out_started;
    if (value < last_pencils_out || int'(value) < low || int'(value) > high)
      fail($sformatf("PENCILS_OUT reads %0d: previous read %0d, packets sent %0d to %0d", value, last_pencils_out, low, high));
    last_pencils_out = value;

    // a refresh may be up to the counter window old, so allow that much more growth
    ring_read(REG_STALLS, value);
    if (value < last_stalls
        || real'(value - last_stalls) > real'(core_cycle - last_stalls_cycle) + COUNTER_WINDOW * RING_PERIOD / core_period)
      fail($sformatf("STALLS reads %0d after %0d, %0d core cycles later", value, last_stalls, core_cycle - last_stalls_cycle));
    last_stalls = value;
    last_stalls_cycle = core_cycle;
  endtask

  // power-on, all three resets together
  task automatic power_on();
    set_stream_mode(0, 100, 0);
    egress_stall_left = 0;
    ingress_pause_left = 0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_fab_n = 1'b0;
    #60.37;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_expect(REG_ID, SLICE_ID, "ID after power-on");
  endtask

  // places the time between clock edges, away from a clk_ring edge
  task automatic random_core_phase();
    @(posedge clk_core);
    #(core_period * (0.2 + 0.006 * $urandom_range(100, 0)));
    while ($realtime - last_ring_edge_time < 0.5 || $realtime - last_ring_edge_time > 9.0) begin
      @(posedge clk_core);
      #(core_period * 0.4);
    end
  endtask

  task automatic set_stream_mode(input int gap_percent, input int ready_percent, input int stall_per_mille);
    ingress_gap_percent = gap_percent;
    egress_ready_percent = ready_percent;
    egress_stall_per_mille = stall_per_mille;
  endtask

  task automatic start_stream();
    @(negedge clk_core);
    restart_stream(stream_repeats * case_ingress_beats);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_packets_in(input int packets);
    while (packets_in_done < packets) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > PROGRESS_LIMIT)
        fail($sformatf("no NoC progress for %0d cycles waiting for %0d ingress packets (%0d taken)",
                       PROGRESS_LIMIT, packets, packets_in_done));
    end
  endtask

  task automatic wait_stream_done();
    while (egress_next < egress_total || ingress_next < ingress_total) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > PROGRESS_LIMIT)
        fail($sformatf("no NoC progress for %0d cycles: %0d of %0d ingress beats taken, %0d of %0d egress beats seen",
                       PROGRESS_LIMIT, ingress_next, ingress_total, egress_next, egress_total));
    end
  endtask

  // end of a stream
  task automatic finish_stream(input bit packet_error, input bit table_error);
    logic [31:0] status;
    logic [31:0] expected;
    wait_stream_done();
    wait_cycles(300);
    expected = (table_error ? STATUS_TABLE_ERROR : 0) | (packet_error ? STATUS_PACKET_ERROR : 0);
    expect_status_flags(expected, "end of the stream");
    hold_and_drain("drain at the end of the stream");
    ring_read(REG_STATUS, status);
    if (status != (expected | STATUS_DRAINED | STATUS_HOLDING))
      fail($sformatf("STATUS is %h when drained at the end of the stream, expected %h", status, expected | STATUS_DRAINED | STATUS_HOLDING));
    ring_expect(REG_PENCILS_IN, packets_in_done, "PENCILS_IN at the end of the stream");
    ring_expect(REG_PENCILS_OUT, packets_out_done, "PENCILS_OUT at the end of the stream");
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS at the end of the stream");
    release_hold();
    $display("stream %s done: %0d packets in, %0d packets out, %0d core cycles", case_name,
             packets_in_done, packets_out_done, core_cycle);
  endtask

  // the header of a fresh stream is taken as soon as the reset ends, and the stream
  // waits for the set registers, which the core reset cleared
  task automatic arm_restart();
    restart_limit = 1;
    restart_armed = 1'b1;
  endtask

  task automatic resume_after_core_reset();
    wait (rst_core_n);
    while (ingress_next < 1) begin
      @(posedge clk_core);
      if (core_cycle - core_release_cycle > 8) fail("the header offered during the core reset was not taken");
    end
    if (ready_rise_edges > 3) fail($sformatf("noc_in_ready rose %0d clk_core edges after the reset", ready_rise_edges));
    load_sets();
    @(negedge clk_core);
    ingress_limit = ingress_total;
  endtask

  // runs
  task automatic run_stream_case(input string name);
    power_on();
    use_case(name);
    load_tables(1'b0);
    start_stream();
    finish_stream(case_malformed > 0, 1'b0);
  endtask

  // eighteen planes in one stream take the corner-turn rotation count around its eleven
  // values and past the wrap of its four-bit field
  task automatic run_fullscale();
    power_on();
    use_case("fullscale");
    load_tables(1'b0);
    stream_repeats = (18 + case_planes - 1) / case_planes;
    start_stream();
    finish_stream(1'b0, 1'b0);
  endtask

  task automatic run_workload();
    real per_pencil;
    power_on();
    use_case("workload");
    if (case_planes < 4) fail("the workload case needs at least four planes");
    load_tables(1'b0);
    start_stream();
    finish_stream(1'b0, 1'b0);

    // every egress pencil in steady state stands for one y and one x pencil of the engine
    per_pencil = real'(header_cycle[64 * (case_planes - 1)] - header_cycle[64]) / (128.0 * (case_planes - 2));
    $display("egress pencil interval %0.2f cycles over planes 1 to %0d", 2.0 * per_pencil, case_planes - 2);
    $display("FIGURE cycles_per_pencil %0.1f", per_pencil);
  endtask

  task automatic run_random();
    power_on();
    use_case("random");
    load_tables(1'b0);
    set_stream_mode(35, 65, 2);
    start_stream();

    // one long egress stop fills every buffer and stalls the engine
    while (egress_packet < 40) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > PROGRESS_LIMIT) fail("no egress progress before the long stop");
    end
    @(negedge clk_core);
    egress_stall_left = 3000;
    finish_stream(1'b0, 1'b0);
  endtask

  task automatic run_malformed();
    logic [31:0] status;
    power_on();
    use_case("malformed");
    if (case_malformed == 0) fail("the malformed case has no malformed packet");
    load_tables(1'b0);

    // slow egress paces the swaps of the second plane, so that the padding of a
    // short packet has to wait for room in a full beat buffer
    set_stream_mode(25, 15, 0);
    start_stream();
    finish_stream(1'b1, 1'b0);

    // CLEAR bit 2 leaves packet_error alone, bit 3 clears it
    ring_write(REG_CLEAR, STATUS_TABLE_ERROR);
    repeat (4) expect_status_flags(STATUS_PACKET_ERROR, "after CLEAR of table_error");
    ring_write(REG_CLEAR, STATUS_PACKET_ERROR);
    wait_status(STATUS_PACKET_ERROR, 0, 6, "CLEAR of packet_error", status);
    expect_status_flags(0, "after CLEAR of packet_error");
    ring_expect(REG_CLEAR, 32'h0, "CLEAR read");
  endtask

  // a long pause before every beat position of a row pair, so that the engine waits there
  task automatic run_gaps();
    int position;
    power_on();
    use_case("small");
    if (case_malformed != 0) fail("the small case must be well formed");
    load_tables(1'b0);
    pause_before.delete();
    for (int pair = 0; pair < case_ingress_packets / 2; pair++) begin
      pause_before[34 * pair + pair % 34] = 600;
      position = (pair + 17) % 34;
      if (pair < 2) pause_before[34 * pair + 32 + pair] = 600;
      else if (!pause_before.exists(34 * pair + position)) pause_before[34 * pair + position] = $urandom_range(6, 1);
    end
    start_stream();
    finish_stream(1'b0, 1'b0);
    pause_before.delete();
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [7:0] pattern [16];
    logic [7:0] unmapped [8] = '{8'h08, 8'h0C, 8'h0F, 8'h29, 8'h2F, 8'h40, 8'h80, 8'hFF};
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'd127, 8'd255};
    logic [31:0] command;

    power_on();
    ring_expect(REG_ID, SLICE_ID, "ID");
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, SLICE_ID, "ID after a write to it");

    // ignored command bits
    for (int i = 0; i < 4; i++) begin
      command = {8'd0, 1'b0, 15'($urandom), REG_ID};
      ring_access(command, $urandom, value);
      if (value != SLICE_ID) fail($sformatf("read of ID with command %h returns %h", command, value));
    end

    // CONTROL and SET read-back
    ring_write(REG_CONTROL, 32'h1);
    ring_expect(REG_CONTROL, 32'h1, "CONTROL after writing 1");
    ring_write(REG_CONTROL, 32'h0);
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after writing 0");
    foreach (pattern[s]) pattern[s] = 8'($urandom_range(31, 0));
    foreach (pattern[s]) ring_write(REG_SET + 8'(s), {24'd0, pattern[s]});
    foreach (pattern[s]) ring_expect(REG_SET + 8'(s), {24'd0, pattern[s]}, "SET read-back");

    // writes to every other ring-to-core register leave the SET copies alone
    ring_write(REG_CLEAR, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) ring_write(REG_STAGE + 8'(i), 32'hFFFF_FFE0 | 32'(i));
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_CONTROL, 32'h0);
    foreach (pattern[s]) ring_expect(REG_SET + 8'(s), {24'd0, pattern[s]}, "SET after other writes");

    // write-only and unmapped registers read 0
    for (int i = 0; i < 8; i++) ring_write(REG_STAGE + 8'(i), $urandom | 32'h1);
    staging_known = 1'b0;
    for (int i = 0; i < 8; i++) ring_expect(REG_STAGE + 8'(i), 32'h0, "STAGE read");
    ring_expect(REG_TABLE, 32'h0, "TABLE read");
    ring_expect(REG_CLEAR, 32'h0, "CLEAR read");
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 32'hFFFF_FFFF);
      ring_expect(unmapped[i], 32'h0, "unmapped address");
    end
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after register accesses");
    foreach (pattern[s]) ring_expect(REG_SET + 8'(s), {24'd0, pattern[s]}, "SET after unmapped writes");

    // other hop counts pass through, decremented, with the data word untouched
    foreach (hops[i]) begin
      ring_access({hops[i], 1'b1, 15'($urandom), REG_SET}, 32'h0000_001F ^ {24'd0, pattern[0]}, value);
      ring_access({hops[i], 1'b1, 15'($urandom), REG_CONTROL}, 32'h1, value);
      ring_access({hops[i], 1'b0, 15'($urandom), REG_ID}, 32'h1234_5678 + i, value);
      ring_access({hops[i], 1'b0, 15'($urandom), REG_SET}, 32'h8765_4321 + i, value);
    end
    ring_expect(REG_SET, {24'd0, pattern[0]}, "SET0 after writes for other slices");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after writes for other slices");

    // a second transfer two clk_ring cycles after the first is dropped
    ring_double_write(REG_SET + 8'd1, 32'h1F ^ {24'd0, pattern[1]}, REG_SET + 8'd2, 32'h1F ^ {24'd0, pattern[2]});
    ring_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a write during a transfer");
    ring_expect(REG_SET + 8'd1, 32'h1F ^ {24'd0, pattern[1]}, "SET1 written by the first transfer");
    ring_expect(REG_SET + 8'd2, {24'd0, pattern[2]}, "SET2 after its dropped write");
    ring_write(REG_RING_STATUS, 32'h1);
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after clearing overrun");

    // counters while traffic runs
    use_case("random");
    load_tables(1'b0);
    foreach (set_values[s]) ring_expect(REG_SET + 8'(s), {24'd0, set_values[s]}, "SET after the table load");
    set_stream_mode(10, 85, 1);
    start_stream();
    while (egress_next < egress_total) begin
      check_counters_running();
      if (core_cycle - progress_cycle > PROGRESS_LIMIT) fail("no NoC progress while reading counters");
    end
    finish_stream(1'b0, 1'b0);
    ring_read(REG_STALLS, value);
    if (value < last_stalls) fail($sformatf("STALLS fell from %0d to %0d", last_stalls, value));
    $display("STALLS %0d after %0d packets", value, packets_out_done);
  endtask

  // table writes are taken only when drained, and hold drains the slice at a plane boundary
  task automatic run_hold();
    logic [31:0] status;
    logic [3:0] yset;
    int held_packets;
    power_on();
    use_case("small");
    load_tables(1'b0);
    yset = ingress_beats[0][31:28];
    stage_word(~twiddle_words[1]);
    start_stream();

    while (packets_in_started < 1) @(posedge clk_core);
    ring_write(REG_TABLE, {23'd0, 1'b0, 2'd0, 6'd1});
    wait_status(STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, 6, "TABLE write while the first packet arrives", status);
    ring_write(REG_CLEAR, STATUS_TABLE_ERROR);
    wait_status(STATUS_TABLE_ERROR, 0, 6, "CLEAR of table_error", status);

    wait_packets_in(12);
    table_write(1'b1, 4 * ingress_beats[0][27:24], ~coefficient_words[4 * ingress_beats[0][27:24]], 1'b0);
    wait_status(STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, 6, "TABLE write while packets arrive", status);
    if (status & STATUS_DRAINED) fail($sformatf("STATUS is %h with packets in the engine", status));
    ring_write(REG_CLEAR, STATUS_TABLE_ERROR);
    wait_status(STATUS_TABLE_ERROR, 0, 6, "CLEAR of table_error", status);

    // hold, drain, load and release, with a dropped table write between hold and drain
    wait_packets_in(20 + $urandom_range(16, 0));
    stage_word(~twiddle_words[4]);
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_TABLE, {23'd0, 1'b0, 2'd0, 6'd4});
    wait_status(STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, 6, "TABLE write before the drain under hold", status);
    ring_write(REG_CLEAR, STATUS_TABLE_ERROR);
    wait_status(STATUS_DRAINED | STATUS_HOLDING | STATUS_TABLE_ERROR, STATUS_DRAINED | STATUS_HOLDING, DRAIN_READS,
                "drain under hold", status);
    if (status != (STATUS_DRAINED | STATUS_HOLDING)) fail($sformatf("STATUS is %h when drained under hold", status));
    @(posedge clk_core);
    if (ingress_mid_packet || packets_in_done % 64 != 0)
      fail($sformatf("hold stopped the ingress after %0d packets%s", packets_in_done, ingress_mid_packet ? " and inside a packet" : ""));
    if (noc_in_ready) fail("noc_in_ready is 1 while holding");
    held_packets = packets_in_done;
    ring_expect(REG_CONTROL, 32'h1, "CONTROL while holding");

    // the plane is complete when holding, so only words with their own values are written
    for (int q = 0; q < 4; q++) table_write(1'b1, 4 * yset + q, coefficient_words[4 * yset + q], 1'b1);
    table_write(1'b0, 2, twiddle_words[2], 1'b1);
    ring_expect(REG_STATUS, STATUS_DRAINED | STATUS_HOLDING, "STATUS after table writes under hold");
    if (packets_in_done != held_packets || ingress_mid_packet) fail("NoC beats taken while holding");
    $display("held after %0d packets, y-set and twiddle words rewritten during the hold", held_packets);

    ring_write(REG_CONTROL, 32'h0);
    wait_status(STATUS_HOLDING, 0, 6, "release of hold", status);
    finish_stream(1'b0, 1'b0);
  endtask

  // hold inside the first plane, which the slice still takes in full and drains, and
  // repair the last plane's y-set words, wrong until then, under hold
  task automatic run_hold_planes();
    logic [31:0] status;
    logic [3:0] yset;
    bit corrupt;
    int packets_at_hold;
    int first_row;
    power_on();
    use_case("fullscale");
    if (case_planes < 2) fail("the fullscale case needs two planes");
    load_tables(1'b0);

    first_row = 17 * 64 * (case_planes - 1);
    yset = ingress_beats[first_row][31:28];
    corrupt = !case_xset_used[yset];
    for (int plane = 0; plane < case_planes - 1; plane++)
      if (ingress_beats[17 * 64 * plane][31:28] == yset) corrupt = 1'b0;
    if (!corrupt) fail("the last plane of the fullscale case shares its y set");
    hold_and_drain("drain before the y-set words");
    for (int q = 0; q < 4; q++) table_write(1'b1, 4 * yset + q, ~coefficient_words[4 * yset + q], 1'b1);
    release_hold();
    start_stream();

    wait_packets_in(10 + $urandom_range(30, 0));
    ring_write(REG_CONTROL, 32'h1);
    wait_status(STATUS_HOLDING, STATUS_HOLDING, DRAIN_READS, "hold in the first plane", status);
    if (packets_in_done != 64 || ingress_mid_packet)
      fail($sformatf("holding after %0d ingress packets, expected the 64 rows of the first plane", packets_in_done));
    packets_at_hold = egress_packet;
    wait_status(STATUS_DRAINED | STATUS_HOLDING, STATUS_DRAINED | STATUS_HOLDING, DRAIN_READS, "drain under hold", status);
    while (egress_packet < 64) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > PROGRESS_LIMIT)
        fail($sformatf("egress stopped at packet %0d under hold", egress_packet));
    end
    wait_cycles(500);
    if (egress_packet != 64 || egress_mid_packet)
      fail($sformatf("%0d egress packets when drained under hold, expected 64", egress_packet));
    if (ingress_mid_packet || packets_in_done != 64)
      fail($sformatf("hold stopped the ingress after %0d packets%s", packets_in_done, ingress_mid_packet ? " and inside a packet" : ""));
    $display("held after %0d ingress packets, %0d egress packets when holding began", packets_in_done, packets_at_hold);

    for (int q = 0; q < 4; q++) table_write(1'b1, 4 * yset + q, coefficient_words[4 * yset + q], 1'b1);
    ring_expect(REG_STATUS, STATUS_DRAINED | STATUS_HOLDING, "STATUS after table writes under hold");
    ring_write(REG_CONTROL, 32'h0);
    finish_stream(1'b0, 1'b0);
  endtask

  // a core reset while a transfer crosses, then the write must not appear late
  task automatic core_reset_across_transfer(input int offset, input bit table_kind);
    real delay;
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] command;
    int word;

    word = (offset + 16) % 16;
    if (table_kind) begin
      hold_and_drain("drain before a TABLE write");
      stage_word(twiddle_words[word]);
    end
    transfer_spacing_wait();
    command = table_kind ? {8'd0, 1'b1, 15'd0, REG_TABLE} : {8'd0, 1'b1, 15'd0, REG_CONTROL};

    // the data word is sampled two clk_ring edges after the next one
    delay = last_ring_edge_time + RING_PERIOD + 2.0 * RING_PERIOD + offset * core_period + 0.05 - $realtime;
    core_reset_delay = delay;
    core_reset_length = CORE_RESET_NS;
    -> core_reset_request;
    ring_access(command, table_kind ? 32'(word) : 32'h1, result);
    wait (!rst_core_n);
    wait (rst_core_n);

    // a late CONTROL write would show as holding, a late TABLE write as table_error
    wait_ring_status(32'h0, 6, $sformatf("core reset %0d core cycles after a transfer", offset));
    repeat (10) ring_phase();
    repeat (3) begin
      ring_read(REG_STATUS, status);
      if ((status & ~STATUS_DRAINED) != 0)
        fail($sformatf("STATUS is %h after a core reset %0d core cycles after a %s write", status, offset,
                       table_kind ? "TABLE" : "CONTROL"));
    end
    @(posedge clk_core);
    if (!noc_in_ready) fail($sformatf("noc_in_ready is 0 after a core reset %0d cycles after a transfer", offset));
    if (!table_kind) begin
      ring_write(REG_CONTROL, 32'h0);
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after the next write");
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] reads [3] = '{REG_STATUS, REG_PENCILS_IN, REG_PENCILS_OUT};
    logic [7:0] registers [4] = '{REG_STATUS, REG_PENCILS_IN, REG_PENCILS_OUT, REG_STALLS};
    power_on();
    use_case("small");
    load_tables(1'b0);
    set_stream_mode(10, 90, 0);
    start_stream();

    // minimum-length resets in mid-traffic, each followed by a fresh stream
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: wait_packets_in($urandom_range(12, 2));
        1: begin
          while (!noc_out_valid) begin
            @(posedge clk_core);
            if (core_cycle - progress_cycle > PROGRESS_LIMIT) fail("no egress before the second core reset");
          end
          wait_cycles($urandom_range(200, 0));
        end
        default: wait_cycles($urandom_range(14000, 200));
      endcase

      // the first two resets fall while noc_in_ready, then noc_out_valid, is 1
      random_core_phase();
      for (int tries = 0; tries < 2000 && round < 2 && !(round == 0 ? noc_in_ready : noc_out_valid); tries++)
        random_core_phase();
      if (round < 2 && !(round == 0 ? noc_in_ready : noc_out_valid))
        fail($sformatf("no cycle with %s 1 for the core reset", round == 0 ? "noc_in_ready" : "noc_out_valid"));
      arm_restart();
      core_reset_delay = 0.0;
      core_reset_length = CORE_RESET_NS;
      -> core_reset_request;

      // the read's data word passes the fourth clk_ring edge, still inside the reset
      @(posedge clk_ring);
      ring_read(reads[round], value);
      if (value != 0) fail($sformatf("register %h reads %h during a core reset", reads[round], value));
      resume_after_core_reset();
      $display("core reset %0d done, noc_in_ready rose %0d edges after it", round, ready_rise_edges);
    end

    // long reset with reads and a dropped write
    wait_packets_in(10 + $urandom_range(20, 0));
    ring_read(REG_PENCILS_IN, value);
    if (value == 0) fail("PENCILS_IN reads 0 with traffic running");
    random_core_phase();
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    foreach (registers[i]) ring_expect(registers[i], 32'h0, "core register during a core reset");
    ring_expect(REG_RING_STATUS, 32'h2, "RING_STATUS during a core reset");
    ring_write(REG_SET, {24'd0, set_values[0] ^ 8'h1F});
    ring_expect(REG_SET, {24'd0, set_values[0]}, "SET0 after a write during a core reset");
    ring_expect(REG_RING_STATUS, 32'h2, "RING_STATUS after a write during a core reset");
    random_core_phase();
    rst_core_n = 1'b1;
    wait_ring_status(32'h0, 6, "after the core reset");

    // a core reset at every core cycle of a transfer
    for (int offset = -4; offset <= 22; offset++) begin
      core_reset_across_transfer(offset, 1'b0);
      core_reset_across_transfer(offset, 1'b1);
    end

    // fresh stream, tables kept
    random_core_phase();
    arm_restart();
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    resume_after_core_reset();
    finish_stream(1'b0, 1'b0);
  endtask

  // called as rst_ring_n rises, so that the two words taken under the reset synchronizer
  // are lost and the next one is decoded as a command
  task automatic ring_restart_check(input string what);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {8'd0, 1'b0, 15'd0, REG_ID};
    @(posedge clk_ring);
    ring_tolerant = 1'b1;
    #1.0;
    if (ring_out_valid)
      fail($sformatf("%s: the word taken at the first clk_ring edge after the reset came out as %h", what, ring_out_data));
    ring_in_data = {8'd0, 1'b1, 15'd0, REG_CONTROL};
    ring_phase();
    if (ring_out_valid)
      fail($sformatf("%s: the word taken at the second clk_ring edge after the reset came out as %h", what, ring_out_data));
    ring_tolerant = 1'b0;
    ring_expected_words = 2;
    last_transfer_edge = -100;
    ring_in_data = {8'd0, 1'b0, 15'd0, REG_ID};
    ring_phase();
    if (!ring_out_valid || !ring_out_first || ring_out_data != {8'hFF, 1'b0, 15'd0, REG_ID})
      fail($sformatf("%s: the first command after the reset came out as valid=%0d first=%0d %h", what, ring_out_valid,
                     ring_out_first, ring_out_data));
    ring_in_first = 1'b0;
    ring_in_data = $urandom;
    ring_phase();
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    if (!ring_out_valid || ring_out_first || ring_out_data != SLICE_ID)
      fail($sformatf("%s: the first read after the reset returned valid=%0d %h", what, ring_out_valid, ring_out_data));
  endtask

  // ring reset cut into a transaction
  task automatic ring_reset_across(input int offset, input logic [7:0] address, input logic [31:0] data, input bit write);
    logic [31:0] command;
    transfer_spacing_wait();
    command = {8'd0, write, 15'd0, address};
    ring_reset_delay = last_ring_edge_time + RING_PERIOD + offset * RING_PERIOD + 1.5 + 0.01 * $urandom_range(700, 0) - $realtime;
    -> ring_reset_request;
    ring_tolerant = 1'b1;
    ring_transaction_raw(command, data);
    wait (!rst_ring_n);
    wait (rst_ring_n);
    ring_restart_check("ring reset");
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after a ring reset");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after a ring reset");
    ring_expect(REG_SET + 8'(address[3:0]), 32'h0, "SET after a ring reset");
  endtask

  task automatic run_reset_ring();
    logic [31:0] status;
    int set;
    power_on();
    use_case("small");
    load_tables(1'b0);
    set_stream_mode(15, 85, 0);
    set = ingress_beats[0][27:24];
    start_stream();

    wait_cycles($urandom_range(2000, 200));
    ring_reset_across($urandom_range(3, 0), REG_STATUS, $urandom, 1'b0);

    // set writes of the value the core already holds, cut at each ring cycle
    for (int offset = 0; offset <= 5; offset++) begin
      ring_reset_across(offset, REG_SET + 8'(set), {24'd0, set_values[set]}, 1'b1);
      ring_write(REG_SET + 8'(set), {24'd0, set_values[set]});
      ring_expect(REG_SET + 8'(set), {24'd0, set_values[set]}, "SET written after a ring reset");
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after the first transfer following a ring reset");
    end

    // hold writes cut at each ring cycle, undone afterwards, and none may arrive late
    for (int offset = 0; offset <= 5; offset++) begin
      ring_reset_across(offset, REG_CONTROL, 32'h1, 1'b1);
      ring_write(REG_CONTROL, 32'h0);
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after CONTROL following a ring reset");
      wait_status(STATUS_HOLDING, 0, 10, "hold released after a ring reset", status);
      repeat (3) begin
        ring_read(REG_STATUS, status);
        if (status & STATUS_HOLDING) fail($sformatf("holding returned after a ring reset at offset %0d", offset));
      end
    end
    finish_stream(1'b0, 1'b0);
  endtask

  task automatic run_reset_all();
    logic [31:0] status;
    int set;
    power_on();
    use_case("random");
    load_tables(1'b0);
    set_stream_mode(30, 70, 2);
    start_stream();

    // error bits, hold and overrun set before the reset
    wait_cycles($urandom_range(12000, 3000));
    set = ingress_beats[0][27:24];
    table_write(1'b0, 5, twiddle_words[5], 1'b1);
    ring_double_write(REG_SET + 8'(set), {24'd0, set_values[set]}, REG_SET + 8'(set), {24'd0, set_values[set]});
    ring_write(REG_CONTROL, 32'h1);
    wait_cycles($urandom_range(500, 50));

    random_core_phase();
    ring_tolerant = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_fab_n = 1'b0;
    #(FAB_RESET_CYCLES * FAB_PERIOD);
    rst_fab_n = 1'b1;
    #(CORE_RESET_NS - FAB_RESET_CYCLES * FAB_PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_restart_check("all resets");
    wait_ring_status(32'h0, 6, "after all resets");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after all resets");
    for (int s = 0; s < 16; s++) ring_expect(REG_SET + 8'(s), 32'h0, "SET after all resets");
    repeat (10) ring_phase();
    expect_status_flags(0, "after all resets");
    hold_and_drain("drain after all resets");
    ring_expect(REG_STATUS, STATUS_DRAINED | STATUS_HOLDING, "STATUS after all resets");
    release_hold();
    ring_expect(REG_PENCILS_IN, 32'h0, "PENCILS_IN after all resets");
    ring_expect(REG_PENCILS_OUT, 32'h0, "PENCILS_OUT after all resets");
    ring_expect(REG_STALLS, 32'h0, "STALLS after all resets");
    repeat (20) begin
      @(posedge clk_core);
      if (!noc_in_ready || noc_out_valid) fail("the NoC ports are not idle after all resets");
    end

    // tables kept, sets reloaded, fabric resets during traffic
    use_case("small");
    load_tables(1'b1);
    set_stream_mode(10, 90, 0);
    start_stream();
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(2500, 300));
      fab_reset_delay = 0.37;
      fab_reset_cycles = i == 0 ? FAB_RESET_CYCLES : $urandom_range(20, FAB_RESET_CYCLES);
      -> fab_reset_request;
    end
    finish_stream(1'b0, 1'b0);
  endtask

  // middle-pass growth of 8, and a z-style plane with the unity set on its y pass
  task automatic run_growth8();
    run_stream_case("growth8");
  endtask

  task automatic run_unity();
    power_on();
    use_case("unity");
    if (set_values[12] != 8'h01 || coefficient_words[48] != {16{16'h4000}}) fail("set 12 of the unity case is not the unity set");
    load_tables(1'b0);
    start_stream();
    finish_stream(1'b0, 1'b0);
  endtask

  task automatic wait_ingress_beat(input int beat, input string what);
    longint start;
    start = core_cycle;
    while (ingress_next < beat) begin
      @(posedge clk_core);
      if (core_cycle - start > HANG_CYCLES) fail($sformatf("hang: %s, ingress at beat %0d of %0d", what, ingress_next, beat));
    end
  endtask

  task automatic wait_egress_packets(input int packets, input string what);
    longint start;
    start = core_cycle;
    while (packets_out_done < packets) begin
      @(posedge clk_core);
      if (core_cycle - start > HANG_CYCLES)
        fail($sformatf("hang: %s, %0d of %0d egress packets after %0d cycles", what, packets_out_done, packets, HANG_CYCLES));
    end
  endtask

  // a core reset inside an ingress row of plane 1 and an egress column of plane 0, after
  // which the source sends the rest of plane 1 and the slice must wait for row 0 of plane 2
  task automatic run_reset_core_packet();
    int plane_beats;
    int cut_row;
    int cut_column;
    longint start;
    power_on();
    use_case("reset_packet");
    if (case_planes != 4 || case_malformed == 0) fail("the reset_packet case needs four planes and repairs");
    load_tables(1'b0);
    plane_beats = 17 * 64;
    set_stream_mode(0, 100, 0);
    start_stream();

    start = core_cycle;
    do begin
      @(posedge clk_core);
      #(core_period * 0.3);
      if (core_cycle - start > HANG_CYCLES) fail("no cycle inside both an ingress row of plane 1 and an egress packet");
    end while (!(ingress_mid_packet && egress_mid_packet && packets_in_started >= 64 + 20 && packets_in_started < 64 + 50
                 && ingress_packet_beats > 1 && ingress_packet_beats < 16));
    cut_row = packets_in_started - 1;
    cut_column = egress_packet;

    // the source pauses before plane 2 until the sets are back
    resume_egress_beat = 2 * plane_beats;
    resume_armed = 1'b1;
    ingress_limit = 2 * plane_beats;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    $display("core reset inside ingress row %0d and egress column %0d", cut_row - 64, cut_column);

    wait_ingress_beat(2 * plane_beats, "rest of plane 1 after the core reset");
    wait_cycles(100);
    if (packets_in_started != 0) fail($sformatf("%0d packets counted before row 0 of plane 2", packets_in_started));
    load_sets();
    expect_status_flags(0, "after the rest of plane 1 was dropped");
    ring_expect(REG_PENCILS_IN, 32'h0, "PENCILS_IN after the rest of plane 1 was dropped");
    ring_expect(REG_PENCILS_OUT, 32'h0, "PENCILS_OUT after the core reset");
    @(negedge clk_core);
    ingress_limit = ingress_total;
    finish_stream(1'b1, 1'b0);
  endtask

  // ring reset of this slice alone inside a stream of back-to-back packets, with the node's
  // framing followed word by word
  task automatic run_reset_ring_packet();
    logic [4:0] set_shadow [16];
    logic [31:0] command;
    logic [31:0] word;
    logic [31:0] expected;
    int resets [RESETS];
    int reset_index;
    int live_from;
    int last_write;
    int total;
    int kind;
    int first_live_commands;
    bit open;

    power_on();
    foreach (set_shadow[i]) set_shadow[i] = '0;
    foreach (resets[r]) resets[r] = EPISODE_WORDS * r + 20 + 2 * $urandom_range(6, 0) + r % 2;
    total = EPISODE_WORDS * RESETS + 20;
    reset_index = 0;
    live_from = 0;
    last_write = -100;
    first_live_commands = 0;
    open = 1'b0;
    command = '0;
    ring_tolerant = 1'b1;
    ring_phase();
    ring_in_valid = 1'b1;

    for (int n = 0; n < total; n++) begin
      // commands on even words, data on odd, and the first word the node decodes after
      // every other reset is a read of ID or a write of a set for this slice
      if (n % 2 == 0) begin
        kind = n == live_from && n > 0 ? 4 * (reset_index / 2 % 2) : $urandom_range(5, 0);
        if (kind == 4 && n - last_write < 6) kind = 1;
        case (kind)
          0: command = {8'd0, 1'b0, 15'($urandom), REG_ID};
          1: command = {8'd0, 1'b0, 15'($urandom), REG_SET + 8'($urandom_range(15, 0))};
          2: command = {8'd0, 1'b0, 15'($urandom), REG_CONTROL};
          3: command = {8'd0, 1'b0, 15'($urandom), REG_RING_STATUS};
          4: command = {8'd0, 1'b1, 15'($urandom), REG_SET + 8'($urandom_range(15, 0))};
          default: command = {8'($urandom_range(255, 1)), 1'($urandom), 15'($urandom), 8'($urandom)};
        endcase
        if (n == live_from && n > 0) first_live_commands++;
        word = command;
      end else if (command[31:24] == 0 && command[23]) begin
        word = {27'd0, 5'($urandom)};
      end else begin
        // a data word that would write CONTROL, CLEAR or a set if taken for a command
        kind = $urandom_range(17, 0);
        word = {8'd0, 1'b1, 15'($urandom), kind == 0 ? REG_CONTROL : kind == 1 ? REG_CLEAR : REG_SET + 8'(kind - 2)};
      end
      ring_in_first = n % 2 == 0;
      ring_in_data = word;

      // a reset of 40 ns, and the two words under the synchronizer are lost
      if (reset_index < RESETS && n == resets[reset_index]) begin
        rst_ring_n = 1'b0;
        live_from = n + 6;
        open = 1'b0;
        last_write = -100;
        foreach (set_shadow[i]) set_shadow[i] = '0;
      end
      if (reset_index < RESETS && n == resets[reset_index] + 4) begin
        rst_ring_n = 1'b1;
        reset_index++;
      end
      ring_phase();

      if (n < live_from) begin
        if (ring_out_valid) fail($sformatf("ring word %h taken in or just after a ring reset came out", word));
      end else if (n % 2 == 0) begin
        if (!ring_out_valid || !ring_out_first || ring_out_data != {word[31:24] - 8'd1, word[23:0]})
          fail($sformatf("command %h (word %0d, first decoded %0d) came out as valid=%0d first=%0d %h", word, n,
                         live_from, ring_out_valid, ring_out_first, ring_out_data));
        open = 1'b1;
      end else if (!open) begin
        if (ring_out_valid) fail($sformatf("data word %h without its command came out as %h", word, ring_out_data));
      end else begin
        expected = word;
        if (command[31:24] == 0 && !command[23])
          case (command[7:0])
            REG_ID: expected = SLICE_ID;
            REG_CONTROL, REG_RING_STATUS: expected = '0;
            default: expected = {27'd0, set_shadow[command[3:0]]};
          endcase
        if (!ring_out_valid || ring_out_first || ring_out_data != expected)
          fail($sformatf("data word %h after command %h (word %0d) came out as valid=%0d first=%0d %h, expected %h", word,
                         command, n, ring_out_valid, ring_out_first, ring_out_data, expected));
        if (command[31:24] == 0 && command[23]) begin
          set_shadow[command[3:0]] = word[4:0];
          last_write = n;
        end
        open = 1'b0;
      end
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_phase();
    ring_tolerant = 1'b0;
    ring_expected_words = 0;
    last_transfer_edge = ring_edge;
    if (first_live_commands != RESETS / 2) fail("not every other reset was followed by a command in its first word");

    // no register holds a word that was not written to it
    for (int s = 0; s < 16; s++) ring_expect(REG_SET + 8'(s), {27'd0, set_shadow[s]}, "SET after ring resets in a packet stream");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after ring resets in a packet stream");
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after ring resets in a packet stream");
    expect_status_flags(0, "after ring resets in a packet stream");
  endtask

  // hold after row 19 takes effect after row 63, and a table change under hold applies
  // from the next plane on
  task automatic run_hold_mid_plane();
    logic [31:0] status;
    int changed;
    int reads;
    power_on();
    use_case("hold_table");
    foreach (next_coefficient_words[i]) next_coefficient_words[i] = '1;
    $readmemh("tests/cases/hold_table/coefficient_next.hex", next_coefficient_words);
    foreach (next_coefficient_words[i])
      if (next_coefficient_words[i] == '1) fail($sformatf("coefficient_next.hex line %0d missing", i));
    load_tables(1'b0);
    set_stream_mode(0, 100, 0);
    start_stream();

    wait_packets_in(20);
    ring_write(REG_CONTROL, 32'h1);
    reads = 0;
    do begin
      ring_read(REG_STATUS, status);
      if (packets_in_started > 64) fail("a row of the next plane was taken under hold");
      reads++;
      if (reads > DRAIN_READS) fail($sformatf("not holding after %0d reads, %0d rows taken", reads, packets_in_done));
    end while (!(status & STATUS_HOLDING));
    if (packets_in_done != 64 || ingress_mid_packet)
      fail($sformatf("holding after %0d rows, expected the plane's 64", packets_in_done));

    // drained only when the plane's y pencils have left the engine
    do begin
      ring_read(REG_STATUS, status);
      reads++;
      if (reads > DRAIN_READS) fail($sformatf("not drained after %0d reads", reads));
    end while (!(status & STATUS_DRAINED));
    if (packets_out_started < 62) fail($sformatf("drained with only %0d columns of the plane sent", packets_out_started));
    while (egress_packet < 64) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > PROGRESS_LIMIT) fail($sformatf("egress stopped at packet %0d under hold", egress_packet));
    end
    wait_cycles(300);
    if (egress_packet != 64 || egress_mid_packet || packets_in_started != 64 || noc_in_ready)
      fail($sformatf("under hold: %0d egress packets, %0d ingress packets, noc_in_ready %0d", egress_packet,
                     packets_in_started, noc_in_ready));

    changed = 0;
    for (int w = 0; w < 64; w++)
      if (next_coefficient_words[w] != coefficient_words[w]) begin
        table_write(1'b1, w, next_coefficient_words[w], 1'b1);
        changed++;
      end
    if (changed == 0) fail("the hold_table case changes no coefficient word");
    ring_expect(REG_STATUS, STATUS_DRAINED | STATUS_HOLDING, "STATUS after the table change under hold");
    $display("held at the end of plane 0, %0d coefficient words changed", changed);
    release_hold();
    finish_stream(1'b0, 1'b0);
  endtask

  // hold at the end of two planes whose row 63 is repaired. The cut row 63 of plane 0
  // leaves the header of plane 1 parked in the port register until the release, and the
  // header-only row 63 of plane 1 is taken from the port register while noc_in_ready is low.
  task automatic run_hold_repair();
    logic [31:0] status;
    power_on();
    use_case("hold_repair");
    if (case_planes != 3 || case_malformed != 2) fail("the hold_repair case needs three planes and two repairs");
    load_tables(1'b0);
    set_stream_mode(0, 100, 0);
    start_stream();

    for (int plane = 0; plane < 2; plane++) begin
      wait_packets_in(64 * plane + 20);
      ring_write(REG_CONTROL, 32'h1);
      wait_status(STATUS_DRAINED | STATUS_HOLDING, STATUS_DRAINED | STATUS_HOLDING, DRAIN_READS,
                  $sformatf("drain under hold at the end of plane %0d", plane), status);
      wait_egress_packets(64 * (plane + 1), $sformatf("plane %0d under hold", plane));
      wait_cycles(300);

      // the parked header of plane 1 counts as started
      if (packets_in_started != 64 * (plane + 1) + int'(plane == 0) || packets_in_done != 64 * (plane + 1)
          || egress_packet != 64 * (plane + 1) || egress_mid_packet || noc_in_ready)
        fail($sformatf("held at the end of plane %0d: %0d ingress packets started, %0d egress packets, noc_in_ready %0d",
                       plane, packets_in_started, egress_packet, noc_in_ready));
      release_hold();
    end
    $display("held at the cut row 63 of plane 0 and the header-only row 63 of plane 1");
    finish_stream(1'b1, 1'b0);
  endtask

  // the source stops between the rows of a pair of plane 1, later inside a packet of
  // plane 2, each time until the plane before has left in full
  task automatic run_pause_pair();
    int pair;
    int row;
    int pause_pair_beat;
    int pause_packet_beat;
    power_on();
    use_case("small");
    load_tables(1'b0);
    stream_repeats = 3;
    set_stream_mode(0, 100, 0);
    pair = $urandom_range(30, 1);
    row = $urandom_range(63, 0);
    pause_pair_beat = 17 * (64 + 2 * pair + 1);
    pause_packet_beat = 17 * (128 + row) + $urandom_range(15, 1);
    @(negedge clk_core);
    restart_stream(pause_pair_beat);

    wait_ingress_beat(pause_pair_beat, $sformatf("rows of plane 1 up to row %0d", 2 * pair));
    wait_egress_packets(64, $sformatf("plane 0 while the source waits before row %0d of plane 1", 2 * pair + 1));
    @(negedge clk_core);
    ingress_limit = pause_packet_beat;
    wait_ingress_beat(pause_packet_beat, "plane 1 and part of plane 2");
    wait_egress_packets(128, $sformatf("plane 1 while the source waits inside row %0d of plane 2", row));
    $display("paused before row %0d of plane 1 and inside row %0d of plane 2", 2 * pair + 1, row);
    @(negedge clk_core);
    ingress_limit = ingress_total;
    finish_stream(1'b0, 1'b0);
  endtask

  // the second of two writes two ring cycles apart is dropped with overrun, and at the
  // specified spacing both land, in the core as well
  task automatic run_ring_back_to_back();
    logic [4:0] values [16];
    logic [4:0] first_value;
    logic [4:0] second_value;
    logic [31:0] status;
    int first_set;
    int second_set;
    power_on();
    foreach (values[s]) values[s] = '0;

    for (int round = 0; round < 4; round++) begin
      first_set = $urandom_range(15, 0);
      second_set = (first_set + $urandom_range(15, 1)) % 16;
      first_value = ~values[first_set];
      second_value = ~values[second_set];
      ring_double_write(REG_SET + 8'(first_set), {27'd0, first_value}, REG_SET + 8'(second_set), {27'd0, second_value});
      values[first_set] = first_value;
      ring_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after back-to-back writes");
      ring_expect(REG_SET + 8'(first_set), {27'd0, values[first_set]}, "first of back-to-back writes");
      ring_expect(REG_SET + 8'(second_set), {27'd0, values[second_set]}, "second of back-to-back writes");
      ring_write(REG_RING_STATUS, 32'h1);
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after clearing overrun");

      first_value = 5'($urandom);
      second_value = ~values[second_set];
      ring_double_write(REG_SET + 8'(first_set), {27'd0, first_value}, REG_SET + 8'(second_set), {27'd0, second_value},
                        TRANSFER_SPACING - 2);
      values[first_set] = first_value;
      values[second_set] = second_value;
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after writes at the specified spacing");
      ring_expect(REG_SET + 8'(first_set), {27'd0, values[first_set]}, "first of two spaced writes");
      ring_expect(REG_SET + 8'(second_set), {27'd0, values[second_set]}, "second of two spaced writes");
    end

    // hold reaches the core from either position of a spaced pair
    ring_double_write(REG_CONTROL, 32'h1, REG_SET + 8'd3, {27'd0, ~values[3]}, TRANSFER_SPACING - 2);
    values[3] = ~values[3];
    wait_status(STATUS_HOLDING, STATUS_HOLDING, 10, "hold written first of a spaced pair", status);
    ring_double_write(REG_SET + 8'd3, {27'd0, ~values[3]}, REG_CONTROL, 32'h0, TRANSFER_SPACING - 2);
    values[3] = ~values[3];
    wait_status(STATUS_HOLDING, 0, 10, "hold cleared second of a spaced pair", status);
    ring_expect(REG_SET + 8'd3, {27'd0, values[3]}, "SET3 after spaced pairs with CONTROL");
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after spaced pairs with CONTROL");

    // back to back, the release of hold is lost
    ring_double_write(REG_CONTROL, 32'h1, REG_CONTROL, 32'h0);
    ring_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after back-to-back CONTROL writes");
    ring_expect(REG_CONTROL, 32'h1, "CONTROL after back-to-back writes");
    wait_status(STATUS_HOLDING, STATUS_HOLDING, 10, "hold after back-to-back CONTROL writes", status);
    repeat (4) begin
      ring_read(REG_STATUS, status);
      if (!(status & STATUS_HOLDING)) fail("the dropped CONTROL write reached the core");
    end
    ring_write(REG_RING_STATUS, 32'h1);
    release_hold();
    ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS at the end");
  endtask

  // hold set inside plane 0, whose row 63 ends at its 17th beat without last. The
  // plane ends there, so the header of plane 1, offered in the next cycle, must wait
  // for the release.
  task automatic run_hold_row63_open();
    logic [31:0] status;
    int boundary;
    power_on();
    use_case("random");
    if (case_planes < 2) fail("the random case needs two planes");
    load_tables(1'b0);
    boundary = 17 * 64;
    ingress_beats[boundary - 1][128] = 1'b0;
    set_stream_mode(0, 100, 0);
    start_stream();

    wait_packets_in(10);
    ingress_stop_beat = boundary;
    ring_write(REG_CONTROL, 32'h1);
    if (packets_in_started > 40) fail($sformatf("hold written only after %0d rows", packets_in_started));
    wait_ingress_beat(boundary, "plane 0 up to the 17th beat of row 63");
    repeat (2) @(negedge clk_core);
    if (noc_in_ready) fail("noc_in_ready is 1 two cycles after the open row 63 under hold");
    if (!noc_in_valid || !noc_in_first) fail("the header of plane 1 is not offered after row 63");

    wait_status_cycles(STATUS_HOLDING, STATUS_HOLDING, HOLDING_CYCLES, "holding after the open row 63", status);
    if (packets_in_done != 64 || ingress_mid_packet) fail($sformatf("holding after %0d rows", packets_in_done));
    wait_status_cycles(STATUS_DRAINED | STATUS_HOLDING, STATUS_DRAINED | STATUS_HOLDING, DRAIN_CYCLES,
                       "drain after the open row 63", status);
    wait_egress_packets(64, "plane 0 under hold");
    wait_cycles(300);
    if (egress_packet != 64 || egress_mid_packet || noc_in_ready || ingress_next != boundary)
      fail($sformatf("under hold: %0d egress packets, %0d ingress beats, noc_in_ready %0d", egress_packet,
                     ingress_next, noc_in_ready));
    ring_expect(REG_PENCILS_IN, 32'd64, "PENCILS_IN under hold");

    ingress_stop_beat = -1;
    release_hold();
    finish_stream(1'b1, 1'b0);
  endtask

  // the same open row 63, after which the source offers nothing until the slice is
  // drained, and then the header of plane 1 under hold
  task automatic run_hold_row63_idle();
    logic [31:0] status;
    int boundary;
    longint start;
    power_on();
    use_case("random");
    if (case_planes < 2) fail("the random case needs two planes");
    load_tables(1'b0);
    boundary = 17 * 64;
    ingress_beats[boundary - 1][128] = 1'b0;
    set_stream_mode(0, 100, 0);
    @(negedge clk_core);
    restart_stream(boundary);

    wait_packets_in(10);
    ring_write(REG_CONTROL, 32'h1);
    if (packets_in_started > 40) fail($sformatf("hold written only after %0d rows", packets_in_started));
    wait_ingress_beat(boundary, "plane 0 up to the 17th beat of row 63");
    start = core_cycle;
    repeat (2) @(negedge clk_core);
    if (noc_in_ready) fail("noc_in_ready is 1 two cycles after the open row 63 under hold");

    wait_status_cycles(STATUS_HOLDING, STATUS_HOLDING, HOLDING_CYCLES, "holding after the open row 63", status);
    wait_status_cycles(STATUS_DRAINED | STATUS_HOLDING, STATUS_DRAINED | STATUS_HOLDING, DRAIN_CYCLES,
                       "drain after the open row 63", status);
    $display("holding and drained %0d core cycles after row 63", core_cycle - start);
    wait_egress_packets(64, "plane 0 under hold");

    ingress_stop_beat = boundary;
    @(negedge clk_core);
    ingress_limit = ingress_total;
    wait_cycles(300);
    if (noc_in_ready || ingress_next != boundary || egress_packet != 64 || egress_mid_packet)
      fail($sformatf("under hold: %0d egress packets, %0d ingress beats, noc_in_ready %0d", egress_packet,
                     ingress_next, noc_in_ready));

    ingress_stop_beat = -1;
    release_hold();
    finish_stream(1'b1, 1'b0);
  endtask

  // a ring reset of 1 to 3 us while pencils leave, with the core running, and reads
  // of PENCILS_OUT from the release on
  task automatic run_reset_ring_refresh();
    logic [31:0] value;
    logic [31:0] previous;
    int at_reset;
    int release_edge;
    int low;
    int high;
    power_on();
    use_case("small");
    load_tables(1'b0);
    stream_repeats = 2;
    set_stream_mode(0, 100, 0);
    start_stream();

    wait_egress_packets(20, "egress before the ring reset");
    random_core_phase();
    at_reset = packets_out_done;
    rst_ring_n = 1'b0;
    #(1000.0 + 0.1 * $urandom_range(20000, 0));
    rst_ring_n = 1'b1;
    release_edge = ring_edge;
    if (packets_out_done == at_reset) fail("no pencil left during the ring reset");
    ring_restart_check("long ring reset");

    // zero is the reset value, and only the first refresh may take a few ring cycles
    previous = 0;
    for (int i = 0; i < REFRESH_READS; i++) begin
      ring_read(REG_PENCILS_OUT, value);
      low = history_out_done[(ring_data_edge - COUNTER_WINDOW) % 64];
      high = packets_out_started;
      if (value == 0 && previous == 0 && ring_data_edge - release_edge <= 2 * COUNTER_WINDOW) continue;
      if (value < previous || int'(value) < low || int'(value) > high)
        fail($sformatf("PENCILS_OUT reads %0d %0d ring cycles after the ring reset: previous %0d, sent %0d to %0d, %0d at the reset",
                       value, ring_data_edge - release_edge, previous, low, high, at_reset));
      previous = value;
    end
    if (packets_out_done >= egress_total / 17) fail("the stream ended before the reads after the ring reset");
    $display("ring reset at %0d packets out, %0d when the reads ended", at_reset, previous);
    finish_stream(1'b0, 1'b0);
  endtask

  // a ring reset that falls between a CONTROL write command and its data word, at
  // several points of the ring cycle, must lose the write
  task automatic run_reset_ring_write();
    real offsets [6] = '{0.3, 2.0, 4.0, 6.0, 8.0, 9.7};
    logic [31:0] status;
    power_on();
    use_case("small");
    load_tables(1'b0);
    expect_status_flags(0, "before the ring resets");

    foreach (offsets[i]) begin
      transfer_spacing_wait();
      ring_tolerant = 1'b1;
      ring_phase();
      ring_in_valid = 1'b1;
      ring_in_first = 1'b1;
      ring_in_data = {8'd0, 1'b1, 15'd0, REG_CONTROL};
      @(posedge clk_ring);
      ring_reset_delay = offsets[i];
      -> ring_reset_request;
      #1.0;
      ring_in_first = 1'b0;
      ring_in_data = 32'h1;
      ring_phase();
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      if (rst_ring_n) fail("rst_ring_n rose before the data word was taken");
      wait (rst_ring_n);
      ring_restart_check($sformatf("ring reset %0.1f ns after a CONTROL command", offsets[i]));

      ring_expect(REG_CONTROL, 32'h0, "CONTROL after a ring reset before its data word");
      ring_expect(REG_RING_STATUS, 32'h0, "RING_STATUS after a ring reset before a data word");
      repeat (10) ring_phase();
      repeat (3) begin
        ring_read(REG_STATUS, status);
        if (status != 0)
          fail($sformatf("STATUS is %h after a ring reset %0.1f ns after a CONTROL command", status, offsets[i]));
      end
      @(negedge clk_core);
      if (!noc_in_ready) fail($sformatf("noc_in_ready is 0 after a ring reset %0.1f ns after a CONTROL command", offsets[i]));
    end

    start_stream();
    finish_stream(1'b0, 1'b0);
  endtask

  // each run in its own process keeps the compiled code small
  event run_start;
  bit run_done = 1'b0;
  string run_name = "";
  string run_names [$];

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (table_known[i, j]) table_known[i][j] = 1'b0;
    foreach (staging_shadow[i]) staging_shadow[i] = '0;
    foreach (feed_history[i]) feed_history[i] = '0;
    foreach (history_in_done[i]) history_in_done[i] = 0;
    foreach (history_out_done[i]) history_out_done[i] = 0;
    foreach (header_cycle[i]) header_cycle[i] = 0;
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);

    // +test=a,b runs a and then b
    foreach (test_name[i]) begin
      if (test_name[i] != ",") run_name = {run_name, string'(test_name[i])};
      if (test_name[i] == "," || i == test_name.len() - 1) begin
        run_names.push_back(run_name);
        run_name = "";
      end
    end
    foreach (run_names[i])
      if (!(run_names[i] inside {"workload", "random", "fullscale", "derivative", "malformed", "gaps", "ring", "hold",
                                 "hold_planes", "reset_core", "reset_ring", "reset_all", "growth8", "unity",
                                 "reset_core_packet", "reset_ring_packet", "hold_mid_plane", "pause_pair",
                                 "ring_back_to_back", "hold_repair", "hold_row63_open", "hold_row63_idle",
                                 "reset_ring_refresh", "reset_ring_write"}))
        fail({"unknown test ", run_names[i]});
    #0;
    foreach (run_names[i]) begin
      run_name = run_names[i];
      run_done = 1'b0;
      -> run_start;
      wait (run_done);
      #1;
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  always @(run_start) if (run_name == "workload") begin run_workload(); run_done = 1'b1; end
  always @(run_start) if (run_name == "random") begin run_random(); run_done = 1'b1; end
  always @(run_start) if (run_name == "fullscale") begin run_fullscale(); run_done = 1'b1; end
  always @(run_start) if (run_name == "derivative") begin run_stream_case("derivative"); run_done = 1'b1; end
  always @(run_start) if (run_name == "malformed") begin run_malformed(); run_done = 1'b1; end
  always @(run_start) if (run_name == "gaps") begin run_gaps(); run_done = 1'b1; end
  always @(run_start) if (run_name == "ring") begin run_ring(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold") begin run_hold(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold_planes") begin run_hold_planes(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_core") begin run_reset_core(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_ring") begin run_reset_ring(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_all") begin run_reset_all(); run_done = 1'b1; end
  always @(run_start) if (run_name == "growth8") begin run_growth8(); run_done = 1'b1; end
  always @(run_start) if (run_name == "unity") begin run_unity(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_core_packet") begin run_reset_core_packet(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_ring_packet") begin run_reset_ring_packet(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold_mid_plane") begin run_hold_mid_plane(); run_done = 1'b1; end
  always @(run_start) if (run_name == "pause_pair") begin run_pause_pair(); run_done = 1'b1; end
  always @(run_start) if (run_name == "ring_back_to_back") begin run_ring_back_to_back(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold_repair") begin run_hold_repair(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold_row63_open") begin run_hold_row63_open(); run_done = 1'b1; end
  always @(run_start) if (run_name == "hold_row63_idle") begin run_hold_row63_idle(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_ring_refresh") begin run_reset_ring_refresh(); run_done = 1'b1; end
  always @(run_start) if (run_name == "reset_ring_write") begin run_reset_ring_write(); run_done = 1'b1; end

endmodule

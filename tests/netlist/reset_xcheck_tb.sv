`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime FAB_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime CORE_RESET = 40.0;
  localparam realtime RING_RESET = 40.0;
  localparam realtime FAB_RESET = 4 * FAB_PERIOD;
  localparam realtime END_TIME = 300.0;

  // samples fall between clock edges, so zero-delay transients within an edge are not judged
  localparam realtime SAMPLE_PERIOD = 0.1;
  localparam realtime SAMPLE_OFFSET = 0.037;

  localparam int OUTPUTS = 8;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ring_n = 1'b0;

  wire         noc_in_ready;
  wire         noc_out_valid;
  wire         noc_out_last;
  wire         noc_out_first;
  wire [127:0] noc_out_data;
  wire [511:0] ft_out_data;
  wire [31:0]  ft_out_ctrl;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  ksp_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .noc_in_valid   (1'b0),
    .noc_in_ready   (noc_in_ready),
    .noc_in_data    (128'd0),
    .noc_in_first   (1'b0),
    .noc_in_last    (1'b0),
    .noc_out_valid  (noc_out_valid),
    .noc_out_ready  (1'b1),
    .noc_out_data   (noc_out_data),
    .noc_out_first  (noc_out_first),
    .noc_out_last   (noc_out_last),
    .ft_in_data     (512'd0),
    .ft_in_ctrl     (32'd0),
    .ft_out_data    (ft_out_data),
    .ft_out_ctrl    (ft_out_ctrl),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_in_first  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks and resets
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  initial #(CORE_RESET) rst_core_n = 1'b1;
  initial #(FAB_RESET) rst_fab_n = 1'b1;
  initial #(RING_RESET) rst_ring_n = 1'b1;

  int fab_edges = 0;
  always @(posedge clk_fab) fab_edges++;

  // outputs under check
  function automatic string output_name(int index);
    case (index)
      0: return "noc_in_ready";
      1: return "noc_out_valid";
      2: return "noc_out_last";
      3: return "noc_out_first";
      4: return "ring_out_valid";
      5: return "ring_out_first";
      6: return "ft_out_ctrl";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic output_unknown(int index);
    case (index)
      0: return (^noc_in_ready) === 1'bx;
      1: return (^noc_out_valid) === 1'bx;
      2: return (^noc_out_last) === 1'bx;
      3: return (^noc_out_first) === 1'bx;
      4: return (^ring_out_valid) === 1'bx;
      5: return (^ring_out_first) === 1'bx;
      6: return (^ft_out_ctrl) === 1'bx;
      default: return (^scan_out) === 1'bx;
    endcase
  endfunction

  // the valid and ready outputs are gated by their reset input, so they are judged from the start,
  // and the feedthrough control is cleared from the third fabric edge
  function automatic bit output_checked(int index);
    case (index)
      2, 3: return $realtime >= CORE_RESET;
      5: return $realtime >= RING_RESET;
      6: return fab_edges >= 3;
      default: return 1'b1;
    endcase
  endfunction

  realtime checked_from [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int noc_idle_samples = 0;
  int noc_idle_unknown = 0;
  int ring_idle_samples = 0;
  int ring_idle_unknown = 0;

  task automatic sample;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_checked(index) && checked_from[index] < 0) checked_from[index] = $realtime;
      if (output_unknown(index)) begin
        last_unknown[index] = $realtime;
        if (output_checked(index)) begin
          if (unknown_samples[index] < 3)
            $display("%s is X at %0.3f ns", output_name(index), $realtime);
          unknown_samples[index]++;
        end
      end
    end

    if ($realtime >= CORE_RESET && noc_out_valid === 1'b0) begin
      noc_idle_samples++;
      if ((^noc_out_data) === 1'bx) noc_idle_unknown++;
    end
    if ($realtime >= RING_RESET && ring_out_valid === 1'b0) begin
      ring_idle_samples++;
      if ((^ring_out_data) === 1'bx) ring_idle_unknown++;
    end
  endtask

  function automatic string final_value(int index);
    case (index)
      0: return $sformatf("%b", noc_in_ready);
      1: return $sformatf("%b", noc_out_valid);
      2: return $sformatf("%b", noc_out_last);
      3: return $sformatf("%b", noc_out_first);
      4: return $sformatf("%b", ring_out_valid);
      5: return $sformatf("%b", ring_out_first);
      6: return $sformatf("%h", ft_out_ctrl);
      default: return $sformatf("%h", scan_out);
    endcase
  endfunction

  initial begin
    bit failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      checked_from[index] = -1;
      last_unknown[index] = -1;
      unknown_samples[index] = 0;
    end

    #(SAMPLE_OFFSET);
    while ($realtime < END_TIME) begin
      sample();
      #(SAMPLE_PERIOD);
    end

    $display("%-15s %12s %12s %10s %10s", "output", "checked from", "last X", "X samples", "at end");
    for (int index = 0; index < OUTPUTS; index++) begin
      string last;
      if (last_unknown[index] < 0) last = "never";
      else last = $sformatf("%0.3f ns", last_unknown[index]);
      $display("%-15s %9.3f ns %12s %10d %10s", output_name(index), checked_from[index], last,
               unknown_samples[index], final_value(index));
      failed |= unknown_samples[index] != 0 || checked_from[index] < 0;
    end
    $display("noc_out_data had X bits in %0d of %0d samples after rst_core_n rose with noc_out_valid 0",
             noc_idle_unknown, noc_idle_samples);
    $display("ring_out_data had X bits in %0d of %0d samples after rst_ring_n rose with ring_out_valid 0",
             ring_idle_unknown, ring_idle_samples);
    $display("ft_out_data at end: %0d X bits", count_unknown(ft_out_data));
    if (failed) $display("RESET XCHECK FAIL");
    else $display("RESET XCHECK PASS");
    $finish;
  end

  function automatic int count_unknown(logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++)
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) count++;
    return count;
  endfunction

endmodule

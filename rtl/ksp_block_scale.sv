module ksp_block_scale (
  input  logic             clk,
  input  logic             reset,
  input  logic             measure_valid,
  input  logic             measure_slot,
  input  logic             measure_first,
  input  logic [3:0][39:0] measure_sample,
  input  logic             decide,
  input  logic             decide_slot,
  input  logic             decide_middle,
  output logic [1:0][1:0]  shift,
  output logic             busy
);

  localparam logic [18:0] THRESHOLD_TWIDDLE = 19'd92672;
  localparam logic [18:0] THRESHOLD_MIDDLE = 19'd65520;

  function automatic logic [18:0] magnitude(input logic [19:0] part);
    magnitude = part[19] ? ~part[18:0] : part[18:0];
  endfunction

  function automatic logic [18:0] larger(input logic [18:0] a, input logic [18:0] b);
    larger = a > b ? a : b;
  endfunction

  function automatic logic [18:0] sample_magnitude(input logic [39:0] sample);
    sample_magnitude = larger(magnitude(sample[19:0]), magnitude(sample[39:20]));
  endfunction

  function automatic logic [1:0] block_shift(input logic [18:0] maximum, input logic [18:0] threshold);
    if (maximum < threshold) begin
      block_shift = 2'd0;
    end else if (maximum < 19'(2 * threshold)) begin
      block_shift = 2'd1;
    end else if (maximum < 19'(4 * threshold)) begin
      block_shift = 2'd2;
    end else begin
      block_shift = 2'd3;
    end
  endfunction

  // largest magnitude of a write, over two cycles
  logic [3:0][18:0] sample_maximum;
  logic [18:0]      write_maximum;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_slot;
  logic [1:0]       stage_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], measure_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[0], measure_slot};
    stage_first <= {stage_first[0], measure_first};
    for (int j = 0; j < 4; j++) begin
      sample_maximum[j] <= sample_magnitude(measure_sample[j]);
    end
    write_maximum <= larger(larger(sample_maximum[0], sample_maximum[1]), larger(sample_maximum[2], sample_maximum[3]));
  end

  // the first write of a pass or load restarts the pencil's maximum
  logic [1:0][18:0] pencil_maximum;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      if (stage_first[1]) begin
        pencil_maximum[stage_slot[1]] <= write_maximum;
      end else begin
        pencil_maximum[stage_slot[1]] <= larger(pencil_maximum[stage_slot[1]], write_maximum);
      end
    end
  end

  // shift of the next pass, taken as its first butterfly is read
  always_ff @(posedge clk) begin
    if (decide) begin
      if (decide_middle) begin
        shift[decide_slot] <= block_shift(pencil_maximum[decide_slot], THRESHOLD_MIDDLE);
      end else begin
        shift[decide_slot] <= block_shift(pencil_maximum[decide_slot], THRESHOLD_TWIDDLE);
      end
    end
  end

  assign busy = |stage_valid;

endmodule

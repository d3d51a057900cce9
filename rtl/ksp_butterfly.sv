module ksp_butterfly #(
  parameter bit INVERSE = 1'b0
) (
  input  logic             clk,
  input  logic             transform,
  input  logic [3:0][39:0] in_sample,
  output logic [3:0][39:0] out_sample
);

  // samples are {imaginary[39:20], real[19:0]} and wrap at 20 bits
  function automatic logic [39:0] add(input logic [39:0] a, input logic [39:0] b);
    add = {a[39:20] + b[39:20], a[19:0] + b[19:0]};
  endfunction

  function automatic logic [39:0] subtract(input logic [39:0] a, input logic [39:0] b);
    subtract = {a[39:20] - b[39:20], a[19:0] - b[19:0]};
  endfunction

  // a + i*b
  function automatic logic [39:0] add_rotated(input logic [39:0] a, input logic [39:0] b);
    add_rotated = {a[39:20] + b[19:0], a[19:0] - b[39:20]};
  endfunction

  // a - i*b
  function automatic logic [39:0] subtract_rotated(input logic [39:0] a, input logic [39:0] b);
    subtract_rotated = {a[39:20] - b[19:0], a[19:0] + b[39:20]};
  endfunction

  logic [3:0][39:0] partial;
  logic             transform_partial;

  // sums and differences of inputs two apart
  always_ff @(posedge clk) begin
    transform_partial <= transform;
    if (transform) begin
      partial[0] <= add(in_sample[0], in_sample[2]);
      partial[1] <= subtract(in_sample[0], in_sample[2]);
      partial[2] <= add(in_sample[1], in_sample[3]);
      partial[3] <= subtract(in_sample[1], in_sample[3]);
    end else begin
      partial <= in_sample;
    end
  end

  // outputs 1 and 3 trade places in the inverse
  always_ff @(posedge clk) begin
    if (transform_partial) begin
      out_sample[0] <= add(partial[0], partial[2]);
      out_sample[2] <= subtract(partial[0], partial[2]);
      if (INVERSE) begin
        out_sample[1] <= add_rotated(partial[1], partial[3]);
        out_sample[3] <= subtract_rotated(partial[1], partial[3]);
      end else begin
        out_sample[1] <= subtract_rotated(partial[1], partial[3]);
        out_sample[3] <= add_rotated(partial[1], partial[3]);
      end
    end else begin
      out_sample <= partial;
    end
  end

endmodule

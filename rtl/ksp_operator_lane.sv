module ksp_operator_lane (
  input  logic        clk,
  input  logic        odd,
  input  logic [39:0] sample,
  input  logic [15:0] coefficient,
  output logic [39:0] product
);

  localparam logic [34:0] HALF = 35'd16384;

  logic [34:0] real_sum;
  logic [34:0] real_carry;
  logic [34:0] imag_sum;
  logic [34:0] imag_carry;
  logic        odd_product;

  ksp_product_sum #(
    .TERMS (1)
  ) u_real (
    .clk          (clk),
    .multiplicand (sample[19:0]),
    .multiplier   (coefficient),
    .negate       (1'b0),
    .addend       ('0),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  ksp_product_sum #(
    .TERMS (1)
  ) u_imag (
    .clk          (clk),
    .multiplicand (sample[39:20]),
    .multiplier   (coefficient),
    .negate       (1'b0),
    .addend       ('0),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  always_ff @(posedge clk) begin
    odd_product <= odd;
  end

  // an odd set multiplies by i after rounding, and -round(p) = (~s + ~c + 1 + 2**14) >>> 15
  logic [34:0] real_first;
  logic [34:0] real_second;
  logic [34:0] imag_first;
  logic [34:0] imag_second;
  logic [34:0] real_total;
  logic [34:0] imag_total;

  assign real_first = odd_product ? ~imag_sum : real_sum;
  assign real_second = odd_product ? ~imag_carry : real_carry;
  assign imag_first = odd_product ? real_sum : imag_sum;
  assign imag_second = odd_product ? real_carry : imag_carry;
  assign real_total = real_first + real_second + HALF + 35'(odd_product);
  assign imag_total = imag_first + imag_second + HALF;

  always_ff @(posedge clk) begin
    product <= {imag_total[34:15], real_total[34:15]};
  end

endmodule

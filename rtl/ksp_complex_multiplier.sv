module ksp_complex_multiplier (
  input  logic        clk,
  input  logic        conjugate,
  input  logic [39:0] sample,
  input  logic [31:0] twiddle,
  output logic [39:0] product
);

  localparam logic [34:0] HALF = 35'd16384;

  logic [19:0] sample_real;
  logic [19:0] sample_imag;
  logic [34:0] real_sum;
  logic [34:0] real_carry;
  logic [34:0] imag_sum;
  logic [34:0] imag_carry;
  logic [34:0] real_total;
  logic [34:0] imag_total;

  assign sample_real = sample[19:0];
  assign sample_imag = sample[39:20];

  // real part a*wr -+ b*wi, imaginary part b*wr +- a*wi
  ksp_product_sum #(
    .TERMS (2)
  ) u_real (
    .clk          (clk),
    .multiplicand ({sample_imag, sample_real}),
    .multiplier   ({twiddle[31:16], twiddle[15:0]}),
    .negate       ({!conjugate, 1'b0}),
    .addend       (HALF),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  ksp_product_sum #(
    .TERMS (2)
  ) u_imag (
    .clk          (clk),
    .multiplicand ({sample_real, sample_imag}),
    .multiplier   ({twiddle[31:16], twiddle[15:0]}),
    .negate       ({conjugate, 1'b0}),
    .addend       (HALF),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  // only bits 34:15 are kept, so the sums wrap at 35 bits
  assign real_total = real_sum + real_carry;
  assign imag_total = imag_sum + imag_carry;

  always_ff @(posedge clk) begin
    product <= {imag_total[34:15], real_total[34:15]};
  end

endmodule

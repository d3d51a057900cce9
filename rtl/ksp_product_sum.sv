module ksp_product_sum #(
  parameter int TERMS = 1
) (
  input  logic                   clk,
  input  logic [TERMS-1:0][19:0] multiplicand,
  input  logic [TERMS-1:0][15:0] multiplier,
  input  logic [TERMS-1:0]       negate,
  input  logic [34:0]            addend,
  output logic [34:0]            sum,
  output logic [34:0]            carry
);

  // eight booth rows and one row of negation bits per term, plus the constants
  localparam int ROWS = 9 * TERMS + 1;

  logic [34:0] rows [ROWS];

  always_comb begin : booth
    logic [34:0] constant;
    logic [34:0] correction;
    logic [19:0] value;
    logic [15:0] factor;
    logic [20:0] selected;
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    logic        negative;
    constant = addend;
    for (int k = 0; k < TERMS; k++) begin
      correction = '0;
      value = multiplicand[k];
      factor = multiplier[k];
      for (int i = 0; i < 8; i++) begin
        high = factor[2 * i + 1];
        middle = factor[2 * i];
        low = i == 0 ? 1'b0 : factor[2 * i - 1];
        one = middle ^ low;
        two = (high && !middle && !low) || (!high && middle && low);

        // a negated term flips the sign of every digit
        negative = high ^ negate[k];
        if (one) begin
          selected = {value[19], value};
        end else if (two) begin
          selected = {value, 1'b0};
        end else begin
          selected = '0;
        end
        selected = selected ^ {21{negative}};

        // the row's sign bit is inverted and its weight moved into the constant
        rows[9 * k + i] = 35'({!selected[20], selected[19:0]}) << (2 * i);
        constant = constant - (35'd1 << (20 + 2 * i));
        correction[2 * i] = negative;
      end
      rows[9 * k + 8] = correction;
    end
    rows[ROWS - 1] = constant;
  end

  // carry-save tree down to two rows
  function automatic int tree_depth(input int count);
    tree_depth = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      tree_depth += 1;
    end
  endfunction

  localparam int DEPTH = tree_depth(ROWS);

  logic [34:0] sum_row;
  logic [34:0] carry_row;

  always_comb begin : tree
    logic [34:0] level [ROWS];
    logic [34:0] first;
    logic [34:0] second;
    logic [34:0] third;
    int          count;
    int          next;
    for (int r = 0; r < ROWS; r++) begin
      level[r] = rows[r];
    end
    count = ROWS;
    for (int depth = 0; depth < DEPTH; depth++) begin
      next = 0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          first = level[3 * group];
          second = level[3 * group + 1];
          third = level[3 * group + 2];
          level[next] = first ^ second ^ third;
          level[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next += 2;
        end
      end
      for (int left = 0; left < 2; left++) begin
        if (left < count % 3) begin
          level[next] = level[count - count % 3 + left];
          next += 1;
        end
      end
      count = next;
    end
    sum_row = level[0];
    carry_row = level[1];
  end

  always_ff @(posedge clk) begin
    sum <= sum_row;
    carry <= carry_row;
  end

endmodule

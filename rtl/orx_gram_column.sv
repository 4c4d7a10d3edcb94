// Gram multiply-accumulate column

module orx_gram_column (
  input  logic                clk,
  input  logic                rst,
  input  logic                setup,
  input  logic [6:0]          entry,
  input  logic                sample_valid,
  input  logic                sample_first,
  input  logic [383:0]        sample_terms,
  input  logic [31:0]         sample_obs,
  output logic signed [39:0]  accumulator_i,
  output logic signed [39:0]  accumulator_q
);

  localparam int TERMS = 12;
  localparam int TRIANGLE_ENTRIES = 78;
  localparam int ENTRIES = 90;

  function automatic int row_base(input int row);
    return TERMS * row - (row * (row - 1)) / 2;
  endfunction

  // Decode the entry into operand selects
  logic [31:0] position;
  logic [11:0] select_a_next;
  logic [12:0] select_b_next;

  assign position = 32'(entry);

  always_comb begin
    select_a_next = '0;
    select_b_next = '0;
    for (int r = 0; r < TERMS; r++) begin
      if (position >= row_base(r) && position < row_base(r + 1)) begin
        select_a_next[r] = 1'b1;
      end
      if (position == TRIANGLE_ENTRIES + r) begin
        select_a_next[r] = 1'b1;
      end
      for (int k = 0; k < TERMS; k++) begin
        if (k >= r && position == row_base(r) + k - r) begin
          select_b_next[k] = 1'b1;
        end
      end
    end
    if (position >= TRIANGLE_ENTRIES && position < ENTRIES) begin
      select_b_next[TERMS] = 1'b1;
    end
  end

  // Hold the selects for the whole pass
  logic [11:0] select_a;
  logic [12:0] select_b;

  always_ff @(posedge clk) begin
    if (setup) begin
      select_a <= select_a_next;
      select_b <= select_b_next;
    end
  end

  // Select operands
  // A bubble or an idle column selects nothing, so a zero product reaches the accumulator.
  logic [11:0] enable_a;
  logic [12:0] enable_b;
  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;
  logic [31:0] observation;

  assign enable_a = select_a & {12{sample_valid}};
  assign enable_b = select_b & {13{sample_valid}};
  assign observation = {32{enable_b[TERMS]}} & sample_obs;

  always_comb begin
    operand_a_next = '0;
    operand_b_next = observation;
    for (int k = 0; k < TERMS; k++) begin
      operand_a_next = operand_a_next | ({32{enable_a[k]}} & sample_terms[32 * k +: 32]);
      operand_b_next = operand_b_next | ({32{enable_b[k]}} & sample_terms[32 * k +: 32]);
    end
  end

  // Recode both parts of operand b for the multipliers
  logic [1:0][7:0] digit_next_one;
  logic [1:0][7:0] digit_next_two;
  logic [1:0][7:0] digit_next_negative;

  orx_booth_recoder u_recode_i (
    .multiplier (operand_b_next[31:16]),
    .one        (digit_next_one[0]),
    .two        (digit_next_two[0]),
    .negative   (digit_next_negative[0])
  );

  orx_booth_recoder u_recode_q (
    .multiplier (operand_b_next[15:0]),
    .one        (digit_next_one[1]),
    .two        (digit_next_two[1]),
    .negative   (digit_next_negative[1])
  );

  logic [31:0]     operand_a;
  logic [1:0][7:0] digit_one;
  logic [1:0][7:0] digit_two;
  logic [1:0][7:0] digit_negative;
  logic            operand_first;

  always_ff @(posedge clk) begin
    operand_a <= operand_a_next;
    digit_one <= digit_next_one;
    digit_two <= digit_next_two;
    digit_negative <= digit_next_negative;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_first <= 1'b0;
    end else begin
      operand_first <= sample_valid & sample_first;
    end
  end

  // Form both products of conj(a) * b as three rows each
  // Index 0 holds the digits of bI and index 1 those of bQ.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic [2:0][32:0]   rows_i;
  logic [2:0][32:0]   rows_q;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];

  orx_booth_pair #(
    .SUBTRACT (1'b0)
  ) u_product_i (
    .x1        (a_i),
    .one1      (digit_one[0]),
    .two1      (digit_two[0]),
    .negative1 (digit_negative[0]),
    .x2        (a_q),
    .one2      (digit_one[1]),
    .two2      (digit_two[1]),
    .negative2 (digit_negative[1]),
    .row_0     (rows_i[0]),
    .row_1     (rows_i[1]),
    .row_2     (rows_i[2])
  );

  orx_booth_pair #(
    .SUBTRACT (1'b1)
  ) u_product_q (
    .x1        (a_i),
    .one1      (digit_one[1]),
    .two1      (digit_two[1]),
    .negative1 (digit_negative[1]),
    .x2        (a_q),
    .one2      (digit_one[0]),
    .two2      (digit_two[0]),
    .negative2 (digit_negative[0]),
    .row_0     (rows_q[0]),
    .row_1     (rows_q[1]),
    .row_2     (rows_q[2])
  );

  // Compress the three rows to two
  logic [32:0] row_i_sum;
  logic [32:0] row_i_carry;
  logic [32:0] row_q_sum;
  logic [32:0] row_q_carry;
  logic [32:0] majority_i;
  logic [32:0] majority_q;

  assign row_i_sum = rows_i[0] ^ rows_i[1] ^ rows_i[2];
  assign majority_i = (rows_i[0] & rows_i[1]) | (rows_i[0] & rows_i[2]) | (rows_i[1] & rows_i[2]);
  assign row_i_carry = {majority_i[31:0], 1'b0};
  assign row_q_sum = rows_q[0] ^ rows_q[1] ^ rows_q[2];
  assign majority_q = (rows_q[0] & rows_q[1]) | (rows_q[0] & rows_q[2]) | (rows_q[1] & rows_q[2]);
  assign row_q_carry = {majority_q[31:0], 1'b0};

  // Register the rows
  logic [32:0] partial_i_sum;
  logic [32:0] partial_i_carry;
  logic [32:0] partial_q_sum;
  logic [32:0] partial_q_carry;
  logic        partial_first;

  always_ff @(posedge clk) begin
    partial_i_sum <= row_i_sum;
    partial_i_carry <= row_i_carry;
    partial_q_sum <= row_q_sum;
    partial_q_carry <= row_q_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_first <= 1'b0;
    end else begin
      partial_first <= operand_first;
    end
  end

  // Resolve the rows and truncate to 28 bits
  logic [32:0] sum_i;
  logic [32:0] sum_q;

  orx_prefix_adder #(
    .WIDTH (33)
  ) u_resolve_i (
    .a         (partial_i_sum),
    .b         (partial_i_carry),
    .carry_in  (1'b0),
    .sum       (sum_i),
    .carry_out ()
  );

  orx_prefix_adder #(
    .WIDTH (33)
  ) u_resolve_q (
    .a         (partial_q_sum),
    .b         (partial_q_carry),
    .carry_in  (1'b0),
    .sum       (sum_q),
    .carry_out ()
  );

  // Register the product
  // Keep product_q free of reset and enable, because it may receive a scheduled clock offset.
  logic [55:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= {sum_i[32:5], sum_q[32:5]};
  end

  // Accumulate
  // The clear lands on the edge that loads the first product, so the adder stays alone in this stage.
  logic        clear;
  logic [39:0] total_i;
  logic [39:0] total_q;

  assign clear = rst | partial_first;

  orx_prefix_adder #(
    .WIDTH (40)
  ) u_accumulate_i (
    .a         (accumulator_i),
    .b         (40'(signed'(product_q[55:28]))),
    .carry_in  (1'b0),
    .sum       (total_i),
    .carry_out ()
  );

  orx_prefix_adder #(
    .WIDTH (40)
  ) u_accumulate_q (
    .a         (accumulator_q),
    .b         (40'(signed'(product_q[27:0]))),
    .carry_in  (1'b0),
    .sum       (total_q),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

endmodule

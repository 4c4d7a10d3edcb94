// Booth product pair in redundant form

module orx_booth_pair #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [15:0] x1,
  input  logic [7:0]         one1,
  input  logic [7:0]         two1,
  input  logic [7:0]         negative1,
  input  logic signed [15:0] x2,
  input  logic [7:0]         one2,
  input  logic [7:0]         two2,
  input  logic [7:0]         negative2,
  output logic [32:0]        row_0,
  output logic [32:0]        row_1,
  output logic [32:0]        row_2
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 2;

  // Carry row of one three-to-two step
  // The top majority bit drops, so every row stays modulo 2^33.
  function automatic logic [32:0] carry_row(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[31:0], 1'b0};
  endfunction

  // Sign bits of every row are replaced by their inverse, which offsets each row by -2^(17+2i).
  function automatic logic [32:0] sign_offset();
    logic [32:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset - (33'd2 << (17 + 2 * i));
    end
    return offset;
  endfunction

  localparam logic [32:0] OFFSET = sign_offset();

  // Take the digits of both multipliers
  // Negating every digit of the second multiplier subtracts its product.
  logic [17:0] multiplicand [2];
  logic [DIGITS-1:0] one [2];
  logic [DIGITS-1:0] two [2];
  logic [DIGITS-1:0] negative [2];

  assign multiplicand[0] = {{2{x1[15]}}, x1};
  assign multiplicand[1] = {{2{x2[15]}}, x2};
  assign one[0] = one1;
  assign one[1] = one2;
  assign two[0] = two1;
  assign two[1] = two2;
  assign negative[0] = negative1;
  assign negative[1] = SUBTRACT ? ~negative2 : negative2;

  // Select partial products
  // The negate bit of digit i goes into the free low bits of row i+1, and the last one into its own row.
  logic [32:0] partial [ROWS];

  for (genvar n = 0; n < 2; n++) begin : g_product
    for (genvar i = 0; i < DIGITS; i++) begin : g_row
      logic [17:0] selected;
      logic [17:0] flipped;
      logic [32:0] placed;
      assign selected = ({18{one[n][i]}} & multiplicand[n]) | ({18{two[n][i]}} & {multiplicand[n][16:0], 1'b0});
      assign flipped = selected ^ {18{negative[n][i]}};
      assign placed = 33'({~flipped[17], flipped[16:0]}) << (2 * i);
      if (i == 0) begin : g_first
        assign partial[n * DIGITS + i] = placed;
      end else begin : g_next
        assign partial[n * DIGITS + i] = placed | (33'(negative[n][i - 1]) << (2 * i - 2));
      end
    end
  end

  assign partial[2 * DIGITS] = OFFSET | (33'(negative[0][DIGITS - 1]) << (2 * DIGITS - 2));
  assign partial[2 * DIGITS + 1] = 33'(negative[1][DIGITS - 1]) << (2 * DIGITS - 2);

  // Compress three rows into two per level
  // Each level has its own array so that Verilator can order the tree statically (UNOPTFLAT).
  logic [32:0] level_1 [12];
  logic [32:0] level_2 [8];
  logic [32:0] level_3 [6];
  logic [32:0] level_4 [4];

  // Reduce eighteen rows to twelve
  for (genvar g = 0; g < 6; g++) begin : g_level_1
    assign level_1[2 * g] = partial[3 * g] ^ partial[3 * g + 1] ^ partial[3 * g + 2];
    assign level_1[2 * g + 1] = carry_row(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
  end

  // Reduce twelve rows to eight
  for (genvar g = 0; g < 4; g++) begin : g_level_2
    assign level_2[2 * g] = level_1[3 * g] ^ level_1[3 * g + 1] ^ level_1[3 * g + 2];
    assign level_2[2 * g + 1] = carry_row(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
  end

  // Reduce eight rows to six
  for (genvar g = 0; g < 2; g++) begin : g_level_3
    assign level_3[2 * g] = level_2[3 * g] ^ level_2[3 * g + 1] ^ level_2[3 * g + 2];
    assign level_3[2 * g + 1] = carry_row(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
  end

  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  // Reduce six rows to four
  for (genvar g = 0; g < 2; g++) begin : g_level_4
    assign level_4[2 * g] = level_3[3 * g] ^ level_3[3 * g + 1] ^ level_3[3 * g + 2];
    assign level_4[2 * g + 1] = carry_row(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
  end

  // Reduce four rows to three
  // The last level is left to the next pipeline stage.
  assign row_0 = level_4[0] ^ level_4[1] ^ level_4[2];
  assign row_1 = carry_row(level_4[0], level_4[1], level_4[2]);
  assign row_2 = level_4[3];

endmodule

// MAC lane

module cva_mac_lane (
  input  logic               clk,
  input  logic               sum_mode,
  input  logic        [7:0]  query_byte,
  input  logic        [11:0] weight,
  input  logic        [7:0]  data_byte,
  input  logic               accumulate_clear,
  output logic signed [15:0] score_product,
  output logic signed [27:0] accumulator
);

  logic signed [12:0] operand_a;
  logic signed [7:0]  operand_b;
  logic signed [20:0] product;
  logic               product_first;

  // load operands: the query byte in the score pass, the weight p in the sum pass
  always_ff @(posedge clk) begin
    if (sum_mode) begin
      operand_a <= {1'b0, weight};
    end else begin
      operand_a <= {{5{query_byte[7]}}, query_byte};
    end
    operand_b <= data_byte;
  end

  // multiply, and carry the first-key flag along so that it drives one lane alone
  always_ff @(posedge clk) begin
    product <= operand_a * operand_b;
    product_first <= accumulate_clear;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (product_first) begin
      accumulator <= 28'(product);
    end else begin
      accumulator <= accumulator + 28'(product);
    end
  end

  // A score-pass product is at most 128 x 128, so 16 bits carry it to the tree.
  assign score_product = product[15:0];

endmodule

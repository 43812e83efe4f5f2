// Softmax

module cva_softmax (
  input  logic               clk,
  input  logic               softmax_clk,
  input  logic [7:0]         scale,

  // key-valid vectors
  input  logic               key_valid_write,
  input  logic [7:0]         key_valid_index,
  input  logic               key_valid_bit,
  input  logic               head_start,

  // running maximum in the score pass
  input  logic [7:0]         dot_key,
  input  logic               score_valid,
  input  logic signed [15:0] score,
  input  logic [7:0]         score_key,
  input  logic [3:0]         score_query,

  // exponent in the sum pass
  input  logic               sum_valid,
  input  logic [7:0]         sum_key,
  input  logic [3:0]         sum_query,

  // later stages of the sum pass issue, n cycles after it
  input  logic [1:0]         stage1_slot,
  input  logic [1:0]         stage1_bank,
  input  logic [3:0]         stage2_query,
  input  logic               stage3_valid,
  input  logic [7:0]         stage3_key,
  input  logic               stage5_row,
  input  logic               stage5_first,
  output logic [3:0]         sbank_read,
  output logic [7:0]         sbank_read_address,
  input  logic [255:0]       sbank_read_data,
  output logic [11:0]        weight,
  output logic [1:0]         weight_valid,
  output logic [19:0]        row_sum
);

  // EXP[f] = round(4095 * 2^(-f/64))
  localparam logic [11:0] EXP_TABLE [64] = '{
    12'd4095, 12'd4051, 12'd4007, 12'd3964, 12'd3921, 12'd3879, 12'd3837, 12'd3796,
    12'd3755, 12'd3715, 12'd3675, 12'd3635, 12'd3596, 12'd3557, 12'd3519, 12'd3481,
    12'd3443, 12'd3406, 12'd3370, 12'd3333, 12'd3297, 12'd3262, 12'd3227, 12'd3192,
    12'd3158, 12'd3124, 12'd3090, 12'd3057, 12'd3024, 12'd2991, 12'd2959, 12'd2927,
    12'd2896, 12'd2864, 12'd2834, 12'd2803, 12'd2773, 12'd2743, 12'd2713, 12'd2684,
    12'd2655, 12'd2627, 12'd2598, 12'd2570, 12'd2543, 12'd2515, 12'd2488, 12'd2461,
    12'd2435, 12'd2409, 12'd2383, 12'd2357, 12'd2332, 12'd2307, 12'd2282, 12'd2257,
    12'd2233, 12'd2209, 12'd2185, 12'd2161, 12'd2138, 12'd2115, 12'd2092, 12'd2070
  };

  // Projection of the next head fills one vector while the current head reads the other.
  logic [255:0] next_valid;
  logic [255:0] active_valid;

  always_ff @(posedge clk) begin
    if (key_valid_write) begin
      next_valid[key_valid_index] <= key_valid_bit;
    end
    if (head_start) begin
      active_valid <= next_valid;
    end
  end

  // look up the key-valid bit one cycle ahead of its use
  logic [7:0] lookup_index;
  logic       key_valid;

  assign lookup_index = stage3_valid ? stage3_key : dot_key;

  always_ff @(posedge softmax_clk) begin
    key_valid <= active_valid[lookup_index];
  end

  // keep the running maximum over the valid keys of a query
  logic signed [15:0] running_max;
  logic signed [15:0] max_base;
  logic signed [15:0] max_next;
  logic signed [15:0] query_max [16];

  assign max_base = (score_key == 8'd0) ? 16'sh8000 : running_max;
  assign max_next = (key_valid && score > max_base) ? score : max_base;

  always_ff @(posedge softmax_clk) begin
    if (score_valid) begin
      running_max <= max_next;
      if (score_key == 8'd255) begin
        query_max[score_query] <= max_next;
      end
    end
  end

  // read a score word every fourth key
  assign sbank_read = (sum_valid && sum_key[1:0] == 2'd0) ? (4'b0001 << sum_query[3:2]) : 4'b0000;
  assign sbank_read_address = {sum_query[1:0], sum_key[7:2]};

  // select the score
  logic signed [15:0] selected_score;

  always_ff @(posedge softmax_clk) begin
    selected_score <= sbank_read_data[{stage1_bank, stage1_slot, 4'd0} +: 16];
  end

  // form d = M - S, then t = d * SCALE in two halves of SCALE, added in the next stage
  logic [15:0] distance;
  logic [15:0] exponent_low;
  logic [19:0] exponent_high;
  logic [23:4] exponent;

  always_ff @(posedge softmax_clk) begin
    distance <= query_max[stage2_query] - selected_score;
    exponent_low <= 16'(20'(distance * scale[3:0]) >> 4);
    exponent_high <= distance * scale[7:4];
  end

  assign exponent = exponent_high + 20'(exponent_low);

  // Look up p = EXP[tf] >> ti. The key-valid bit goes with p, one copy for each lane group.
  always_ff @(posedge softmax_clk) begin
    weight_valid <= {2{key_valid}};
    if (key_valid && exponent[23:10] < 14'd12) begin
      weight <= EXP_TABLE[exponent[9:4]] >> exponent[13:10];
    end else begin
      weight <= 12'd0;
    end
  end

  // add the row sum in the first sweep of a query
  always_ff @(posedge softmax_clk) begin
    if (stage5_row) begin
      if (stage5_first) begin
        row_sum <= 20'(weight);
      end else begin
        row_sum <= row_sum + 20'(weight);
      end
    end
  end

endmodule

// Score tree

module cva_score_tree #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    tree_clk,
  input  logic                    query_clk,
  input  logic                    reset_n,

  // query registers
  input  logic                    shadow_write,
  input  logic [3:0]              shadow_word,
  input  logic [31:0]             shadow_data,
  input  logic                    query_swap,
  input  logic [1:0]              operand_half,
  // The sub-step selects channels only at 16 lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              operand_sub,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES*8-1:0]      query_slice,

  // score pass issue
  input  logic                    head_start,
  input  logic                    issue_valid,
  input  logic                    issue_first_step,
  input  logic                    issue_last_step,
  input  logic [LANES*16-1:0]     products,

  // scores to the softmax unit
  output logic [7:0]              dot_key,
  output logic                    score_valid,
  output logic signed [15:0]      score,
  output logic [7:0]              score_key,
  output logic [3:0]              score_query,

  // score bank writes
  output logic [3:0]              sbank_write,
  output logic [7:0]              sbank_address,
  output logic [63:0]             sbank_write_data
);

  localparam int HALF = LANES / 2;
  localparam int QUADS = LANES / 4;
  localparam int PAIRS = LANES / 16;

  logic [511:0] shadow_query;
  logic [511:0] current_query;

  // fill the shadow query a word at a time
  always_ff @(posedge query_clk) begin
    for (int word = 0; word < 16; word++) begin
      if (shadow_write && shadow_word == 4'(word)) begin
        shadow_query[word*32 +: 32] <= shadow_data;
      end
    end
    if (query_swap) begin
      current_query <= shadow_query;
    end
  end

  // select the 16 channels of each group's bank word in this half of the query
  logic [127:0] group_query [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      if (operand_half[group]) begin
        group_query[group] = current_query[(32+16*group)*8 +: 128];
      end else begin
        group_query[group] = current_query[16*group*8 +: 128];
      end
    end
  end

  // broadcast them to the lanes, at 16 lanes eight at a time
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    if (LANES == 16) begin : g_sub
      assign query_slice[lane*8 +: 8] = operand_sub[lane/HALF] ? group_query[lane/HALF][(HALF+lane%HALF)*8 +: 8]
                                                               : group_query[lane/HALF][(lane%HALF)*8 +: 8];
    end else begin : g_whole
      assign query_slice[lane*8 +: 8] = group_query[lane/HALF][(lane%HALF)*8 +: 8];
    end
  end

  // delay the issue controls, stage n holding the issue of n cycles ago
  logic [6:1] stage_valid;
  logic [5:1] stage_first;
  logic [6:1] stage_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[4:1], issue_first_step};
    stage_last <= {stage_last[5:1], issue_last_step};
  end

  // add four lanes
  logic signed [17:0] quad_sum [QUADS];
  logic signed [17:0] quad_next [QUADS];

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_next[quad] = 18'(signed'(products[(4*quad)*16 +: 16]))
                      + 18'(signed'(products[(4*quad+1)*16 +: 16]))
                      + 18'(signed'(products[(4*quad+2)*16 +: 16]))
                      + 18'(signed'(products[(4*quad+3)*16 +: 16]));
    end
  end

  always_ff @(posedge tree_clk) begin
    quad_sum <= quad_next;
  end

  // add four quads
  logic signed [19:0] pair_sum [PAIRS];
  logic signed [19:0] pair_next [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_next[pair] = 20'(quad_sum[4*pair]) + 20'(quad_sum[4*pair+1]) + 20'(quad_sum[4*pair+2]) + 20'(quad_sum[4*pair+3]);
    end
  end

  always_ff @(posedge tree_clk) begin
    pair_sum <= pair_next;
  end

  // accumulate the steps of one key
  logic signed [21:0] dot;
  logic signed [21:0] dot_next;

  always_comb begin
    dot_next = stage_first[5] ? 22'sd0 : dot;
    for (int pair = 0; pair < PAIRS; pair++) begin
      dot_next = dot_next + 22'(pair_sum[pair]);
    end
  end

  always_ff @(posedge tree_clk) begin
    dot <= dot_next;
  end

  // count the keys of the head
  logic [11:0] dot_count;
  logic        dot_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dot_count <= '0;
    end else if (head_start) begin
      dot_count <= '0;
    end else if (dot_done) begin
      dot_count <= dot_count + 12'd1;
    end
  end

  assign dot_done = stage_valid[6] && stage_last[6];
  assign dot_key = dot_count[7:0];

  // divide by 8 with rounding, saturate to 16 bits
  logic signed [18:0] scaled;

  assign scaled = 19'((dot + 22'sd4) >>> 3);

  always_ff @(posedge tree_clk) begin
    if (dot_done) begin
      if (scaled > 19'sd32767) begin
        score <= 16'sh7fff;
      end else if (scaled < -19'sd32768) begin
        score <= 16'sh8000;
      end else begin
        score <= scaled[15:0];
      end
      score_key <= dot_count[7:0];
      score_query <= dot_count[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= dot_done;
    end
  end

  // pack four scores into a word and write it when the fourth arrives
  logic [47:0] packed_scores;

  always_ff @(posedge tree_clk) begin
    if (score_valid) begin
      case (score_key[1:0])
        2'd0: packed_scores[15:0] <= score;
        2'd1: packed_scores[31:16] <= score;
        2'd2: packed_scores[47:32] <= score;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sbank_write <= '0;
    end else if (score_valid && score_key[1:0] == 2'd3) begin
      sbank_write <= 4'b0001 << score_query[3:2];
    end else begin
      sbank_write <= '0;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (score_valid && score_key[1:0] == 2'd3) begin
      sbank_address <= {score_query[1:0], score_key[7:2]};
      sbank_write_data <= {score, packed_scores};
    end
  end

endmodule

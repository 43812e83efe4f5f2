// Bilinear lanes

module cva_bilinear (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_index,
  input  logic [27:0]  beat_descriptor,

  output logic [7:0]   bank_write,
  output logic [7:0]   bank_write_address,
  output logic [255:0] bank_write_data,
  output logic         idle
);

  localparam int GROUP_LANES = 16;

  // Form the tap weight of the beat
  logic [1:0]  tap;
  logic [3:0]  tap_zero;
  logic [7:0]  fx;
  logic [7:0]  fy;
  logic [8:0]  weight_x;
  logic [8:0]  weight_y;
  logic [16:0] weight;

  assign tap = beat_index[3:2];
  assign tap_zero = beat_descriptor[27:24];
  assign fy = beat_descriptor[23:16];
  assign fx = beat_descriptor[15:8];
  assign weight_x = tap[0] ? {1'b0, fx} : 9'd256 - {1'b0, fx};
  assign weight_y = tap[1] ? {1'b0, fy} : 9'd256 - {1'b0, fy};
  assign weight = tap_zero[tap] ? 17'd0 : 17'(weight_x * weight_y);

  // Stage the beat
  logic        stage_valid;
  logic [16:0] stage_weight;
  logic [1:0]  stage_quarter;
  logic        stage_first;
  logic        stage_final;
  logic [7:0]  stage_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_weight <= weight;
    stage_quarter <= beat_index[1:0];
    stage_first <= tap == 2'd0;
    stage_final <= tap == 2'd3;
    stage_key <= beat_descriptor[7:0];
  end

  // Write a finished quarter to its pair of banks
  logic [7:0] write_reg;
  logic [7:0] write_address_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_reg <= 8'd0;
    end else if (stage_valid & stage_final) begin
      write_reg <= 8'b11 << (2 * stage_quarter);
    end else begin
      write_reg <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_address_reg <= stage_key;
  end

  // Lane groups, each behind its own clock gate
  logic group_clk [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    cva_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar i = 0; i < GROUP_LANES; i++) begin : g_lane
      localparam int LANE = g * GROUP_LANES + i;

      logic signed [7:0]  feature;
      logic signed [24:0] sum [4];
      logic signed [24:0] product;
      logic signed [24:0] base;

      always_ff @(posedge clk) begin
        feature <= beat_data[8 * LANE +: 8];
      end

      // Quarters arrive in turn, so the four sums rotate: sum[0] is the current
      // quarter's running sum and sum[3] the one just formed.
      // The rounding constant seeds the first tap, so the fourth leaves K in bits 23:16.
      assign product = $signed({8'd0, stage_weight}) * 25'(feature);
      assign base = stage_first ? 25'sd32768 : sum[0];

      always_ff @(posedge group_clk[g]) begin
        sum[0] <= sum[1];
        sum[1] <= sum[2];
        sum[2] <= sum[3];
        sum[3] <= base + product;
      end

      assign bank_write_data[8 * LANE +: 8] = sum[3][23:16];
    end
  end

  assign bank_write = write_reg;
  assign bank_write_address = write_address_reg;
  assign idle = ~stage_valid & (write_reg == 8'd0);

endmodule

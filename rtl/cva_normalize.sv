// Normalizer

module cva_normalize #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               normalize_clk,
  input  logic               reset_n,

  // capture at the end of a sweep
  input  logic               capture,
  input  logic [1:0]         capture_sweep,
  input  logic [3:0]         capture_query,
  input  logic [LANES*28-1:0] accumulators,
  input  logic [19:0]        row_sum,

  // results to the stream
  input  logic               fill_room,
  output logic               result_write,
  output logic [4:0]         result_index,
  output logic [15:0]        result_value,
  output logic               result_pair_done,
  output logic               result_head_last,
  output logic               busy
);

  localparam int HALF = LANES / 2;

  // RECIP[i] = floor((2^24 - 1) / (256 + i))
  function automatic logic [256*16-1:0] recip_values();
    logic [256*16-1:0] values;
    for (int index = 0; index < 256; index++) begin
      values[index*16 +: 16] = 16'((24'hffffff) / (256 + index));
    end
    return values;
  endfunction

  localparam logic [256*16-1:0] RECIP = recip_values();

  // capture the accumulators, and the row sum at the first sweep of a query
  logic [LANES*28-1:0] captured;
  logic [19:0]         held_row_sum;

  always_ff @(posedge normalize_clk) begin
    if (capture) begin
      captured <= accumulators;
      if (capture_sweep == 2'd0) begin
        held_row_sum <= row_sum;
      end
    end
  end

  // start a sweep when the result stream has room
  logic       pending;
  logic       running;
  logic [5:0] count;
  logic [1:0] sweep;
  logic [3:0] query;
  logic       start;
  logic       issue;

  assign start = pending && !running && fill_room;
  assign issue = running && count >= 6'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      count <= '0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 6'd1;
        if (count == 6'(LANES + 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      sweep <= capture_sweep;
      query <= capture_query;
    end
  end

  // reciprocal of the row sum: normalize to a 9-bit mantissa, whose leading one is dropped, and look it up
  logic [4:0]  lead_row;
  logic [4:0]  row_exponent;
  logic [7:0]  mantissa;
  logic [15:0] reciprocal;

  always_comb begin
    lead_row = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (held_row_sum[bit_index]) begin
        lead_row = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge normalize_clk) begin
    if (running && count == 6'd0) begin
      row_exponent <= lead_row;
      if (lead_row >= 5'd8) begin
        mantissa <= 8'(held_row_sum >> (lead_row - 5'd8));
      end else begin
        mantissa <= 8'(held_row_sum << (5'd8 - lead_row));
      end
    end
    if (running && count == 6'd1) begin
      reciprocal <= RECIP[mantissa*16 +: 16];
    end
  end

  // track the channels in flight
  logic [6:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  // take the magnitude of one accumulator
  logic [$clog2(LANES)-1:0] channel;
  logic signed [27:0] channel_value;
  logic [27:0]        magnitude;
  logic [5:1]         negative;

  // Keep the index inside the capture register, since it runs on between sweeps
  assign channel = $bits(channel)'(count - 6'd2);
  assign channel_value = captured[channel*28 +: 28];

  always_ff @(posedge normalize_clk) begin
    if (issue) begin
      magnitude <= channel_value[27] ? 28'(-channel_value) : 28'(channel_value);
    end
    negative <= {negative[4:1], channel_value[27]};
  end

  // multiply by the reciprocal in four parts of 4 bits, added in the next stage
  logic [31:0] product_part [4];
  logic [43:0] scaled;

  always_ff @(posedge normalize_clk) begin
    for (int part = 0; part < 4; part++) begin
      product_part[part] <= magnitude * reciprocal[part*4 +: 4];
    end
    scaled <= 44'(product_part[0]) + (44'(product_part[1]) << 4) + (44'(product_part[2]) << 8) + (44'(product_part[3]) << 12);
  end

  // find the leading one
  logic [5:0]  lead_next;
  logic [5:0]  lead;
  logic [43:0] scaled_held;

  always_comb begin
    lead_next = 6'd0;
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      if (scaled[bit_index]) begin
        lead_next = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge normalize_clk) begin
    lead <= lead_next;
    scaled_held <= scaled;
  end

  // shift the leading one to the top and take the mantissa and rounding bits
  logic [42:0] aligned;
  logic [6:0]  fraction;
  logic        round_up;
  logic [7:0]  biased_exponent;
  logic        zero;

  assign aligned = 43'(scaled_held << (6'd43 - lead));

  always_ff @(posedge normalize_clk) begin
    fraction <= aligned[42:36];
    round_up <= aligned[35] && (aligned[36] || aligned[34:0] != '0);
    biased_exponent <= 8'(lead) - 8'(row_exponent) + 8'd111;
    zero <= scaled_held == '0;
  end

  // round to nearest even
  logic [7:0] rounded;

  assign rounded = {1'b0, fraction} + 8'(round_up);

  always_ff @(posedge normalize_clk) begin
    if (zero) begin
      result_value <= 16'h0000;
    end else if (rounded[7]) begin
      result_value <= {negative[5], biased_exponent + 8'd1, 7'd0};
    end else begin
      result_value <= {negative[5], biased_exponent, rounded[6:0]};
    end
  end

  // place each result in its beat pair
  logic [5:0] out_count;
  logic       last_sub;
  logic       pair;
  logic [4:0] group_index;
  logic [4:0] lane_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_count <= '0;
    end else if (start) begin
      out_count <= '0;
    end else if (stage_valid[6]) begin
      out_count <= out_count + 6'd1;
    end
  end

  assign last_sub = (LANES == 32) || sweep[0];
  assign pair = (LANES == 32) ? sweep[0] : sweep[1];
  assign group_index = 5'(out_count / HALF);
  assign lane_index = 5'(out_count % HALF);

  assign result_write = stage_valid[6];
  assign result_index = 5'(group_index * 16) + 5'((LANES == 16 && sweep[0]) ? HALF : 0) + lane_index;
  assign result_pair_done = last_sub && out_count == 6'(LANES - 1);
  assign result_head_last = pair && query == 4'd15;

  assign busy = pending || running || stage_valid != '0;

endmodule

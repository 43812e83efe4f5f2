// Result stream

module cva_stream_out (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  // results from the normalizer
  input  logic         result_write,
  input  logic [4:0]   result_index,
  input  logic [15:0]  result_value,
  input  logic         result_pair_done,
  input  logic         result_head_last,
  output logic         fill_room,
  output logic         idle,

  // result port
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic [255:0] res_tdata
);

  // fill two beats of one query in any order
  logic [15:0] fill [32];
  logic        pair_complete;
  logic        pair_last;
  logic        beat_select;
  logic        beat_valid;
  logic        load;

  always_ff @(posedge clk) begin
    if (result_write) begin
      fill[result_index] <= result_value;
    end
  end

  // res_tready drives the load enable directly, so a beat is never sent twice
  assign load = pair_complete && (!beat_valid || res_tready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_complete <= 1'b0;
      beat_select <= 1'b0;
      beat_valid <= 1'b0;
      res_tlast <= 1'b0;
    end else begin
      if (result_write && result_pair_done) begin
        pair_complete <= 1'b1;
      end else if (load && beat_select) begin
        pair_complete <= 1'b0;
      end
      if (load) begin
        beat_select <= !beat_select;
        beat_valid <= 1'b1;
        res_tlast <= pair_last && beat_select;
      end else if (res_tready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_write && result_pair_done) begin
      pair_last <= result_head_last;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (load) begin
      for (int slot = 0; slot < 16; slot++) begin
        res_tdata[slot*16 +: 16] <= fill[{beat_select, 4'(slot)}];
      end
    end
  end

  assign res_tvalid = beat_valid && port_reset_n;
  assign fill_room = !pair_complete;
  assign idle = !pair_complete && !beat_valid;

endmodule

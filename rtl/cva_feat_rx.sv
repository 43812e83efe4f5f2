// Feature beat input and credit return

module cva_feat_rx (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  input  logic         feat_valid,
  input  logic [255:0] feat_data,
  output logic         feat_credit,

  input  logic         descriptor_push,
  input  logic [27:0]  descriptor,
  output logic         descriptor_full,

  input  logic         gather_allow,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_index,
  output logic [27:0]  beat_descriptor,
  output logic         idle
);

  // Register the beat at the pins
  logic         valid_reg;
  logic [255:0] data_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= feat_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_reg <= feat_data;
  end

  // Count the beats of a sample
  logic [3:0] index_reg;
  logic       pop;

  assign pop = valid_reg & (index_reg == 4'd15);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_reg <= 4'd0;
    end else if (valid_reg) begin
      index_reg <= index_reg + 4'd1;
    end
  end

  // Queue each descriptor the cycle after the bridge accepts its request
  logic        push_reg;
  logic [27:0] push_descriptor;
  logic [27:0] fifo [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_reg <= 1'b0;
    end else begin
      push_reg <= descriptor_push;
    end
  end

  always_ff @(posedge clk) begin
    push_descriptor <= descriptor;
    if (push_reg) begin
      fifo[write_pointer] <= push_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push_reg) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push_reg} - {4'd0, pop};
    end
  end

  assign descriptor_full = count[4];

  // Return sixteen credits for each accepted request, one a cycle
  logic [8:0] owed;
  logic       credit_reg;
  logic       credit_next;

  assign credit_next = gather_allow & (owed != 9'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 9'd0;
      credit_reg <= 1'b0;
    end else begin
      owed <= owed + {4'd0, push_reg, 4'd0} - {8'd0, credit_next};
      credit_reg <= credit_next;
    end
  end

  assign feat_credit = credit_reg & port_reset_n;

  assign beat_valid = valid_reg;
  assign beat_data = data_reg;
  assign beat_index = index_reg;
  assign beat_descriptor = fifo[read_pointer];
  assign idle = (count == 5'd0) & (owed == 9'd0) & ~push_reg & ~valid_reg;

  // Check the bounds of the bridge and the projection
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(valid_reg && count == 5'd0)) else $error("feature beat with no request outstanding");
      assert (!(push_reg && count[4] && !pop)) else $error("descriptor pushed into a full FIFO");
    end
  end

endmodule

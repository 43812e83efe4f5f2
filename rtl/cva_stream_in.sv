// Query stream input and block checker

module cva_stream_in (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  input  logic         qry_tvalid,
  output logic         qry_tready,
  input  logic         qry_tlast,
  input  logic         qry_tuser,
  input  logic [255:0] qry_tdata,

  input  logic         enable,
  input  logic [133:0] config_live,

  output logic         anchor_block_done,
  output logic         anchor_block_half,
  output logic [133:0] tile_config,
  output logic         query_block_done,
  output logic         query_block_bank,
  output logic         tile_abort,
  input  logic [1:0]   anchor_half_free,
  input  logic [1:0]   query_bank_free,
  output logic         waiting_for_anchor,
  output logic         frame_error_toggle,

  input  logic         anchor_read,
  input  logic [6:0]   anchor_read_address,
  output logic         abank_enable,
  output logic         abank_write,
  output logic [6:0]   abank_address,
  output logic [63:0]  abank_write_data,

  output logic [1:0]   qbank_write,
  output logic [7:0]   qbank_write_address,
  output logic [31:0]  qbank_write_data
);

  // Register the beat at the pins
  logic         tready_reg;
  logic         accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_tuser;
  logic         beat_tlast;

  assign qry_tready = tready_reg & port_reset_n;
  assign accept = qry_tvalid & qry_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= qry_tdata;
      beat_tuser <= qry_tuser;
      beat_tlast <= qry_tlast;
    end
  end

  // Checker and writer state
  logic       expect_query;
  logic       in_block;
  logic       block_anchor;
  logic [4:0] beat_count;
  logic       dropping;
  logic [2:0] query_count;
  logic       anchor_half;
  logic       query_bank;
  logic       write_active;
  logic [2:0] write_word;
  logic       write_anchor;
  logic [4:0] write_beat;
  logic       write_block_last;
  logic       frame_flag;
  logic       frame_hold;
  logic       abort_pulse;
  logic       anchor_done_pulse;
  logic       anchor_done_half;
  logic       query_done_pulse;
  logic       query_done_bank;

  logic       expect_query_next;
  logic       in_block_next;
  logic       block_anchor_next;
  logic [4:0] beat_count_next;
  logic       dropping_next;
  logic [2:0] query_count_next;
  logic       anchor_half_next;
  logic       query_bank_next;
  logic       write_active_next;
  logic [2:0] write_word_next;
  logic       violation;
  logic       beat_good;
  logic       beat_last;
  logic [4:0] beat_position;
  logic       tready_next;
  logic       start_ok;

  // Select the word to write
  logic       word_valid;
  logic       word_anchor;
  logic [4:0] word_beat;
  logic [2:0] word_index;
  logic       word_block_last;
  logic       word_stall;
  logic       word_done;
  logic       word_final;

  assign word_valid = write_active | (beat_valid & beat_good);
  assign word_anchor = write_active ? write_anchor : beat_tuser;
  assign word_beat = write_active ? write_beat : beat_position;
  assign word_index = write_active ? write_word : 3'd0;
  assign word_block_last = write_active ? write_block_last : beat_last;
  assign word_stall = word_anchor & anchor_read;
  assign word_done = word_valid & ~word_stall;
  assign word_final = word_index == (word_anchor ? 3'd3 : 3'd7);

  // Check the registered beat
  assign beat_position = in_block ? beat_count : 5'd0;
  assign beat_last = beat_position == (beat_tuser ? 5'd15 : 5'd31);

  always_comb begin
    if (dropping) begin
      violation = 1'b0;
    end else if (!in_block) begin
      violation = (beat_tuser == expect_query) | beat_tlast;
    end else begin
      violation = (beat_tuser != block_anchor) | (beat_tlast != beat_last);
    end
  end

  assign beat_good = ~dropping & ~violation;

  always_comb begin
    expect_query_next = expect_query;
    in_block_next = in_block;
    block_anchor_next = block_anchor;
    beat_count_next = beat_count;
    dropping_next = dropping;
    query_count_next = query_count;

    if (beat_valid) begin
      if (dropping) begin
        dropping_next = ~beat_tlast;
      end else if (violation) begin
        // An early qry_tlast is the last dropped beat.
        dropping_next = ~beat_tlast;
        in_block_next = 1'b0;
        expect_query_next = 1'b0;
      end else if (beat_last) begin
        in_block_next = 1'b0;
        if (beat_tuser) begin
          expect_query_next = 1'b1;
          query_count_next = 3'd0;
        end else begin
          query_count_next = query_count + 3'd1;
          expect_query_next = query_count != tile_config[133:131];
        end
      end else begin
        in_block_next = 1'b1;
        block_anchor_next = beat_tuser;
        beat_count_next = beat_position + 5'd1;
      end
    end
  end

  // Advance the word writer
  assign write_active_next = word_valid & ~(word_done & word_final);
  assign write_word_next = word_done ? word_index + 3'd1 : word_index;
  assign anchor_half_next = anchor_half ^ (word_done & word_final & word_block_last & word_anchor);
  assign query_bank_next = query_bank ^ (word_done & word_final & word_block_last & ~word_anchor);

  // Refuse the first beat of a block until its memory is free
  always_comb begin
    if (in_block_next | dropping_next) begin
      start_ok = 1'b1;
    end else if (expect_query_next) begin
      start_ok = query_bank_free[query_bank_next];
    end else begin
      start_ok = enable & anchor_half_free[anchor_half_next];
    end
  end

  assign tready_next = ~accept & ~write_active_next & start_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_reg <= 1'b0;
      beat_valid <= 1'b0;
      expect_query <= 1'b0;
      in_block <= 1'b0;
      block_anchor <= 1'b0;
      beat_count <= 5'd0;
      dropping <= 1'b0;
      query_count <= 3'd0;
      anchor_half <= 1'b0;
      query_bank <= 1'b0;
      write_active <= 1'b0;
      write_word <= 3'd0;
      frame_flag <= 1'b0;
      frame_hold <= 1'b0;
      abort_pulse <= 1'b0;
      anchor_done_pulse <= 1'b0;
      query_done_pulse <= 1'b0;
    end else begin
      tready_reg <= tready_next;
      beat_valid <= accept;
      expect_query <= expect_query_next;
      in_block <= in_block_next;
      block_anchor <= block_anchor_next;
      beat_count <= beat_count_next;
      dropping <= dropping_next;
      query_count <= query_count_next;
      anchor_half <= anchor_half_next;
      query_bank <= query_bank_next;
      write_active <= write_active_next;
      write_word <= write_word_next;
      // Hold the flag for two cycles so that the next cfg_clk edge sees it.
      if (beat_valid & violation) begin
        frame_flag <= 1'b1;
        frame_hold <= 1'b1;
      end else if (frame_hold) begin
        frame_hold <= 1'b0;
      end else begin
        frame_flag <= 1'b0;
      end
      abort_pulse <= beat_valid & violation & (in_block ? ~block_anchor : expect_query);
      anchor_done_pulse <= word_done & word_final & word_block_last & word_anchor;
      query_done_pulse <= word_done & word_final & word_block_last & ~word_anchor;
    end
  end

  // Hold the beat's place while its words are written
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_anchor <= beat_tuser;
      write_beat <= beat_position;
      write_block_last <= beat_last;
    end
    anchor_done_half <= anchor_half;
    query_done_bank <= query_bank;
  end

  // Copy the configuration as an anchor block is taken in
  always_ff @(posedge clk) begin
    if (accept & ~expect_query & ~in_block & ~dropping) begin
      tile_config <= config_live;
    end
  end

  assign anchor_block_done = anchor_done_pulse;
  assign anchor_block_half = anchor_done_half;
  assign query_block_done = query_done_pulse;
  assign query_block_bank = query_done_bank;
  assign tile_abort = abort_pulse;
  assign frame_error_toggle = frame_flag;
  assign waiting_for_anchor = ~expect_query & ~in_block & ~dropping & ~beat_valid & ~write_active;

  // Let a projection read win the anchor memory
  logic anchor_word_write;

  assign anchor_word_write = word_valid & word_anchor & ~anchor_read;
  assign abank_enable = anchor_read | anchor_word_write;
  assign abank_write = anchor_word_write;
  assign abank_address = anchor_read ? anchor_read_address : {anchor_half, word_beat[3:0], word_index[1:0]};
  assign abank_write_data = beat_data[64 * word_index[1:0] +: 64];

  // Write the query banks
  assign qbank_write[0] = word_valid & ~word_anchor & ~query_bank;
  assign qbank_write[1] = word_valid & ~word_anchor & query_bank;
  assign qbank_write_address = {word_beat, word_index};
  assign qbank_write_data = beat_data[32 * word_index +: 32];

endmodule

// Sequencer

module cva_sequencer #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset_n,

  // tiles and blocks from the query stream
  input  logic         anchor_block_done,
  input  logic         anchor_block_half,
  input  logic [133:0] tile_config,
  input  logic         query_block_done,
  input  logic         query_block_bank,
  input  logic         tile_abort,
  input  logic         waiting_for_anchor,
  output logic [1:0]   anchor_half_free,
  output logic [1:0]   query_bank_free,

  // projection
  output logic         project_start,
  output logic         project_half,
  output logic [2:0]   project_head,
  output logic [133:0] project_config,
  output logic         project_abort,
  input  logic         project_done,
  input  logic         project_busy,

  // gather
  output logic         gather_allow,
  input  logic         feat_idle,
  input  logic         beat_valid,
  input  logic         bilinear_idle,

  // score pass
  output logic         head_start,
  output logic [3:0]   kbank_read,
  output logic [7:0]   key_address,
  output logic         score_issue,
  output logic         score_first_step,
  output logic         score_last_step,
  output logic         query_swap,

  // query loader
  output logic [1:0]   qbank_read,
  output logic [7:0]   qbank_read_address,
  output logic         shadow_write,
  output logic [3:0]   shadow_word,
  output logic         shadow_bank,

  // sum pass
  output logic         sum_issue,
  output logic [7:0]   sum_key,
  output logic [3:0]   sum_query,
  output logic [1:0]   stage1_slot,
  output logic [1:0]   stage1_bank,
  output logic [3:0]   stage2_query,
  output logic         stage3_valid,
  output logic [7:0]   stage3_key,
  output logic         stage5_row,
  output logic         stage5_first,
  output logic [3:0]   vbank_read,
  output logic [7:0]   value_address,
  output logic [7:0]   scale,

  // lanes
  output logic [1:0]   operand_sum_mode,
  output logic [1:0]   operand_half,
  output logic [1:0]   operand_sub,
  output logic         accumulate_clear,
  output logic         pass_active,

  // normalizer and result stream
  output logic         capture,
  output logic [1:0]   capture_sweep,
  output logic [3:0]   capture_query,
  input  logic         fill_room,
  input  logic         normalizer_busy,
  input  logic         stream_idle,

  output logic         engine_idle
);

  // Steps of a key in the score pass, and sweeps of a query in the sum pass
  localparam int STEPS = 64 / LANES;

  // Credits for the next head open 14 cycles before the last value read, which
  // comes 4 cycles after its sum issue, so from this key of the last sweep on.
  localparam int EARLY_CREDITS = 14;
  localparam int VALUE_READ_DELAY = 4;
  localparam logic [7:0] CREDIT_KEY = 8'(255 - (EARLY_CREDITS - VALUE_READ_DELAY));

  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    GATHER_IDLE,
    GATHER_PROJECT,
    GATHER_WAIT,
    GATHER_READY
  } gather_state_t;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_SCORE,
    PASS_SCORE_DRAIN,
    PASS_SUM,
    PASS_SUM_DRAIN
  } pass_state_t;

  // tiles by anchor half
  logic [1:0]   half_busy;
  logic [1:0]   pending_valid;
  logic [133:0] pending_config [2];
  logic [3:0]   tile_heads [2];
  logic [3:0]   tile_blocks [2];
  logic         newest_half;
  logic         next_half;

  // tile under projection
  logic         cursor_valid;
  logic         cursor_half;
  logic [3:0]   cursor_head;

  // head in projection and gather
  gather_state_t gather_state;
  logic [2:0]   gather_head;
  logic         gather_half;
  logic         gather_first;
  logic         gather_ok;
  logic         gather_aborted;
  logic [1:0]   gather_delay;

  // head in the score and sum passes
  pass_state_t  pass_state;
  logic [3:0]   pass_query;
  logic [7:0]   pass_key;
  logic [1:0]   pass_step;
  logic         pass_bank;
  logic [3:0]   drain_count;
  logic         score_bank;
  logic [1:0]   query_full;

  // query loader
  logic         loader_busy;
  logic [3:0]   loader_word;
  logic [3:0]   loader_query;
  logic         loader_bank;
  logic         shadow_full;

  // decisions of this cycle
  logic         cursor_end;
  logic         take_tile;
  logic         close_tile;
  logic         launch;
  logic         final_done;
  logic         drained;
  logic         discard;
  logic         sweep_stall;
  logic         pass_last;
  logic         loader_start;
  logic         loader_target_bank;
  logic [3:0]   loader_target_query;
  logic         loader_target_ready;

  assign cursor_end = cursor_valid && cursor_head >= tile_heads[cursor_half];
  assign take_tile = gather_state == GATHER_IDLE && !cursor_valid && pending_valid[next_half];
  assign close_tile = gather_state == GATHER_IDLE && cursor_end;
  assign launch = gather_state == GATHER_IDLE && cursor_valid && !cursor_end && !project_busy;
  assign final_done = gather_state == GATHER_PROJECT && project_done && !gather_aborted
                      && 4'(gather_head) + 4'd1 >= tile_heads[gather_half];
  assign drained = gather_state == GATHER_WAIT && gather_delay == 2'd2
                   && feat_idle && bilinear_idle && !beat_valid;
  assign discard = gather_aborted && (drained || gather_state == GATHER_READY);
  assign head_start = pass_state == PASS_IDLE && gather_state == GATHER_READY && gather_ok && shadow_full;

  // record tiles, blocks and aborts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_busy <= '0;
      pending_valid <= '0;
      newest_half <= 1'b0;
      next_half <= 1'b0;
      query_full <= '0;
      for (int half = 0; half < 2; half++) begin
        tile_heads[half] <= '0;
        tile_blocks[half] <= '0;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (anchor_block_done && anchor_block_half == half[0]) begin
          half_busy[half] <= 1'b1;
        end else if ((close_tile && cursor_half == half[0]) || (final_done && gather_half == half[0])) begin
          half_busy[half] <= 1'b0;
        end
        if (anchor_block_done && anchor_block_half == half[0]) begin
          pending_valid[half] <= 1'b1;
        end else if (take_tile && next_half == half[0]) begin
          pending_valid[half] <= 1'b0;
        end
      end
      if (anchor_block_done) begin
        newest_half <= anchor_block_half;
        tile_heads[anchor_block_half] <= 4'(tile_config[133:131]) + 4'd1;
        tile_blocks[anchor_block_half] <= '0;
      end else if (tile_abort) begin
        tile_heads[newest_half] <= tile_blocks[newest_half];
      end else if (query_block_done) begin
        tile_blocks[newest_half] <= tile_blocks[newest_half] + 4'd1;
      end
      if (take_tile) begin
        next_half <= !next_half;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (query_block_done && query_block_bank == bank[0]) begin
          query_full[bank] <= 1'b1;
        end else if (pass_state == PASS_SCORE && pass_last && pass_bank == bank[0]) begin
          query_full[bank] <= 1'b0;
        end
      end
    end
  end

  // configuration copies: pending at the anchor block, projection at the first projection
  always_ff @(posedge clk) begin
    if (anchor_block_done) begin
      pending_config[anchor_block_half] <= tile_config;
    end
    if (take_tile) begin
      project_config <= pending_config[next_half];
    end
  end

  assign anchor_half_free = ~half_busy;
  assign query_bank_free = ~query_full;

  // step through the heads of the tile under projection
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_valid <= 1'b0;
      cursor_half <= 1'b0;
      cursor_head <= '0;
    end else if (take_tile) begin
      cursor_valid <= 1'b1;
      cursor_half <= next_half;
      cursor_head <= '0;
    end else if (close_tile || final_done) begin
      cursor_valid <= 1'b0;
    end else if (launch) begin
      cursor_head <= cursor_head + 4'd1;
    end
  end

  // project and gather one head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_state <= GATHER_IDLE;
      gather_head <= '0;
      gather_half <= 1'b0;
      gather_first <= 1'b0;
      gather_ok <= 1'b0;
      gather_aborted <= 1'b0;
      gather_delay <= '0;
      project_start <= 1'b0;
    end else begin
      project_start <= launch;
      case (gather_state)
        GATHER_IDLE: begin
          if (launch) begin
            gather_state <= GATHER_PROJECT;
            gather_head <= cursor_head[2:0];
            gather_half <= cursor_half;
            gather_first <= cursor_head == 4'd0;
            gather_ok <= 1'b0;
            gather_aborted <= 1'b0;
          end
        end
        GATHER_PROJECT: begin
          if (project_done) begin
            gather_state <= GATHER_WAIT;
            gather_delay <= '0;
          end
        end
        GATHER_WAIT: begin
          if (gather_delay != 2'd2) begin
            gather_delay <= gather_delay + 2'd1;
          end
          if (discard) begin
            gather_state <= GATHER_IDLE;
          end else if (drained) begin
            gather_state <= GATHER_READY;
          end
        end
        default: begin
          if (discard || head_start) begin
            gather_state <= GATHER_IDLE;
          end
        end
      endcase

      // Decide the head's fate before its anchor half can take another tile.
      if (gather_state != GATHER_IDLE && !gather_ok && !gather_aborted) begin
        gather_ok <= tile_blocks[gather_half] > 4'(gather_head);
        gather_aborted <= tile_heads[gather_half] <= 4'(gather_head);
      end
    end
  end

  assign project_half = gather_half;
  assign project_head = gather_head;
  assign project_abort = gather_state == GATHER_PROJECT && gather_aborted;

  // Banks take beats when no head holds them, and in the last cycles of a sum pass.
  assign gather_allow = gather_state != GATHER_READY
                        && (pass_state == PASS_IDLE || pass_state == PASS_SUM_DRAIN
                            || (pass_state == PASS_SUM && pass_query == 4'd15
                                && pass_step == 2'(STEPS - 1) && pass_key >= CREDIT_KEY));

  // run the score and sum passes
  assign pass_last = pass_query == 4'd15 && pass_key == 8'd255 && pass_step == 2'(STEPS - 1);
  assign sweep_stall = pass_key == 8'd0 && !fill_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_state <= PASS_IDLE;
      pass_query <= '0;
      pass_key <= '0;
      pass_step <= '0;
      pass_bank <= 1'b0;
      drain_count <= '0;
      score_bank <= 1'b0;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (head_start) begin
            pass_state <= PASS_SCORE;
            pass_query <= '0;
            pass_key <= '0;
            pass_step <= '0;
            pass_bank <= score_bank;
            score_bank <= !score_bank;
          end
        end
        PASS_SCORE: begin
          if (pass_step != 2'(STEPS - 1)) begin
            pass_step <= pass_step + 2'd1;
          end else begin
            pass_step <= '0;
            pass_key <= pass_key + 8'd1;
            if (pass_key == 8'd255) begin
              pass_query <= pass_query + 4'd1;
            end
          end
          if (pass_last) begin
            pass_state <= PASS_SCORE_DRAIN;
            drain_count <= '0;
          end
        end
        PASS_SCORE_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_CYCLES - 4'd1) begin
            pass_state <= PASS_SUM;
          end
        end
        PASS_SUM: begin
          if (!sweep_stall) begin
            pass_key <= pass_key + 8'd1;
            if (pass_key == 8'd255) begin
              if (pass_step != 2'(STEPS - 1)) begin
                pass_step <= pass_step + 2'd1;
              end else begin
                pass_step <= '0;
                pass_query <= pass_query + 4'd1;
              end
            end
            if (pass_last) begin
              pass_state <= PASS_SUM_DRAIN;
              drain_count <= '0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_CYCLES - 4'd1) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // score copy, loaded from the projection copy at the first score pass of a tile
  always_ff @(posedge clk) begin
    if (head_start && gather_first) begin
      scale <= project_config[127:120];
    end
  end

  assign pass_active = pass_state != PASS_IDLE;

  // score pass issue: two bank pairs a key, each read once
  assign score_issue = pass_state == PASS_SCORE;
  assign score_first_step = pass_step == 2'd0;
  assign score_last_step = pass_step == 2'(STEPS - 1);
  assign query_swap = score_issue && pass_key == 8'd0 && pass_step == 2'd0;
  assign key_address = pass_key;

  always_comb begin
    kbank_read = 4'b0000;
    if (score_issue && pass_step == 2'd0) begin
      kbank_read = 4'b0011;
    end else if (score_issue && pass_step == 2'(STEPS / 2)) begin
      kbank_read = 4'b1100;
    end
  end

  // sum pass issue, stalled only at the start of a sweep
  assign sum_issue = pass_state == PASS_SUM && !sweep_stall;
  assign sum_key = pass_key;
  assign sum_query = pass_query;

  // delay the sum pass controls, stage n holding the issue of n cycles ago
  logic [8:1] stage_valid;
  logic [6:1] stage_first;
  logic [8:1] stage_last;
  logic [7:0] stage_key [1:4];
  logic [1:0] stage_sweep [1:8];
  logic [3:0] stage_query [1:8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], sum_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[5:1], pass_key == 8'd0};
    stage_last <= {stage_last[7:1], pass_key == 8'd255};
    stage_key[1] <= pass_key;
    stage_sweep[1] <= pass_step;
    stage_query[1] <= pass_query;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_key[stage] <= stage_key[stage-1];
    end
    for (int stage = 2; stage <= 8; stage++) begin
      stage_sweep[stage] <= stage_sweep[stage-1];
      stage_query[stage] <= stage_query[stage-1];
    end
  end

  // read the values
  logic value_half;

  assign value_half = stage_sweep[4] >= 2'(STEPS / 2);
  assign vbank_read = !stage_valid[4] ? 4'b0000 : (value_half ? 4'b1100 : 4'b0011);
  assign value_address = stage_key[4];

  // Select the lane operands one cycle after a key read and one after a value read.
  // Each lane group gets its own copy of the select, which drives some 450 loads
  // under that group alone.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      if (score_issue) begin
        operand_sum_mode[group] <= 1'b0;
        operand_half[group] <= pass_step >= 2'(STEPS / 2);
        operand_sub[group] <= STEPS == 4 && pass_step[0];
      end else if (stage_valid[4]) begin
        operand_sum_mode[group] <= 1'b1;
        operand_half[group] <= value_half;
        operand_sub[group] <= STEPS == 4 && stage_sweep[4][0];
      end
    end
  end

  assign accumulate_clear = stage_first[6];

  // stages that the softmax unit takes
  assign stage1_slot = stage_key[1][1:0];
  assign stage1_bank = stage_query[1][3:2];
  assign stage2_query = stage_query[2];
  assign stage3_valid = stage_valid[3];
  assign stage3_key = stage_key[3];
  assign stage5_row = stage_valid[5] && stage_sweep[5] == 2'd0;
  assign stage5_first = stage_first[5];
  assign capture = stage_valid[8] && stage_last[8];
  assign capture_sweep = stage_sweep[8];
  assign capture_query = stage_query[8];

  // load the next query into the shadow register while the current one runs
  always_comb begin
    if (pass_state == PASS_SCORE && pass_query != 4'd15) begin
      loader_target_bank = pass_bank;
      loader_target_query = pass_query + 4'd1;
      loader_target_ready = 1'b1;
    end else begin
      loader_target_bank = score_bank;
      loader_target_query = 4'd0;
      loader_target_ready = query_full[score_bank];
    end
  end

  assign loader_start = !loader_busy && !shadow_full && !shadow_write && loader_target_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loader_busy <= 1'b0;
      loader_word <= '0;
      loader_query <= '0;
      loader_bank <= 1'b0;
      shadow_write <= 1'b0;
      shadow_full <= 1'b0;
    end else begin
      if (loader_start) begin
        loader_busy <= 1'b1;
        loader_word <= '0;
        loader_query <= loader_target_query;
        loader_bank <= loader_target_bank;
      end else if (loader_busy) begin
        loader_word <= loader_word + 4'd1;
        if (loader_word == 4'd15) begin
          loader_busy <= 1'b0;
        end
      end
      shadow_write <= loader_busy;
      if (shadow_write && shadow_word == 4'd15) begin
        shadow_full <= 1'b1;
      end else if (query_swap) begin
        shadow_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    shadow_word <= loader_word;
    shadow_bank <= loader_bank;
  end

  assign qbank_read = loader_busy ? (2'b01 << loader_bank) : 2'b00;
  assign qbank_read_address = {loader_query, loader_word};

  // IDLE: no tile in flight and nothing left in the pipelines
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= pending_valid == 2'b00 && !cursor_valid
                     && gather_state == GATHER_IDLE && pass_state == PASS_IDLE
                     && !normalizer_busy && stream_idle && waiting_for_anchor
                     && !project_busy && feat_idle && bilinear_idle && !beat_valid;
    end
  end

  // The shadow register holds the next query whenever a query starts.
  always_ff @(posedge clk) begin
    if (reset_n && query_swap) begin
      assert (shadow_full) else $error("query swap without a loaded shadow register");
    end
  end

endmodule

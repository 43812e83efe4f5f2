// Oropendola-CVA

module cva #(
  parameter int LANES = 16
) (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  // query stream
  input  logic          qry_tvalid,
  output logic          qry_tready,
  input  logic          qry_tlast,
  input  logic          qry_tuser,
  input  logic [255:0]  qry_tdata,

  // tap requests
  output logic          tap_valid,
  input  logic          tap_ready,
  output logic [127:0]  tap_addr,

  // feature beats
  input  logic          feat_valid,
  input  logic [255:0]  feat_data,
  output logic          feat_credit,

  // result stream
  output logic          res_tvalid,
  input  logic          res_tready,
  output logic          res_tlast,
  output logic [255:0]  res_tdata,

  // registers
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  localparam int HALF = LANES / 2;

  // The chains are stitched after placement.
  assign scan_out = 16'h0000;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  cva_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  cva_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  // registers
  logic         enable;
  logic [133:0] config_live;
  logic         engine_idle;
  logic         frame_error_toggle;
  logic         calib_write;
  logic [5:0]   calib_write_address;
  logic [63:0]  calib_write_data;

  cva_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk                 (cfg_clk),
    .reset_n             (cfg_reset_n),
    .port_reset_n        (cfg_rst_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .enable              (enable),
    .config_live         (config_live),
    .engine_idle         (engine_idle),
    .frame_error_toggle  (frame_error_toggle),
    .calib_write         (calib_write),
    .calib_write_address (calib_write_address),
    .calib_write_data    (calib_write_data)
  );

  // query stream
  logic         anchor_block_done;
  logic         anchor_block_half;
  logic [133:0] tile_config;
  logic         query_block_done;
  logic         query_block_bank;
  logic         tile_abort;
  logic [1:0]   anchor_half_free;
  logic [1:0]   query_bank_free;
  logic         waiting_for_anchor;
  logic         anchor_read;
  logic [6:0]   anchor_read_address;
  logic         abank_enable;
  logic         abank_write;
  logic [6:0]   abank_address;
  logic [63:0]  abank_write_data;
  logic [63:0]  abank_read_data;
  logic [1:0]   qbank_write;
  logic [7:0]   qbank_write_address;
  logic [31:0]  qbank_write_data;

  cva_stream_in u_stream_in (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_rst_n),
    .qry_tvalid          (qry_tvalid),
    .qry_tready          (qry_tready),
    .qry_tlast           (qry_tlast),
    .qry_tuser           (qry_tuser),
    .qry_tdata           (qry_tdata),
    .enable              (enable),
    .config_live         (config_live),
    .anchor_block_done   (anchor_block_done),
    .anchor_block_half   (anchor_block_half),
    .tile_config         (tile_config),
    .query_block_done    (query_block_done),
    .query_block_bank    (query_block_bank),
    .tile_abort          (tile_abort),
    .anchor_half_free    (anchor_half_free),
    .query_bank_free     (query_bank_free),
    .waiting_for_anchor  (waiting_for_anchor),
    .frame_error_toggle  (frame_error_toggle),
    .anchor_read         (anchor_read),
    .anchor_read_address (anchor_read_address),
    .abank_enable        (abank_enable),
    .abank_write         (abank_write),
    .abank_address       (abank_address),
    .abank_write_data    (abank_write_data),
    .qbank_write         (qbank_write),
    .qbank_write_address (qbank_write_address),
    .qbank_write_data    (qbank_write_data)
  );

  // projection
  logic         project_start;
  logic         project_half;
  logic [2:0]   project_head;
  logic [133:0] project_config;
  logic         project_abort;
  logic         project_done;
  logic         project_busy;
  logic         calib_read;
  logic [5:0]   calib_read_address;
  logic [63:0]  calib_read_data;
  logic         key_valid_write;
  logic [7:0]   key_valid_index;
  logic         key_valid_bit;
  logic         descriptor_push;
  logic [27:0]  descriptor;
  logic         descriptor_full;

  cva_project u_project (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_rst_n),
    .scan_en             (scan_en),
    .start               (project_start),
    .anchor_half         (project_half),
    .head                (project_head),
    .tile_config         (project_config),
    .abort               (project_abort),
    .done                (project_done),
    .busy                (project_busy),
    .anchor_read         (anchor_read),
    .anchor_read_address (anchor_read_address),
    .anchor_read_data    (abank_read_data),
    .calib_read          (calib_read),
    .calib_read_address  (calib_read_address),
    .calib_read_data     (calib_read_data),
    .key_valid_write     (key_valid_write),
    .key_valid_index     (key_valid_index),
    .key_valid_bit       (key_valid_bit),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_addr            (tap_addr),
    .descriptor_push     (descriptor_push),
    .descriptor          (descriptor),
    .descriptor_full     (descriptor_full)
  );

  // feature beats
  logic         gather_allow;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_index;
  logic [27:0]  beat_descriptor;
  logic         feat_idle;

  cva_feat_rx u_feat_rx (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .port_reset_n    (core_rst_n),
    .feat_valid      (feat_valid),
    .feat_data       (feat_data),
    .feat_credit     (feat_credit),
    .descriptor_push (descriptor_push),
    .descriptor      (descriptor),
    .descriptor_full (descriptor_full),
    .gather_allow    (gather_allow),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_descriptor (beat_descriptor),
    .idle            (feat_idle)
  );

  // bilinear blend
  logic [7:0]   bank_write;
  logic [7:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic         bilinear_idle;

  cva_bilinear u_bilinear (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_descriptor    (beat_descriptor),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .idle               (bilinear_idle)
  );

  // sequencer
  logic        head_start;
  logic [3:0]  kbank_read;
  logic [7:0]  key_address;
  logic        score_issue;
  logic        score_first_step;
  logic        score_last_step;
  logic        query_swap;
  logic [1:0]  qbank_read;
  logic [7:0]  qbank_read_address;
  logic        shadow_write;
  logic [3:0]  shadow_word;
  logic        shadow_bank;
  logic        sum_issue;
  logic [7:0]  sum_key;
  logic [3:0]  sum_query;
  logic [1:0]  stage1_slot;
  logic [1:0]  stage1_bank;
  logic [3:0]  stage2_query;
  logic        stage3_valid;
  logic [7:0]  stage3_key;
  logic        stage5_row;
  logic        stage5_first;
  logic [3:0]  vbank_read;
  logic [7:0]  value_address;
  logic [7:0]  scale;
  logic [1:0]  operand_sum_mode;
  logic [1:0]  operand_half;
  logic [1:0]  operand_sub;
  logic        accumulate_clear;
  logic        pass_active;
  logic        capture;
  logic [1:0]  capture_sweep;
  logic [3:0]  capture_query;
  logic        fill_room;
  logic        normalizer_busy;
  logic        stream_idle;

  cva_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .anchor_block_done  (anchor_block_done),
    .anchor_block_half  (anchor_block_half),
    .tile_config        (tile_config),
    .query_block_done   (query_block_done),
    .query_block_bank   (query_block_bank),
    .tile_abort         (tile_abort),
    .waiting_for_anchor (waiting_for_anchor),
    .anchor_half_free   (anchor_half_free),
    .query_bank_free    (query_bank_free),
    .project_start      (project_start),
    .project_half       (project_half),
    .project_head       (project_head),
    .project_config     (project_config),
    .project_abort      (project_abort),
    .project_done       (project_done),
    .project_busy       (project_busy),
    .gather_allow       (gather_allow),
    .feat_idle          (feat_idle),
    .beat_valid         (beat_valid),
    .bilinear_idle      (bilinear_idle),
    .head_start         (head_start),
    .kbank_read         (kbank_read),
    .key_address        (key_address),
    .score_issue        (score_issue),
    .score_first_step   (score_first_step),
    .score_last_step    (score_last_step),
    .query_swap         (query_swap),
    .qbank_read         (qbank_read),
    .qbank_read_address (qbank_read_address),
    .shadow_write       (shadow_write),
    .shadow_word        (shadow_word),
    .shadow_bank        (shadow_bank),
    .sum_issue          (sum_issue),
    .sum_key            (sum_key),
    .sum_query          (sum_query),
    .stage1_slot        (stage1_slot),
    .stage1_bank        (stage1_bank),
    .stage2_query       (stage2_query),
    .stage3_valid       (stage3_valid),
    .stage3_key         (stage3_key),
    .stage5_row         (stage5_row),
    .stage5_first       (stage5_first),
    .vbank_read         (vbank_read),
    .value_address      (value_address),
    .scale              (scale),
    .operand_sum_mode   (operand_sum_mode),
    .operand_half       (operand_half),
    .operand_sub        (operand_sub),
    .accumulate_clear   (accumulate_clear),
    .pass_active        (pass_active),
    .capture            (capture),
    .capture_sweep      (capture_sweep),
    .capture_query      (capture_query),
    .fill_room          (fill_room),
    .normalizer_busy    (normalizer_busy),
    .stream_idle        (stream_idle),
    .engine_idle        (engine_idle)
  );

  // clock gates of the lane groups, the softmax and normalizer, and the query registers
  logic lanes_a_clk;
  logic lanes_b_clk;
  logic softmax_clk;
  logic query_clk;

  cva_clock_gate u_lanes_a_gate (
    .clk         (core_clk),
    .enable      (pass_active),
    .test_enable (scan_en),
    .gated_clk   (lanes_a_clk)
  );

  cva_clock_gate u_lanes_b_gate (
    .clk         (core_clk),
    .enable      (pass_active),
    .test_enable (scan_en),
    .gated_clk   (lanes_b_clk)
  );

  cva_clock_gate u_softmax_gate (
    .clk         (core_clk),
    .enable      (pass_active || normalizer_busy),
    .test_enable (scan_en),
    .gated_clk   (softmax_clk)
  );

  cva_clock_gate u_query_gate (
    .clk         (core_clk),
    .enable      (shadow_write || query_swap),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  // key and value banks: bilinear writes, core reads
  logic [127:0] kbank_read_data [4];
  logic [127:0] vbank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_kv_bank
    logic [127:0] write_data;

    assign write_data = bank[0] ? bank_write_data[255:128] : bank_write_data[127:0];

    cva_sram_256x128 u_kbank (
      .clk        (core_clk),
      .enable     (bank_write[bank] || kbank_read[bank]),
      .write      (bank_write[bank]),
      .address    (bank_write[bank] ? bank_write_address : key_address),
      .write_data (write_data),
      .read_data  (kbank_read_data[bank])
    );

    cva_sram_256x128 u_vbank (
      .clk        (core_clk),
      .enable     (bank_write[4+bank] || vbank_read[bank]),
      .write      (bank_write[4+bank]),
      .address    (bank_write[4+bank] ? bank_write_address : value_address),
      .write_data (write_data),
      .read_data  (vbank_read_data[bank])
    );
  end

  // score banks: tree writes in the score pass, softmax reads in the sum pass
  logic [3:0]   sbank_write;
  logic [7:0]   sbank_write_address;
  logic [63:0]  sbank_write_data;
  logic [3:0]   sbank_read;
  logic [7:0]   sbank_read_address;
  logic [255:0] sbank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_score_bank
    cva_sram_256x64 u_sbank (
      .clk        (core_clk),
      .enable     (sbank_write[bank] || sbank_read[bank]),
      .write      (sbank_write[bank]),
      .address    (sbank_write[bank] ? sbank_write_address : sbank_read_address),
      .write_data (sbank_write_data),
      .read_data  (sbank_read_data[bank*64 +: 64])
    );
  end

  // query banks: stream writes a free bank, the loader reads a full one
  logic [31:0] qbank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_query_bank
    cva_sram_256x32 u_qbank (
      .clk        (core_clk),
      .enable     (qbank_write[bank] || qbank_read[bank]),
      .write      (qbank_write[bank]),
      .address    (qbank_write[bank] ? qbank_write_address : qbank_read_address),
      .write_data (qbank_write_data),
      .read_data  (qbank_read_data[bank])
    );
  end

  // anchors
  cva_sram_128x64 u_abank (
    .clk        (core_clk),
    .enable     (abank_enable),
    .write      (abank_write),
    .address    (abank_address),
    .write_data (abank_write_data),
    .read_data  (abank_read_data)
  );

  // calibration table, written on cfg_clk and read on core_clk
  cva_sram_64x64_2clk u_calib (
    .write_clk     (cfg_clk),
    .write         (calib_write),
    .write_address (calib_write_address),
    .write_data    (calib_write_data),
    .read_clk      (core_clk),
    .read          (calib_read),
    .read_address  (calib_read_address),
    .read_data     (calib_read_data)
  );

  // bank words of each lane group: even banks to group A, odd banks to group B
  logic [127:0] group_word [2];
  logic [1:0]   weight_valid;
  logic [1:0]   data_enable;

  // Mask the value of an invalid key, whose bank word was never written, so that
  // X in a four-state simulation stays out of the accumulators. Its p is 0 anyway.
  assign data_enable = ~operand_sum_mode | weight_valid;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      case ({operand_sum_mode[group], operand_half[group]})
        2'b00: group_word[group] = kbank_read_data[group];
        2'b01: group_word[group] = kbank_read_data[2+group];
        2'b10: group_word[group] = vbank_read_data[group];
        default: group_word[group] = vbank_read_data[2+group];
      endcase
    end
  end

  // score tree and query registers
  logic [LANES*8-1:0]  query_slice;
  logic [LANES*16-1:0] products;
  logic [LANES*28-1:0] accumulators;
  logic [7:0]          dot_key;
  logic                score_valid;
  logic signed [15:0]  score;
  logic [7:0]          score_key;
  logic [3:0]          score_query;
  logic [11:0]         weight;

  cva_score_tree #(
    .LANES (LANES)
  ) u_score_tree (
    .clk              (core_clk),
    .tree_clk         (softmax_clk),
    .query_clk        (query_clk),
    .reset_n          (core_reset_n),
    .shadow_write     (shadow_write),
    .shadow_word      (shadow_word),
    .shadow_data      (qbank_read_data[shadow_bank]),
    .query_swap       (query_swap),
    .operand_half     (operand_half),
    .operand_sub      (operand_sub),
    .query_slice      (query_slice),
    .head_start       (head_start),
    .issue_valid      (score_issue),
    .issue_first_step (score_first_step),
    .issue_last_step  (score_last_step),
    .products         (products),
    .dot_key          (dot_key),
    .score_valid      (score_valid),
    .score            (score),
    .score_key        (score_key),
    .score_query      (score_query),
    .sbank_write      (sbank_write),
    .sbank_address    (sbank_write_address),
    .sbank_write_data (sbank_write_data)
  );

  // MAC lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / HALF;
    localparam int INDEX = lane % HALF;

    logic [7:0] data_byte;

    if (LANES == 16) begin : g_sub
      assign data_byte = (operand_sub[GROUP] ? group_word[GROUP][(HALF+INDEX)*8 +: 8] : group_word[GROUP][INDEX*8 +: 8])
                         & {8{data_enable[GROUP]}};
    end else begin : g_whole
      assign data_byte = group_word[GROUP][INDEX*8 +: 8] & {8{data_enable[GROUP]}};
    end

    cva_mac_lane u_lane (
      .clk              (GROUP == 0 ? lanes_a_clk : lanes_b_clk),
      .sum_mode         (operand_sum_mode[GROUP]),
      .query_byte       (query_slice[lane*8 +: 8]),
      .weight           (weight),
      .data_byte        (data_byte),
      .accumulate_clear (accumulate_clear),
      .score_product    (products[lane*16 +: 16]),
      .accumulator      (accumulators[lane*28 +: 28])
    );
  end

  // softmax
  logic [19:0] row_sum;

  cva_softmax u_softmax (
    .clk                (core_clk),
    .softmax_clk        (softmax_clk),
    .scale              (scale),
    .key_valid_write    (key_valid_write),
    .key_valid_index    (key_valid_index),
    .key_valid_bit      (key_valid_bit),
    .head_start         (head_start),
    .dot_key            (dot_key),
    .score_valid        (score_valid),
    .score              (score),
    .score_key          (score_key),
    .score_query        (score_query),
    .sum_valid          (sum_issue),
    .sum_key            (sum_key),
    .sum_query          (sum_query),
    .stage1_slot        (stage1_slot),
    .stage1_bank        (stage1_bank),
    .stage2_query       (stage2_query),
    .stage3_valid       (stage3_valid),
    .stage3_key         (stage3_key),
    .stage5_row         (stage5_row),
    .stage5_first       (stage5_first),
    .sbank_read         (sbank_read),
    .sbank_read_address (sbank_read_address),
    .sbank_read_data    (sbank_read_data),
    .weight             (weight),
    .weight_valid       (weight_valid),
    .row_sum            (row_sum)
  );

  // normalizer
  logic        result_write;
  logic [4:0]  result_index;
  logic [15:0] result_value;
  logic        result_pair_done;
  logic        result_head_last;

  cva_normalize #(
    .LANES (LANES)
  ) u_normalize (
    .clk              (core_clk),
    .normalize_clk    (softmax_clk),
    .reset_n          (core_reset_n),
    .capture          (capture),
    .capture_sweep    (capture_sweep),
    .capture_query    (capture_query),
    .accumulators     (accumulators),
    .row_sum          (row_sum),
    .fill_room        (fill_room),
    .result_write     (result_write),
    .result_index     (result_index),
    .result_value     (result_value),
    .result_pair_done (result_pair_done),
    .result_head_last (result_head_last),
    .busy             (normalizer_busy)
  );

  // result stream
  cva_stream_out u_stream_out (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .port_reset_n     (core_rst_n),
    .result_write     (result_write),
    .result_index     (result_index),
    .result_value     (result_value),
    .result_pair_done (result_pair_done),
    .result_head_last (result_head_last),
    .fill_room        (fill_room),
    .idle             (stream_idle),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .res_tlast        (res_tlast),
    .res_tdata        (res_tdata)
  );

  // A key or value bank has one port: the schedule never writes and reads it in one cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert ((bank_write[3:0] & kbank_read) == 4'b0000) else $error("key bank written and read in one cycle");
      assert ((bank_write[7:4] & vbank_read) == 4'b0000) else $error("value bank written and read in one cycle");
    end
  end

  // The read of K2 at a key with k mod 4 = 3 completes a score word, which the
  // schedule writes 8 cycles later at 32 lanes and 9 at 16, within the bound of 10.
  localparam int SCORE_WRITE_DELAY = (LANES == 16) ? 9 : 8;

  logic word_read;

  assign word_read = kbank_read[2] && key_address[1:0] == 2'd3;

  always_ff @(posedge core_clk) begin
    if (core_reset_n && $past(word_read, SCORE_WRITE_DELAY)) begin
      assert (sbank_write != 4'b0000 && sbank_write_address[5:0] == $past(key_address[7:2], SCORE_WRITE_DELAY))
        else $error("score word not written %0d cycles after its key read", SCORE_WRITE_DELAY);
    end
  end

endmodule

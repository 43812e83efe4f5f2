// Anchor projection and tap requests

module cva_project (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         anchor_half,
  input  logic [2:0]   head,
  // The score fields of the configuration pass by this unit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [133:0] tile_config,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         done,
  output logic         busy,

  output logic         anchor_read,
  output logic [6:0]   anchor_read_address,
  // Bits 63:48 of an anchor word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  anchor_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         calib_read,
  output logic [5:0]   calib_read_address,
  input  logic [63:0]  calib_read_data,

  output logic         key_valid_write,
  output logic [7:0]   key_valid_index,
  output logic         key_valid_bit,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [127:0] tap_addr,

  output logic         descriptor_push,
  output logic [27:0]  descriptor,
  input  logic         descriptor_full
);

  // Reciprocal table, floor((2^24 - 1) / (256 + i))
  function automatic logic [4095:0] recip_table();
    logic [4095:0] table_bits;
    for (int i = 0; i < 256; i++) begin
      table_bits[16 * i +: 16] = 16'((32'd16777215) / (32'd256 + 32'(i)));
    end
    return table_bits;
  endfunction

  localparam logic [4095:0] RECIP = recip_table();

  // Unpack the configuration
  logic [2:0]  cameras_m1;
  logic [31:0] head_stride;
  logic [10:0] level_width [4];
  logic [10:0] level_height [4];

  assign cameras_m1 = tile_config[130:128];
  assign head_stride = tile_config[119:88];

  for (genvar l = 0; l < 4; l++) begin : g_level
    assign level_width[l] = tile_config[11 * l +: 11];
    assign level_height[l] = tile_config[44 + 11 * l +: 11];
  end

  // Gate the datapath clock from start to done
  logic datapath_clk;
  logic busy_reg;

  cva_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy_reg),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Step through the anchor, the camera rows and the base rows
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_ANCHOR,
    FRONT_ROWS,
    FRONT_WAIT,
    FRONT_DECIDE,
    FRONT_BASE0,
    FRONT_BASE1,
    FRONT_FINISH
  } front_state_t;

  front_state_t front_state;
  logic [5:0]   anchor_index;
  logic [4:0]   camera_row;
  logic [1:0]   row_phase;
  logic [2:0]   row_camera;
  logic         aborting;
  logic         back_full;
  logic         samples_busy;
  logic         tap_valid_reg;
  logic         front_busy;
  logic         search_done;
  logic         finish;

  logic       read_row_valid;
  logic [1:0] read_row_phase;
  logic [2:0] read_row_camera;
  logic       read_row_last;
  logic       read_base_low;
  logic       read_base_high;
  logic       anchor_capture;

  logic       capture_found;
  logic [2:0] capture_camera;
  logic [15:0] capture_u;
  logic [15:0] capture_v;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_state <= FRONT_IDLE;
      busy_reg <= 1'b0;
      aborting <= 1'b0;
      anchor_index <= 6'd0;
      camera_row <= 5'd0;
      row_phase <= 2'd2;
      row_camera <= 3'd0;
    end else begin
      if (abort & busy_reg) begin
        aborting <= 1'b1;
      end
      case (front_state)
        FRONT_IDLE: begin
          if (start) begin
            busy_reg <= 1'b1;
            aborting <= 1'b0;
            anchor_index <= 6'd0;
            front_state <= FRONT_ANCHOR;
          end
        end
        FRONT_ANCHOR: begin
          camera_row <= 5'd0;
          row_phase <= 2'd2;
          row_camera <= 3'd0;
          front_state <= FRONT_ROWS;
        end
        // Read the depth row first, so that its reciprocal is ready when the U and V
        // rows arrive and they need not travel with it.
        FRONT_ROWS: begin
          case (row_phase)
            2'd2: row_phase <= 2'd0;
            2'd0: row_phase <= 2'd1;
            default: begin
              row_phase <= 2'd2;
              camera_row <= camera_row + 5'd3;
              row_camera <= row_camera + 3'd1;
              if (row_camera == cameras_m1) begin
                front_state <= FRONT_WAIT;
              end
            end
          endcase
        end
        FRONT_WAIT: begin
          if (search_done) begin
            front_state <= FRONT_DECIDE;
          end
        end
        FRONT_DECIDE: begin
          if (!back_full) begin
            if (capture_found) begin
              front_state <= FRONT_BASE0;
            end else if (anchor_index == 6'd63) begin
              front_state <= FRONT_FINISH;
            end else begin
              anchor_index <= anchor_index + 6'd1;
              front_state <= FRONT_ANCHOR;
            end
          end
        end
        FRONT_BASE0: begin
          front_state <= FRONT_BASE1;
        end
        FRONT_BASE1: begin
          if (anchor_index == 6'd63) begin
            front_state <= FRONT_FINISH;
          end else begin
            anchor_index <= anchor_index + 6'd1;
            front_state <= FRONT_ANCHOR;
          end
        end
        FRONT_FINISH: begin
          if (finish) begin
            busy_reg <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end
      endcase
      // An abort ends the search at once, and the requests in flight still drain.
      if (abort & busy_reg & (front_state != FRONT_IDLE)) begin
        front_state <= FRONT_FINISH;
      end
    end
  end

  assign anchor_read = front_state == FRONT_ANCHOR;
  assign anchor_read_address = {anchor_half, anchor_index};
  assign calib_read = (front_state == FRONT_ROWS) | (front_state == FRONT_BASE0) | (front_state == FRONT_BASE1);

  always_comb begin
    case (front_state)
      FRONT_BASE0: calib_read_address = 6'd24 + {2'd0, capture_camera, 1'b0};
      FRONT_BASE1: calib_read_address = 6'd25 + {2'd0, capture_camera, 1'b0};
      default: calib_read_address = {1'b0, camera_row} + {4'd0, row_phase};
    endcase
  end

  // Tag the reads in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_row_valid <= 1'b0;
      read_base_low <= 1'b0;
      read_base_high <= 1'b0;
      anchor_capture <= 1'b0;
    end else begin
      read_row_valid <= front_state == FRONT_ROWS;
      read_base_low <= front_state == FRONT_BASE0;
      read_base_high <= (front_state == FRONT_BASE1) & ~aborting;
      anchor_capture <= front_state == FRONT_ANCHOR;
    end
  end

  always_ff @(posedge clk) begin
    read_row_phase <= row_phase;
    read_row_camera <= row_camera;
    read_row_last <= row_camera == cameras_m1;
  end

  // Capture the anchor and the matrix row
  logic signed [15:0] anchor_x;
  logic signed [15:0] anchor_y;
  logic signed [15:0] anchor_z;
  logic [63:0]        row_word;
  logic               row_valid;
  logic [1:0]         row_tag_phase;
  logic [2:0]         row_tag_camera;
  logic               row_tag_last;

  always_ff @(posedge datapath_clk) begin
    if (anchor_capture) begin
      anchor_x <= anchor_read_data[15:0];
      anchor_y <= anchor_read_data[31:16];
      anchor_z <= anchor_read_data[47:32];
    end
    row_word <= calib_read_data;
    row_tag_phase <= read_row_phase;
    row_tag_camera <= read_row_camera;
    row_tag_last <= read_row_last;
  end

  // Multiply the row by the anchor
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;
  logic signed [31:0] product_z;
  logic signed [15:0] product_w;
  logic               product_valid;
  logic [1:0]         product_phase;
  logic [2:0]         product_camera;
  logic               product_last;

  always_ff @(posedge datapath_clk) begin
    product_x <= $signed(row_word[15:0]) * anchor_x;
    product_y <= $signed(row_word[31:16]) * anchor_y;
    product_z <= $signed(row_word[47:32]) * anchor_z;
    product_w <= row_word[63:48];
    product_phase <= row_tag_phase;
    product_camera <= row_tag_camera;
    product_last <= row_tag_last;
  end

  // Sum the row
  logic signed [33:0] row_sum;
  logic               sum_valid;
  logic [1:0]         sum_phase;
  logic [2:0]         sum_camera;
  logic               sum_last;
  logic signed [33:0] sum_u;
  logic signed [33:0] sum_v;

  always_ff @(posedge datapath_clk) begin
    row_sum <= 34'(product_x) + 34'(product_y) + 34'(product_z) + {{10{product_w[15]}}, product_w, 8'd0};
    sum_phase <= product_phase;
    sum_camera <= product_camera;
    sum_last <= product_last;
    if (sum_valid & (sum_phase == 2'd0)) begin
      sum_u <= row_sum;
    end
    if (sum_valid & (sum_phase == 2'd1)) begin
      sum_v <= row_sum;
    end
  end

  // Find the exponent of the depth
  logic               depth_valid;
  logic [5:0]         depth_exponent;
  logic [5:0]         exponent_next;
  logic               depth_positive;
  logic [32:0]        depth;
  logic [2:0]         depth_camera;
  logic               depth_last;

  always_comb begin
    exponent_next = 6'd0;
    for (int k = 0; k < 33; k++) begin
      if (row_sum[k]) begin
        exponent_next = 6'(k);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    depth_exponent <= exponent_next;
    depth_positive <= ~row_sum[33] & (row_sum != 34'sd0);
    depth <= row_sum[32:0];
    depth_camera <= sum_camera;
    depth_last <= sum_last;
  end

  // Take bits e-1 to e-8 of the depth as the table index
  logic               index_valid;
  logic [7:0]         index;
  logic [71:0]        depth_extended;
  logic [5:0]         index_exponent;
  logic               index_positive;
  logic [2:0]         index_camera;
  logic               index_last;

  // Pad the top so that every exponent the register can hold selects defined bits.
  assign depth_extended = {31'd0, depth, 8'd0};

  always_ff @(posedge datapath_clk) begin
    index <= depth_extended[{1'b0, depth_exponent} +: 8];
    index_exponent <= depth_exponent;
    index_positive <= depth_positive;
    index_camera <= depth_camera;
    index_last <= depth_last;
  end

  // Look up the reciprocal
  logic               recip_valid;
  logic [15:0]        recip;
  logic [5:0]         recip_exponent;
  logic               recip_positive;
  logic [2:0]         recip_camera;
  logic               recip_last;

  always_ff @(posedge datapath_clk) begin
    if (index_valid) begin
      recip <= RECIP[16 * index +: 16];
      recip_exponent <= index_exponent;
      recip_positive <= index_positive;
      recip_camera <= index_camera;
      recip_last <= index_last;
    end
  end

  // U and V share one multiplier pair, U in the table's cycle and V in the next.
  // The next camera's U and V sums land only after these two cycles, so both are still held.
  logic               recip_second;
  logic signed [33:0] numerator;

  assign numerator = recip_second ? sum_v : sum_u;

  // Multiply the 34-bit sums in two parts, split at bit 17
  logic               partial_valid;
  logic               partial_second;
  logic [32:0]        partial_low;
  logic signed [32:0] partial_high;
  logic [5:0]         partial_exponent;
  logic               partial_positive;
  logic [2:0]         partial_camera;
  logic               partial_last;

  always_ff @(posedge datapath_clk) begin
    partial_low <= 33'(numerator[16:0]) * 33'(recip);
    partial_high <= $signed(numerator[33:17]) * $signed({17'd0, recip});
    partial_second <= recip_second;
    partial_exponent <= recip_exponent;
    partial_positive <= recip_positive;
    partial_camera <= recip_camera;
    partial_last <= recip_last;
  end

  // Add the partial products
  logic               full_valid;
  logic               full_second;
  logic signed [49:0] full;
  logic [5:0]         full_exponent;
  logic               full_positive;
  logic [2:0]         full_camera;
  logic               full_last;

  always_ff @(posedge datapath_clk) begin
    full <= {partial_high, 17'd0} + {17'd0, partial_low};
    full_second <= partial_second;
    full_exponent <= partial_exponent;
    full_positive <= partial_positive;
    full_camera <= partial_camera;
    full_last <= partial_last;
  end

  // Scale U and V down and test their range
  logic signed [49:0] shifted;
  logic               in_range;
  logic               u_in_range;
  logic [15:0]        u_value;
  logic               test_valid;
  logic               test_pass;
  logic [15:0]        test_u;
  logic [15:0]        test_v;
  logic [2:0]         test_camera;
  logic               test_last;

  assign shifted = full >>> full_exponent;
  assign in_range = shifted[49:16] == 34'd0;

  always_ff @(posedge datapath_clk) begin
    u_in_range <= in_range;
    u_value <= shifted[15:0];
    test_pass <= full_positive & u_in_range & in_range;
    test_u <= u_value;
    test_v <= shifted[15:0];
    test_camera <= full_camera;
    test_last <= full_last;
  end

  // Advance the search pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      depth_valid <= 1'b0;
      index_valid <= 1'b0;
      recip_valid <= 1'b0;
      recip_second <= 1'b0;
      partial_valid <= 1'b0;
      full_valid <= 1'b0;
      test_valid <= 1'b0;
    end else begin
      row_valid <= read_row_valid;
      product_valid <= row_valid;
      sum_valid <= product_valid;
      depth_valid <= sum_valid & (sum_phase == 2'd2);
      index_valid <= depth_valid;
      recip_valid <= index_valid;
      recip_second <= recip_valid;
      partial_valid <= recip_valid | recip_second;
      full_valid <= partial_valid;
      test_valid <= full_valid & full_second;
    end
  end

  assign search_done = test_valid & test_last;
  assign front_busy = read_row_valid | row_valid | product_valid | sum_valid | depth_valid | index_valid
                    | recip_valid | recip_second | partial_valid | full_valid | test_valid | read_base_low | read_base_high;

  // Keep the first camera that passes
  always_ff @(posedge clk) begin
    if (front_state == FRONT_ANCHOR) begin
      capture_found <= 1'b0;
    end else if (test_valid & test_pass & ~capture_found) begin
      capture_found <= 1'b1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (test_valid & test_pass & ~capture_found) begin
      capture_camera <= test_camera;
      capture_u <= test_u;
      capture_v <= test_v;
    end
  end

  // Offset the head once at start
  logic [31:0] head_offset;

  always_ff @(posedge datapath_clk) begin
    if (start & ~busy_reg) begin
      head_offset <= head_stride * {29'd0, head};
    end
  end

  // Hand the anchor to the sample stages
  logic [15:0] back_u;
  logic [15:0] back_v;
  logic        back_found;
  logic [5:0]  back_anchor;
  logic [31:0] back_base [4];
  logic [1:0]  back_level;
  logic        handover;
  logic        issue;
  logic [31:0] base_even;
  logic [31:0] base_odd;

  assign base_even = calib_read_data[31:0] + head_offset;
  assign base_odd = calib_read_data[63:32] + head_offset;

  assign handover = (front_state == FRONT_DECIDE) & ~back_full & ~capture_found & ~aborting
                  | read_base_high;

  always_ff @(posedge datapath_clk) begin
    if ((front_state == FRONT_DECIDE) & ~back_full) begin
      back_u <= capture_u;
      back_v <= capture_v;
      back_found <= capture_found;
      back_anchor <= anchor_index;
    end
    if (read_base_low) begin
      back_base[0] <= base_even;
      back_base[1] <= base_odd;
    end
    if (read_base_high) begin
      back_base[2] <= base_even;
      back_base[3] <= base_odd;
    end
  end

  // One sample in flight at a time, and only into an empty request register
  assign issue = back_full & ~samples_busy & ~tap_valid_reg & ~aborting;

  logic [1:0]  back_level_next;
  logic [10:0] sample_width;
  logic [10:0] sample_height;

  assign back_level_next = handover ? 2'd0 : back_level + {1'b0, issue};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      back_full <= 1'b0;
      back_level <= 2'd0;
    end else begin
      back_level <= back_level_next;
      if (handover) begin
        back_full <= 1'b1;
      end else if (issue & (back_level == 2'd3)) begin
        back_full <= 1'b0;
      end
      if (aborting) begin
        back_full <= 1'b0;
      end
    end
  end

  // Select the level's size a cycle ahead, off the path into the multipliers
  always_ff @(posedge datapath_clk) begin
    sample_width <= level_width[back_level_next];
    sample_height <= level_height[back_level_next];
  end

  // Scale to the level
  logic        scale_valid;
  // The fraction below 1/256 pixel is dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] product_u;
  logic [26:0] product_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] scaled_x;
  logic [18:0] scaled_y;
  logic [1:0]  scale_level;
  logic [7:0]  scale_key;
  logic        scale_found;

  assign product_u = 27'(back_u) * 27'(sample_width);
  assign product_v = 27'(back_v) * 27'(sample_height);

  always_ff @(posedge datapath_clk) begin
    scaled_x <= product_u[26:8];
    scaled_y <= product_v[26:8];
    scale_level <= back_level;
    scale_key <= {back_anchor, back_level};
    scale_found <= back_found;
  end

  // Split pixel and fraction, and clamp the taps
  logic signed [19:0] position_x;
  logic signed [19:0] position_y;
  logic signed [11:0] x0;
  logic signed [11:0] y0;
  logic [11:0]        x1;
  logic [11:0]        y1;
  logic [10:0]        width;
  logic [10:0]        height;
  logic               x0_out;
  logic               x1_out;
  logic               y0_out;
  logic               y1_out;

  assign width = level_width[scale_level];
  assign height = level_height[scale_level];
  assign position_x = $signed({1'b0, scaled_x}) - 20'sd128;
  assign position_y = $signed({1'b0, scaled_y}) - 20'sd128;
  assign x0 = position_x[19:8];
  assign y0 = position_y[19:8];
  assign x1 = x0 + 12'd1;
  assign y1 = y0 + 12'd1;

  // U and V are below 65,536, so x0 >= -1 and x0 + 1 <= W, and only these two sides need a test.
  assign x0_out = x0[11];
  assign y0_out = y0[11];
  assign x1_out = x1 >= {1'b0, width};
  assign y1_out = y1 >= {1'b0, height};

  logic        clamp_valid;
  logic [10:0] clamp_x0;
  logic [10:0] clamp_x1;
  logic [10:0] clamp_y0;
  logic        clamp_step;
  logic [7:0]  clamp_fx;
  logic [7:0]  clamp_fy;
  logic [3:0]  clamp_zero;
  logic [1:0]  clamp_level;
  logic [7:0]  clamp_key;
  logic        clamp_found;

  always_ff @(posedge datapath_clk) begin
    clamp_x0 <= x0_out ? 11'd0 : x0[10:0];
    clamp_x1 <= x1_out ? width - 11'd1 : x1[10:0];
    clamp_y0 <= y0_out ? 11'd0 : y0[10:0];
    clamp_step <= ~y0_out & ~y1_out;
    clamp_fx <= position_x[7:0];
    clamp_fy <= position_y[7:0];
    clamp_zero <= {x1_out | y1_out, x0_out | y1_out, x1_out | y0_out, x0_out | y0_out};
    clamp_level <= scale_level;
    clamp_key <= scale_key;
    clamp_found <= scale_found;
  end

  // Index the pixel of each tap
  logic [21:0] pixel [4];
  logic [21:0] row_start0;
  logic [21:0] row_start1;
  logic [10:0] clamp_width;
  logic        pixel_valid;
  logic [7:0]  pixel_fx;
  logic [7:0]  pixel_fy;
  logic [3:0]  pixel_zero;
  logic [1:0]  pixel_level;
  logic [7:0]  pixel_key;
  logic        pixel_found;

  // The second row is the first plus one unless either row was clamped, where both
  // land on the same row.
  assign clamp_width = level_width[clamp_level];
  assign row_start0 = 22'(clamp_y0) * 22'(clamp_width);
  assign row_start1 = row_start0 + (clamp_step ? 22'(clamp_width) : 22'd0);

  always_ff @(posedge datapath_clk) begin
    pixel[0] <= row_start0 + 22'(clamp_x0);
    pixel[1] <= row_start0 + 22'(clamp_x1);
    pixel[2] <= row_start1 + 22'(clamp_x0);
    pixel[3] <= row_start1 + 22'(clamp_x1);
    pixel_fx <= clamp_fx;
    pixel_fy <= clamp_fy;
    pixel_zero <= clamp_zero;
    pixel_level <= clamp_level;
    pixel_key <= clamp_key;
    pixel_found <= clamp_found;
  end

  // Form the byte addresses
  logic         address_valid;
  logic [127:0] address;
  logic [27:0]  address_descriptor;
  logic         address_found;

  always_ff @(posedge datapath_clk) begin
    if (pixel_valid) begin
      for (int t = 0; t < 4; t++) begin
        address[32 * t +: 32] <= back_base[pixel_level] + {3'd0, pixel[t], 7'd0};
      end
      address_descriptor <= {pixel_zero, pixel_fy, pixel_fx, pixel_key};
      address_found <= pixel_found;
    end
  end

  // Advance the sample stages. The last one waits while the FIFO is full.
  logic address_take;
  logic request_load;

  assign request_load = address_valid & address_found & ~descriptor_full & ~aborting;
  assign address_take = address_valid & (~address_found | ~descriptor_full | aborting);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_valid <= 1'b0;
      clamp_valid <= 1'b0;
      pixel_valid <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      scale_valid <= issue;
      clamp_valid <= scale_valid;
      pixel_valid <= clamp_valid;
      address_valid <= pixel_valid | (address_valid & ~address_take);
    end
  end

  assign samples_busy = scale_valid | clamp_valid | pixel_valid | address_valid;

  // Write the key-valid bit of every sample
  logic       key_write_reg;
  logic [7:0] key_index_reg;
  logic       key_bit_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_write_reg <= 1'b0;
    end else begin
      key_write_reg <= address_take & ~aborting;
    end
  end

  always_ff @(posedge datapath_clk) begin
    key_index_reg <= address_descriptor[7:0];
    key_bit_reg <= address_found;
  end

  assign key_valid_write = key_write_reg;
  assign key_valid_index = key_index_reg;
  assign key_valid_bit = key_bit_reg;

  // Hold the request until the bridge takes it, with tap_ready straight on the load enable.
  // The address stage is the request's data register, because no sample enters the
  // stages while a request waits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_valid_reg <= 1'b0;
    end else if (request_load) begin
      tap_valid_reg <= 1'b1;
    end else if (tap_ready) begin
      tap_valid_reg <= 1'b0;
    end
  end

  assign tap_valid = tap_valid_reg & port_reset_n;
  assign tap_addr = address;
  assign descriptor_push = tap_valid & tap_ready;
  assign descriptor = address_descriptor;

  // Signal done once every request is out
  logic done_reg;

  assign finish = ~front_busy & ~back_full & ~samples_busy & ~tap_valid_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_reg <= 1'b0;
    end else begin
      done_reg <= (front_state == FRONT_FINISH) & finish;
    end
  end

  assign done = done_reg;
  assign busy = busy_reg;

  // Check the request register and the datapath clock gate
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(request_load && tap_valid_reg)) else $error("tap request register overwritten");
      assert (!(pixel_valid && tap_valid_reg)) else $error("address stage reloaded under a waiting request");
      assert (!(start && busy_reg)) else $error("projection started while busy");
      assert (!((anchor_capture || read_row_valid || read_base_low || read_base_high || issue || address_valid) && !busy_reg))
        else $error("datapath load with its clock gated off");
    end
  end

endmodule

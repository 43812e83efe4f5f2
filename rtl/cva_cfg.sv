// Register file and AXI4-Lite slave

module cva_cfg #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  // Registers are words, so address bits 1:0 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         enable,
  output logic [133:0] config_live,

  input  logic         engine_idle,
  input  logic         frame_error_toggle,

  output logic         calib_write,
  output logic [5:0]   calib_write_address,
  output logic [63:0]  calib_write_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word indices of the registers
  localparam logic [9:0] INDEX_CTRL = 10'h000;
  localparam logic [9:0] INDEX_STATUS = 10'h001;
  localparam logic [9:0] INDEX_LANES = 10'h002;
  localparam logic [9:0] INDEX_HEADS = 10'h003;
  localparam logic [9:0] INDEX_CAMERAS = 10'h004;
  localparam logic [9:0] INDEX_SCALE = 10'h005;
  localparam logic [9:0] INDEX_HEAD_STRIDE = 10'h006;
  localparam logic [9:0] INDEX_LEVEL0 = 10'h008;
  localparam logic [9:0] INDEX_LEVEL1 = 10'h009;
  localparam logic [9:0] INDEX_LEVEL2 = 10'h00A;
  localparam logic [9:0] INDEX_LEVEL3 = 10'h00B;

  // Channel state
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;
  logic        arready_reg;
  logic        rvalid_reg;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;
  logic [1:0]  bresp_reg;
  logic [1:0]  rresp_reg;
  logic [31:0] rdata_reg;

  // Registers
  logic        ctrl_enable;
  logic        frame_error;
  logic        calib_error;
  logic [2:0]  heads_m1;
  logic [2:0]  cameras_m1;
  logic [7:0]  scale;
  logic [31:0] head_stride;
  logic [10:0] level_width [4];
  logic [10:0] level_height [4];
  logic [63:0] calib_staging;

  logic        calib_write_reg;
  logic [5:0]  calib_address_reg;
  logic [63:0] calib_data_reg;

  // Handshakes
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic write_go;
  logic read_go;
  logic b_done;
  logic r_done;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;
  logic ar_full_next;
  logic rvalid_next;

  assign axil_awready = awready_reg & port_reset_n;
  assign axil_wready = wready_reg & port_reset_n;
  assign axil_bvalid = bvalid_reg & port_reset_n;
  assign axil_arready = arready_reg & port_reset_n;
  assign axil_rvalid = rvalid_reg & port_reset_n;
  assign axil_bresp = bresp_reg;
  assign axil_rresp = rresp_reg;
  assign axil_rdata = rdata_reg;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign ar_accept = axil_arvalid & axil_arready;
  assign write_go = aw_full & w_full & ~bvalid_reg;
  assign read_go = ar_full & ~rvalid_reg;
  assign b_done = axil_bvalid & axil_bready;
  assign r_done = axil_rvalid & axil_rready;

  assign aw_full_next = (aw_full | aw_accept) & ~write_go;
  assign w_full_next = (w_full | w_accept) & ~write_go;
  assign bvalid_next = (bvalid_reg | write_go) & ~b_done;
  assign ar_full_next = (ar_full | ar_accept) & ~read_go;
  assign rvalid_next = (rvalid_reg | read_go) & ~r_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
      arready_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      bvalid_reg <= bvalid_next;
      ar_full <= ar_full_next;
      rvalid_reg <= rvalid_next;
      awready_reg <= ~aw_full_next & ~bvalid_next;
      wready_reg <= ~w_full_next & ~bvalid_next;
      arready_reg <= ~ar_full_next & ~rvalid_next;
    end
  end

  // Capture address and data at the pins
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_address <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (ar_accept) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // Decode the write
  logic [9:0]  write_index;
  logic [31:0] write_mask;
  logic        write_calib;
  logic        write_calib_high;
  logic        write_listed;
  logic        calib_allowed;
  logic        write_enable;
  logic        write_refused;

  assign write_index = write_address;
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_calib = write_address[11:9] == 3'b100;
  assign write_calib_high = write_address[2];
  assign calib_allowed = ~ctrl_enable & engine_idle;

  always_comb begin
    case (write_index)
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_LANES,
      INDEX_HEADS,
      INDEX_CAMERAS,
      INDEX_SCALE,
      INDEX_HEAD_STRIDE,
      INDEX_LEVEL0,
      INDEX_LEVEL1,
      INDEX_LEVEL2,
      INDEX_LEVEL3: write_listed = 1'b1;
      default: write_listed = write_calib;
    endcase
  end

  // A write that is still waiting for its response when the reset port falls must
  // not land, so the raw port gates the enable ahead of the synchronized reset.
  assign write_enable = write_go & port_reset_n;
  assign write_refused = write_calib & ~calib_allowed;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  // Merge the strobed bytes into the addressed register
  logic [31:0] level_word [4];
  logic [31:0] current_word;
  logic [31:0] written;

  for (genvar l = 0; l < 4; l++) begin : g_level_word
    assign level_word[l] = {5'b0, level_height[l], 5'b0, level_width[l]};
  end

  always_comb begin
    case (write_index)
      INDEX_CTRL: current_word = {31'b0, ctrl_enable};
      INDEX_HEADS: current_word = {29'b0, heads_m1};
      INDEX_CAMERAS: current_word = {29'b0, cameras_m1};
      INDEX_SCALE: current_word = {24'b0, scale};
      INDEX_HEAD_STRIDE: current_word = head_stride;
      INDEX_LEVEL0,
      INDEX_LEVEL1,
      INDEX_LEVEL2,
      INDEX_LEVEL3: current_word = level_word[write_index[1:0]];
      default: current_word = 32'd0;
    endcase
  end

  assign written = merge(current_word, write_data, write_mask);

  // Write the registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      frame_error <= 1'b0;
      calib_error <= 1'b0;
      heads_m1 <= 3'd0;
      cameras_m1 <= 3'd0;
      scale <= 8'h40;
      head_stride <= 32'd0;
      for (int l = 0; l < 4; l++) begin
        level_width[l] <= 11'd1;
        level_height[l] <= 11'd1;
      end
    end else begin
      if (write_enable) begin
        case (write_index)
          INDEX_CTRL: ctrl_enable <= written[0];
          INDEX_STATUS: begin
            if (write_mask[1] & write_data[1]) begin
              frame_error <= 1'b0;
            end
            if (write_mask[2] & write_data[2]) begin
              calib_error <= 1'b0;
            end
          end
          INDEX_HEADS: heads_m1 <= written[2:0];
          INDEX_CAMERAS: cameras_m1 <= written[2:0];
          INDEX_SCALE: scale <= written[7:0];
          INDEX_HEAD_STRIDE: head_stride <= written;
          INDEX_LEVEL0,
          INDEX_LEVEL1,
          INDEX_LEVEL2,
          INDEX_LEVEL3: begin
            level_width[write_index[1:0]] <= written[10:0];
            level_height[write_index[1:0]] <= written[26:16];
          end
          default: begin
          end
        endcase
        if (write_refused) begin
          calib_error <= 1'b1;
        end
      end
      // a new dropped block wins over a clear in the same cycle
      if (frame_error_toggle) begin
        frame_error <= 1'b1;
      end
    end
  end

  // Stage and commit calibration rows
  always_ff @(posedge clk) begin
    if (write_enable & write_calib & calib_allowed) begin
      if (write_calib_high) begin
        calib_staging[63:32] <= merge(calib_staging[63:32], write_data, write_mask);
      end else begin
        calib_staging[31:0] <= merge(calib_staging[31:0], write_data, write_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      calib_write_reg <= 1'b0;
    end else begin
      calib_write_reg <= write_enable & write_calib & write_calib_high & calib_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go & write_calib & write_calib_high) begin
      calib_address_reg <= write_address[8:3];
      calib_data_reg <= {merge(calib_staging[63:32], write_data, write_mask), calib_staging[31:0]};
    end
  end

  assign calib_write = calib_write_reg;
  assign calib_write_address = calib_address_reg;
  assign calib_write_data = calib_data_reg;

  // Answer the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bresp_reg <= RESP_OKAY;
    end else if (write_go) begin
      bresp_reg <= (write_listed & ~write_refused) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Decode the read
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_listed;

  assign read_index = read_address;

  always_comb begin
    read_value = 32'd0;
    read_listed = 1'b1;
    case (read_index)
      INDEX_CTRL: read_value = {31'b0, ctrl_enable};
      INDEX_STATUS: read_value = {29'b0, calib_error, frame_error, engine_idle};
      INDEX_LANES: read_value = 32'(LANES[7:0]);
      INDEX_HEADS: read_value = {29'b0, heads_m1};
      INDEX_CAMERAS: read_value = {29'b0, cameras_m1};
      INDEX_SCALE: read_value = {24'b0, scale};
      INDEX_HEAD_STRIDE: read_value = head_stride;
      INDEX_LEVEL0,
      INDEX_LEVEL1,
      INDEX_LEVEL2,
      INDEX_LEVEL3: read_value = level_word[read_index[1:0]];
      default: read_listed = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      rdata_reg <= read_value;
    end
  end

  // Reset the read response, a control output, so that it is never unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rresp_reg <= RESP_OKAY;
    end else if (read_go) begin
      rresp_reg <= read_listed ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Drive the live configuration
  assign enable = ctrl_enable;
  assign config_live = {heads_m1, cameras_m1, scale, head_stride,
                        level_height[3], level_height[2], level_height[1], level_height[0],
                        level_width[3], level_width[2], level_width[1], level_width[0]};

endmodule

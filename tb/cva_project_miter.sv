// Projection unit against a mutant of it

module cva_project_miter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         anchor_half,
  input  logic [2:0]   head,
  input  logic [133:0] tile_config,
  input  logic         abort,
  input  logic [63:0]  anchor_read_data,
  input  logic [63:0]  calib_read_data,
  input  logic         tap_ready,
  input  logic         descriptor_full
);

  typedef struct packed {
    logic         done;
    logic         busy;
    logic         anchor_read;
    logic [6:0]   anchor_read_address;
    logic         calib_read;
    logic [5:0]   calib_read_address;
    logic         key_valid_write;
    logic [7:0]   key_valid_index;
    logic         key_valid_bit;
    logic         tap_valid;
    logic [127:0] tap_addr;
    logic         descriptor_push;
    logic [27:0]  descriptor;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  // Reset both copies in the first cycle
  // The proof script also takes this register as the first-cycle flag of the shared
  // start state, so that induction sees the reset and the start state together.
  logic started = 1'b0;
  logic unit_reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign unit_reset_n = reset_n && started;

  cva_project u_reference (
    .clk                 (clk),
    .reset_n             (unit_reset_n),
    .port_reset_n        (port_reset_n),
    .scan_en             (scan_en),
    .start               (start),
    .anchor_half         (anchor_half),
    .head                (head),
    .tile_config         (tile_config),
    .abort               (abort),
    .done                (reference.done),
    .busy                (reference.busy),
    .anchor_read         (reference.anchor_read),
    .anchor_read_address (reference.anchor_read_address),
    .anchor_read_data    (anchor_read_data),
    .calib_read          (reference.calib_read),
    .calib_read_address  (reference.calib_read_address),
    .calib_read_data     (calib_read_data),
    .key_valid_write     (reference.key_valid_write),
    .key_valid_index     (reference.key_valid_index),
    .key_valid_bit       (reference.key_valid_bit),
    .tap_valid           (reference.tap_valid),
    .tap_ready           (tap_ready),
    .tap_addr            (reference.tap_addr),
    .descriptor_push     (reference.descriptor_push),
    .descriptor          (reference.descriptor),
    .descriptor_full     (descriptor_full)
  );

  cva_project_mutant u_mutant (
    .clk                 (clk),
    .reset_n             (unit_reset_n),
    .port_reset_n        (port_reset_n),
    .scan_en             (scan_en),
    .start               (start),
    .anchor_half         (anchor_half),
    .head                (head),
    .tile_config         (tile_config),
    .abort               (abort),
    .done                (mutant.done),
    .busy                (mutant.busy),
    .anchor_read         (mutant.anchor_read),
    .anchor_read_address (mutant.anchor_read_address),
    .anchor_read_data    (anchor_read_data),
    .calib_read          (mutant.calib_read),
    .calib_read_address  (mutant.calib_read_address),
    .calib_read_data     (calib_read_data),
    .key_valid_write     (mutant.key_valid_write),
    .key_valid_index     (mutant.key_valid_index),
    .key_valid_bit       (mutant.key_valid_bit),
    .tap_valid           (mutant.tap_valid),
    .tap_ready           (tap_ready),
    .tap_addr            (mutant.tap_addr),
    .descriptor_push     (mutant.descriptor_push),
    .descriptor          (mutant.descriptor),
    .descriptor_full     (descriptor_full)
  );

  // Compare every output in every cycle
  // The table macro ignores its read address while its read enable is low, so the
  // address is compared only with the enable.
  logic outputs_agree;

  always_comb begin
    outputs_agree = reference.done == mutant.done
                  && reference.busy == mutant.busy
                  && reference.anchor_read == mutant.anchor_read
                  && reference.anchor_read_address == mutant.anchor_read_address
                  && reference.calib_read == mutant.calib_read
                  && (!reference.calib_read || reference.calib_read_address == mutant.calib_read_address)
                  && reference.key_valid_write == mutant.key_valid_write
                  && reference.key_valid_index == mutant.key_valid_index
                  && reference.key_valid_bit == mutant.key_valid_bit
                  && reference.tap_valid == mutant.tap_valid
                  && reference.tap_addr == mutant.tap_addr
                  && reference.descriptor_push == mutant.descriptor_push
                  && reference.descriptor == mutant.descriptor;
    assert (outputs_agree);
  end

  // Invariants that let induction pair the two copies
  // Each holds in every reachable state. They name registers of the unit, and the
  // proof checks them along with the outputs. The states are numbered as in the unit
  // (0 idle, 1 anchor, 2 rows, 7 finish).
  always_comb begin
    if (started) begin
      // the datapath clock runs while the search is busy
      assert (u_reference.front_state == 3'd0 || u_reference.front_state == 3'd7 || u_reference.busy_reg);
      assert (!u_reference.front_busy || u_reference.busy_reg);

      // a depth row is followed by a row of the same camera
      assert (!(u_reference.read_row_valid && u_reference.read_row_phase == 2'd2)
              || u_reference.read_row_camera == u_reference.row_camera);
      assert (!(u_reference.row_valid && u_reference.row_tag_phase == 2'd2)
              || u_reference.row_tag_camera == u_reference.read_row_camera);
      assert (!(u_reference.product_valid && u_reference.product_phase == 2'd2)
              || u_reference.product_camera == u_reference.row_tag_camera);
      assert (!(u_reference.sum_valid && u_reference.sum_phase == 2'd2)
              || u_reference.sum_camera == u_reference.product_camera);
      assert (!u_reference.depth_valid || u_reference.depth_camera == u_reference.sum_camera);
      assert (!u_reference.index_valid || u_reference.index_camera == u_reference.depth_camera);
      assert (!u_reference.recip_valid || u_reference.recip_camera == u_reference.index_camera);

      // two depth rows are never adjacent
      assert (!(u_reference.read_row_valid && u_reference.read_row_phase == 2'd2
                && u_reference.front_state == 3'd2 && u_reference.row_phase == 2'd2));
      assert (!(u_reference.row_valid && u_reference.row_tag_phase == 2'd2
                && u_reference.read_row_valid && u_reference.read_row_phase == 2'd2));
      assert (!(u_reference.product_valid && u_reference.product_phase == 2'd2
                && u_reference.row_valid && u_reference.row_tag_phase == 2'd2));
      assert (!(u_reference.sum_valid && u_reference.sum_phase == 2'd2
                && u_reference.product_valid && u_reference.product_phase == 2'd2));
      assert (!(u_reference.depth_valid && u_reference.sum_valid && u_reference.sum_phase == 2'd2));
      assert (!(u_reference.index_valid && u_reference.depth_valid));

      // the row phase and camera tags agree wherever they are read
      assert (u_reference.front_state == 3'd0 || u_reference.front_state == 3'd1
              || u_reference.row_phase == u_mutant.row_phase);
      assert (!u_reference.read_row_valid || u_reference.read_row_phase == u_mutant.read_row_phase);
      assert (!u_reference.row_valid || u_reference.row_tag_phase == u_mutant.row_tag_phase);
      assert (!u_reference.product_valid || u_reference.product_phase == u_mutant.product_phase);
      assert (!u_reference.sum_valid || u_reference.sum_phase == u_mutant.sum_phase);
      assert (!u_reference.recip_second || u_reference.recip_camera == u_mutant.recip_camera);
      assert (!u_reference.partial_second || u_reference.partial_camera == u_mutant.partial_camera);
      assert (!u_reference.full_second || u_reference.full_camera == u_mutant.full_camera);
      assert (!u_reference.test_valid || u_reference.test_camera == u_mutant.test_camera);
      assert (u_reference.capture_camera == u_mutant.capture_camera);
    end
  end

endmodule

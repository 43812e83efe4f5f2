// Projection unit against a mutant of its U sum, compared where the outputs are taken

`define SAME(name) (u_reference.name == u_mutant.name)

module cva_project_sum_u_miter (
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
  // start state.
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

  // Compare the outputs
  // The bridge reads tap_addr only while tap_valid is presented, and the descriptor
  // FIFO takes descriptor only in a cycle of descriptor_push, which is also a cycle of
  // tap_valid. Both are compared in those cycles, and every other output in every
  // cycle. The calibration macro ignores its address while its read enable is low.
  logic control_agrees;
  logic request_agrees;

  always_comb begin
    control_agrees = reference.done == mutant.done
                   && reference.busy == mutant.busy
                   && reference.anchor_read == mutant.anchor_read
                   && reference.anchor_read_address == mutant.anchor_read_address
                   && reference.calib_read == mutant.calib_read
                   && (!reference.calib_read || reference.calib_read_address == mutant.calib_read_address)
                   && reference.key_valid_write == mutant.key_valid_write
                   && reference.key_valid_index == mutant.key_valid_index
                   && reference.key_valid_bit == mutant.key_valid_bit
                   && reference.tap_valid == mutant.tap_valid
                   && reference.descriptor_push == mutant.descriptor_push;
    request_agrees = !(reference.tap_valid || mutant.tap_valid)
                   || (reference.tap_addr == mutant.tap_addr && reference.descriptor == mutant.descriptor);
    assert (control_agrees);
    assert (request_agrees);
  end

  // Name the search of one anchor
  // The states are numbered as in the unit (0 idle, 1 anchor, 2 rows, 3 wait,
  // 4 decide, 5 and 6 the base rows, 7 finish).
  logic searching;

  assign searching = u_reference.front_state != 3'd0 && u_reference.front_state != 3'd1
                   && !u_reference.aborting;

  function automatic logic [1:0] next_phase(input logic [1:0] phase);
    return phase == 2'd2 ? 2'd0 : phase == 2'd0 ? 2'd1 : 2'd2;
  endfunction

  // Check invariants of the reference
  always_comb begin
    if (started) begin
      // check busy and abort against the state
      assert (!u_reference.busy_reg || u_reference.front_state != 3'd0);
      assert (u_reference.front_state == 3'd0 || u_reference.front_state == 3'd7 || u_reference.busy_reg);
      assert (u_reference.front_state == 3'd0 || u_reference.front_state == 3'd7 || !u_reference.aborting);
      assert (!u_reference.front_busy || u_reference.busy_reg);
      assert (u_reference.front_state != 3'd0 || !u_reference.front_busy);
      assert (u_reference.front_state != 3'd5 && u_reference.front_state != 3'd6 || u_reference.capture_found);

      // keep depth rows apart, even in an aborted search
      assert (u_reference.row_phase != 2'd3);
      assert (!(u_reference.read_row_valid && u_reference.read_row_phase == 2'd2
                && u_reference.front_state == 3'd2 && u_reference.row_phase == 2'd2));
      assert (!(u_reference.row_valid && u_reference.row_tag_phase == 2'd2
                && u_reference.read_row_valid && u_reference.read_row_phase == 2'd2));
      assert (!(u_reference.product_valid && u_reference.product_phase == 2'd2
                && u_reference.row_valid && u_reference.row_tag_phase == 2'd2));
      assert (!(u_reference.sum_valid && u_reference.sum_phase == 2'd2
                && u_reference.product_valid && u_reference.product_phase == 2'd2));
      assert (!(u_reference.depth_valid && u_reference.sum_valid && u_reference.sum_phase == 2'd2));

      // follow the depth, U and V rows of a camera through the stages
      assert (!u_reference.read_row_valid || u_reference.aborting || u_reference.read_row_phase == 2'd1
              || u_reference.front_state == 3'd2
                 && u_reference.row_phase == next_phase(u_reference.read_row_phase));
      assert (!u_reference.read_row_valid || u_reference.aborting || u_reference.read_row_phase != 2'd1
              || u_reference.row_phase == 2'd2);
      assert (!u_reference.row_valid || u_reference.aborting
              || (u_reference.row_tag_phase == 2'd1 || u_reference.read_row_valid)
                 && (!u_reference.read_row_valid
                     || u_reference.read_row_phase == next_phase(u_reference.row_tag_phase)));
      assert (!u_reference.product_valid || u_reference.aborting
              || (u_reference.product_phase == 2'd1 || u_reference.row_valid)
                 && (!u_reference.row_valid
                     || u_reference.row_tag_phase == next_phase(u_reference.product_phase)));
      assert (!u_reference.sum_valid || u_reference.aborting
              || (u_reference.sum_phase == 2'd1 || u_reference.product_valid)
                 && (!u_reference.product_valid
                     || u_reference.product_phase == next_phase(u_reference.sum_phase)));
      assert (!u_reference.depth_valid || u_reference.aborting
              || u_reference.sum_valid && u_reference.sum_phase == 2'd0);
      assert (!u_reference.index_valid || u_reference.aborting
              || u_reference.sum_valid && u_reference.sum_phase == 2'd1);
      assert (!u_reference.recip_valid || u_reference.aborting
              || !(u_reference.sum_valid && u_reference.sum_phase == 2'd1));

      // pair U and V in the multiplier
      assert (!(u_reference.depth_valid && u_reference.index_valid));
      assert (!(u_reference.index_valid && u_reference.recip_valid));
      assert (!(u_reference.recip_valid && u_reference.recip_second));
      assert (!u_reference.recip_second || u_reference.partial_valid && !u_reference.partial_second);
      assert (!(u_reference.partial_valid && u_reference.partial_second)
              || u_reference.full_valid && !u_reference.full_second);

      // hold one sample at most, and none behind a waiting request
      assert ($countones({u_reference.scale_valid, u_reference.clamp_valid, u_reference.pixel_valid,
                          u_reference.address_valid}) <= 1);
      assert (!u_reference.tap_valid_reg || !u_reference.samples_busy && u_reference.address_found);
    end
  end

  // Check invariants between the copies
  // The mutant may load its U sum from a row that is not valid, which only a search
  // that was aborted or reset in its rows leaves behind. In a search that is not
  // aborted the U row follows its depth row into the sum stage, and the V row follows
  // it, so both copies load the U sum from the same row and hold it until the
  // multiplier reads it. Everything computed from the U sum then agrees wherever it is
  // used: in the tests of a running search, in a captured camera, and in the sample
  // stages of a found anchor.
  always_comb begin
    if (started) begin
      assert (!u_reference.index_valid || u_reference.aborting || `SAME(sum_u));
      assert (!u_reference.recip_valid || u_reference.aborting || `SAME(sum_u));
      assert (!u_reference.partial_valid || u_reference.aborting || `SAME(partial_low) && `SAME(partial_high));
      assert (!u_reference.full_valid || u_reference.aborting || `SAME(full));
      assert (!(u_reference.full_valid && u_reference.full_second) || u_reference.aborting
              || `SAME(u_in_range) && `SAME(u_value));
      assert (!u_reference.test_valid || u_reference.aborting
              || `SAME(test_pass) && `SAME(test_u) && `SAME(test_v));
      assert (!searching || `SAME(capture_found));
      assert (!searching || !u_reference.capture_found
              || `SAME(capture_camera) && `SAME(capture_u) && `SAME(capture_v));
      assert (!u_reference.back_found || `SAME(back_u) && `SAME(back_v));
      assert (!u_reference.scale_found || `SAME(scaled_x) && `SAME(scaled_y));
      assert (!u_reference.clamp_found
              || `SAME(clamp_x0) && `SAME(clamp_x1) && `SAME(clamp_y0) && `SAME(clamp_step)
                 && `SAME(clamp_fx) && `SAME(clamp_fy) && `SAME(clamp_zero));
      assert (!u_reference.pixel_found
              || `SAME(pixel[0]) && `SAME(pixel[1]) && `SAME(pixel[2]) && `SAME(pixel[3])
                 && `SAME(pixel_fx) && `SAME(pixel_fy) && `SAME(pixel_zero));
      assert (!u_reference.address_found || `SAME(address) && `SAME(address_descriptor));
      assert (`SAME(address_descriptor[7:0]));
    end
  end

endmodule

module ring_revision_miter (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_port_clear_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sf_last_err,
  input  logic       ld_last_err,
  input  logic       sum_range,
  input  logic       count_range,
  input  logic       strip_done,
  input  logic       block_done,
  input  logic [3:0] block_dy,
  input  logic [1:0] block_dx
);

  logic [7:0] ring_out_data_before,  ring_out_data_after;
  logic       ring_out_valid_before, ring_out_valid_after;
  logic       run_before,            run_after;

  sce_ring_before u_before (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_port_clear_n(ring_port_clear_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data_before),
    .ring_out_valid   (ring_out_valid_before),
    .clk              (clk),
    .rst_n            (rst_n),
    .sf_last_err      (sf_last_err),
    .ld_last_err      (ld_last_err),
    .sum_range        (sum_range),
    .count_range      (count_range),
    .strip_done       (strip_done),
    .block_done       (block_done),
    .block_dy         (block_dy),
    .block_dx         (block_dx),
    .run              (run_before)
  );

  sce_ring u_after (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_port_clear_n(ring_port_clear_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data_after),
    .ring_out_valid   (ring_out_valid_after),
    .clk              (clk),
    .rst_n            (rst_n),
    .sf_last_err      (sf_last_err),
    .ld_last_err      (ld_last_err),
    .sum_range        (sum_range),
    .count_range      (count_range),
    .strip_done       (strip_done),
    .block_done       (block_done),
    .block_dy         (block_dy),
    .block_dx         (block_dx),
    .run              (run_after)
  );

  // reset
  // Both resets are held low until the first rising edge of their own clock, and are free after it. ring_out_valid
  // has no reset, so the copies agree on it only from the first ring_clk edge.
  logic ring_started = 1'b0;
  logic compute_started = 1'b0;

  always_ff @(posedge ring_clk) begin
    ring_started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    compute_started <= 1'b1;
  end

  always_comb begin
    if (!ring_started) begin
      assume (!ring_rst_n);
    end
    if (!compute_started) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    assert (ring_out_data_after == ring_out_data_before);
    assert (run_after == run_before);
    if (ring_started) begin
      assert (ring_out_valid_after == ring_out_valid_before);
    end
  end

  // compute side state
  always_comb begin
    assert (u_after.collected_errors == u_before.collected_errors);
    assert (u_after.collected_strip == u_before.collected_strip);
    assert (u_after.collected_block == u_before.collected_block);
    assert (u_after.collected_dy == u_before.collected_dy);
    assert (u_after.collected_dx == u_before.collected_dx);
    assert (u_after.snapshot_errors == u_before.snapshot_errors);
    assert (u_after.snapshot_strip == u_before.snapshot_strip);
    assert (u_after.snapshot_block == u_before.snapshot_block);
    assert (u_after.snapshot_dy == u_before.snapshot_dy);
    assert (u_after.snapshot_dx == u_before.snapshot_dx);
    assert (u_after.request == u_before.request);
    assert (u_after.crst_seen == u_before.crst_seen);
    assert (u_after.u_sync_acknowledge.stage1 == u_before.u_sync_acknowledge.stage1);
    assert (u_after.u_sync_acknowledge.stage2 == u_before.u_sync_acknowledge.stage2);
    assert (u_after.u_sync_enable.stage1 == u_before.u_sync_enable.stage1);
    assert (u_after.u_sync_enable.stage2 == u_before.u_sync_enable.stage2);
    assert (u_after.u_sync_crst.stage1 == u_before.u_sync_crst.stage1);
    assert (u_after.u_sync_crst.stage2 == u_before.u_sync_crst.stage2);
  end

  // ring side state
  always_comb begin
    assert (u_after.u_sync_request.stage1 == u_before.u_sync_request.stage1);
    assert (u_after.u_sync_request.stage2 == u_before.u_sync_request.stage2);
    assert (u_after.u_sync_compute_reset.stage1 == u_before.u_sync_compute_reset.stage1);
    assert (u_after.u_sync_compute_reset.stage2 == u_before.u_sync_compute_reset.stage2);
    assert (u_after.in_valid == u_before.in_valid);
    assert (u_after.byte_index == u_before.byte_index);
    assert (u_after.address_match == u_before.address_match);
    assert (u_after.write_ctrl == u_before.write_ctrl);
    assert (u_after.write_status == u_before.write_status);
    assert (u_after.replace_low == u_before.replace_low);
    assert (u_after.read_low == u_before.read_low);
    assert (u_after.write_high == u_before.write_high);
    assert (u_after.write_low == u_before.write_low);
    assert (u_after.captured_errors == u_before.captured_errors);
    assert (u_after.captured_strip == u_before.captured_strip);
    assert (u_after.captured_block == u_before.captured_block);
    assert (u_after.captured_dy == u_before.captured_dy);
    assert (u_after.captured_dx == u_before.captured_dx);
    assert (u_after.acknowledge == u_before.acknowledge);
    assert (u_after.enable == u_before.enable);
    assert (u_after.errors == u_before.errors);
    assert (u_after.crst == u_before.crst);
    assert (u_after.strips == u_before.strips);
    assert (u_after.last_dy == u_before.last_dy);
    assert (u_after.last_dx == u_before.last_dx);
  end

  // reachability
  always_comb begin
    cover (u_after.replace_high_now && u_after.read_value == 16'h5CE1);
    cover (u_after.capture && u_after.snapshot_strip && u_after.snapshot_errors != 4'd0);
  end

endmodule

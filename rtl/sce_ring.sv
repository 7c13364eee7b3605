module sce_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_port_clear_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sf_last_err,
  input  logic       ld_last_err,
  input  logic       sum_range,
  input  logic       count_range,
  input  logic       strip_done,
  input  logic       block_done,
  input  logic [3:0] block_dy,
  input  logic [1:0] block_dx,
  output logic       run
);

  localparam logic [7:0]  NODE_ADDRESS = 8'h5C;
  localparam logic [11:0] IDENTIFIER = 12'h5CE;
  localparam logic [6:0]  ADDRESS_ID = 7'd0;
  localparam logic [6:0]  ADDRESS_CTRL = 7'd1;
  localparam logic [6:0]  ADDRESS_STATUS = 7'd2;
  localparam logic [6:0]  ADDRESS_STRIPS = 7'd3;
  localparam logic [6:0]  ADDRESS_LAST_DISP = 7'd4;
  localparam logic [2:0]  INDEX_OVERRUN = 3'd7;

  logic [3:0]  error_events;
  logic [3:0]  collected_errors;
  logic        collected_strip;
  logic        collected_block;
  logic [3:0]  collected_dy;
  logic [1:0]  collected_dx;
  logic        collected_any;
  logic [3:0]  snapshot_errors;
  logic        snapshot_strip;
  logic        snapshot_block;
  logic [3:0]  snapshot_dy;
  logic [1:0]  snapshot_dx;
  logic        request;
  logic        request_synced;
  logic        request_open;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        capture;
  logic [3:0]  captured_errors;
  logic        captured_strip;
  logic        captured_block;
  logic [3:0]  captured_dy;
  logic [1:0]  captured_dx;

  logic        enable_synced;
  logic        crst_synced;
  logic        crst_seen;
  logic        compute_running;

  logic [3:0]  revision;
  logic        in_valid;
  logic        idle_seen;
  logic [2:0]  byte_index;
  logic        address_match;
  logic        write_ctrl;
  logic        write_status;
  logic        replace_low;
  logic [7:0]  read_low;
  logic        write_high;
  logic [3:0]  write_low;
  logic        replace_high_now;
  logic        replace_low_now;
  logic        commit;
  logic [15:0] read_value;

  logic        enable;
  logic [3:0]  errors;
  logic        crst;
  logic [15:0] strips;
  logic [3:0]  last_dy;
  logic [1:0]  last_dx;

  // event collection (clk)
  assign error_events = {count_range, sum_range, ld_last_err, sf_last_err};
  assign collected_any = |collected_errors | collected_strip | collected_block;
  assign request_open = request ^ acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected_errors <= '0;
      collected_strip <= 1'b0;
      collected_block <= 1'b0;
      collected_dy <= '0;
      collected_dx <= '0;
    end else begin
      if (block_done) begin
        collected_dy <= block_dy;
        collected_dx <= block_dx;
      end
      if (request_open) begin
        collected_errors <= collected_errors | error_events;
        collected_strip <= collected_strip | strip_done;
        collected_block <= collected_block | block_done;
      end else begin
        collected_errors <= error_events;
        collected_strip <= strip_done;
        collected_block <= block_done;
      end
    end
  end

  // snapshot and request (clk)
  // while no request is open the snapshot follows the collector, so a snapshot
  // captured once more after a ring reset carries no events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_errors <= '0;
      snapshot_strip <= 1'b0;
      snapshot_block <= 1'b0;
      snapshot_dy <= '0;
      snapshot_dx <= '0;
      request <= 1'b0;
    end else if (!request_open) begin
      snapshot_errors <= collected_errors;
      snapshot_strip <= collected_strip;
      snapshot_block <= collected_block;
      snapshot_dy <= collected_dy;
      snapshot_dx <= collected_dx;
      request <= request ^ collected_any;
    end
  end

  sce_sync u_sync_acknowledge (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // start permission (clk)
  sce_sync u_sync_enable (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (enable),
    .q    (enable_synced)
  );

  // the CRST synchronizer resets to 0, so crst_seen is set only by a CRST that the
  // ring holds after this compute reset
  sce_sync u_sync_crst (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (crst),
    .q    (crst_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crst_seen <= 1'b0;
      run <= 1'b0;
    end else begin
      crst_seen <= crst_seen | crst_synced;
      run <= enable_synced & ~crst_synced & crst_seen;
    end
  end

  // crossings into ring_clk
  sce_sync u_sync_request (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  sce_sync u_sync_compute_reset (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (rst_n),
    .q    (compute_running)
  );

  assign capture = request_synced ^ acknowledge;

  // byte position
  // in_valid resets to 1 and byte_index to overrun, so a run under way at reset is
  // ignored until an idle cycle restarts the count
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b1;
      byte_index <= INDEX_OVERRUN;
    end else begin
      in_valid <= ring_in_valid;
      if (!in_valid) begin
        byte_index <= '0;
      end else if (byte_index != INDEX_OVERRUN) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // revision cells
  // Each bit of the revision is driven by a tie cell of its own, which synthesis cannot fold into the read logic. The
  // flow places a cell of the other value beside each one, so a metal-only revision changes Metal1 and vias alone
  sg13g2_tiehi u_revision_0 (.L_HI(revision[0]));
  sg13g2_tielo u_revision_1 (.L_LO(revision[1]));
  sg13g2_tielo u_revision_2 (.L_LO(revision[2]));
  sg13g2_tielo u_revision_3 (.L_LO(revision[3]));

  // register read
  always_comb begin
    case (ring_out_data[6:0])
      ADDRESS_ID:        read_value = {IDENTIFIER, revision};
      ADDRESS_CTRL:      read_value = {15'd0, enable};
      ADDRESS_STATUS:    read_value = {crst, 11'd0, errors};
      ADDRESS_STRIPS:    read_value = strips;
      ADDRESS_LAST_DISP: read_value = {8'd0, last_dy, 2'd0, last_dx};
      default:           read_value = '0;
    endcase
  end

  // ring_out_data holds byte 1 while byte 2 is at the input pins
  assign replace_high_now = in_valid & (byte_index == 3'd1) & address_match & ~ring_out_data[7];
  assign replace_low_now = in_valid & (byte_index == 3'd2) & replace_low;
  assign commit = ~in_valid & (byte_index == 3'd4);

  // packet decode from the byte held in ring_out_data
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      address_match <= 1'b0;
      write_ctrl <= 1'b0;
      write_status <= 1'b0;
      replace_low <= 1'b0;
      read_low <= '0;
      write_high <= 1'b0;
      write_low <= '0;
    end else if (in_valid) begin
      if (byte_index == 3'd0) begin
        address_match <= ring_out_data == NODE_ADDRESS;
      end
      if (byte_index == 3'd1) begin
        write_ctrl <= address_match & (ring_out_data == {1'b1, ADDRESS_CTRL});
        write_status <= address_match & (ring_out_data == {1'b1, ADDRESS_STATUS});
        replace_low <= address_match & ~ring_out_data[7];
        read_low <= read_value[7:0];
      end
      if (byte_index == 3'd2) begin
        write_high <= ring_out_data[7];
      end
      if (byte_index == 3'd3) begin
        write_low <= ring_out_data[3:0];
      end
    end
  end

  // ring output
  // A run under way when the reset ends is dropped whole rather than passed, since the node ignores it and the master
  // must not see it return
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      idle_seen <= 1'b0;
    end else if (!ring_in_valid) begin
      idle_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_port_clear_n & ring_in_valid & idle_seen;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else if (replace_high_now) begin
      ring_out_data <= read_value[15:8];
    end else if (replace_low_now) begin
      ring_out_data <= read_low;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // snapshot capture
  // the held snapshot is registered before use, so a capture edge hit by a compute
  // reset has a whole ring_clk cycle to settle before STRIPS and STATUS see it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      captured_errors <= '0;
      captured_strip <= 1'b0;
      captured_block <= 1'b0;
      captured_dy <= '0;
      captured_dx <= '0;
      acknowledge <= 1'b0;
    end else begin
      captured_errors <= {4{capture}} & snapshot_errors;
      captured_strip <= capture & snapshot_strip;
      captured_block <= capture & snapshot_block;
      if (capture) begin
        captured_dy <= snapshot_dy;
        captured_dx <= snapshot_dx;
        acknowledge <= ~acknowledge;
      end
    end
  end

  // registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      errors <= '0;
      crst <= 1'b1;
      strips <= '0;
      last_dy <= '0;
      last_dx <= '0;
    end else begin
      if (commit && write_ctrl) begin
        enable <= write_low[0];
      end
      errors <= errors & ~({4{commit & write_status}} & write_low) | captured_errors;
      crst <= crst & ~(commit & write_status & write_high) | ~compute_running;
      strips <= strips + 16'(captured_strip);
      if (captured_block) begin
        last_dy <= captured_dy;
        last_dx <= captured_dx;
      end
    end
  end

endmodule

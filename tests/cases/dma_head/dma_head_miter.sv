module dma_head_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_clear_n,
  input  logic [63:0] ld_data,
  input  logic        ld_valid,
  input  logic        ld_last,
  input  logic        st_ready,
  input  logic        run,
  input  logic [1:0]  engine_owns,
  input  logic [1:0]  taken,
  input  logic [1:0]  engine_done,
  input  logic [1:0]  stage_begun,
  input  logic [63:0] r_rdata_a,
  input  logic [63:0] c0_rdata_a,
  input  logic [63:0] c1_rdata_a,
  input  logic [63:0] r_rdata_b,
  input  logic [63:0] c0_rdata_b,
  input  logic [63:0] c1_rdata_b
);

  localparam int ENTRIES = 7;

  logic        ld_ready_before,    ld_ready_after;
  logic [63:0] st_data_before,     st_data_after;
  logic        st_valid_before,    st_valid_after;
  logic        st_last_before,     st_last_after;
  logic [1:0]  load_begun_before,  load_begun_after;
  logic [1:0]  loaded_before,      loaded_after;
  logic [2:0]  dma_en_a_before,    dma_en_a_after;
  logic [2:0]  dma_en_b_before,    dma_en_b_after;
  logic        dma_we_a_before,    dma_we_a_after;
  logic        dma_we_b_before,    dma_we_b_after;
  logic [8:0]  dma_addr_a_before,  dma_addr_a_after;
  logic [8:0]  dma_addr_b_before,  dma_addr_b_after;
  logic [63:0] dma_wdata_a_before, dma_wdata_a_after;
  logic [63:0] dma_wdata_b_before, dma_wdata_b_after;
  logic        ld_last_err_before, ld_last_err_after;

  sce_dma_before u_before (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_clear_n(port_clear_n),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid),
    .ld_last     (ld_last),
    .ld_ready    (ld_ready_before),
    .st_data     (st_data_before),
    .st_valid    (st_valid_before),
    .st_last     (st_last_before),
    .st_ready    (st_ready),
    .run         (run),
    .engine_owns (engine_owns),
    .taken       (taken),
    .engine_done (engine_done),
    .stage_begun (stage_begun),
    .load_begun  (load_begun_before),
    .loaded      (loaded_before),
    .dma_en_a    (dma_en_a_before),
    .dma_en_b    (dma_en_b_before),
    .dma_we_a    (dma_we_a_before),
    .dma_we_b    (dma_we_b_before),
    .dma_addr_a  (dma_addr_a_before),
    .dma_addr_b  (dma_addr_b_before),
    .dma_wdata_a (dma_wdata_a_before),
    .dma_wdata_b (dma_wdata_b_before),
    .r_rdata_a   (r_rdata_a),
    .c0_rdata_a  (c0_rdata_a),
    .c1_rdata_a  (c1_rdata_a),
    .r_rdata_b   (r_rdata_b),
    .c0_rdata_b  (c0_rdata_b),
    .c1_rdata_b  (c1_rdata_b),
    .ld_last_err (ld_last_err_before)
  );

  sce_dma u_after (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_clear_n(port_clear_n),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid),
    .ld_last     (ld_last),
    .ld_ready    (ld_ready_after),
    .st_data     (st_data_after),
    .st_valid    (st_valid_after),
    .st_last     (st_last_after),
    .st_ready    (st_ready),
    .run         (run),
    .engine_owns (engine_owns),
    .taken       (taken),
    .engine_done (engine_done),
    .stage_begun (stage_begun),
    .load_begun  (load_begun_after),
    .loaded      (loaded_after),
    .dma_en_a    (dma_en_a_after),
    .dma_en_b    (dma_en_b_after),
    .dma_we_a    (dma_we_a_after),
    .dma_we_b    (dma_we_b_after),
    .dma_addr_a  (dma_addr_a_after),
    .dma_addr_b  (dma_addr_b_after),
    .dma_wdata_a (dma_wdata_a_after),
    .dma_wdata_b (dma_wdata_b_after),
    .r_rdata_a   (r_rdata_a),
    .c0_rdata_a  (c0_rdata_a),
    .c1_rdata_a  (c1_rdata_a),
    .r_rdata_b   (r_rdata_b),
    .c0_rdata_b  (c0_rdata_b),
    .c1_rdata_b  (c1_rdata_b),
    .ld_last_err (ld_last_err_after)
  );

  // reset
  // port_clear_n is held low up to the first rising edge of clk and rst_n up to the second, in the order the reset
  // synchronizer gives them. st_valid, st_last and ld_ready have no reset, so the copies agree only from the edge
  // at which port_clear_n clears them.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd0) begin
      assume (!port_clear_n);
    end
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    if (edges != 2'd0) begin
      assert (ld_ready_after == ld_ready_before);
      assert (st_data_after == st_data_before);
      assert (st_valid_after == st_valid_before);
      assert (st_last_after == st_last_before);
      assert (load_begun_after == load_begun_before);
      assert (loaded_after == loaded_before);
      assert (dma_en_a_after == dma_en_a_before);
      assert (dma_en_b_after == dma_en_b_before);
      assert (dma_we_a_after == dma_we_a_before);
      assert (dma_we_b_after == dma_we_b_before);
      assert (dma_addr_a_after == dma_addr_a_before);
      assert (dma_addr_b_after == dma_addr_b_before);
      assert (dma_wdata_a_after == dma_wdata_a_before);
      assert (dma_wdata_b_after == dma_wdata_b_before);
      assert (ld_last_err_after == ld_last_err_before);
    end
  end

  // head select against the pointer
  always_comb begin
    if (edges != 2'd0) begin
      assert (u_before.read_pointer < 3'(ENTRIES));
      assert (u_after.read_entry == ENTRIES'(1) << u_before.read_pointer);
    end
  end

  // state of both copies
  always_comb begin
    if (edges != 2'd0) begin
      assert (u_after.load_data == u_before.load_data);
      assert (u_after.load_last == u_before.load_last);
      assert (u_after.load_valid == u_before.load_valid);
      assert (u_after.write_data_a == u_before.write_data_a);
      assert (u_after.write_data_b == u_before.write_data_b);
      assert (u_after.load_bank == u_before.load_bank);
      assert (u_after.load_count == u_before.load_count);
      assert (u_after.drain_bank == u_before.drain_bank);
      assert (u_after.drain_pending == u_before.drain_pending);
      assert (u_after.drain_count == u_before.drain_count);
      assert (u_after.read_last == u_before.read_last);
      assert (u_after.drain_data_a == u_before.drain_data_a);
      assert (u_after.drain_data_b == u_before.drain_data_b);
      assert (u_after.fifo_last == u_before.fifo_last);
      assert (u_after.write_pointer == u_before.write_pointer);
      assert (u_after.fifo_count == u_before.fifo_count);
      assert (u_after.reserved == u_before.reserved);
      for (int stage = 0; stage < 4; stage++) begin
        assert (u_after.read_select_a[stage] == u_before.read_select_a[stage]);
        assert (u_after.read_select_b[stage] == u_before.read_select_b[stage]);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        assert (u_after.fifo_data[entry] == u_before.fifo_data[entry]);
      end
    end
  end

  // reachability
  always_comb begin
    cover (edges == 2'd2 && u_after.read_entry[ENTRIES-1] && u_after.pop);
    cover (edges == 2'd2 && st_valid_after && st_ready && st_data_after != 64'd0);
  end

endmodule

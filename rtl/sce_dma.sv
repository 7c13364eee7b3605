module sce_dma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_clear_n,
  input  logic [63:0] ld_data,
  input  logic        ld_valid,
  input  logic        ld_last,
  output logic        ld_ready,
  output logic [63:0] st_data,
  output logic        st_valid,
  output logic        st_last,
  input  logic        st_ready,
  input  logic        run,
  input  logic [1:0]  engine_owns,
  input  logic [1:0]  taken,
  input  logic [1:0]  engine_done,
  input  logic [1:0]  stage_begun,
  output logic [1:0]  load_begun,
  output logic [1:0]  loaded,
  output logic [2:0]  dma_en_a,
  output logic [2:0]  dma_en_b,
  output logic        dma_we_a,
  output logic        dma_we_b,
  output logic [8:0]  dma_addr_a,
  output logic [8:0]  dma_addr_b,
  output logic [63:0] dma_wdata_a,
  output logic [63:0] dma_wdata_b,
  input  logic [63:0] r_rdata_a,
  input  logic [63:0] c0_rdata_a,
  input  logic [63:0] c1_rdata_a,
  input  logic [63:0] r_rdata_b,
  input  logic [63:0] c0_rdata_b,
  input  logic [63:0] c1_rdata_b,
  output logic        ld_last_err
);

  localparam logic [10:0] LAST_WORD = 11'd1535;
  // a drain word is reserved from issue to pop, six cycles at the least, so seven entries let a
  // drain issue a word every cycle
  localparam int FIFO_DEPTH = 7;
  localparam logic [2:0] FIFO_FULL = 3'(FIFO_DEPTH);
  localparam logic [2:0] FIFO_LAST_ENTRY = 3'(FIFO_DEPTH - 1);

  logic [63:0] load_data;
  logic        load_last;
  logic        load_valid;
  logic [63:0] write_data_a;
  logic [63:0] write_data_b;
  logic        load_bank;
  logic [1:0]  load_bank_select;
  logic [10:0] load_count;
  logic [2:0]  load_select;
  logic        load_at_last;
  logic        load_active;
  logic        load_start;
  logic        load_end;
  logic        ready_stop;
  logic        load_taking;
  logic [1:0]  drain_blocked;

  logic        drain_bank;
  logic [1:0]  drain_bank_select;
  logic [1:0]  drain_pending;
  logic [10:0] drain_count;
  logic [2:0]  drain_select;
  logic        drain_issue;
  logic        drain_end;
  logic        issue_a;
  logic        issue_b;
  logic        write_a;
  logic        write_b;

  logic [2:0]  read_select_a [4];
  logic [2:0]  read_select_b [4];
  logic [4:0]  read_last;
  logic [63:0] drain_data_a;
  logic [63:0] drain_data_b;
  logic [63:0] landing_data;

  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [2:0]  write_pointer;
  logic [FIFO_DEPTH-1:0] read_entry;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  fifo_count;
  logic [2:0]  reserved;
  logic        fifo_empty;
  logic        push;
  logic        pop;
  logic        advance;

  logic        clk_load;
  logic        clk_write_a;
  logic        clk_write_b;
  logic        clk_drain_a;
  logic        clk_drain_b;
  logic        clk_store;
  logic [FIFO_DEPTH-1:0] clk_entry;

  // load pin registers
  // a word is taken only at an edge where ld_ready is high, so the data registers are clocked at those edges alone
  sce_clock_gate u_gate_load (
    .clk    (clk),
    .enable (ld_ready),
    .scan_en(scan_en),
    .gclk   (clk_load)
  );

  always_ff @(posedge clk_load or negedge rst_n) begin
    if (!rst_n) begin
      load_data <= '0;
      load_last <= 1'b0;
    end else begin
      load_data <= ld_data;
      load_last <= ld_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_taking;
    end
  end

  // load control
  assign load_bank_select = load_bank ? 2'b10 : 2'b01;
  assign drain_blocked = drain_pending | engine_done;
  assign load_active = load_begun[load_bank] & ~loaded[load_bank];
  assign load_start = ~load_begun[load_bank] & ~engine_owns[load_bank] & ~drain_blocked[load_bank]
                      & (run | stage_begun[load_bank]);
  assign load_at_last = load_count == LAST_WORD;
  assign load_end = load_valid & load_at_last;
  assign load_select = {load_count[10], load_count[9], ~load_count[10] & ~load_count[9]};

  // ready counts the word taken at this edge, read from the pins, so it stays up until the 1,536th is taken
  assign load_taking = ld_valid & ld_ready;
  assign ready_stop = load_at_last & (load_valid | load_taking)
                      | (load_count == LAST_WORD - 11'd1) & load_valid & load_taking;

  always_ff @(posedge clk) begin
    ld_ready <= port_clear_n & (load_start | load_active & ~ready_stop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      load_count <= '0;
      load_begun <= '0;
      loaded <= '0;
      ld_last_err <= 1'b0;
    end else begin
      load_begun <= (load_begun | {2{load_start}} & load_bank_select) & ~taken;
      loaded <= (loaded | {2{load_end}} & load_bank_select) & ~taken;
      if (load_end) begin
        load_bank <= ~load_bank;
        load_count <= '0;
      end else if (load_valid) begin
        load_count <= load_count + 11'd1;
      end
      ld_last_err <= load_valid & (load_last ^ load_at_last);
    end
  end

  // drain control
  assign drain_bank_select = drain_bank ? 2'b10 : 2'b01;
  assign drain_select = {drain_count[10], drain_count[9], ~drain_count[10] & ~drain_count[9]};
  assign drain_issue = drain_pending[drain_bank] & ~engine_owns[drain_bank]
                       & ~(drain_count[10] & drain_count[9]) & (reserved != FIFO_FULL);
  assign drain_end = st_valid & st_last & st_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank <= 1'b0;
      drain_pending <= '0;
      drain_count <= '0;
    end else begin
      drain_pending <= (drain_pending | engine_done) & ~({2{drain_end}} & drain_bank_select);
      if (drain_end) begin
        drain_bank <= ~drain_bank;
        drain_count <= '0;
      end else if (drain_issue) begin
        drain_count <= drain_count + 11'd1;
      end
    end
  end

  // bank requests
  assign issue_a = drain_issue & ~drain_bank;
  assign issue_b = drain_issue & drain_bank;
  assign write_a = load_valid & ~load_bank;
  assign write_b = load_valid & load_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_en_a <= '0;
      dma_en_b <= '0;
      dma_we_a <= 1'b0;
      dma_we_b <= 1'b0;
      dma_addr_a <= '0;
      dma_addr_b <= '0;
    end else begin
      dma_en_a <= {3{issue_a}} & drain_select | {3{write_a}} & load_select;
      dma_en_b <= {3{issue_b}} & drain_select | {3{write_b}} & load_select;
      dma_we_a <= write_a;
      dma_we_b <= write_b;
      dma_addr_a <= issue_a ? drain_count[8:0] : load_count[8:0];
      dma_addr_b <= issue_b ? drain_count[8:0] : load_count[8:0];
    end
  end

  // write data
  // write data is kept per column and loaded only on that column's writes, to avoid one flip-flop driving the din
  // pins of both columns
  sce_clock_gate u_gate_write_a (
    .clk    (clk),
    .enable (write_a),
    .scan_en(scan_en),
    .gclk   (clk_write_a)
  );

  sce_clock_gate u_gate_write_b (
    .clk    (clk),
    .enable (write_b),
    .scan_en(scan_en),
    .gclk   (clk_write_b)
  );

  always_ff @(posedge clk_write_a or negedge rst_n) begin
    if (!rst_n) begin
      write_data_a <= '0;
    end else begin
      write_data_a <= load_data;
    end
  end

  always_ff @(posedge clk_write_b or negedge rst_n) begin
    if (!rst_n) begin
      write_data_b <= '0;
    end else begin
      write_data_b <= load_data;
    end
  end

  assign dma_wdata_a = write_data_a;
  assign dma_wdata_b = write_data_b;

  // read tags per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_a[0] <= '0;
      read_select_a[1] <= '0;
      read_select_a[2] <= '0;
      read_select_a[3] <= '0;
      read_select_b[0] <= '0;
      read_select_b[1] <= '0;
      read_select_b[2] <= '0;
      read_select_b[3] <= '0;
      read_last <= '0;
    end else begin
      read_select_a[0] <= dma_en_a & ~{3{dma_we_a}};
      read_select_a[1] <= read_select_a[0];
      read_select_a[2] <= read_select_a[1];
      read_select_a[3] <= read_select_a[2];
      read_select_b[0] <= dma_en_b & ~{3{dma_we_b}};
      read_select_b[1] <= read_select_b[0];
      read_select_b[2] <= read_select_b[1];
      read_select_b[3] <= read_select_b[2];
      read_last <= {read_last[3:0], drain_issue & (drain_count == LAST_WORD)};
    end
  end

  // column stages
  // each bank's read data is selected and registered beside its own column, because the two columns stand too far
  // apart for the read-data registers to reach the drain buffer in one cycle. A stage is clocked only when a drain
  // read of its bank lands, since the buffer takes nothing else from it
  sce_clock_gate u_gate_drain_a (
    .clk    (clk),
    .enable (|read_select_a[2]),
    .scan_en(scan_en),
    .gclk   (clk_drain_a)
  );

  sce_clock_gate u_gate_drain_b (
    .clk    (clk),
    .enable (|read_select_b[2]),
    .scan_en(scan_en),
    .gclk   (clk_drain_b)
  );

  always_ff @(posedge clk_drain_a or negedge rst_n) begin
    if (!rst_n) begin
      drain_data_a <= '0;
    end else begin
      drain_data_a <= {64{read_select_a[2][0]}} & r_rdata_a
                      | {64{read_select_a[2][1]}} & c0_rdata_a
                      | {64{read_select_a[2][2]}} & c1_rdata_a;
    end
  end

  always_ff @(posedge clk_drain_b or negedge rst_n) begin
    if (!rst_n) begin
      drain_data_b <= '0;
    end else begin
      drain_data_b <= {64{read_select_b[2][0]}} & r_rdata_b
                      | {64{read_select_b[2][1]}} & c0_rdata_b
                      | {64{read_select_b[2][2]}} & c1_rdata_b;
    end
  end

  assign landing_data = drain_bank ? drain_data_b : drain_data_a;

  // drain buffer
  assign push = (|read_select_a[3]) | (|read_select_b[3]);
  assign fifo_empty = fifo_count == 3'd0;
  assign advance = ~st_valid | st_ready;
  assign pop = advance & ~fifo_empty;

  // each entry is clocked only when a word is pushed into it
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : u_entry
    sce_clock_gate u_gate (
      .clk    (clk),
      .enable (push && write_pointer == 3'(entry)),
      .scan_en(scan_en),
      .gclk   (clk_entry[entry])
    );

    always_ff @(posedge clk_entry[entry] or negedge rst_n) begin
      if (!rst_n) begin
        fifo_data[entry] <= '0;
        fifo_last[entry] <= 1'b0;
      end else begin
        fifo_data[entry] <= landing_data;
        fifo_last[entry] <= read_last[4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_entry <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == FIFO_LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_entry <= {read_entry[FIFO_DEPTH-2:0], read_entry[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      reserved <= reserved + 3'(drain_issue) - 3'(pop);
    end
  end

  // head of the buffer
  // read_entry has one bit per entry, set for the oldest, and moves on by one entry at each pop. Kept one-hot, it
  // selects the head without a decoder: the 448 buffer registers spread along the north strip, and a decoded pointer
  // put two more gate levels and their fan-out on the path to st_data. It stays on the free-running clock, so that
  // the reset reaches it in simulation too, where an asynchronous reset that is low from the start acts only at a
  // clock edge
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      head_data |= {64{read_entry[entry]}} & fifo_data[entry];
      head_last |= read_entry[entry] & fifo_last[entry];
    end
  end

  // st port
  always_ff @(posedge clk) begin
    st_valid <= port_clear_n & (~advance | ~fifo_empty);
    st_last <= port_clear_n & (advance ? ~fifo_empty & head_last : st_last);
  end

  // st_data is clocked only when an entry is popped, so it holds while st_valid is low instead of following the head
  sce_clock_gate u_gate_store (
    .clk    (clk),
    .enable (pop),
    .scan_en(scan_en),
    .gclk   (clk_store)
  );

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= '0;
    end else begin
      st_data <= head_data;
    end
  end

endmodule

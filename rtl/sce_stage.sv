module sce_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear_n,
  input  logic [7:0]  sf_data,
  input  logic        sf_valid,
  input  logic        sf_last,
  output logic        sf_ready,
  input  logic        run,
  input  logic [1:0]  engine_owns,
  input  logic [1:0]  taken,
  input  logic [1:0]  load_begun,
  output logic [1:0]  stage_begun,
  output logic [1:0]  staged,
  output logic [1:0]  s_we,
  output logic [8:0]  s_addr,
  output logic [63:0] s_wdata,
  output logic        sf_last_err
);

  localparam logic [11:0] LAST_SAMPLE = 12'd4095;

  logic [7:0]  sample;
  logic        sample_last;
  logic        sample_valid;
  logic        bank;
  logic [1:0]  bank_select;
  logic [11:0] sample_count;
  logic        at_last;
  logic        before_last;
  logic        active;
  logic        start;
  logic        strip_end;
  logic        ready_stop;
  logic        taking;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_last <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample <= sf_data;
      sample_last <= sf_last;
      sample_valid <= taking;
    end
  end

  // strip control
  assign bank_select = bank ? 2'b10 : 2'b01;
  assign active = stage_begun[bank] & ~staged[bank];
  assign start = ~stage_begun[bank] & ~engine_owns[bank] & (run | load_begun[bank]);
  assign at_last = sample_count == LAST_SAMPLE;
  assign before_last = sample_count == LAST_SAMPLE - 12'd1;
  assign strip_end = sample_valid & at_last;

  // ready counts the sample taken at this edge, read from the pins, so it stays up until the 4,096th is taken
  assign taking = sf_valid & sf_ready;
  assign ready_stop = at_last & (sample_valid | taking) | before_last & sample_valid & taking;

  always_ff @(posedge clk) begin
    sf_ready <= port_clear_n & (start | active & ~ready_stop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      stage_begun <= '0;
      staged <= '0;
    end else begin
      stage_begun <= (stage_begun | {2{start}} & bank_select) & ~taken;
      staged <= (staged | {2{strip_end}} & bank_select) & ~taken;
      if (strip_end) begin
        bank <= ~bank;
      end
    end
  end

  // packing and write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      s_wdata <= '0;
      s_we <= '0;
      s_addr <= '0;
      sf_last_err <= 1'b0;
    end else begin
      if (sample_valid) begin
        sample_count <= sample_count + 12'd1;
      end
      for (int i = 0; i < 8; i++) begin
        if (sample_valid && sample_count[2:0] == 3'(i)) begin
          s_wdata[8*i +: 8] <= sample;
        end
      end
      s_we <= {2{sample_valid & (&sample_count[2:0])}} & bank_select;
      s_addr <= sample_count[11:3];
      sf_last_err <= sample_valid & (sample_last ^ at_last);
    end
  end

endmodule

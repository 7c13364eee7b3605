`timescale 1ns/1ps

module nba_order;

  localparam int COLUMN = 4;

  logic       clk = 1'b0;
  logic       load = 1'b0;
  logic       patch = 1'b0;
  logic [7:0] fresh = 8'h2B;
  logic [7:0] left_column [COLUMN];
  logic [7:0] right_column [COLUMN];
  int         errors = 0;

  always #5 clk = ~clk;

  // both columns turn by one position, then the patch overrides one element
  always_ff @(posedge clk) begin
    if (load) begin
      for (int position = 0; position < COLUMN; position++)
        left_column[position] <= right_column[position];
      for (int position = 0; position < COLUMN; position++)
        right_column[position] <= 8'(8'h20 + position);
    end else begin
      for (int position = 0; position < COLUMN; position++) begin
        left_column[position] <= left_column[(position + 1) % COLUMN];
        right_column[position] <= right_column[(position + 1) % COLUMN];
      end
      if (patch)
        right_column[2] <= fresh;
    end
  end

  initial begin
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    patch = 1'b1;
    @(negedge clk);
    patch = 1'b0;
    if (right_column[2] !== 8'h2B) begin
      errors++;
      $display("right_column[2] %02h, expected 2b", right_column[2]);
    end
    if (errors == 0)
      $display("NBA ORDER PASS");
    else
      $display("NBA ORDER FAIL");
    $finish;
  end

endmodule

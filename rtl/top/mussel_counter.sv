module mussel_counter #(
  parameter int STEP = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [STEP-1:0] amount,
  output logic [31:0]     count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [15:0] high_next;
  logic        count_enable;
  logic        count_clk;

  // synthesis builds a 32-bit add as one ripple chain of most of a cycle, so
  // the carry out of the low half is registered and added to the high half a
  // cycle later. count adds it at once, so every reader sees a whole value
  assign high_next = high + 16'(carry);
  assign count = {high_next, low};

  assign count_enable = (amount != '0) | carry;

  mussel_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      low <= '0;
      carry <= 1'b0;
      high <= '0;
    end
    else begin
      {carry, low} <= {1'b0, low} + 17'(amount);
      high <= high_next;
    end
  end

endmodule

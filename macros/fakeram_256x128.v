module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer     word;

  // an unknown select or address spoils the whole array, as a real macro could
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= 128'bx;
      rd_out <= 128'bx;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 128'bx;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 128'bx;
    end
  end

endmodule

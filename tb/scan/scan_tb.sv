`timescale 1ns/1ps

module scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int HALF_PERIOD = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  int cycles;

  // both clocks shift in phase at 100 MHz, resets held inactive
`ifdef SCAN_TOP_LEVEL
  mussel_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .hclk     (clk),
    .hresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  mussel_core dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // new input bits while the clock is low, outputs sampled just before the rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        scan_in[bit_index] = $urandom_range(1);
      end
      #(HALF_PERIOD - 1);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
    $finish;
  end

endmodule

module mussel_pass_through (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage_valid;
  logic [255:0] stage_data;

  // no reset, so the latency holds through a reset of either domain
  always_ff @(posedge clk) begin
    stage_valid <= in_valid;
    stage_data <= in_data;
    out_valid <= stage_valid;
    out_data <= stage_data;
  end

endmodule

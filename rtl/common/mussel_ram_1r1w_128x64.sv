module mussel_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  ram_1r1w_128x64 u_ram (
    .clk0  (clk),
    .csb0  (~write_enable),
    .addr0 (write_address),
    .din0  (write_data),
    .clk1  (clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule

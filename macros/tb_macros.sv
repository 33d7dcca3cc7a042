module tb_macros;

  logic         clk = 1'b0;
  logic [7:0]   single_address;
  logic         single_write;
  logic         single_enable;
  logic [127:0] single_write_data;
  logic [127:0] single_read_data;
  logic         write_select_n;
  logic [6:0]   write_address;
  logic [63:0]  write_data;
  logic         read_select_n;
  logic [6:0]   read_address;
  logic [63:0]  read_data;

  always #5 clk = ~clk;

  fakeram_256x128 u_single (
    .rd_out  (single_read_data),
    .addr_in (single_address),
    .we_in   (single_write),
    .wd_in   (single_write_data),
    .clk     (clk),
    .ce_in   (single_enable)
  );

  ram_1r1w_128x64 u_two_port (
    .clk0  (clk),
    .csb0  (write_select_n),
    .addr0 (write_address),
    .din0  (write_data),
    .clk1  (clk),
    .csb1  (read_select_n),
    .addr1 (read_address),
    .dout1 (read_data)
  );

  initial begin
    // two writes to one word, the second must replace the first
    single_enable = 1'b1;
    single_write = 1'b1;
    single_address = 8'd5;
    single_write_data = {4{32'hf0f0_1234}};
    write_select_n = 1'b0;
    write_address = 7'd3;
    write_data = 64'h1111;
    read_select_n = 1'b1;
    read_address = 7'd0;
    @(negedge clk);
    single_write_data = {4{32'h0f0f_0001}};
    write_data = 64'h2222;
    @(negedge clk);

    // read back
    single_write = 1'b0;
    write_select_n = 1'b1;
    read_select_n = 1'b0;
    read_address = 7'd3;
    @(negedge clk);
    if (single_read_data !== {4{32'h0f0f_0001}})
      $error("single port: a write did not replace the word (%h)", single_read_data);
    if (read_data !== 64'h2222)
      $error("two port: a write did not replace the word (%h)", read_data);

    // idle cycle
    single_enable = 1'b0;
    read_select_n = 1'b1;
    @(negedge clk);
    if (single_read_data !== 128'bx)
      $error("single port: output known after an idle cycle");
    if (read_data !== 64'bx)
      $error("two port: output known after an idle cycle");

    // read of the word written in the same cycle
    write_select_n = 1'b0;
    read_select_n = 1'b0;
    write_data = 64'h3333;
    @(negedge clk);
    if (read_data !== 64'bx)
      $error("two port: a read during a write of its word gave known data");

    write_select_n = 1'b1;
    single_enable = 1'b1;
    @(negedge clk);
    if (read_data !== 64'h3333)
      $error("two port: the write beside a read was lost (%h)", read_data);
    if (single_read_data !== {4{32'h0f0f_0001}})
      $error("single port: the word changed while idle");

    $display("macro models checked");
    $finish;
  end

endmodule

module mussel_syndrome_bank #(
  parameter int GROUPS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          start,
  input  logic [15:0][63:0]             accumulated,
  input  logic [15:0][2:0]              write_select,
  input  logic [2:0][63:0]              write_flip,
  input  logic [2:0][GROUPS-1:0][15:0]  read_select,
  output logic [2:0][63:0]              read_block,
  output logic                          zero
);

  localparam int GROUP_LANES = 64 / GROUPS;

  logic [15:0][63:0] syndrome;
  logic [15:0]       block_zero;

  // row blocks, each on its own clock gate
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        copy;
    logic        enable;
    logic        gated_clk;
    logic [63:0] update;
    logic [63:0] value;

    // copy one cycle after the start, each row block with its own register
    always_ff @(posedge clk) begin
      if (!rst_n)
        copy <= 1'b0;
      else
        copy <= start;
    end

    assign enable = copy | (|write_select[row]);

    mussel_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    assign update = ({64{write_select[row][0]}} & write_flip[0])
                  | ({64{write_select[row][1]}} & write_flip[1])
                  | ({64{write_select[row][2]}} & write_flip[2]);

    // no reset: a frame start loads every row block from the accumulator
    always_ff @(posedge gated_clk) begin
      if (copy)
        value <= accumulated[row];
      else
        value <= value ^ update;
    end

    assign syndrome[row] = value;
  end

  // read select, one-hot per port and lane group
  always_comb begin
    read_block = '0;
    for (int port = 0; port < 3; port++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int row = 0; row < 16; row++) begin
          read_block[port][group * GROUP_LANES +: GROUP_LANES] |= {GROUP_LANES{read_select[port][group][row]}}
                                                                & syndrome[row][group * GROUP_LANES +: GROUP_LANES];
        end
      end
    end
  end

  // zero flags per row block, and their AND in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_zero <= '0;
    end
    else begin
      for (int row = 0; row < 16; row++) begin
        block_zero[row] <= ~|syndrome[row];
      end
    end
  end

  assign zero = &block_zero;

endmodule

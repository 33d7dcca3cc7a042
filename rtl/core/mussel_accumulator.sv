module mussel_accumulator #(
  parameter int GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         clear,
  input  logic [15:0][2:0]             select,
  input  logic [2:0][GROUPS-1:0][5:0]  shift,
  input  logic [63:0]                  signs,
  output logic [15:0][63:0]            accumulated
);

  logic [2:0][63:0] rotated;

  // signs into the check order of each port
  for (genvar port = 0; port < 3; port++) begin : g_port
    mussel_rotator #(
      .LEFT   (1'b1),
      .GROUPS (GROUPS)
    ) u_rotator (
      .data    (signs),
      .shift   (shift[port]),
      .rotated (rotated[port])
    );
  end

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        clearing;
    logic        enable;
    logic        gated_clk;
    logic [63:0] update;
    logic [63:0] value;

    // cleared a cycle after the request, each row block with its own register
    always_ff @(posedge clk) begin
      if (!rst_n)
        clearing <= 1'b0;
      else
        clearing <= clear;
    end

    assign enable = clearing | (|select[row]);

    mussel_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    assign update = ({64{select[row][0]}} & rotated[0])
                  | ({64{select[row][1]}} & rotated[1])
                  | ({64{select[row][2]}} & rotated[2]);

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else if (clearing)
        value <= '0;
      else
        value <= value ^ update;
    end

    assign accumulated[row] = value;
  end

endmodule

module mussel_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load,
  input  logic        advance,
  input  logic [31:0] seed,
  output logic [63:0] perturb
);

  logic         gated_clk;
  logic [126:0] state;
  logic [126:0] next_state;

  mussel_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load | advance),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // 64 steps of x^127 + x + 1 at once
  assign next_state[62:0] = state[126:64];
  assign next_state[126:63] = state[63:0] ^ state[64:1];

  // no reset: every frame loads the state from its seed
  always_ff @(posedge gated_clk) begin
    if (load)
      state <= {~seed[30:0], seed, ~seed, seed};
    else
      state <= next_state;
  end

  assign perturb = state[63:0];

endmodule

module mussel_flip_lanes (
  input  logic [2:0][63:0] unsatisfied,
  input  logic [63:0]      sign,
  input  logic [63:0]      reliable,
  input  logic [63:0]      decision,
  input  logic [63:0]      perturb,
  input  logic [15:0]      flip_below,
  input  logic [15:0]      flip_equal,
  output logic [63:0]      flip
);

  // the tables are indexed by {disagree, reliable, unsatisfied count}
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic       disagree;
    logic [1:0] count;
    logic [3:0] index;

    assign disagree = decision[lane] ^ sign[lane];
    assign count = {1'b0, unsatisfied[0][lane]} + {1'b0, unsatisfied[1][lane]} + {1'b0, unsatisfied[2][lane]};
    assign index = {disagree, reliable[lane], count};
    assign flip[lane] = flip_below[index] | (flip_equal[index] & perturb[lane]);
  end

endmodule

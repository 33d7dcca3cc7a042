module mussel_rotator #(
  parameter bit LEFT   = 1'b0,
  parameter int GROUPS = 4
) (
  input  logic [63:0]            data,
  input  logic [GROUPS-1:0][5:0] shift,
  output logic [63:0]            rotated
);

  localparam int GROUP_LANES = 64 / GROUPS;

  // six stages, each lane group steered by its own copy of the shift
  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    localparam int STEP = 1 << stage;

    logic [63:0] source;
    logic [63:0] moved;
    logic [63:0] result;

    if (stage == 0) begin : g_first
      assign source = data;
    end
    else begin : g_next
      assign source = g_stage[stage - 1].result;
    end

    if (LEFT) begin : g_left
      assign moved = {source[63 - STEP:0], source[63:64 - STEP]};
    end
    else begin : g_right
      assign moved = {source[STEP - 1:0], source[63:STEP]};
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign result[group * GROUP_LANES +: GROUP_LANES] = shift[group][stage]
                                                          ? moved[group * GROUP_LANES +: GROUP_LANES]
                                                          : source[group * GROUP_LANES +: GROUP_LANES];
    end
  end

  assign rotated = g_stage[5].result;

endmodule

module mussel_syndrome_loop #(
  parameter int GROUPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              enable,
  input  logic              issue_valid,
  input  logic [7:0]        issue_column,
  input  logic              issue_first,
  input  logic              squash,
  input  logic              start,
  input  logic [31:0]       seed,
  input  logic [15:0][63:0] accumulated,
  input  logic [127:0]      channel_word,
  input  logic [1:0][63:0]  decision_word,
  input  logic [15:0]       flip_below,
  input  logic [15:0]       flip_equal,
  output logic              write_valid,
  output logic [7:0]        write_column,
  output logic [63:0]       write_decision,
  output logic              syndrome_zero
);

  mussel_code_pkg::column_entry_t entry;

  logic                         gated_clk;

  logic                         issued_valid;
  logic [7:0]                   issued_column;
  logic                         issued_first;
  logic [2:0][3:0]              issued_row;
  logic [2:0][GROUPS-1:0][15:0] issued_select;
  logic [2:0][GROUPS-1:0][5:0]  issued_shift;

  logic [2:0][63:0]             read_block;
  logic [2:0][63:0]             read_rotated;
  logic                         read_valid;
  logic [2:0][63:0]             read_unsatisfied;
  logic [63:0]                  read_sign;
  logic [63:0]                  read_reliable;
  logic [63:0]                  read_decision;
  logic [7:0]                   read_column;
  logic [2:0][3:0]              read_row;
  logic [2:0][5:0]              read_shift;

  logic                         advance;
  logic                         seed_load;
  logic [63:0]                  perturb;
  logic [63:0]                  flip;
  logic                         flipped_valid;
  logic [63:0]                  flipped_flip;
  logic [63:0]                  flipped_decision;
  logic [7:0]                   flipped_column;
  logic [2:0][3:0]              flipped_row;
  logic [2:0][GROUPS-1:0][5:0]  flipped_shift;

  logic [2:0][63:0]             unrotated;
  logic [2:0][63:0]             unrotated_flip;
  logic [15:0][2:0]             unrotated_select;

  mussel_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign entry = mussel_code_pkg::column_entry(issue_column);
  assign advance = read_valid & ~squash;

  // valids and write selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= 1'b0;
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
      flipped_valid <= 1'b0;
      unrotated_select <= '0;
    end
    else begin
      seed_load <= start;
      issued_valid <= issue_valid & ~squash;
      read_valid <= issued_valid & ~squash;
      flipped_valid <= advance;
      for (int row = 0; row < 16; row++) begin
        for (int port = 0; port < 3; port++) begin
          unrotated_select[row][port] <= flipped_valid & (flipped_row[port] == 4'(row));
        end
      end
    end
  end

  // issue: table entry, selects copied per lane group
  always_ff @(posedge gated_clk) begin
    issued_column <= issue_column;
    issued_first <= issue_first;
    issued_row <= entry.row;
    for (int port = 0; port < 3; port++) begin
      for (int group = 0; group < GROUPS; group++) begin
        issued_select[port][group] <= 16'b1 << entry.row[port];
        issued_shift[port][group] <= entry.shift[port];
      end
    end
  end

  // read: select and rotate into lane order
  mussel_syndrome_bank #(
    .GROUPS (GROUPS)
  ) u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (start),
    .accumulated  (accumulated),
    .write_select (unrotated_select),
    .write_flip   (unrotated_flip),
    .read_select  (issued_select),
    .read_block   (read_block),
    .zero         (syndrome_zero)
  );

  for (genvar port = 0; port < 3; port++) begin : g_read
    mussel_rotator #(
      .LEFT   (1'b0),
      .GROUPS (GROUPS)
    ) u_rotator (
      .data    (read_block[port]),
      .shift   (issued_shift[port]),
      .rotated (read_rotated[port])
    );
  end

  always_ff @(posedge gated_clk) begin
    read_unsatisfied <= read_rotated;
    read_sign <= channel_word[63:0];
    read_reliable <= channel_word[127:64];
    if (issued_first)
      read_decision <= channel_word[63:0];
    else
      read_decision <= decision_word[issued_column[0]];
    read_column <= issued_column;
    read_row <= issued_row;
    for (int port = 0; port < 3; port++) begin
      read_shift[port] <= issued_shift[port][0];
    end
  end

  // flip, with the seed loaded a cycle after the start and a cycle ahead of use
  mussel_lfsr u_lfsr (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (seed_load),
    .advance     (advance),
    .seed        (seed),
    .perturb     (perturb)
  );

  mussel_flip_lanes u_lanes (
    .unsatisfied (read_unsatisfied),
    .sign        (read_sign),
    .reliable    (read_reliable),
    .decision    (read_decision),
    .perturb     (perturb),
    .flip_below  (flip_below),
    .flip_equal  (flip_equal),
    .flip        (flip)
  );

  always_ff @(posedge gated_clk) begin
    flipped_flip <= flip;
    flipped_decision <= read_decision ^ flip;
    flipped_column <= read_column;
    flipped_row <= read_row;
    for (int port = 0; port < 3; port++) begin
      for (int group = 0; group < GROUPS; group++) begin
        flipped_shift[port][group] <= read_shift[port];
      end
    end
  end

  // unrotate into check order
  for (genvar port = 0; port < 3; port++) begin : g_write
    mussel_rotator #(
      .LEFT   (1'b1),
      .GROUPS (GROUPS)
    ) u_rotator (
      .data    (flipped_flip),
      .shift   (flipped_shift[port]),
      .rotated (unrotated[port])
    );
  end

  always_ff @(posedge gated_clk) begin
    unrotated_flip <= unrotated;
  end

  assign write_valid = flipped_valid;
  assign write_column = flipped_column;
  assign write_decision = flipped_decision;

endmodule

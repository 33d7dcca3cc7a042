module mussel_iteration_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        waiting,
  input  logic        waiting_buffer,
  input  logic [7:0]  waiting_sequence,
  input  logic        waiting_framing,
  input  logic        waiting_fallback,
  input  logic [3:0]  waiting_limit,
  input  logic [59:0] waiting_threshold,
  input  logic        grant,
  input  logic        drain_idle,
  input  logic        syndrome_zero,
  output logic        start,
  output logic        granted,
  output logic        copy,
  output logic        active,
  output logic        active_buffer,
  output logic        decoding,
  output logic        issue_valid,
  output logic [7:0]  issue_column,
  output logic        issue_first,
  output logic        squash,
  output logic [15:0] flip_below,
  output logic [15:0] flip_equal,
  output logic        ret_request,
  output logic [7:0]  sts_sequence,
  output logic [3:0]  sts_iterations,
  output logic        sts_failed,
  output logic        sts_framing,
  output logic        sts_fallback
);

  localparam logic [7:0] LAST_COLUMN = 8'd143;
  localparam logic [7:0] LAST_STEP = 8'd147;

  logic        finished;
  logic        issuing;
  logic [7:0]  step;
  logic [3:0]  iteration;
  logic [3:0]  checked_iteration;
  logic [3:0]  limit;
  logic [59:0] threshold;
  logic [1:0]  check_pipe;
  logic        check_due;
  logic        finishing;
  logic        iteration_end;
  logic [3:0]  threshold_index;
  logic [63:0] threshold_table;
  logic signed [3:0] iteration_threshold;

  assign granted = grant & ret_request;
  assign start = waiting & (~active | granted);
  assign decoding = active & ~finished;

  // The next iteration is issued before the zero check is known. A zero
  // syndrome squashes its first columns ahead of the flip stage, so they
  // change no state.
  assign check_due = check_pipe[1];
  assign squash = check_due & syndrome_zero;

  assign finishing = decoding & check_due & (syndrome_zero | ~issuing);
  assign iteration_end = decoding & issuing & (step == LAST_STEP);

  assign issue_valid = decoding & issuing & (step <= LAST_COLUMN) & ~squash;
  assign issue_column = step;
  assign issue_first = iteration == 4'd1;

  // frame hand-over and iteration count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      issuing <= 1'b0;
      step <= '0;
      iteration <= '0;
      active_buffer <= 1'b0;
      limit <= 4'd1;
      sts_sequence <= '0;
      sts_framing <= 1'b0;
      sts_fallback <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      finished <= 1'b0;
      issuing <= 1'b1;
      step <= '0;
      iteration <= 4'd1;
      active_buffer <= waiting_buffer;
      limit <= (waiting_limit == 4'd0) ? 4'd1 : waiting_limit;
      sts_sequence <= waiting_sequence;
      sts_framing <= waiting_framing;
      sts_fallback <= waiting_fallback;
    end
    else if (granted) begin
      active <= 1'b0;
    end
    else if (decoding) begin
      if (squash) begin
        finished <= 1'b1;
        issuing <= 1'b0;
        step <= '0;
      end
      else if (check_due && !issuing) begin
        finished <= 1'b1;
      end
      else if (iteration_end) begin
        step <= '0;
        if (iteration == limit)
          issuing <= 1'b0;
        else
          iteration <= iteration + 4'd1;
      end
      else if (issuing) begin
        step <= step + 8'd1;
      end
    end
  end

  // the thresholds stay with the frame
  always_ff @(posedge clk) begin
    if (start)
      threshold <= waiting_threshold;
  end

  // zero check lands two cycles after the last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
      checked_iteration <= '0;
      sts_iterations <= '0;
      sts_failed <= 1'b0;
    end
    else begin
      check_pipe <= {check_pipe[0], iteration_end};
      if (iteration_end)
        checked_iteration <= iteration;
      if (finishing) begin
        sts_iterations <= checked_iteration;
        sts_failed <= ~syndrome_zero;
      end
    end
  end

  // accumulator copied one cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n)
      copy <= 1'b0;
    else
      copy <= start;
  end

  // drain request
  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_request <= 1'b0;
    else if (granted)
      ret_request <= 1'b0;
    else if (active && (finished || finishing) && drain_idle)
      ret_request <= 1'b1;
  end

  // flip tables of the current iteration, two cycles behind its count
  assign threshold_index = iteration - 4'd1;
  assign threshold_table = {4'd0, threshold};

  always_ff @(posedge clk) begin
    iteration_threshold <= threshold_table[{threshold_index, 2'b00} +: 4];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      flip_below[index] <= flip_energy(4'(index)) < iteration_threshold;
      flip_equal[index] <= flip_energy(4'(index)) == iteration_threshold;
    end
  end

  // energy of {disagree, reliable, unsatisfied count}
  function automatic logic signed [3:0] flip_energy(input logic [3:0] index);
    logic signed [3:0] weight;
    logic signed [3:0] checks;
    weight = index[2] ? 4'sd2 : 4'sd1;
    checks = index[1] ? (index[0] ? -4'sd3 : -4'sd1) : (index[0] ? 4'sd1 : 4'sd3);
    if (index[3])
      return checks - weight;
    else
      return checks + weight;
  endfunction

endmodule

module mussel_config_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        request,
  input  logic        acknowledge,
  input  logic [3:0]  transfer_limit,
  input  logic        transfer_fallback,
  input  logic [31:0] transfer_seed,
  input  logic [59:0] transfer_threshold,

  input  logic        output_done,
  input  logic        output_failed,
  input  logic [3:0]  output_iterations,
  input  logic [1:0]  framing_errors,

  output logic        config_valid,
  output logic [3:0]  config_limit,
  output logic        config_fallback,
  output logic [31:0] config_seed,
  output logic [59:0] config_threshold,

  output logic [31:0] snapshot_frames,
  output logic [31:0] snapshot_failed,
  output logic [31:0] snapshot_framing,
  output logic [31:0] snapshot_iterations
);

  logic        acknowledge_sync;
  logic        raise;
  logic        take;
  logic        config_clk;
  logic        snapshot_clk;

  logic        frame_done;
  logic        frame_failed;
  logic [3:0]  frame_iterations;

  logic [31:0] frames;
  logic [31:0] failed;
  logic [31:0] framing;
  logic [31:0] iterations;

  // taken as high after a reset, so that an acknowledge from before the reset is not taken for a new one
  mussel_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // four-phase handshake
  assign raise = ~request & ~acknowledge_sync;
  assign take = request & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      config_valid <= 1'b0;
    end
    else begin
      if (raise) begin
        request <= 1'b1;
      end
      else if (take) begin
        request <= 1'b0;
        config_valid <= 1'b1;
      end
    end
  end

  // the configuration and the snapshot are loaded by the handshake alone and never by a reset,
  // so neither changes while the other domain may be taking it
  mussel_clock_gate u_config_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_limit <= transfer_limit;
    config_fallback <= transfer_fallback;
    config_seed <= transfer_seed;
    config_threshold <= transfer_threshold;
  end

  mussel_clock_gate u_snapshot_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_frames <= frames;
    snapshot_failed <= failed;
    snapshot_framing <= framing;
    snapshot_iterations <= iterations;
  end

  // counter events, registered on arrival from the east band so that the
  // crossing and the adders take a cycle each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_failed <= 1'b0;
      frame_iterations <= '0;
    end
    else begin
      frame_done <= output_done;
      frame_failed <= output_done & output_failed;
      frame_iterations <= output_done ? output_iterations : 4'd0;
    end
  end

  // counters
  mussel_counter #(
    .STEP (1)
  ) u_frames (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .amount  (frame_done),
    .count   (frames)
  );

  mussel_counter #(
    .STEP (1)
  ) u_failed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .amount  (frame_failed),
    .count   (failed)
  );

  mussel_counter #(
    .STEP (2)
  ) u_framing (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .amount  (framing_errors),
    .count   (framing)
  );

  mussel_counter #(
    .STEP (4)
  ) u_iterations (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .amount  (frame_iterations),
    .count   (iterations)
  );

endmodule

module mussel_core (
  input  logic         clk,
  input  logic         rst_n,

  output logic         in_free,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_sequence,
  input  logic         in_framing,
  input  logic         in_abort,

  input  logic [3:0]   cfg_limit,
  input  logic [59:0]  cfg_threshold,
  input  logic [31:0]  cfg_seed,
  input  logic         cfg_fallback,

  output logic         ret_request,
  output logic [7:0]   sts_sequence,
  output logic [3:0]   sts_iterations,
  output logic         sts_failed,
  output logic         sts_framing,
  output logic         sts_fallback,
  input  logic         ret_grant,
  input  logic         ret_copy,
  output logic         ret_valid,
  output logic         ret_kind,
  output logic [63:0]  ret_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int GROUPS = 4;

  logic                        reset_n;
  logic                        in_valid_q;
  logic                        in_first_q;
  logic [127:0]                in_data_q;
  logic [7:0]                  in_sequence_q;
  logic                        in_framing_q;
  logic                        in_abort_q;
  logic [3:0]                  cfg_limit_q;
  logic [59:0]                 cfg_threshold_q;
  logic [31:0]                 cfg_seed_q;
  logic                        cfg_fallback_q;
  logic                        ret_grant_q;
  logic                        ret_copy_q;

  logic                        load_write;
  logic                        load_buffer;
  logic [7:0]                  word_count;
  logic                        waiting;
  logic [7:0]                  frame_sequence;
  logic                        frame_framing;
  logic                        frame_fallback;
  logic [3:0]                  frame_limit;
  logic [59:0]                 frame_threshold;
  logic [31:0]                 frame_seed;
  logic                        accumulator_clear;
  logic [15:0][2:0]            accumulator_select;
  logic [2:0][GROUPS-1:0][5:0] accumulator_shift;
  logic [63:0]                 accumulator_signs;
  logic [15:0][63:0]           accumulated;

  logic                        start;
  logic                        granted;
  logic                        copy;
  logic                        active;
  logic                        active_buffer;
  logic                        decoding;
  logic                        issue_valid;
  logic [7:0]                  issue_column;
  logic                        issue_first;
  logic                        squash;
  logic [15:0]                 flip_below;
  logic [15:0]                 flip_equal;
  logic                        syndrome_zero;
  logic                        write_valid;
  logic [7:0]                  write_column;
  logic [63:0]                 write_decision;

  logic                        drain_read;
  logic [7:0]                  drain_column;
  logic                        copy_read;
  logic [7:0]                  copy_address;
  logic                        hold;
  logic                        hold_buffer;
  logic                        drain_idle;

  logic [1:0]                  buffer_busy;
  logic [1:0][127:0]           channel_data;
  logic [1:0][63:0]            decision_data;

  // The reset is registered like every other input, so its wide fan-out gets
  // a whole cycle. The core leaves reset one cycle after the port rises.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // boundary registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_abort_q <= 1'b0;
      in_sequence_q <= '0;
      in_framing_q <= 1'b0;
      cfg_limit_q <= '0;
      cfg_fallback_q <= 1'b0;
      ret_grant_q <= 1'b0;
      ret_copy_q <= 1'b0;
    end
    else begin
      in_valid_q <= in_valid;
      in_first_q <= in_first;
      in_abort_q <= in_abort;
      in_sequence_q <= in_sequence;
      in_framing_q <= in_framing;
      cfg_limit_q <= cfg_limit;
      cfg_fallback_q <= cfg_fallback;
      ret_grant_q <= ret_grant;
      ret_copy_q <= ret_copy;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    cfg_threshold_q <= cfg_threshold;
    cfg_seed_q <= cfg_seed;
  end

  assign scan_out = '0;

  // loading and initial syndrome
  assign buffer_busy[0] = (active & ~active_buffer) | (hold & ~hold_buffer);
  assign buffer_busy[1] = (active & active_buffer) | (hold & hold_buffer);

  mussel_loader #(
    .GROUPS (GROUPS)
  ) u_loader (
    .clk                (clk),
    .rst_n              (reset_n),
    .in_valid           (in_valid_q),
    .in_first           (in_first_q),
    .in_signs           (in_data_q[63:0]),
    .in_sequence        (in_sequence_q),
    .in_framing         (in_framing_q),
    .in_abort           (in_abort_q),
    .cfg_limit          (cfg_limit_q),
    .cfg_threshold      (cfg_threshold_q),
    .cfg_seed           (cfg_seed_q),
    .cfg_fallback       (cfg_fallback_q),
    .start              (start),
    .copy               (copy),
    .buffer_busy        (buffer_busy),
    .in_free            (in_free),
    .buffer_write       (load_write),
    .load_buffer        (load_buffer),
    .word_count         (word_count),
    .waiting            (waiting),
    .frame_sequence     (frame_sequence),
    .frame_framing      (frame_framing),
    .frame_fallback     (frame_fallback),
    .frame_limit        (frame_limit),
    .frame_threshold    (frame_threshold),
    .frame_seed         (frame_seed),
    .accumulator_clear  (accumulator_clear),
    .accumulator_select (accumulator_select),
    .accumulator_shift  (accumulator_shift),
    .accumulator_signs  (accumulator_signs)
  );

  mussel_accumulator #(
    .GROUPS (GROUPS)
  ) u_accumulator (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .clear       (accumulator_clear),
    .select      (accumulator_select),
    .shift       (accumulator_shift),
    .signs       (accumulator_signs),
    .accumulated (accumulated)
  );

  // frame control
  mussel_iteration_control u_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .waiting           (waiting),
    .waiting_buffer    (load_buffer),
    .waiting_sequence  (frame_sequence),
    .waiting_framing   (frame_framing),
    .waiting_fallback  (frame_fallback),
    .waiting_limit     (frame_limit),
    .waiting_threshold (frame_threshold),
    .grant             (ret_grant_q),
    .drain_idle        (drain_idle),
    .syndrome_zero     (syndrome_zero),
    .start             (start),
    .granted           (granted),
    .copy              (copy),
    .active            (active),
    .active_buffer     (active_buffer),
    .decoding          (decoding),
    .issue_valid       (issue_valid),
    .issue_column      (issue_column),
    .issue_first       (issue_first),
    .squash            (squash),
    .flip_below        (flip_below),
    .flip_equal        (flip_equal),
    .ret_request       (ret_request),
    .sts_sequence      (sts_sequence),
    .sts_iterations    (sts_iterations),
    .sts_failed        (sts_failed),
    .sts_framing       (sts_framing),
    .sts_fallback      (sts_fallback)
  );

  // decoding loop
  mussel_syndrome_loop #(
    .GROUPS (GROUPS)
  ) u_loop (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .enable         (decoding),
    .issue_valid    (issue_valid),
    .issue_column   (issue_column),
    .issue_first    (issue_first),
    .squash         (squash),
    .start          (start),
    .seed           (frame_seed),
    .accumulated    (accumulated),
    .channel_word   (channel_data[active_buffer]),
    .decision_word  (decision_data),
    .flip_below     (flip_below),
    .flip_equal     (flip_equal),
    .write_valid    (write_valid),
    .write_column   (write_column),
    .write_decision (write_decision),
    .syndrome_zero  (syndrome_zero)
  );

  // drain and channel-buffer copy
  mussel_drain u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .grant           (granted),
    .copy_request    (ret_copy_q),
    .active_buffer   (active_buffer),
    .decision_data   (decision_data),
    .channel_data    (channel_data),
    .decision_read   (drain_read),
    .decision_column (drain_column),
    .channel_read    (copy_read),
    .channel_address (copy_address),
    .hold            (hold),
    .hold_buffer     (hold_buffer),
    .idle            (drain_idle),
    .ret_valid       (ret_valid),
    .ret_kind        (ret_kind),
    .ret_data        (ret_data)
  );

  // channel buffers: one loads, one decodes, one is copied out
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_channel
    logic       loads;
    logic       decodes;
    logic       copies;
    logic [7:0] address;

    assign loads = load_write & (load_buffer == buffer[0]);
    assign decodes = issue_valid & (active_buffer == buffer[0]);
    assign copies = copy_read & (hold_buffer == buffer[0]);

    always_comb begin
      if (loads)
        address = word_count;
      else if (copies)
        address = copy_address;
      else
        address = issue_column;
    end

    mussel_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (loads | decodes | copies),
      .write      (loads),
      .address    (address),
      .write_data (in_data_q),
      .read_data  (channel_data[buffer])
    );
  end

  // decision memories: even and odd column blocks
  for (genvar bank = 0; bank < 2; bank++) begin : g_decision
    logic       reads;
    logic [6:0] read_address;

    assign reads = drain_read ? (drain_column[0] == bank[0])
                              : (issue_valid & ~issue_first & (issue_column[0] == bank[0]));
    assign read_address = drain_read ? drain_column[7:1] : issue_column[7:1];

    mussel_ram_1r1w_128x64 u_ram (
      .clk           (clk),
      .write_enable  (write_valid & (write_column[0] == bank[0])),
      .write_address (write_column[7:1]),
      .write_data    (write_decision),
      .read_enable   (reads),
      .read_address  (read_address),
      .read_data     (decision_data[bank])
    );
  end

  // Hand-over rules the loop and the drain rely on. Each is judged at the edge after its attempt
  // starts, because a reset held low from power-up reaches the top's synchronizer only at the first
  // clk edge, and what is sampled there has not been reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1) 1'b1 |=> !(drain_read && issue_valid && !issue_first));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1) 1'b1 |=> !(in_valid_q && in_first_q && (waiting || buffer_busy[load_buffer])));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1) 1'b1 |=> !(load_write && issue_valid && load_buffer == active_buffer));

endmodule

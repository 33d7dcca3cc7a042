module mussel_drain_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       ret_request,
  input  logic [3:0][7:0]  sts_sequence,
  input  logic [3:0][3:0]  sts_iterations,
  input  logic [3:0]       sts_failed,
  input  logic [3:0]       sts_framing,
  input  logic [3:0]       sts_fallback,
  input  logic [3:0]       ret_valid,
  input  logic [3:0]       ret_kind,
  input  logic [3:0][63:0] ret_data,
  output logic [3:0]       ret_grant,
  output logic             ret_copy,

  input  logic [7:0]       oldest,
  input  logic             output_done,
  input  logic             fallback_empty,

  output logic             grant_valid,
  output logic [7:0]       grant_sequence,
  output logic [3:0]       grant_iterations,
  output logic             grant_failed,
  output logic             grant_framing,
  output logic             grant_copy,

  output logic             word_valid,
  output logic             word_kind,
  output logic [7:0]       word_block,
  output logic [8:0]       word_half,
  output logic [1:0]       word_slot,
  output logic [63:0]      drain_data
);

  localparam logic [7:0] LAST_BLOCK = 8'd143;
  localparam logic [8:0] LAST_HALF = 9'd287;

  logic [3:0]       request_seen;
  logic [3:0][7:0]  sequence_seen;
  logic [3:0][3:0]  iterations_seen;
  logic [3:0]       failed_seen;
  logic [3:0]       framing_seen;
  logic [3:0]       fallback_seen;
  logic [3:0]       return_valid;
  logic [3:0]       return_kind;
  logic [3:0][63:0] return_data;
  logic [3:0]       return_clk;

  logic [3:0]       ignore;
  logic [3:0]       granted_slot;
  logic             busy;
  logic [3:0]       owner;
  logic             copy;

  logic [3:0][7:0]  distance;
  logic [3:0]       in_window;
  logic [3:0]       older_all_granted;
  logic [3:0][3:0]  is_older;
  logic [3:0]       eligible;
  logic [3:0]       older_granted;
  logic [3:0][3:0]  older;

  logic [3:0]       needs_buffer;
  logic [3:0]       candidate;
  logic [3:0]       choose;
  logic             grant_any;
  logic             chosen_copy;
  logic [7:0]       chosen_sequence;
  logic [3:0]       chosen_iterations;
  logic             chosen_failed;
  logic             chosen_framing;

  logic             owner_valid;
  logic [63:0]      word_data;
  logic             drain_end;
  logic             data_clk;

  // partition outputs, registered on this side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
      return_valid <= '0;
    end
    else begin
      request_seen <= ret_request;
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    sequence_seen <= sts_sequence;
    iterations_seen <= sts_iterations;
    failed_seen <= sts_failed;
    framing_seen <= sts_framing;
    fallback_seen <= sts_fallback;
  end

  for (genvar core = 0; core < 4; core++) begin : g_return
    logic        kind;
    logic [63:0] data;

    mussel_clock_gate u_return_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (busy & owner[core]),
      .test_enable (scan_en),
      .gated_clk   (return_clk[core])
    );

    always_ff @(posedge return_clk[core]) begin
      kind <= ret_kind[core];
      data <= ret_data[core];
    end

    assign return_kind[core] = kind;
    assign return_data[core] = data;
  end

  // slot window and age order, a cycle ahead of the grant
  // oldest only advances, so a window registered a cycle ago can only miss a
  // frame that has just entered it. a request counts once it has been seen for
  // two cycles, so that its window was taken with its own sequence number
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      distance[core] = sequence_seen[core] - oldest;
      in_window[core] = request_seen[core] & (distance[core][7:2] == '0);
      older_all_granted[core] = 1'b1;
      for (int step = 0; step < 3; step++) begin
        if (2'(step) < distance[core][1:0] && !granted_slot[2'(oldest[1:0] + 2'(step))]) begin
          older_all_granted[core] = 1'b0;
        end
      end
    end
    for (int core = 0; core < 4; core++) begin
      for (int other = 0; other < 4; other++) begin
        is_older[core][other] = distance[other][1:0] < distance[core][1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      older_granted <= '0;
      older <= '0;
    end
    else begin
      eligible <= in_window;
      older_granted <= older_all_granted;
      older <= is_older;
    end
  end

  // grant rule, oldest first
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      needs_buffer[core] = failed_seen[core] & fallback_seen[core];
      candidate[core] = eligible[core] & request_seen[core] & ~ignore[core] &
                        (~needs_buffer[core] | (fallback_empty & older_granted[core]));
    end
    for (int core = 0; core < 4; core++) begin
      choose[core] = candidate[core] & ((candidate & older[core]) == '0);
    end
  end

  assign grant_any = ~busy & (|candidate);

  // the chosen core is one-hot, so its status is an OR of the masked ones
  always_comb begin
    chosen_copy = 1'b0;
    chosen_sequence = '0;
    chosen_iterations = '0;
    chosen_failed = 1'b0;
    chosen_framing = 1'b0;
    for (int core = 0; core < 4; core++) begin
      if (choose[core]) begin
        chosen_copy = chosen_copy | needs_buffer[core];
        chosen_sequence = chosen_sequence | sequence_seen[core];
        chosen_iterations = chosen_iterations | iterations_seen[core];
        chosen_failed = chosen_failed | failed_seen[core];
        chosen_framing = chosen_framing | framing_seen[core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_grant <= '0;
      ret_copy <= 1'b0;
      grant_valid <= 1'b0;
      grant_copy <= 1'b0;
      ignore <= '0;
      granted_slot <= '0;
      busy <= 1'b0;
      owner <= '0;
      copy <= 1'b0;
      word_slot <= '0;
    end
    else begin
      ret_grant <= grant_any ? choose : '0;
      ret_copy <= grant_any & chosen_copy;
      grant_valid <= grant_any;
      grant_copy <= grant_any & chosen_copy;

      // a granted core is ignored until its request has been seen low
      for (int core = 0; core < 4; core++) begin
        if (grant_any && choose[core]) begin
          ignore[core] <= 1'b1;
        end
        else if (!request_seen[core]) begin
          ignore[core] <= 1'b0;
        end
      end

      for (int slot = 0; slot < 4; slot++) begin
        if (grant_any && chosen_sequence[1:0] == 2'(slot)) begin
          granted_slot[slot] <= 1'b1;
        end
        else if (output_done && oldest[1:0] == 2'(slot)) begin
          granted_slot[slot] <= 1'b0;
        end
      end

      if (grant_any) begin
        busy <= 1'b1;
        owner <= choose;
        copy <= chosen_copy;
        word_slot <= chosen_sequence[1:0];
      end
      else if (drain_end) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      grant_sequence <= chosen_sequence;
      grant_iterations <= chosen_iterations;
      grant_failed <= chosen_failed;
      grant_framing <= chosen_framing;
    end
  end

  // words of the draining core, numbered as they arrive
  always_comb begin
    owner_valid = 1'b0;
    word_kind = 1'b0;
    word_data = '0;
    for (int core = 0; core < 4; core++) begin
      if (owner[core]) begin
        owner_valid = owner_valid | return_valid[core];
        word_kind = word_kind | return_kind[core];
        word_data = word_data | return_data[core];
      end
    end
  end

  assign word_valid = busy & owner_valid;
  assign drain_end = word_valid & (copy ? (word_kind & (word_half == LAST_HALF)) :
                                          (~word_kind & (word_block == LAST_BLOCK)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_block <= '0;
      word_half <= '0;
    end
    else if (grant_any) begin
      word_block <= '0;
      word_half <= '0;
    end
    else if (word_valid & word_kind) begin
      word_half <= word_half + 9'd1;
    end
    else if (word_valid) begin
      word_block <= word_block + 8'd1;
    end
  end

  // the data register drives the memories' write data
  mussel_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drain_data <= word_data;
  end

endmodule

module mussel_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         config_valid,
  input  logic [3:0]   config_limit,
  input  logic         config_fallback,
  input  logic [31:0]  config_seed,
  input  logic [59:0]  config_threshold,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_first,
  input  logic         ch_last,

  input  logic [3:0]   in_free,
  output logic [3:0]   in_valid,
  output logic [3:0]   in_abort,
  output logic         in_first,
  output logic [127:0] in_data,
  output logic [7:0]   in_sequence,
  output logic         in_framing,
  output logic [3:0]   cfg_limit,
  output logic         cfg_fallback,
  output logic [31:0]  cfg_seed,
  output logic [59:0]  cfg_threshold,

  output logic [1:0]   framing_errors,
  output logic         input_reset_n
);

  localparam logic [7:0] LAST_WORD = 8'd143;

  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [127:0] head_data;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_last;
  logic [127:0] skid_data;

  logic         accept;
  logic         consume;
  logic         head_free;
  logic         skid_valid_next;
  logic         copy_enable;
  logic         copy_clk;

  logic         open;
  logic [7:0]   count;
  logic         count_last;
  logic [1:0]   target;
  logic [1:0]   last_core;
  logic [7:0]   next_sequence;
  logic         framing_flag;
  logic [3:0]   free_seen;
  logic [3:0]   claimed;
  logic [3:0]   free;
  logic         any_free;
  logic [1:0]   pick;

  logic         drop_open;
  logic         drop_waiting;
  logic         starts;
  logic         start_bad;
  logic         start_go;
  logic         send_word;
  logic         complete;
  logic         bus_enable;
  logic         bus_clk;

  // input and skid registers
  // an empty skid register follows the port, so that ch_valid drives no wide enable
  assign accept = ch_valid & ch_ready;
  assign head_free = ~head_valid | consume;
  assign skid_valid_next = skid_valid ? ~head_free : (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
      ch_ready <= 1'b0;
    end
    else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
        head_first <= skid_valid ? skid_first : ch_first;
        head_last <= skid_valid ? skid_last : ch_last;
      end
      if (!skid_valid) begin
        skid_first <= ch_first;
        skid_last <= ch_last;
      end
      skid_valid <= skid_valid_next;
      ch_ready <= config_valid & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : ch_data;
    end
    if (!skid_valid) begin
      skid_data <= ch_data;
    end
  end

  // a frame takes the configuration of the cycle in which its word 0 is transferred, and the copy
  // stays with it while the word waits for a core. only a word 0 in the skid register can overwrite
  // the copy before then, and that word drops the waiting frame as soon as it opens
  assign copy_enable = accept & ch_first;

  mussel_clock_gate u_copy_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      cfg_limit <= '0;
      cfg_fallback <= 1'b0;
    end
    else begin
      cfg_limit <= config_limit;
      cfg_fallback <= config_fallback;
    end
  end

  always_ff @(posedge copy_clk) begin
    cfg_seed <= config_seed;
    cfg_threshold <= config_threshold;
  end

  // free cores in rotation
  assign free = free_seen & ~claimed;
  assign any_free = |free;

  always_comb begin
    pick = last_core;
    for (int step = 4; step >= 1; step--) begin
      if (free[2'(last_core + 2'(step))]) begin
        pick = 2'(last_core + 2'(step));
      end
    end
  end

  // framing
  assign count_last = count == LAST_WORD;
  assign drop_open = head_valid & open & (head_first | (head_last & ~count_last) | (count_last & ~head_last));
  assign starts = head_valid & head_first;
  assign start_bad = starts & head_last;
  assign start_go = starts & ~head_last & any_free & ~drop_waiting;
  assign send_word = head_valid & open & ~head_first & ~drop_open;
  assign complete = send_word & count_last;
  assign consume = head_valid & (~head_first | start_bad | start_go | drop_waiting);

  // a word 0 waiting for a core has opened its frame, so the word behind it is checked at once.
  // a first or last flag there drops the waiting frame, and a last word then follows it as a stray
  assign drop_waiting = starts & ~head_last & skid_valid & (skid_first | skid_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= '0;
      target <= '0;
      last_core <= 2'd3;
      next_sequence <= '0;
      framing_flag <= 1'b0;
      free_seen <= '0;
      claimed <= '0;
      framing_errors <= '0;
    end
    else begin
      if (start_go) begin
        open <= 1'b1;
        count <= 8'd1;
        target <= pick;
        last_core <= pick;
      end
      else if (drop_open | complete) begin
        open <= 1'b0;
      end
      else if (send_word) begin
        count <= count + 8'd1;
      end

      if (complete) begin
        next_sequence <= next_sequence + 8'd1;
        framing_flag <= 1'b0;
      end
      else if (drop_open | start_bad | drop_waiting) begin
        framing_flag <= 1'b1;
      end

      // a claimed core is not offered again until its in_free has been seen low
      free_seen <= in_free;
      for (int core = 0; core < 4; core++) begin
        if (start_go && pick == 2'(core)) begin
          claimed[core] <= 1'b1;
        end
        else if (!free_seen[core]) begin
          claimed[core] <= 1'b0;
        end
      end

      framing_errors <= {1'b0, drop_open} + {1'b0, start_bad} + {1'b0, drop_waiting};
    end
  end

  // channel bus to the cores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_abort <= '0;
      in_first <= 1'b0;
      in_sequence <= '0;
      in_framing <= 1'b0;
    end
    else begin
      for (int core = 0; core < 4; core++) begin
        in_valid[core] <= (start_go & (pick == 2'(core))) | (send_word & (target == 2'(core)));
        in_abort[core] <= drop_open & (target == 2'(core));
      end
      in_first <= start_go;
      in_sequence <= next_sequence;
      in_framing <= framing_flag | drop_open;
    end
  end

  assign bus_enable = start_go | send_word;

  mussel_clock_gate u_bus_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    in_data <= head_data;
  end

  // a synchronizer of its own, so that the gating of ch_ready hangs off no reset tree
  mussel_reset_sync u_port_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .rst_sync_n (input_reset_n)
  );

endmodule

module mussel_fallback_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grant_valid,
  input  logic         grant_copy,
  input  logic [7:0]   grant_sequence,

  input  logic         word_valid,
  input  logic         word_kind,
  input  logic [7:0]   word_block,
  input  logic [8:0]   word_half,
  input  logic [63:0]  drain_data,

  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [127:0] fb_data,
  output logic         fb_last,
  output logic [7:0]   fb_status,

  output logic         empty
);

  localparam logic [7:0] LAST_WORD = 8'd143;
  localparam logic [8:0] LAST_HALF = 9'd287;

  typedef enum logic [1:0] {
    EMPTY,
    FILL,
    READ,
    FINISH
  } state_t;

  state_t       state;
  logic [7:0]   frame_sequence;
  logic [63:0]  signs;
  logic         signs_due;
  logic         signs_clk;

  logic         decision_write;
  logic         channel_write;
  logic         filled;

  logic         read_decisions;
  logic [7:0]   read_address;
  logic         room;
  logic         issue;
  logic         read_last;
  logic         pending;
  logic         pending_decisions;
  logic         pending_last;
  logic         landing;
  logic         landing_decisions;
  logic         landing_last;

  logic         channel_enable;
  logic         channel_write_pin;
  logic [7:0]   channel_address;
  logic [127:0] channel_data;
  logic         decision_enable;
  logic         decision_write_pin;
  logic [7:0]   decision_address;
  logic [63:0]  decision_data;

  logic         sent;

  assign empty = state == EMPTY;

  // fill from the drain, decided a cycle ahead of the memories
  assign decision_write = (state == FILL) & word_valid & ~word_kind;
  assign channel_write = (state == FILL) & word_valid & word_kind & word_half[0];
  assign filled = channel_write & (word_half == LAST_HALF);

  // signs wait in a register for the reliability half of their word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signs_due <= 1'b0;
    end
    else begin
      signs_due <= (state == FILL) & word_valid & word_kind & ~word_half[0];
    end
  end

  mussel_clock_gate u_signs_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (signs_due),
    .test_enable (scan_en),
    .gated_clk   (signs_clk)
  );

  always_ff @(posedge signs_clk) begin
    signs <= drain_data;
  end

  // channel words first, then the decisions
  assign issue = (state == READ) & room;
  assign read_last = read_decisions & (read_address == LAST_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_enable <= 1'b0;
      channel_write_pin <= 1'b0;
      channel_address <= '0;
      decision_enable <= 1'b0;
      decision_write_pin <= 1'b0;
      decision_address <= '0;
    end
    else begin
      channel_enable <= channel_write | (issue & ~read_decisions);
      channel_write_pin <= channel_write;
      channel_address <= channel_write ? word_half[8:1] : read_address;
      decision_enable <= decision_write | (issue & read_decisions);
      decision_write_pin <= decision_write;
      decision_address <= decision_write ? word_block : read_address;
    end
  end

  mussel_ram_256x128 u_channel (
    .clk        (clk),
    .enable     (channel_enable),
    .write      (channel_write_pin),
    .address    (channel_address),
    .write_data ({drain_data, signs}),
    .read_data  (channel_data)
  );

  mussel_ram_256x64 u_decisions (
    .clk        (clk),
    .enable     (decision_enable),
    .write      (decision_write_pin),
    .address    (decision_address),
    .write_data (drain_data),
    .read_data  (decision_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      frame_sequence <= '0;
      read_decisions <= 1'b0;
      read_address <= '0;
      pending <= 1'b0;
      pending_decisions <= 1'b0;
      pending_last <= 1'b0;
      landing <= 1'b0;
      landing_decisions <= 1'b0;
      landing_last <= 1'b0;
      sent <= 1'b0;
    end
    else begin
      sent <= fb_valid & fb_ready & fb_last;
      pending <= issue;
      pending_decisions <= read_decisions;
      pending_last <= read_last;
      landing <= pending;
      landing_decisions <= pending_decisions;
      landing_last <= pending_last;

      case (state)
        EMPTY: begin
          if (grant_valid & grant_copy) begin
            state <= FILL;
            frame_sequence <= grant_sequence;
          end
        end
        FILL: begin
          if (filled) begin
            state <= READ;
            read_decisions <= 1'b0;
            read_address <= '0;
          end
        end
        READ: begin
          if (issue) begin
            if (read_address == LAST_WORD) begin
              read_decisions <= 1'b1;
              read_address <= '0;
            end
            else begin
              read_address <= read_address + 8'd1;
            end
            if (read_last) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (sent) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  mussel_output_queue #(
    .WIDTH  (128),
    .DEPTH  (4),
    .START  (1),
    .STATUS (8)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pending    (pending),
    .push       (landing),
    .push_data  (landing_decisions ? {64'b0, decision_data} : channel_data),
    .push_last  (landing_last),
    .status     (frame_sequence),
    .room       (room),
    .out_valid  (fb_valid),
    .out_ready  (fb_ready),
    .out_data   (fb_data),
    .out_last   (fb_last),
    .out_status (fb_status)
  );

endmodule

module mussel_loader #(
  parameter int GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [63:0]                  in_signs,
  input  logic [7:0]                   in_sequence,
  input  logic                         in_framing,
  input  logic                         in_abort,
  input  logic [3:0]                   cfg_limit,
  input  logic [59:0]                  cfg_threshold,
  input  logic [31:0]                  cfg_seed,
  input  logic                         cfg_fallback,
  input  logic                         start,
  input  logic                         copy,
  input  logic [1:0]                   buffer_busy,
  output logic                         in_free,
  output logic                         buffer_write,
  output logic                         load_buffer,
  output logic [7:0]                   word_count,
  output logic                         waiting,
  output logic [7:0]                   frame_sequence,
  output logic                         frame_framing,
  output logic                         frame_fallback,
  output logic [3:0]                   frame_limit,
  output logic [59:0]                  frame_threshold,
  output logic [31:0]                  frame_seed,
  output logic                         accumulator_clear,
  output logic [15:0][2:0]             accumulator_select,
  output logic [2:0][GROUPS-1:0][5:0]  accumulator_shift,
  output logic [63:0]                  accumulator_signs
);

  localparam logic [7:0] LAST_WORD = 8'd143;

  mussel_code_pkg::column_entry_t entry;

  logic loading;
  logic take;
  logic abort;
  logic last_pending;
  logic held;
  logic aborted;

  assign take = in_valid & (loading | in_first);
  assign abort = in_abort & loading;
  assign held = loading | waiting | last_pending;
  assign buffer_write = take;
  assign accumulator_clear = start | abort;
  assign entry = mussel_code_pkg::column_entry(word_count);

  // frame being loaded, then waiting for its start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      waiting <= 1'b0;
      word_count <= '0;
      load_buffer <= 1'b0;
      aborted <= 1'b0;
      in_free <= 1'b0;
    end
    else begin
      if (abort) begin
        loading <= 1'b0;
        word_count <= '0;
      end
      else if (take) begin
        if (word_count == LAST_WORD) begin
          loading <= 1'b0;
          word_count <= '0;
        end
        else begin
          loading <= 1'b1;
          word_count <= word_count + 8'd1;
        end
      end

      if (start)
        waiting <= 1'b0;
      else if (last_pending)
        waiting <= 1'b1;

      if (!held && !take)
        load_buffer <= buffer_busy[0];

      aborted <= abort;
      in_free <= ~held & ~copy & ~aborted & ~(buffer_busy[0] & buffer_busy[1]) & ~(in_valid & in_first);
    end
  end

  // the frame keeps the configuration of its first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sequence <= '0;
      frame_framing <= 1'b0;
      frame_fallback <= 1'b0;
      frame_limit <= '0;
    end
    else if (take && in_first) begin
      frame_sequence <= in_sequence;
      frame_framing <= in_framing;
      frame_fallback <= cfg_fallback;
      frame_limit <= cfg_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (take && in_first) begin
      frame_threshold <= cfg_threshold;
      frame_seed <= cfg_seed;
    end
  end

  // accumulator stage: table entry of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      accumulator_select <= '0;
    end
    else begin
      last_pending <= take & (word_count == LAST_WORD);
      for (int row = 0; row < 16; row++) begin
        for (int port = 0; port < 3; port++) begin
          accumulator_select[row][port] <= take & (entry.row[port] == 4'(row));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    accumulator_signs <= in_signs;
    for (int port = 0; port < 3; port++) begin
      for (int group = 0; group < GROUPS; group++) begin
        accumulator_shift[port][group] <= entry.shift[port];
      end
    end
  end

endmodule

module mussel_output_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int START = 1,
  parameter int STATUS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              pending,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              push_last,
  input  logic [STATUS-1:0] status,
  output logic              room,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data,
  output logic              out_last,
  output logic [STATUS-1:0] out_status
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 2);

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]            entry_last;
  logic [DEPTH-1:0]            entry_clk;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [COUNT-1:0]            count;
  logic                        frame_start;

  logic                        available;
  logic                        available_last;
  logic                        advance;
  logic                        load;
  logic                        out_clk;
  logic                        status_clk;

  function automatic logic [POINTER-1:0] advance_pointer(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // room for one more read, counting the reads in flight
  assign room = (COUNT'(out_valid) + count + COUNT'(push) + COUNT'(pending)) < COUNT'(DEPTH + 1);

  // the first word of a frame waits until START words are queued
  assign available = (count != '0) & (~frame_start | (count >= COUNT'(START)));
  assign available_last = available & entry_last[read_pointer];

  // out_ready reaches only this gate, and the output registers take their
  // next values from the queue state alone, so the port sees few loads
  assign advance = ~out_valid | out_ready;
  assign load = advance & available;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    mussel_clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push & (write_pointer == POINTER'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] data;
    logic             last;

    always_ff @(posedge entry_clk[index]) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_data[index] = data;
    assign entry_last[index] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      frame_start <= 1'b1;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= advance_pointer(write_pointer);
      end
      if (load) begin
        read_pointer <= advance_pointer(read_pointer);
        frame_start <= entry_last[read_pointer];
      end
      count <= count + COUNT'(push) - COUNT'(load);

      if (advance) begin
        out_valid <= available;
        out_last <= available_last;
      end
    end
  end

  // output word
  mussel_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_data[read_pointer];
  end

  // status goes with the last word only and is zero otherwise
  mussel_clock_gate u_status_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      out_status <= '0;
    end
    else begin
      out_status <= available_last ? status : '0;
    end
  end

endmodule

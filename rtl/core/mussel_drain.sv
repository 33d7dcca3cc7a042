module mussel_drain (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                grant,
  input  logic                copy_request,
  input  logic                active_buffer,
  input  logic [1:0][63:0]    decision_data,
  input  logic [1:0][127:0]   channel_data,
  output logic                decision_read,
  output logic [7:0]          decision_column,
  output logic                channel_read,
  output logic [7:0]          channel_address,
  output logic                hold,
  output logic                hold_buffer,
  output logic                idle,
  output logic                ret_valid,
  output logic                ret_kind,
  output logic [63:0]         ret_data
);

  localparam logic [8:0] LAST_BLOCK = 9'd143;
  localparam logic [8:0] LAST_HALF = 9'd287;

  logic       draining;
  logic       copying;
  logic       copy_wanted;
  logic [8:0] count;
  logic       pending;
  logic       pending_kind;
  logic       pending_half;

  assign decision_read = draining;
  assign decision_column = count[7:0];
  assign channel_read = copying;
  assign channel_address = count[8:1];
  assign idle = ~draining & ~copying & ~pending;

  // decision blocks, then channel halves on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      copying <= 1'b0;
      copy_wanted <= 1'b0;
      count <= '0;
      hold <= 1'b0;
      hold_buffer <= 1'b0;
    end
    else if (grant) begin
      draining <= 1'b1;
      copy_wanted <= copy_request;
      count <= '0;
      hold <= 1'b1;
      hold_buffer <= active_buffer;
    end
    else if (draining) begin
      if (count == LAST_BLOCK) begin
        draining <= 1'b0;
        copying <= copy_wanted;
        hold <= copy_wanted;
        count <= '0;
      end
      else begin
        count <= count + 9'd1;
      end
    end
    else if (copying) begin
      if (count == LAST_HALF) begin
        copying <= 1'b0;
        hold <= 1'b0;
        count <= '0;
      end
      else begin
        count <= count + 9'd1;
      end
    end
  end

  // memory data is registered once, at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_kind <= 1'b0;
      pending_half <= 1'b0;
      ret_valid <= 1'b0;
      ret_kind <= 1'b0;
      ret_data <= '0;
    end
    else begin
      pending <= draining | copying;
      pending_kind <= copying;
      pending_half <= count[0];
      ret_valid <= pending;
      ret_kind <= pending & pending_kind;
      if (pending && pending_kind)
        ret_data <= pending_half ? channel_data[hold_buffer][127:64] : channel_data[hold_buffer][63:0];
      else if (pending)
        ret_data <= decision_data[pending_half];
    end
  end

endmodule

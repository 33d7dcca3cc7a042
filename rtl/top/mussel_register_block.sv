module mussel_register_block (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        link_reset_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        request,
  output logic        acknowledge,
  output logic [3:0]  transfer_limit,
  output logic        transfer_fallback,
  output logic [31:0] transfer_seed,
  output logic [59:0] transfer_threshold,
  input  logic [31:0] snapshot_frames,
  input  logic [31:0] snapshot_failed,
  input  logic [31:0] snapshot_framing,
  input  logic [31:0] snapshot_iterations
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] SEED = 4'd1;
  localparam logic [3:0] THRESH0 = 4'd2;
  localparam logic [3:0] THRESH1 = 4'd3;
  localparam logic [3:0] COMMIT = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;
  localparam logic [3:0] FRAME_COUNT = 4'd6;
  localparam logic [3:0] FAIL_COUNT = 4'd7;
  localparam logic [3:0] FRAMING_COUNT = 4'd8;
  localparam logic [3:0] ITER_COUNT = 4'd9;

  logic        take;
  logic        supported;
  logic        read_only;
  logic        write_pending;
  logic [3:0]  write_index;

  logic        write_ctrl;
  logic        write_seed;
  logic        write_thresh0;
  logic        write_thresh1;
  logic        commit;

  logic [3:0]  staged_limit;
  logic        staged_fallback;
  logic [31:0] staged_seed;
  logic [31:0] staged_thresh0;
  logic [27:0] staged_thresh1;
  logic [3:0]  staged_limit_next;
  logic        staged_fallback_next;
  logic [31:0] staged_seed_next;
  logic [31:0] staged_thresh0_next;
  logic [27:0] staged_thresh1_next;

  logic [3:0]  live_limit;
  logic        live_fallback;
  logic [31:0] live_seed;
  logic [59:0] live_threshold;

  logic        request_sync;
  logic        load;
  logic        done;
  logic        commit_pending;
  logic        commit_pending_next;
  logic        carries_commit;

  logic        count_reset_n;
  logic [31:0] frame_count;
  logic [31:0] fail_count;
  logic [31:0] framing_count;
  logic [31:0] iter_count;

  logic        seed_clk;
  logic        thresh0_clk;
  logic        thresh1_clk;
  logic        live_clk;
  logic        transfer_clk;
  logic        count_clk;
  logic [31:0] read_data;

  // address phase
  assign take = hsel & hready & htrans[1];
  assign read_only = (haddr[11:2] >= 10'(STATUS)) & (haddr[11:2] <= 10'(ITER_COUNT));
  assign supported = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (haddr[11:2] <= 10'(ITER_COUNT))
                     & ~(hwrite & read_only);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
    else begin
      write_pending <= take & supported & hwrite;
      write_index <= haddr[5:2];
      if (take & ~supported) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end
      else begin
        hreadyout <= 1'b1;
        hresp <= ~hreadyout;
      end
    end
  end

  // data phase writes
  assign write_ctrl = write_pending & (write_index == CTRL);
  assign write_seed = write_pending & (write_index == SEED);
  assign write_thresh0 = write_pending & (write_index == THRESH0);
  assign write_thresh1 = write_pending & (write_index == THRESH1);
  assign commit = write_pending & (write_index == COMMIT) & hwdata[0];

  assign staged_limit_next = write_ctrl ? hwdata[3:0] : staged_limit;
  assign staged_fallback_next = write_ctrl ? hwdata[8] : staged_fallback;
  assign staged_seed_next = write_seed ? hwdata : staged_seed;
  assign staged_thresh0_next = write_thresh0 ? hwdata : staged_thresh0;
  assign staged_thresh1_next = write_thresh1 ? hwdata[27:0] : staged_thresh1;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staged_limit <= 4'd8;
      staged_fallback <= 1'b1;
    end
    else begin
      staged_limit <= staged_limit_next;
      staged_fallback <= staged_fallback_next;
    end
  end

  mussel_clock_gate u_seed_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_seed),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  mussel_clock_gate u_thresh0_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_thresh0),
    .test_enable (scan_en),
    .gated_clk   (thresh0_clk)
  );

  mussel_clock_gate u_thresh1_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_thresh1),
    .test_enable (scan_en),
    .gated_clk   (thresh1_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!hresetn) begin
      staged_seed <= 32'h1D0C_5EED;
    end
    else begin
      staged_seed <= hwdata;
    end
  end

  always_ff @(posedge thresh0_clk) begin
    if (!hresetn) begin
      staged_thresh0 <= 32'h0000_000F;
    end
    else begin
      staged_thresh0 <= hwdata;
    end
  end

  always_ff @(posedge thresh1_clk) begin
    if (!hresetn) begin
      staged_thresh1 <= '0;
    end
    else begin
      staged_thresh1 <= hwdata[27:0];
    end
  end

  // live configuration
  mussel_clock_gate u_live_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!hresetn) begin
      live_limit <= 4'd8;
      live_fallback <= 1'b1;
      live_seed <= 32'h1D0C_5EED;
      live_threshold <= 60'h000_0000_0000_000F;
    end
    else begin
      live_limit <= staged_limit;
      live_fallback <= staged_fallback;
      live_seed <= staged_seed;
      live_threshold <= {staged_thresh1, staged_thresh0};
    end
  end

  // the handshake belongs to the core domain, so this side follows rst_n and a fabric reset leaves it running
  mussel_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (hclk),
    .rst_n (link_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = ~acknowledge & request_sync;
  assign done = acknowledge & ~request_sync;

  always_ff @(posedge hclk) begin
    if (!link_reset_n) begin
      acknowledge <= 1'b0;
    end
    else if (load) begin
      acknowledge <= 1'b1;
    end
    else if (done) begin
      acknowledge <= 1'b0;
    end
  end

  // loaded only while the acknowledge is low, and never by a reset
  mussel_clock_gate u_transfer_gate (
    .clk         (hclk),
    .rst_n       (1'b1),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_limit <= live_limit;
    transfer_fallback <= live_fallback;
    transfer_seed <= live_seed;
    transfer_threshold <= live_threshold;
  end

  // the counts belong to the core domain, so their copies follow its reset too.
  // link_reset_n falls at once with rst_n and passes two flops first, because a
  // reset inside the setup window could clear some bits of a copy and not others
  mussel_sync #(
    .WIDTH (1)
  ) u_count_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (link_reset_n),
    .q     (count_reset_n)
  );

  mussel_clock_gate u_count_gate (
    .clk         (hclk),
    .rst_n       (count_reset_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!count_reset_n) begin
      frame_count <= '0;
      fail_count <= '0;
      framing_count <= '0;
      iter_count <= '0;
    end
    else begin
      frame_count <= snapshot_frames;
      fail_count <= snapshot_failed;
      framing_count <= snapshot_framing;
      iter_count <= snapshot_iterations;
    end
  end

  // commit tracking
  assign commit_pending_next = commit | (commit_pending & ~(done & carries_commit));

  // a fabric reset also leaves a commit pending, that of the reset configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_pending <= 1'b1;
      carries_commit <= 1'b0;
    end
    else begin
      commit_pending <= commit_pending_next;
      if (commit) begin
        carries_commit <= 1'b0;
      end
      else if (load) begin
        carries_commit <= commit_pending;
      end
      else if (done) begin
        carries_commit <= 1'b0;
      end
    end
  end

  // reads see the write of the transfer before
  always_comb begin
    case (haddr[5:2])
      CTRL: read_data = {23'b0, staged_fallback_next, 4'b0, staged_limit_next};
      SEED: read_data = staged_seed_next;
      THRESH0: read_data = staged_thresh0_next;
      THRESH1: read_data = {4'b0, staged_thresh1_next};
      STATUS: read_data = {31'b0, commit_pending_next};
      FRAME_COUNT: read_data = frame_count;
      FAIL_COUNT: read_data = fail_count;
      FRAMING_COUNT: read_data = framing_count;
      ITER_COUNT: read_data = iter_count;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end
    else begin
      hrdata <= (take & supported & ~hwrite) ? read_data : '0;
    end
  end

endmodule

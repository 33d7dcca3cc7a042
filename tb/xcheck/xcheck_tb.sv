`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORES = 4;
  localparam int BLOCKS = 144;
  localparam int RESET_CYCLES = 20;
  localparam int TIMEOUT_CYCLES = 6000;
  localparam int WATCHDOG_NS = 10000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         ch_valid = 1'b0;
  logic         ch_ready;
  logic [127:0] ch_data = '0;
  logic         ch_first = 1'b0;
  logic         ch_last = 1'b0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic [13:0]  dec_status;
  logic         fb_valid;
  logic         fb_ready = 1'b1;
  logic [127:0] fb_data;
  logic         fb_last;
  logic [7:0]   fb_status;
  logic         pt_in_valid = 1'bx;
  logic [255:0] pt_in_data = 'x;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  always #0.4705 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  mussel_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_data       (ch_data),
    .ch_first      (ch_first),
    .ch_last       (ch_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .fb_data       (fb_data),
    .fb_last       (fb_last),
    .fb_status     (fb_status),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      ()
  );

  // partition ports, as the top sees them
  wire [CORES-1:0] in_free = {dut.u_core3.in_free, dut.u_core2.in_free, dut.u_core1.in_free, dut.u_core0.in_free};
  wire [CORES-1:0] ret_request = {dut.u_core3.ret_request, dut.u_core2.ret_request, dut.u_core1.ret_request,
                                  dut.u_core0.ret_request};
  wire [CORES-1:0] ret_valid = {dut.u_core3.ret_valid, dut.u_core2.ret_valid, dut.u_core1.ret_valid, dut.u_core0.ret_valid};
  wire [CORES-1:0] ret_kind = {dut.u_core3.ret_kind, dut.u_core2.ret_kind, dut.u_core1.ret_kind, dut.u_core0.ret_kind};
  wire [CORES-1:0][14:0] status = {
    {dut.u_core3.sts_sequence, dut.u_core3.sts_iterations, dut.u_core3.sts_failed, dut.u_core3.sts_framing,
     dut.u_core3.sts_fallback},
    {dut.u_core2.sts_sequence, dut.u_core2.sts_iterations, dut.u_core2.sts_failed, dut.u_core2.sts_framing,
     dut.u_core2.sts_fallback},
    {dut.u_core1.sts_sequence, dut.u_core1.sts_iterations, dut.u_core1.sts_failed, dut.u_core1.sts_framing,
     dut.u_core1.sts_fallback},
    {dut.u_core0.sts_sequence, dut.u_core0.sts_iterations, dut.u_core0.sts_failed, dut.u_core0.sts_framing,
     dut.u_core0.sts_fallback}};

  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  bit pass_checking = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int decoded = 0;
  int fallback = 0;

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("%s is %b at %t", name, value, $realtime);
      end
    end
  endtask

  // core-domain outputs, sampled between edges
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      expect_known("ch_ready", ch_ready);
      expect_known("dec_valid", dec_valid);
      expect_known("dec_last", dec_last);
      if (dec_valid === 1'b1) begin
        expect_known("dec_status", dec_status);
      end
      expect_known("fb_valid", fb_valid);
      expect_known("fb_last", fb_last);
      expect_known("fb_status", fb_status);
      expect_known("in_free", in_free);
      expect_known("ret_request", ret_request);
      expect_known("ret_valid", ret_valid);
      expect_known("ret_kind", ret_kind);
      for (int core = 0; core < CORES; core++) begin
        if (ret_request[core] === 1'b1) begin
          expect_known($sformatf("u_core%0d sts_", core), status[core]);
        end
      end
      decoded += dec_valid === 1'b1 && dec_ready && dec_last === 1'b1;
      fallback += fb_valid === 1'b1 && fb_ready && fb_last === 1'b1;
    end
    if (pass_checking) begin
      expect_known("pt_out_valid", pt_out_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  task automatic ahb_transfer(logic [11:0] address, logic [2:0] size);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hsize <= size;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hsize <= 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  // a frame of 144 words, all zero (a codeword) or random (uncorrectable)
  task automatic send_frame(bit noise);
    for (int block = 0; block < BLOCKS; block++) begin
      ch_valid <= 1'b1;
      ch_first <= block == 0;
      ch_last <= block == BLOCKS - 1;
      ch_data <= noise ? {$urandom, $urandom, $urandom, $urandom} : '0;
      @(posedge clk);
      while (ch_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    ch_valid <= 1'b0;
    ch_first <= 1'b0;
    ch_last <= 1'b0;
  endtask

  // a stuck handshake ends the run too
  initial begin
    #WATCHDOG_NS;
    $error("no end after %0d ns", WATCHDOG_NS);
    $display("xcheck: FAIL, stuck");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets with the clocks running, checked from their release
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    core_checking = 1'b1;
    fabric_checking = 1'b1;

    // pass-through from X, driven after the release
    @(posedge clk);
    pt_in_valid <= 1'b0;
    pt_in_data <= '0;
    repeat (2) @(posedge clk);
    pass_checking = 1'b1;

    // register reads, and an ERROR response to a byte transfer
    ahb_transfer(12'h014, 3'd2);
    ahb_transfer(12'h018, 3'd0);

    // a converging frame and a failing one, while the pass-through toggles
    fork
      forever begin
        @(posedge clk);
        pt_in_valid <= ~pt_in_valid;
        pt_in_data <= ~pt_in_data;
      end
    join_none
    fork
      begin
        send_frame(1'b0);
        send_frame(1'b1);
        wait (decoded >= 2 && fallback >= 1);
      end
      repeat (TIMEOUT_CYCLES) @(posedge clk);
    join_any
    disable fork;
    if (decoded < 2 || fallback < 1) begin
      $error("after %0d cycles %0d frames left dec_ and %0d left fb_, not 2 and 1", TIMEOUT_CYCLES, decoded, fallback);
      unknown++;
    end

    $display("xcheck: %0d core-clock and %0d fabric-clock samples, %0d frames decoded, %0d sent to fallback",
             core_samples, fabric_samples, decoded, fallback);
    if (unknown == 0) begin
      $display("xcheck: PASS");
    end
    else begin
      $display("xcheck: FAIL, %0d unknown or missing", unknown);
    end
    $finish;
  end

endmodule

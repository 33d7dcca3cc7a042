module mussel_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic         ch_first,
  input  logic         ch_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic [13:0]  dec_status,

  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [127:0] fb_data,
  output logic         fb_last,
  output logic [7:0]   fb_status,

  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int CORES = 4;

  logic reset_n;
  logic link_reset_n;
  logic input_reset_n;
  logic output_reset_n;

  logic [CORES-1:0] core_in_free;
  logic [CORES-1:0] core_in_valid;
  logic [CORES-1:0] core_in_abort;
  logic             core_in_first;
  logic [127:0]     core_in_data;
  logic [7:0]       core_in_sequence;
  logic             core_in_framing;

  logic             config_valid;
  logic [3:0]       config_limit;
  logic             config_fallback;
  logic [31:0]      config_seed;
  logic [59:0]      config_threshold;
  logic [3:0]       cfg_limit;
  logic [59:0]      cfg_threshold;
  logic [31:0]      cfg_seed;
  logic             cfg_fallback;

  logic [CORES-1:0]       core_ret_request;
  logic [CORES-1:0][7:0]  core_sts_sequence;
  logic [CORES-1:0][3:0]  core_sts_iterations;
  logic [CORES-1:0]       core_sts_failed;
  logic [CORES-1:0]       core_sts_framing;
  logic [CORES-1:0]       core_sts_fallback;
  logic [CORES-1:0]       core_ret_grant;
  logic                   core_ret_copy;
  logic [CORES-1:0]       core_ret_valid;
  logic [CORES-1:0]       core_ret_kind;
  logic [CORES-1:0][63:0] core_ret_data;

  logic [1:0]  framing_errors;
  logic        distributor_ready;

  logic        grant_valid;
  logic [7:0]  grant_sequence;
  logic [3:0]  grant_iterations;
  logic        grant_failed;
  logic        grant_framing;
  logic        grant_copy;

  logic        word_valid;
  logic        word_kind;
  logic [7:0]  word_block;
  logic [8:0]  word_half;
  logic [1:0]  word_slot;
  logic [63:0] drain_data;

  logic [7:0]  oldest;
  logic        output_done;
  logic        output_failed;
  logic [3:0]  output_iterations;
  logic        fallback_empty;
  logic        reorder_valid;
  logic        fallback_valid;

  logic        request;
  logic        acknowledge;
  logic [3:0]  transfer_limit;
  logic        transfer_fallback;
  logic [31:0] transfer_seed;
  logic [59:0] transfer_threshold;
  logic [31:0] snapshot_frames;
  logic [31:0] snapshot_failed;
  logic [31:0] snapshot_framing;
  logic [31:0] snapshot_iterations;

  // core-domain reset, and its copy on hclk for the register-block side of the handshake
  mussel_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (reset_n)
  );

  mussel_reset_sync u_link_reset_sync (
    .clk        (hclk),
    .rst_n      (rst_n),
    .rst_sync_n (link_reset_n)
  );

  // ready and valid drop as soon as the reset is asserted, each gated by a synchronizer on its own
  // edge. these may release a cycle apart from u_reset_sync, which is harmless because ch_ready then
  // still waits for a configuration transfer and the valids for a decoded frame
  assign ch_ready = distributor_ready & input_reset_n;
  assign dec_valid = reorder_valid & output_reset_n;
  assign fb_valid = fallback_valid & output_reset_n;

  mussel_distributor u_distributor (
    .clk              (clk),
    .rst_n            (reset_n),
    .rst_pin_n        (rst_n),
    .scan_en          (scan_en),
    .config_valid     (config_valid),
    .config_limit     (config_limit),
    .config_fallback  (config_fallback),
    .config_seed      (config_seed),
    .config_threshold (config_threshold),
    .ch_valid         (ch_valid),
    .ch_ready         (distributor_ready),
    .ch_data          (ch_data),
    .ch_first         (ch_first),
    .ch_last          (ch_last),
    .in_free          (core_in_free),
    .in_valid         (core_in_valid),
    .in_abort         (core_in_abort),
    .in_first         (core_in_first),
    .in_data          (core_in_data),
    .in_sequence      (core_in_sequence),
    .in_framing       (core_in_framing),
    .cfg_limit        (cfg_limit),
    .cfg_fallback     (cfg_fallback),
    .cfg_seed         (cfg_seed),
    .cfg_threshold    (cfg_threshold),
    .framing_errors   (framing_errors),
    .input_reset_n    (input_reset_n)
  );

  mussel_core u_core0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_free        (core_in_free[0]),
    .in_valid       (core_in_valid[0]),
    .in_first       (core_in_first),
    .in_data        (core_in_data),
    .in_sequence    (core_in_sequence),
    .in_framing     (core_in_framing),
    .in_abort       (core_in_abort[0]),
    .cfg_limit      (cfg_limit),
    .cfg_threshold  (cfg_threshold),
    .cfg_seed       (cfg_seed),
    .cfg_fallback   (cfg_fallback),
    .ret_request    (core_ret_request[0]),
    .sts_sequence   (core_sts_sequence[0]),
    .sts_iterations (core_sts_iterations[0]),
    .sts_failed     (core_sts_failed[0]),
    .sts_framing    (core_sts_framing[0]),
    .sts_fallback   (core_sts_fallback[0]),
    .ret_grant      (core_ret_grant[0]),
    .ret_copy       (core_ret_copy),
    .ret_valid      (core_ret_valid[0]),
    .ret_kind       (core_ret_kind[0]),
    .ret_data       (core_ret_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  mussel_core u_core1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_free        (core_in_free[1]),
    .in_valid       (core_in_valid[1]),
    .in_first       (core_in_first),
    .in_data        (core_in_data),
    .in_sequence    (core_in_sequence),
    .in_framing     (core_in_framing),
    .in_abort       (core_in_abort[1]),
    .cfg_limit      (cfg_limit),
    .cfg_threshold  (cfg_threshold),
    .cfg_seed       (cfg_seed),
    .cfg_fallback   (cfg_fallback),
    .ret_request    (core_ret_request[1]),
    .sts_sequence   (core_sts_sequence[1]),
    .sts_iterations (core_sts_iterations[1]),
    .sts_failed     (core_sts_failed[1]),
    .sts_framing    (core_sts_framing[1]),
    .sts_fallback   (core_sts_fallback[1]),
    .ret_grant      (core_ret_grant[1]),
    .ret_copy       (core_ret_copy),
    .ret_valid      (core_ret_valid[1]),
    .ret_kind       (core_ret_kind[1]),
    .ret_data       (core_ret_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  mussel_core u_core2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_free        (core_in_free[2]),
    .in_valid       (core_in_valid[2]),
    .in_first       (core_in_first),
    .in_data        (core_in_data),
    .in_sequence    (core_in_sequence),
    .in_framing     (core_in_framing),
    .in_abort       (core_in_abort[2]),
    .cfg_limit      (cfg_limit),
    .cfg_threshold  (cfg_threshold),
    .cfg_seed       (cfg_seed),
    .cfg_fallback   (cfg_fallback),
    .ret_request    (core_ret_request[2]),
    .sts_sequence   (core_sts_sequence[2]),
    .sts_iterations (core_sts_iterations[2]),
    .sts_failed     (core_sts_failed[2]),
    .sts_framing    (core_sts_framing[2]),
    .sts_fallback   (core_sts_fallback[2]),
    .ret_grant      (core_ret_grant[2]),
    .ret_copy       (core_ret_copy),
    .ret_valid      (core_ret_valid[2]),
    .ret_kind       (core_ret_kind[2]),
    .ret_data       (core_ret_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  mussel_core u_core3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_free        (core_in_free[3]),
    .in_valid       (core_in_valid[3]),
    .in_first       (core_in_first),
    .in_data        (core_in_data),
    .in_sequence    (core_in_sequence),
    .in_framing     (core_in_framing),
    .in_abort       (core_in_abort[3]),
    .cfg_limit      (cfg_limit),
    .cfg_threshold  (cfg_threshold),
    .cfg_seed       (cfg_seed),
    .cfg_fallback   (cfg_fallback),
    .ret_request    (core_ret_request[3]),
    .sts_sequence   (core_sts_sequence[3]),
    .sts_iterations (core_sts_iterations[3]),
    .sts_failed     (core_sts_failed[3]),
    .sts_framing    (core_sts_framing[3]),
    .sts_fallback   (core_sts_fallback[3]),
    .ret_grant      (core_ret_grant[3]),
    .ret_copy       (core_ret_copy),
    .ret_valid      (core_ret_valid[3]),
    .ret_kind       (core_ret_kind[3]),
    .ret_data       (core_ret_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // own chains are stitched in layout
  assign scan_out[39:32] = '0;

  mussel_drain_control u_drain_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .ret_request      (core_ret_request),
    .sts_sequence     (core_sts_sequence),
    .sts_iterations   (core_sts_iterations),
    .sts_failed       (core_sts_failed),
    .sts_framing      (core_sts_framing),
    .sts_fallback     (core_sts_fallback),
    .ret_valid        (core_ret_valid),
    .ret_kind         (core_ret_kind),
    .ret_data         (core_ret_data),
    .ret_grant        (core_ret_grant),
    .ret_copy         (core_ret_copy),
    .oldest           (oldest),
    .output_done      (output_done),
    .fallback_empty   (fallback_empty),
    .grant_valid      (grant_valid),
    .grant_sequence   (grant_sequence),
    .grant_iterations (grant_iterations),
    .grant_failed     (grant_failed),
    .grant_framing    (grant_framing),
    .grant_copy       (grant_copy),
    .word_valid       (word_valid),
    .word_kind        (word_kind),
    .word_block       (word_block),
    .word_half        (word_half),
    .word_slot        (word_slot),
    .drain_data       (drain_data)
  );

  mussel_reorder u_reorder (
    .clk               (clk),
    .rst_n             (reset_n),
    .rst_pin_n         (rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_slot        (grant_sequence[1:0]),
    .grant_iterations  (grant_iterations),
    .grant_failed      (grant_failed),
    .grant_framing     (grant_framing),
    .word_valid        (word_valid),
    .word_kind         (word_kind),
    .word_block        (word_block),
    .word_slot         (word_slot),
    .drain_data        (drain_data),
    .dec_valid         (reorder_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .dec_status        (dec_status),
    .output_reset_n    (output_reset_n),
    .oldest            (oldest),
    .output_done       (output_done),
    .output_failed     (output_failed),
    .output_iterations (output_iterations)
  );

  mussel_fallback_buffer u_fallback_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .grant_valid    (grant_valid),
    .grant_copy     (grant_copy),
    .grant_sequence (grant_sequence),
    .word_valid     (word_valid),
    .word_kind      (word_kind),
    .word_block     (word_block),
    .word_half      (word_half),
    .drain_data     (drain_data),
    .fb_valid       (fallback_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .fb_last        (fb_last),
    .fb_status      (fb_status),
    .empty          (fallback_empty)
  );

  mussel_config_link u_config_link (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .request             (request),
    .acknowledge         (acknowledge),
    .transfer_limit      (transfer_limit),
    .transfer_fallback   (transfer_fallback),
    .transfer_seed       (transfer_seed),
    .transfer_threshold  (transfer_threshold),
    .output_done         (output_done),
    .output_failed       (output_failed),
    .output_iterations   (output_iterations),
    .framing_errors      (framing_errors),
    .config_valid        (config_valid),
    .config_limit        (config_limit),
    .config_fallback     (config_fallback),
    .config_seed         (config_seed),
    .config_threshold    (config_threshold),
    .snapshot_frames     (snapshot_frames),
    .snapshot_failed     (snapshot_failed),
    .snapshot_framing    (snapshot_framing),
    .snapshot_iterations (snapshot_iterations)
  );

  mussel_register_block u_register_block (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .link_reset_n        (link_reset_n),
    .scan_en             (scan_en),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hready              (ahb_hready),
    .hwdata              (ahb_hwdata),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .hrdata              (ahb_hrdata),
    .request             (request),
    .acknowledge         (acknowledge),
    .transfer_limit      (transfer_limit),
    .transfer_fallback   (transfer_fallback),
    .transfer_seed       (transfer_seed),
    .transfer_threshold  (transfer_threshold),
    .snapshot_frames     (snapshot_frames),
    .snapshot_failed     (snapshot_failed),
    .snapshot_framing    (snapshot_framing),
    .snapshot_iterations (snapshot_iterations)
  );

  mussel_pass_through u_pass_through (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule

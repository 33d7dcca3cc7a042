module mussel_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        grant_valid,
  input  logic [1:0]  grant_slot,
  input  logic [3:0]  grant_iterations,
  input  logic        grant_failed,
  input  logic        grant_framing,

  input  logic        word_valid,
  input  logic        word_kind,
  input  logic [7:0]  word_block,
  input  logic [1:0]  word_slot,
  input  logic [63:0] drain_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic [13:0] dec_status,

  output logic        output_reset_n,

  output logic [7:0]  oldest,
  output logic        output_done,
  output logic        output_failed,
  output logic [3:0]  output_iterations
);

  localparam logic [6:0] LAST_WORD = 7'd127;

  logic [3:0]       slot_ready;
  logic [3:0][3:0]  slot_iterations;
  logic [3:0]       slot_failed;
  logic [3:0]       slot_framing;

  logic             user_block;
  logic [1:0]       write_bank;
  logic [1:0]       read_bank;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;

  logic [1:0]       read_slot;
  logic [6:0]       read_word;
  logic             room;
  logic             issue;
  logic             pending;
  logic             pending_bank;
  logic             pending_last;
  logic             landing;
  logic             landing_bank;
  logic             landing_last;
  logic [13:0]      oldest_status;

  // drain writes, decided a cycle ahead of the memories
  assign user_block = word_valid & ~word_kind & ~word_block[7];
  assign write_bank[0] = user_block & ~word_block[0];
  assign write_bank[1] = user_block & word_block[0];

  // the drain never waits, so the output read gives way when both want one bank
  assign issue = slot_ready[read_slot] & room & ~write_bank[read_word[0]];
  assign read_bank[0] = issue & ~read_word[0];
  assign read_bank[1] = issue & read_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= write_bank[bank] | read_bank[bank];
        bank_write[bank] <= write_bank[bank];
        bank_address[bank] <= write_bank[bank] ? {word_slot, word_block[6:1]} : {read_slot, read_word[6:1]};
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mussel_ram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (drain_data),
      .read_data  (bank_data[bank])
    );
  end

  // slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end
    else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (user_block && word_block[6:0] == LAST_WORD && word_slot == 2'(slot)) begin
          slot_ready[slot] <= 1'b1;
        end
        else if (issue && read_word == LAST_WORD && read_slot == 2'(slot)) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_iterations <= '0;
      slot_failed <= '0;
      slot_framing <= '0;
    end
    else if (grant_valid) begin
      slot_iterations[grant_slot] <= grant_iterations;
      slot_failed[grant_slot] <= grant_failed;
      slot_framing[grant_slot] <= grant_framing;
    end
  end

  // output read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= '0;
      pending <= 1'b0;
      pending_bank <= 1'b0;
      pending_last <= 1'b0;
      landing <= 1'b0;
      landing_bank <= 1'b0;
      landing_last <= 1'b0;
    end
    else begin
      if (issue) begin
        read_word <= read_word + 7'd1;
        if (read_word == LAST_WORD) begin
          read_slot <= read_slot + 2'd1;
        end
      end
      pending <= issue;
      pending_bank <= read_word[0];
      pending_last <= read_word == LAST_WORD;
      landing <= pending;
      landing_bank <= pending_bank;
      landing_last <= pending_last;
    end
  end

  assign oldest_status = {slot_framing[oldest[1:0]], slot_failed[oldest[1:0]], slot_iterations[oldest[1:0]], oldest};

  mussel_output_queue #(
    .WIDTH  (64),
    .DEPTH  (6),
    .START  (2),
    .STATUS (14)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pending    (pending),
    .push       (landing),
    .push_data  (bank_data[landing_bank]),
    .push_last  (landing_last),
    .status     (oldest_status),
    .room       (room),
    .out_valid  (dec_valid),
    .out_ready  (dec_ready),
    .out_data   (dec_data),
    .out_last   (dec_last),
    .out_status (dec_status)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      output_done <= 1'b0;
      output_failed <= 1'b0;
      output_iterations <= '0;
    end
    else begin
      output_done <= dec_valid & dec_ready & dec_last;
      output_failed <= dec_status[12];
      output_iterations <= dec_status[11:8];
      if (output_done) begin
        oldest <= oldest + 8'd1;
      end
    end
  end

  // a synchronizer of its own keeps the gating of dec_valid and fb_valid local to the east edge
  mussel_reset_sync u_port_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .rst_sync_n (output_reset_n)
  );

endmodule

package mussel_gating_pkg;

  // by partition instance path
  bit frame_waiting [string];
  bit loop_gate_found [string];

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

// A finished frame waits for its grant while ret_request is high, and no other frame of the
// partition decodes meanwhile. Sampled on the falling edge, so that the gate monitor reads a
// settled value at the next rising edge.
module mussel_gating_port_monitor (
  input logic clk,
  input logic rst_n,
  input logic ret_request
);

  string core;
  bit reset_seen = 1'b0;
  int live_edges = 0;
  bit gate_checked = 1'b0;

  initial begin
    core = mussel_gating_pkg::parent($sformatf("%m"));
  end

  // the partition registers rst_n once more inside
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      live_edges = 0;
    end
    else if (live_edges < 2) begin
      live_edges++;
    end
  end

  always @(negedge clk) begin
    if (!gate_checked) begin
      gate_checked = 1'b1;
      if (!mussel_gating_pkg::loop_gate_found.exists(core)) begin
        $error("%s: no clock gate of the loop pipeline found to watch", core);
      end
    end
    mussel_gating_pkg::frame_waiting[core] = reset_seen && live_edges >= 2 && rst_n === 1'b1 && ret_request === 1'b1;
  end

endmodule

// Bound into every clock gate, of which only the loop pipeline's checks. Its enable is sampled
// as the latch holds it, before the rising edge.
module mussel_gating_gate_monitor (
  input logic CLK,
  input logic ENA
);

  localparam string LOOP_GATE = ".u_loop.u_gate.u_icg";

  string gate;
  string core = "";

  initial begin
    gate = mussel_gating_pkg::parent($sformatf("%m"));
    if (gate.len() > LOOP_GATE.len() && gate.substr(gate.len() - LOOP_GATE.len(), gate.len() - 1) == LOOP_GATE) begin
      core = gate.substr(0, gate.len() - LOOP_GATE.len() - 1);
      mussel_gating_pkg::loop_gate_found[core] = 1'b1;
    end
  end

  always @(posedge CLK) begin
    if (core != "" && mussel_gating_pkg::frame_waiting.exists(core) && mussel_gating_pkg::frame_waiting[core] && ENA !== 1'b0) begin
      $error("%s: loop pipeline clock enabled while a finished frame waits for its grant", core);
    end
  end

endmodule

bind mussel_core mussel_gating_port_monitor u_gating_port_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .ret_request (ret_request)
);

bind ICGx1_ASAP7_75t_L mussel_gating_gate_monitor u_gating_gate_monitor (
  .CLK (CLK),
  .ENA (ENA)
);

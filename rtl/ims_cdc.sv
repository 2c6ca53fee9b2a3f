// Messages go from the hclk registers to clk, and status snapshots come back. Each
// direction has a level request and acknowledge pair through ims_sync. The sender loads
// its transfer register only while the pair is idle, so the receiver copies it whole
// once it sees the request. A send that finds the pair busy waits in a register of its
// own kind, so the bus never waits. A reset of one domain alone never clears a pair, so
// a message in flight is delivered after the release, and only both resets together
// (power-on reset) return the pairs to idle.
module ims_cdc (
  // hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        h_send,
  input  logic        h_kind,
  input  logic [1:0]  h_mode,
  input  logic [15:0] h_thresh,
  input  logic [4:0]  h_rank,
  input  logic [2:0]  h_smooth,
  input  logic [2:0]  h_irq_en,
  input  logic [2:0]  h_irq_clear,
  output logic        h_busy,
  output logic [2:0]  h_st_irq,
  output logic [2:0]  h_st_status,
  output logic [31:0] h_st_chirps,
  output logic [31:0] h_st_aborts,
  output logic [31:0] h_st_dropped,
  output logic [31:0] h_st_excised,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        c_power_on,
  output logic        c_cfg_valid,
  output logic [1:0]  c_mode,
  output logic [15:0] c_thresh,
  output logic [4:0]  c_rank,
  output logic [2:0]  c_smooth,
  output logic        c_irq_valid,
  output logic [2:0]  c_irq_en,
  output logic [2:0]  c_irq_clear,
  input  logic [2:0]  c_st_irq,
  input  logic [2:0]  c_st_status,
  input  logic [31:0] c_st_chirps,
  input  logic [31:0] c_st_aborts,
  input  logic [31:0] c_st_dropped,
  input  logic [31:0] c_st_excised
);

  // reset state of both domains
  logic hclk_held;
  logic clk_held;
  logic clk_reset_seen;
  logic clk_stopped;
  logic h_clk_held;
  logic c_hclk_held;
  logic h_clear;
  logic c_clear;

  always_ff @(posedge hclk) begin
    hclk_held <= !hrst_n;
  end

  always_ff @(posedge clk) begin
    clk_held <= !rst_n;
  end

  // The first flop samples a reset that asserts between edges, so the take
  // below waits for the second. clk_held stays reserved for the crossing.
  always_ff @(posedge clk) begin
    clk_reset_seen <= !rst_n;
    clk_stopped <= clk_reset_seen;
  end

  // The handshake synchronizers have no reset, so each side always sees the other's
  // true level. A cleared synchronizer would show an idle partner during its own reset.
  ims_sync u_clk_held_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(clk_held),
    .q(h_clk_held)
  );

  ims_sync u_hclk_held_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(hclk_held),
    .q(c_hclk_held)
  );

  // power-on reset, seen in each domain
  assign h_clear = !hrst_n && h_clk_held;
  assign c_clear = !rst_n && c_hclk_held;
  assign c_power_on = c_clear;

  // message handshake
  logic request;
  logic h_acknowledge;
  logic acknowledge;
  logic c_request;
  logic take;

  ims_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(c_request)
  );

  ims_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(h_acknowledge)
  );

  // waiting messages
  // One commit and one interrupt message can wait. A later commit replaces the
  // waiting one, and interrupt clears are merged. A clear written while the
  // clk side is seen in reset is dropped, since rst_n has cleared its events.
  // The path is busy while a message is in flight or the clk side is seen in
  // reset, so a message written during rst_n waits and the latest commit wins.
  // h_busy, which COMMIT reads, counts the messages alone.
  logic        path_busy;
  logic        send_commit;
  logic        send_interrupt;
  logic        send_direct;
  logic        load;
  logic [2:0]  irq_clear_live;
  logic        commit_waiting;
  logic [1:0]  commit_mode;
  logic [15:0] commit_thresh;
  logic [4:0]  commit_rank;
  logic [2:0]  commit_smooth;
  logic        interrupt_waiting;
  logic [2:0]  interrupt_clear;

  assign path_busy = request || h_acknowledge || h_clk_held;
  assign h_busy = request || h_acknowledge || commit_waiting || interrupt_waiting;

  assign send_commit = !path_busy && commit_waiting;
  assign send_interrupt = !path_busy && !commit_waiting && interrupt_waiting;
  assign send_direct = !path_busy && !commit_waiting && !interrupt_waiting && h_send;
  assign load = send_commit || send_interrupt || send_direct;
  assign irq_clear_live = h_clk_held ? 3'd0 : h_irq_clear;

  always_ff @(posedge hclk) begin
    if (!hrst_n || h_clear) begin
      commit_waiting <= 1'b0;
    end else if (h_send && !h_kind && !send_direct) begin
      commit_waiting <= 1'b1;
    end else if (send_commit) begin
      commit_waiting <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_send && !h_kind) begin
      commit_mode <= h_mode;
      commit_thresh <= h_thresh;
      commit_rank <= h_rank;
      commit_smooth <= h_smooth;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n || h_clear) begin
      interrupt_waiting <= 1'b0;
    end else if (h_send && h_kind && !send_direct) begin
      interrupt_waiting <= 1'b1;
    end else if (send_interrupt) begin
      interrupt_waiting <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_send && h_kind && !send_direct) begin
      interrupt_clear <= ((interrupt_waiting && !send_interrupt && !h_clk_held) ? interrupt_clear : 3'd0) | irq_clear_live;
    end else if (h_clk_held) begin
      interrupt_clear <= 3'd0;
    end
  end

  // message transfer register
  // Power-on reset loads the registers' reset values, which hresetn has
  // already put on h_mode to h_irq_en.
  logic        transfer_kind;
  logic [1:0]  transfer_mode;
  logic [15:0] transfer_thresh;
  logic [4:0]  transfer_rank;
  logic [2:0]  transfer_smooth;
  logic [2:0]  transfer_irq_en;
  logic [2:0]  transfer_irq_clear;

  always_ff @(posedge hclk) begin
    if (h_clear) begin
      transfer_kind <= 1'b0;
      transfer_mode <= h_mode;
      transfer_thresh <= h_thresh;
      transfer_rank <= h_rank;
      transfer_smooth <= h_smooth;
      transfer_irq_en <= h_irq_en;
      transfer_irq_clear <= 3'd0;
    end else if (send_commit) begin
      transfer_kind <= 1'b0;
      transfer_mode <= commit_mode;
      transfer_thresh <= commit_thresh;
      transfer_rank <= commit_rank;
      transfer_smooth <= commit_smooth;
    end else if (send_interrupt) begin
      transfer_kind <= 1'b1;
      transfer_irq_en <= h_irq_en;
      transfer_irq_clear <= h_clk_held ? 3'd0 : interrupt_clear;
    end else if (send_direct) begin
      transfer_kind <= h_kind;
      transfer_mode <= h_mode;
      transfer_thresh <= h_thresh;
      transfer_rank <= h_rank;
      transfer_smooth <= h_smooth;
      transfer_irq_en <= h_irq_en;
      transfer_irq_clear <= irq_clear_live;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_clear) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (h_acknowledge) begin
      request <= 1'b0;
    end
  end

  // message receive
  // A message is taken only while both domains run. Taken during rst_n an interrupt
  // message would be lost, and while hclk is held a request may still be a stale one
  // from before a reset of both domains. The take waits on flops alone, so a reset
  // that asserts near an edge cannot split a copy.
  assign take = c_request && !acknowledge && !clk_stopped && !c_hclk_held;

  always_ff @(posedge clk) begin
    if (c_clear) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!c_request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      c_mode <= transfer_mode;
      c_thresh <= transfer_thresh;
      c_rank <= transfer_rank;
      c_smooth <= transfer_smooth;
      c_irq_en <= transfer_irq_en;
      c_irq_clear <= transfer_irq_clear;
    end
  end

  always_ff @(posedge clk) begin
    c_cfg_valid <= take && !transfer_kind;
    c_irq_valid <= take && transfer_kind;
  end

  // snapshot handshake
  logic snapshot_request;
  logic h_snapshot_request;
  logic snapshot_acknowledge;
  logic c_snapshot_acknowledge;
  logic snapshot_load;
  logic snapshot_copy;

  ims_sync u_snapshot_request_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(snapshot_request),
    .q(h_snapshot_request)
  );

  ims_sync u_snapshot_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(snapshot_acknowledge),
    .q(c_snapshot_acknowledge)
  );

  // snapshot transfer register
  logic [2:0]  snapshot_irq;
  logic [2:0]  snapshot_status;
  logic [31:0] snapshot_chirps;
  logic [31:0] snapshot_aborts;
  logic [31:0] snapshot_dropped;
  logic [31:0] snapshot_excised;

  assign snapshot_load = !snapshot_request && !c_snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_irq <= c_st_irq;
      snapshot_status <= c_st_status;
      snapshot_chirps <= c_st_chirps;
      snapshot_aborts <= c_st_aborts;
      snapshot_dropped <= c_st_dropped;
      snapshot_excised <= c_st_excised;
    end
  end

  always_ff @(posedge clk) begin
    if (c_clear) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (c_snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end
  end

  // snapshot receive
  assign snapshot_copy = h_snapshot_request && !snapshot_acknowledge;

  always_ff @(posedge hclk) begin
    if (h_clear) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_copy) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!h_snapshot_request) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // A snapshot that arrives during hresetn is acknowledged but not kept, so the
  // registers read 0 until the first snapshot after the release.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      h_st_irq <= '0;
      h_st_status <= '0;
      h_st_chirps <= '0;
      h_st_aborts <= '0;
      h_st_dropped <= '0;
      h_st_excised <= '0;
    end else if (snapshot_copy) begin
      h_st_irq <= snapshot_irq;
      h_st_status <= snapshot_status;
      h_st_chirps <= snapshot_chirps;
      h_st_aborts <= snapshot_aborts;
      h_st_dropped <= snapshot_dropped;
      h_st_excised <= snapshot_excised;
    end
  end

endmodule

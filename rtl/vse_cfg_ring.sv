// Configuration ring on cfg_clk. An update copies the ring to the shadow registers and
// toggles update_toggle, after which the core takes the shadow. A capture toggles
// capture_toggle, and the ring is loaded with the core's held status word when the core
// toggles back. While the core is in reset, as this side sees it through core_level, an
// update's toggle and a capture's request are held and sent once the core has left reset;
// a capture whose answer the core's reset cut off is asked again then. A capture asked
// for while one is pending, or on the edge that answers one, is not answered.
module vse_cfg_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_din,
  output logic        cfg_dout,
  output logic        in_reset,
  output logic        update_toggle,
  output logic [11:0] beam,
  output logic [3:0]  lm_scale,
  output logic [7:0]  word_penalty,
  output logic        bist_start,
  output logic        capture_toggle,
  input  logic        capture_done_toggle,
  input  logic        core_in_reset,
  input  logic [63:0] status_held
);

  localparam logic [11:0] BEAM_DEFAULT = 12'd400;
  localparam logic [3:0]  LM_SCALE_DEFAULT = 4'd4;
  localparam logic [7:0]  WORD_PENALTY_DEFAULT = 8'd0;
  localparam logic [63:0] RING_DEFAULT = {39'd0, 1'b0, WORD_PENALTY_DEFAULT, LM_SCALE_DEFAULT,
                                          BEAM_DEFAULT};

  logic [63:0] ring;
  logic        bist_run;
  logic        pending;
  logic        update_held;
  logic [1:0]  update_recent;
  logic        capture_held;
  logic        core_level;
  logic        done_sync;
  logic        done_late;
  logic        done_seen;

  // Crossings from the core
  vse_sync #(.RESET_VALUE(1'b1)) u_sync_core_level (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_level)
  );

  vse_sync u_sync_done (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_done_toggle),
    .q     (done_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_late <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_late <= done_sync;
      done_seen <= done_late;
    end
  end

  logic update_request;
  logic capture_request;
  logic answer;

  assign update_request = cfg_update & ~cfg_shift;
  assign capture_request = cfg_update & cfg_shift;
  assign answer = pending & ~core_level & (done_late != done_seen);

  // Ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= RING_DEFAULT;
    end else if (answer) begin
      ring <= status_held;
    end else if (cfg_shift && !cfg_update) begin
      ring <= {ring[62:0], cfg_din};
    end
  end

  assign cfg_dout = ring[63];

  // Shadow registers. bist_start marks an update that took bist_run from 0 to 1. The
  // shadow is written on the update's edge; its toggle goes out on that edge when the
  // core is out of reset, and otherwise waits in update_held until it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= BEAM_DEFAULT;
      lm_scale <= LM_SCALE_DEFAULT;
      word_penalty <= WORD_PENALTY_DEFAULT;
      bist_run <= 1'b0;
      bist_start <= 1'b0;
    end else if (update_request) begin
      beam <= ring[11:0];
      lm_scale <= ring[15:12];
      word_penalty <= ring[23:16];
      bist_run <= ring[24];
      bist_start <= ring[24] & ~bist_run;
    end
  end

  // A toggle sent in the three edges before core_level rises may have reached the core
  // in reset, or just before it, so it is sent again after the reset; the core takes the
  // same shadow twice at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_held <= 1'b0;
      update_recent <= 2'd0;
      update_toggle <= 1'b0;
    end else if (core_level) begin
      update_held <= update_held | update_request | (update_recent != 2'd0);
      update_recent <= 2'd0;
    end else if (update_held || update_request) begin
      update_held <= 1'b0;
      update_recent <= 2'd3;
      update_toggle <= ~update_toggle;
    end else if (update_recent != 2'd0) begin
      update_recent <= update_recent - 2'd1;
    end
  end

  // Status capture. A request waits in capture_held while the core is in reset, and is
  // sent once the core is out of reset.
  // A pending capture that meets a reset of the core goes back to waiting, since the
  // core drops a request that arrives while it is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_held <= 1'b0;
      pending <= 1'b0;
      capture_toggle <= 1'b0;
    end else if (core_level) begin
      capture_held <= capture_held | pending | capture_request;
      pending <= 1'b0;
    end else if (answer) begin
      pending <= 1'b0;
    end else if (!pending && (capture_held || capture_request)) begin
      capture_held <= 1'b0;
      pending <= 1'b1;
      capture_toggle <= ~capture_toggle;
    end
  end

  // In-reset level for the core, low from the first cycle after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

endmodule

// Score loader. Every accepted beat is written to both score buffers at {half, beat}, and a
// good frame (am_tlast on exactly its 256th beat) is handed to the core by toggling
// frame_toggle, with its half and utterance flags held. The core returns halves, oldest
// first, on free_toggle.
//
// Resynchronization: after our own reset, or when the core's link level falls (core reset
// or BIST), we drop the frame state, wait eight cycles so that every stale synchronizer
// value has drained, and then raise link_req. in_reset stays high through those cycles
// after our own reset, so the core always sees it. The core raises its link level only
// after it has finished the frame it was searching and dropped the others, and we accept
// beats only while that level is high, so a reset at either end or a BIST request
// restarts the handshake with both halves free.
module vse_score_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] am_tdata,
  input  logic        am_tvalid,
  output logic        am_tready,
  input  logic        am_tlast,
  input  logic [1:0]  am_tuser,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        in_reset,
  output logic        link_req,
  output logic        frame_toggle,
  output logic        frame_half,
  output logic        frame_first,
  output logic        frame_last,
  output logic [3:0]  frames_bad_gray,
  input  logic        core_link,
  input  logic        free_toggle
);

  logic       link_sync;
  logic       free_sync;
  logic       free_late;
  logic       free_seen;
  logic       run;
  logic       settling;
  logic [2:0] settle_count;
  logic [7:0] beat;
  logic       discard;
  logic       write_half;
  logic [1:0] full;
  logic       good_q;

  // Crossings from the core
  vse_sync u_sync_link (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_link),
    .q     (link_sync)
  );

  vse_sync u_sync_free (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (free_toggle),
    .q     (free_sync)
  );

  // Beat classification
  logic serving;
  logic abandon;
  logic free_event;
  logic accept;
  logic last_beat;
  logic good;
  logic bad;

  assign serving = run & link_sync;
  assign abandon = run & ~link_sync;
  assign free_event = serving & (free_late != free_seen);
  assign am_tready = serving & (discard | (full != 2'd2));
  assign accept = am_tvalid & am_tready;
  assign last_beat = accept & ~discard & (beat == 8'd255);
  assign good = last_beat & am_tlast;
  assign bad = (accept & ~discard & am_tlast & (beat != 8'd255))
             | (last_beat & ~am_tlast)
             | (abandon & ~discard & (beat != 8'd0));

  // Link handshake with the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      settling <= 1'b1;
      settle_count <= 3'd0;
      link_req <= 1'b0;
      run <= 1'b0;
    end else begin
      if (settling) begin
        settle_count <= settle_count + 3'd1;
        if (settle_count == 3'd7) begin
          in_reset <= 1'b0;
          settling <= 1'b0;
          link_req <= 1'b1;
        end
      end
      if (link_req & link_sync) begin
        link_req <= 1'b0;
        run <= 1'b1;
      end
      if (abandon) begin
        run <= 1'b0;
        settling <= 1'b1;
      end
    end
  end

  // Free halves. The toggle is followed without effect while the link is down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_late <= 1'b0;
      free_seen <= 1'b0;
    end else begin
      free_late <= free_sync;
      free_seen <= free_late;
    end
  end

  // Frame assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 8'd0;
      discard <= 1'b0;
      write_half <= 1'b0;
      full <= 2'd0;
    end else if (abandon) begin
      beat <= 8'd0;
      discard <= discard | (beat != 8'd0);
      write_half <= 1'b0;
      full <= 2'd0;
    end else begin
      full <= full + {1'b0, good} - {1'b0, free_event};
      if (good) begin
        write_half <= ~write_half;
      end
      if (accept) begin
        if (discard) begin
          discard <= ~am_tlast;
        end else if (am_tlast | (beat == 8'd255)) begin
          beat <= 8'd0;
          discard <= ~am_tlast;
        end else begin
          beat <= beat + 8'd1;
        end
      end
    end
  end

  // Score buffer write, one cycle after the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_addr <= {write_half, beat};
      wr_data <= am_tdata;
    end
  end

  // Frame hand-over. The flags are held from the last beat, and the toggle
  // follows in the cycle that writes that beat.
  always_ff @(posedge clk) begin
    if (good) begin
      frame_half <= write_half;
      frame_first <= am_tuser[0];
      frame_last <= am_tuser[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_q <= 1'b0;
      frame_toggle <= 1'b0;
    end else begin
      good_q <= good;
      if (good_q) begin
        frame_toggle <= ~frame_toggle;
      end
    end
  end

  // Bad-frame counter, Gray coded for its crossing, saturating at 15
  logic [3:0] bad_count;
  logic [3:0] bad_next;

  assign bad_count = {frames_bad_gray[3],
                      ^frames_bad_gray[3:2],
                      ^frames_bad_gray[3:1],
                      ^frames_bad_gray[3:0]};
  assign bad_next = bad_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_bad_gray <= 4'd0;
    end else if (bad & (bad_count != 4'd15)) begin
      frames_bad_gray <= bad_next ^ (bad_next >> 1);
    end
  end

endmodule

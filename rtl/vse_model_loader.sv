// Model loader. A packet's header beat names the table and the first entry, and each
// following beat (two, low half first, for the 64-bit tables) writes one entry through
// the functional memory ports a cycle later. Entries beyond a table's end, packets for
// tables 5 to 15 and an unfinished 64-bit entry at ml_tlast are dropped.
module vse_model_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ml_tdata,
  input  logic        ml_tvalid,
  output logic        ml_tready,
  input  logic        ml_tlast,
  input  logic        allow,
  output logic        busy,
  output logic        model_we,
  output logic        tree0_we,
  output logic        tree1_we,
  output logic        bigram_we,
  output logic        words_we,
  output logic        trans_we,
  output logic [8:0]  addr,
  output logic [63:0] wdata
);

  localparam logic [3:0] MODEL = 4'd0;
  localparam logic [3:0] TREE = 4'd1;
  localparam logic [3:0] BIGRAM = 4'd2;
  localparam logic [3:0] WORDS = 4'd3;
  localparam logic [3:0] TRANS = 4'd4;

  logic        in_packet;
  logic [3:0]  table_id;
  logic [9:0]  index;
  logic        beyond;
  logic        high_next;
  logic [31:0] low_half;

  assign ml_tready = allow | in_packet;
  assign busy = in_packet | model_we | tree0_we | tree1_we | bigram_we | words_we | trans_we;

  logic accept;
  logic header;
  logic wide;
  logic entry_done;
  logic last_entry;
  logic start_beyond;

  assign accept = ml_tvalid & ml_tready;
  assign header = accept & ~in_packet;
  assign wide = (table_id == TREE) || (table_id == BIGRAM);
  assign entry_done = accept & in_packet & ~beyond & (~wide | high_next);

  // Table ends
  always_comb begin
    case (table_id)
      MODEL:   last_entry = (index[8:0] == 9'd511);
      TREE:    last_entry = (index == 10'd1023);
      BIGRAM:  last_entry = (index[8:0] == 9'd511);
      WORDS:   last_entry = (index[7:0] == 8'd255);
      default: last_entry = (index[2:0] == 3'd7);
    endcase
  end

  always_comb begin
    case (ml_tdata[31:28])
      MODEL:   start_beyond = (ml_tdata[15:9] != 7'd0);
      TREE:    start_beyond = (ml_tdata[15:10] != 6'd0);
      BIGRAM:  start_beyond = (ml_tdata[15:9] != 7'd0);
      WORDS:   start_beyond = (ml_tdata[15:8] != 8'd0);
      TRANS:   start_beyond = (ml_tdata[15:3] != 13'd0);
      default: start_beyond = 1'b1;
    endcase
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      table_id <= 4'd0;
      index <= 10'd0;
      beyond <= 1'b0;
      high_next <= 1'b0;
    end else if (header) begin
      in_packet <= ~ml_tlast;
      table_id <= ml_tdata[31:28];
      index <= ml_tdata[9:0];
      beyond <= start_beyond;
      high_next <= 1'b0;
    end else if (accept) begin
      in_packet <= ~ml_tlast;
      if (entry_done) begin
        index <= index + 10'd1;
        beyond <= last_entry;
        high_next <= 1'b0;
      end else if (wide) begin
        high_next <= ~high_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_packet && wide && !high_next) begin
      low_half <= ml_tdata;
    end
  end

  // Table writes, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_we <= 1'b0;
      tree0_we <= 1'b0;
      tree1_we <= 1'b0;
      bigram_we <= 1'b0;
      words_we <= 1'b0;
      trans_we <= 1'b0;
    end else begin
      model_we <= entry_done && table_id == MODEL;
      tree0_we <= entry_done && table_id == TREE && !index[0];
      tree1_we <= entry_done && table_id == TREE && index[0];
      bigram_we <= entry_done && table_id == BIGRAM;
      words_we <= entry_done && table_id == WORDS;
      trans_we <= entry_done && table_id == TRANS;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_done) begin
      addr <= (table_id == TREE) ? index[9:1] : index[8:0];
      wdata <= {ml_tdata, wide ? low_half : ml_tdata};
    end
  end

endmodule

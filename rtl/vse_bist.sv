// Memory BIST. March C- runs on all 13 macros in parallel through their BIST ports, one
// operation a cycle on a shared bus, with the elements w0 up, r0 w1 up, r1 w0 up, r0 w1
// down, r1 w0 down and r0 up. Each read is compared with its background two cycles later in the macro's capture
// register, and a mismatch sets that macro's fail bit. The word index has 256 rows, so it
// is left out of the operations on the upper half of the address range.
module vse_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        finished,
  output logic [12:0] fail,
  output logic        bist_en,
  output logic        mem_en,
  output logic        words_en,
  output logic        write,
  output logic        read,
  output logic [8:0]  addr,
  output logic        data,
  input  logic [31:0] score0_rdata,
  input  logic [31:0] score1_rdata,
  input  logic [31:0] model0_rdata,
  input  logic [31:0] model1_rdata,
  input  logic [63:0] list0a_rdata,
  input  logic [63:0] list0b_rdata,
  input  logic [63:0] list1a_rdata,
  input  logic [63:0] list1b_rdata,
  input  logic [63:0] tree0_rdata,
  input  logic [63:0] tree1_rdata,
  input  logic [63:0] bigram_rdata,
  input  logic [31:0] words_rdata,
  input  logic [63:0] trace_rdata
);

  logic       sequencing;
  logic [2:0] element;
  logic [8:0] count;
  logic       second;
  logic [1:0] drain;

  // Current step of the March
  logic two_ops;
  logic down;
  logic step_read;
  logic background;
  logic step_data;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign step_read = (element == 3'd5) || (two_ops && !second);
  assign background = (element == 3'd2) || (element == 3'd4);
  assign step_data = step_read ? background : (two_ops & ~background);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      sequencing <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
      drain <= 2'd0;
    end else if (start) begin
      bist_en <= 1'b1;
      sequencing <= 1'b1;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
      drain <= 2'd0;
    end else if (sequencing) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 9'd1;
        if (count == 9'd511) begin
          if (element == 3'd5) begin
            sequencing <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (bist_en) begin
      drain <= drain + 2'd1;
      if (drain == 2'd3) begin
        bist_en <= 1'b0;
      end
    end
  end

  // Operation on the macro pins, one cycle after its step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      mem_en <= sequencing;
      write <= sequencing & ~step_read;
      read <= sequencing & step_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencing) begin
      addr <= down ? ~count : count;
      data <= step_data;
    end
  end

  assign words_en = mem_en & ~addr[8];

  // Compare pipeline. A read's data reaches the capture register two cycles on,
  // and the data pin of a read carries the background it expects.
  logic check1;
  logic check2;
  logic expect1;
  logic expect2;
  logic lower1;
  logic lower2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1 <= 1'b0;
      check2 <= 1'b0;
    end else begin
      check1 <= mem_en & read;
      check2 <= check1;
    end
  end

  always_ff @(posedge clk) begin
    expect1 <= data;
    expect2 <= expect1;
    lower1 <= ~addr[8];
    lower2 <= lower1;
  end

  logic [12:0] mismatch;

  assign mismatch[0] = expect2 ? ~&score0_rdata : |score0_rdata;
  assign mismatch[1] = expect2 ? ~&score1_rdata : |score1_rdata;
  assign mismatch[2] = expect2 ? ~&model0_rdata : |model0_rdata;
  assign mismatch[3] = expect2 ? ~&model1_rdata : |model1_rdata;
  assign mismatch[4] = expect2 ? ~&list0a_rdata : |list0a_rdata;
  assign mismatch[5] = expect2 ? ~&list0b_rdata : |list0b_rdata;
  assign mismatch[6] = expect2 ? ~&list1a_rdata : |list1a_rdata;
  assign mismatch[7] = expect2 ? ~&list1b_rdata : |list1b_rdata;
  assign mismatch[8] = expect2 ? ~&tree0_rdata : |tree0_rdata;
  assign mismatch[9] = expect2 ? ~&tree1_rdata : |tree1_rdata;
  assign mismatch[10] = expect2 ? ~&bigram_rdata : |bigram_rdata;
  assign mismatch[11] = (expect2 ? ~&words_rdata : |words_rdata) & lower2;
  assign mismatch[12] = expect2 ? ~&trace_rdata : |trace_rdata;

  // Results, cleared when a test starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 13'd0;
      finished <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= bist_en && !sequencing && drain == 2'd3;
      if (start) begin
        fail <= 13'd0;
        finished <= 1'b0;
      end else begin
        if (check2) begin
          fail <= fail | mismatch;
        end
        if (bist_en && !sequencing && drain == 2'd3) begin
          finished <= 1'b1;
        end
      end
    end
  end

endmodule

module exa_ctx_cache #(
  parameter int WORDS = 16
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // lookup of both ways of one index; the word of the chosen way
  input  logic [7:0]                 lookup_index,
  output logic [1:0]                 lookup_hit,
  input  logic                       lookup_way,
  output logic [127:0]               lookup_word,

  // retire: write one word and drop one word
  input  logic                       write_enable,
  input  logic [7:0]                 write_index,
  input  logic                       write_way,
  input  logic [127:0]               write_data,
  input  logic                       drop_enable,
  input  logic [7:0]                 drop_index,
  input  logic                       drop_way,

  // write-back into a context way that is idle at this edge; index and data per way, ahead of the late choice
  input  logic [1:0]                 writeback_allowed,
  output logic                       writeback_valid,
  output logic                       writeback_way,
  output logic [7:0]                 writeback_index [2],
  output logic [127:0]               writeback_data [2],

  output logic [$clog2(WORDS+1)-1:0] replaceable
);

  logic [WORDS-1:0]   word_valid;
  logic [WORDS-1:0]   word_dirty;
  logic [7:0]         word_index [WORDS];
  logic [WORDS-1:0]   word_way;
  logic [127:0]       word_data [WORDS];

  // lookup
  logic [WORDS-1:0] index_match;
  logic [WORDS-1:0] lookup_select;

  always_comb begin
    lookup_hit = 2'b00;
    lookup_word = '0;
    for (int k = 0; k < WORDS; k++) begin
      index_match[k] = word_valid[k] && word_index[k] == lookup_index;
      lookup_select[k] = index_match[k] && word_way[k] == lookup_way;
      if (index_match[k]) begin
        lookup_hit[word_way[k]] = 1'b1;
      end
      if (lookup_select[k]) begin
        lookup_word = lookup_word | word_data[k];
      end
    end
  end

  // write target: the word itself, else a free word, else a clean one
  logic [WORDS-1:0] write_hit;
  logic [WORDS-1:0] free_word;
  logic [WORDS-1:0] clean_word;
  logic [WORDS-1:0] write_target;
  logic             write_found;
  logic             free_found;

  always_comb begin
    write_found = 1'b0;
    for (int k = 0; k < WORDS; k++) begin
      write_hit[k] = word_valid[k] && word_index[k] == write_index && word_way[k] == write_way;
      free_word[k] = !word_valid[k];
      clean_word[k] = word_valid[k] && !word_dirty[k];
      write_found = write_found | write_hit[k];
    end
    free_found = |free_word;
    write_target = '0;
    if (write_found) begin
      write_target = write_hit;
    end else begin
      for (int k = WORDS - 1; k >= 0; k--) begin
        if (free_found ? free_word[k] : clean_word[k]) begin
          write_target = '0;
          write_target[k] = 1'b1;
        end
      end
    end
  end

  // drop target
  logic [WORDS-1:0] drop_hit;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      drop_hit[k] = drop_enable && word_valid[k] && word_index[k] == drop_index && word_way[k] == drop_way;
    end
  end

  // write-back choice: one candidate per way, the late busy flags only pick between them
  logic [WORDS-1:0] candidate [2];
  logic [1:0]       candidate_found;
  logic [WORDS-1:0] writeback_select;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      candidate[way] = '0;
      for (int k = WORDS - 1; k >= 0; k--) begin
        if (word_valid[k] && word_dirty[k] && word_way[k] == way[0]) begin
          candidate[way] = '0;
          candidate[way][k] = 1'b1;
        end
      end
      candidate_found[way] = |candidate[way];
      writeback_index[way] = '0;
      writeback_data[way] = '0;
      for (int k = 0; k < WORDS; k++) begin
        if (candidate[way][k]) begin
          writeback_index[way] = writeback_index[way] | word_index[k];
          writeback_data[way] = writeback_data[way] | word_data[k];
        end
      end
    end
    if (candidate_found[0] && writeback_allowed[0]) begin
      writeback_select = candidate[0];
      writeback_way = 1'b0;
    end else begin
      writeback_select = candidate[1];
      writeback_way = 1'b1;
    end
    writeback_valid = (candidate_found[0] && writeback_allowed[0]) || (candidate_found[1] && writeback_allowed[1]);
  end

  // state
  logic [WORDS-1:0] word_write;

  assign word_write = write_enable ? write_target : '0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS; k++) begin
      if (reset) begin
        word_valid[k] <= 1'b0;
        word_dirty[k] <= 1'b0;
      end else if (word_write[k]) begin
        word_valid[k] <= 1'b1;
        word_dirty[k] <= 1'b1;
      end else if (drop_hit[k]) begin
        word_valid[k] <= 1'b0;
        word_dirty[k] <= 1'b0;
      end else if (writeback_valid && writeback_select[k]) begin
        word_dirty[k] <= 1'b0;
      end
    end
  end

  // word contents change only on a write, so each word has its own clock gate
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic gated_clk;

    exa_clock_gate u_gate (
      .clk(clk),
      .enable(word_write[k]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [7:0]   index_q;
    logic         way_q;
    logic [127:0] data_q;

    always_ff @(posedge gated_clk) begin
      index_q <= write_index;
      way_q <= write_way;
      data_q <= write_data;
    end

    assign word_index[k] = index_q;
    assign word_way[k] = way_q;
    assign word_data[k] = data_q;
  end

  // free or clean words
  always_comb begin
    replaceable = '0;
    for (int k = 0; k < WORDS; k++) begin
      replaceable = replaceable + {{($clog2(WORDS+1)-1){1'b0}}, !word_dirty[k]};
    end
  end

endmodule

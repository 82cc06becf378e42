module survivor_cache_ports (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   lookup_index,
  output logic [1:0]   lookup_hit,
  input  logic         lookup_way,
  output logic [127:0] lookup_word,
  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic         write_way,
  input  logic [127:0] write_data,
  input  logic         drop_enable,
  input  logic [7:0]   drop_index,
  input  logic         drop_way,
  input  logic [1:0]   writeback_allowed,
  output logic         writeback_valid,
  output logic         writeback_way,
  output logic [15:0]  writeback_index,
  output logic [255:0] writeback_data,
  output logic [4:0]   replaceable_seen
);

  logic [7:0]   index [2];
  logic [127:0] data [2];
  logic [4:0]   replaceable;

  exa_ctx_cache #(.WORDS(16)) u_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_index(lookup_index),
    .lookup_hit(lookup_hit),
    .lookup_way(lookup_way),
    .lookup_word(lookup_word),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_way(write_way),
    .write_data(write_data),
    .drop_enable(drop_enable),
    .drop_index(drop_index),
    .drop_way(drop_way),
    .writeback_allowed(writeback_allowed),
    .writeback_valid(writeback_valid),
    .writeback_way(writeback_way),
    .writeback_index(index),
    .writeback_data(data),
    .replaceable(replaceable)
  );

  assign writeback_index = {index[1], index[0]};
  assign writeback_data = {data[1], data[0]};

  // the block compares replaceable only with the descriptors in flight that need a word, at most five,
  // so every count from 6 up has the same effect
  assign replaceable_seen = replaceable > 5'd6 ? 5'd6 : replaceable;

endmodule

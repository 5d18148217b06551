package rtu_node_cache_tb_pkg;

  // every line of every image differs, and its two halves differ, so a stale line, a
  // swapped beat or another line's data never passes for the right one
  function automatic logic [511:0] line_data(input logic [25:0] index, input int unsigned version);
    logic [511:0] data;
    logic [31:0] word;
    word = {6'd0, index} ^ (version * 32'h9e3779b9);
    for (int i = 0; i < 16; i++) begin
      word = word * 32'h01000193 + 32'h7f4a7c15 + i;
      word = word ^ (word >> 15);
      data[32*i +: 32] = word;
    end
    data[31:0] = {version[5:0], index};
    return data;
  endfunction

  function automatic logic [25:0] line_index(input int tag, input int set, input int bank);
    return {tag[18:0], set[4:0], bank[1:0]};
  endfunction

endpackage

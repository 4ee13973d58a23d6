// Carry-save reduction tree
module carry_save_tree #(
  parameter WIDTH = 32,
  parameter IN_ROWS = 8,
  parameter OUT_ROWS = 2
) (
  input  wire [WIDTH*IN_ROWS-1:0]  rows,
  output wire [WIDTH*OUT_ROWS-1:0] result
);

  // Rows left after a number of 3:2 levels
  function integer rows_after;
    input integer levels;
    integer level;
    begin
      rows_after = IN_ROWS;
      for (level = 0; level < levels; level = level + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer level_count;
    input integer unused;
    begin
      level_count = 0;
      while (rows_after(level_count) > OUT_ROWS)
        level_count = level_count + 1;
    end
  endfunction

  // First row of a level in the node bus
  function integer level_base;
    input integer levels;
    integer level;
    begin
      level_base = 0;
      for (level = 0; level < levels; level = level + 1)
        level_base = level_base + rows_after(level);
    end
  endfunction

  localparam LEVELS = level_count(0);
  localparam LAST_ROWS = rows_after(LEVELS);
  localparam NODES = level_base(LEVELS) + LAST_ROWS;

  wire [WIDTH*NODES-1:0] node;

  assign node[WIDTH*IN_ROWS-1:0] = rows;

  // Compress groups of three rows, pass the rest
  genvar level, group, spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : stage
      localparam COUNT = rows_after(level);
      localparam BASE = level_base(level);
      localparam NEXT = level_base(level + 1);
      localparam GROUPS = COUNT / 3;
      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [WIDTH-1:0] a = node[WIDTH*(BASE+3*group) +: WIDTH];
        wire [WIDTH-1:0] b = node[WIDTH*(BASE+3*group+1) +: WIDTH];
        wire [WIDTH-1:0] c = node[WIDTH*(BASE+3*group+2) +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
        assign node[WIDTH*(NEXT+2*group) +: WIDTH] = a ^ b ^ c;
        assign node[WIDTH*(NEXT+2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end
      for (spare = 3 * GROUPS; spare < COUNT; spare = spare + 1) begin : pass
        assign node[WIDTH*(NEXT+spare-GROUPS) +: WIDTH] = node[WIDTH*(BASE+spare) +: WIDTH];
      end
    end
  endgenerate

  // Pad with zero rows when the last level overshoots
  generate
    if (LAST_ROWS < OUT_ROWS) begin : pad
      assign result = {{(WIDTH*(OUT_ROWS-LAST_ROWS)){1'b0}}, node[WIDTH*level_base(LEVELS) +: WIDTH*LAST_ROWS]};
    end else begin : take
      assign result = node[WIDTH*level_base(LEVELS) +: WIDTH*OUT_ROWS];
    end
  endgenerate

endmodule

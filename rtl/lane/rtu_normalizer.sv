module rtu_normalizer #(
  parameter int WIDTH = 37,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [WIDTH-2:0]       fraction,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  // binary search for the leading one, shifting as it goes
  for (genvar level = COUNT_WIDTH - 1; level >= 0; level--) begin : g_level
    localparam int STEP = 1 << level;
    logic [WIDTH-1:0] incoming;
    logic [WIDTH-1:0] outgoing;
    logic             empty;

    if (level == COUNT_WIDTH - 1) begin : g_first
      assign incoming = value;
    end else begin : g_next
      assign incoming = g_level[level+1].outgoing;
    end

    if (STEP < WIDTH) begin : g_shift
      assign empty = ~|incoming[WIDTH-1 -: STEP];
      assign outgoing = empty ? {incoming[WIDTH-1-STEP:0], {STEP{1'b0}}} : incoming;
    end else begin : g_wide
      assign empty = ~|incoming;
      assign outgoing = incoming;
    end

    assign count[level] = empty;
  end

  assign fraction = g_level[0].outgoing[WIDTH-2:0];

  // a nonzero value ends with its leading one on top
  assign zero = ~g_level[0].outgoing[WIDTH-1];

endmodule

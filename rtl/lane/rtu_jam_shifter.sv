module rtu_jam_shifter #(
  parameter int WIDTH = 24,
  parameter int SHIFT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [SHIFT_WIDTH-1:0] amount,
  output logic [WIDTH-1:0]       shifted
);

  // right shift that ors every bit shifted out into the lowest bit
  for (genvar level = 0; level < SHIFT_WIDTH; level++) begin : g_level
    localparam int STEP = 1 << level;
    logic [WIDTH-1:0] incoming;
    logic [WIDTH-1:0] moved;
    logic [WIDTH-1:0] outgoing;

    if (level == 0) begin : g_first
      assign incoming = value;
    end else begin : g_next
      assign incoming = g_level[level-1].outgoing;
    end

    if (STEP < WIDTH) begin : g_shift
      logic [WIDTH-1:0] plain;

      assign plain = incoming >> STEP;
      assign moved = {plain[WIDTH-1:1], plain[0] | (|incoming[STEP-1:0])};
    end else begin : g_wide
      assign moved = {{(WIDTH-1){1'b0}}, |incoming};
    end

    assign outgoing = amount[level] ? moved : incoming;
  end

  assign shifted = g_level[SHIFT_WIDTH-1].outgoing;

endmodule

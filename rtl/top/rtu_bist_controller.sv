module rtu_bist_controller #(
  parameter int DEPTH = 128,
  parameter int MACROS = 4,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic [MACROS-1:0] result,
  output logic              bist_mode,
  output logic              bist_cmd_valid,
  output logic              bist_cmd_write,
  output logic [6:0]        bist_cmd_addr,
  output logic              bist_cmd_data,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [6:0] LAST_ADDRESS = 7'(DEPTH - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE
  } state_t;

  state_t state;
  logic [2:0] element;
  logic [6:0] address;
  logic second;
  logic [3:0] settle_count;
  logic paired;
  logic descending;
  logic operation_write;
  logic operation_data;
  logic last_of_element;
  logic last_operation;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;

  always_comb begin
    if (element == 3'd0) begin
      operation_write = 1'b1;
      operation_data = 1'b0;
    end else if (element == LAST_ELEMENT) begin
      operation_write = 1'b0;
      operation_data = 1'b0;
    end else if (!second) begin
      operation_write = 1'b0;
      operation_data = element == 3'd2 || element == 3'd4;
    end else begin
      operation_write = 1'b1;
      operation_data = element == 3'd1 || element == 3'd3;
    end
  end

  assign last_of_element = (paired ? second : 1'b1) && (descending ? address == '0 : address == LAST_ADDRESS);
  assign last_operation = last_of_element && element == LAST_ELEMENT;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      settle_count <= '0;
      done <= 1'b0;
      result <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            result <= '0;
          end
        end
        RUN: begin
          if (last_operation) begin
            state <= SETTLE;
            settle_count <= '0;
          end else if (paired && !second) begin
            second <= 1'b1;
          end else if (last_of_element) begin
            element <= element + 3'd1;
            second <= 1'b0;
            address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
          end else begin
            second <= 1'b0;
            address <= descending ? address - 7'd1 : address + 7'd1;
          end
        end
        SETTLE: begin
          // the last read sets a collar's flag four edges after its command,
          // and the flag comes back through up to two registers (the node cache's output and the top's input)
          if (settle_count == 4'(SETTLE_CYCLES)) begin
            state <= IDLE;
                  done <= 1'b1;
            result <= bist_fail;
          end else begin
            settle_count <= settle_count + 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_addr <= '0;
      bist_cmd_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= state != IDLE || start;
      bist_cmd_valid <= state == RUN;
      bist_cmd_write <= state == RUN && operation_write;
      bist_cmd_addr <= address;
      bist_cmd_data <= state == RUN && operation_data;
      bist_clear <= state == IDLE && start;
    end
  end

endmodule

module rtu_command_unit #(
  parameter int SETTLE_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // commands and idle
  input  logic        bist_start,
  input  logic        invalidate_start,
  input  logic        tile_idle,

  // ray port hold, sent to the dispatch unit
  output logic        hold,

  // bist controllers
  output logic        controller_start,
  input  logic [4:0]  controller_done,
  input  logic [27:0] controller_result,

  // node cache
  output logic        invalidate,

  // status events
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_refused,
  output logic        invalidate_done,
  output logic        invalidate_refused,
  output logic        bist_result_valid,
  output logic [27:0] bist_result
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    TEST
  } state_t;

  state_t state;
  logic test_requested;
  logic [3:0] settle_count;
  logic [4:0] finished;

  // the hold must reach the ray port and every view of the tile must come back before
  // idle is believed, because those signals cross the die through two registers each way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      test_requested <= 1'b0;
      settle_count <= '0;
      finished <= '0;
      hold <= 1'b0;
      controller_start <= 1'b0;
      invalidate <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      invalidate_done <= 1'b0;
      invalidate_refused <= 1'b0;
      bist_result_valid <= 1'b0;
      bist_result <= '0;
    end else begin
      controller_start <= 1'b0;
      invalidate <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      invalidate_done <= 1'b0;
      invalidate_refused <= 1'b0;
      bist_result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start || invalidate_start) begin
            state <= SETTLE;
            test_requested <= bist_start;
            settle_count <= '0;
            hold <= 1'b1;
            bist_busy <= bist_start;
          end
        end
        SETTLE: begin
          if (bist_start) begin
            bist_refused <= 1'b1;
          end
          if (invalidate_start) begin
            invalidate_refused <= 1'b1;
          end
          if (settle_count != 4'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 4'd1;
          end else if (!tile_idle) begin
            state <= IDLE;
            hold <= 1'b0;
            bist_busy <= 1'b0;
            bist_refused <= test_requested || bist_start;
            invalidate_refused <= !test_requested || invalidate_start;
          end else if (test_requested) begin
            state <= TEST;
            controller_start <= 1'b1;
            finished <= '0;
            bist_result_valid <= 1'b1;
            bist_result <= '0;
          end else begin
            state <= IDLE;
            hold <= 1'b0;
            invalidate <= 1'b1;
            invalidate_done <= 1'b1;
          end
        end
        TEST: begin
          if (bist_start) begin
            bist_refused <= 1'b1;
          end
          if (invalidate_start) begin
            invalidate_refused <= 1'b1;
          end
          finished <= finished | controller_done;

          // the end of the test also clears the node cache's valid bits
          if (finished == '1) begin
            state <= IDLE;
            hold <= 1'b0;
            invalidate <= 1'b1;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_result_valid <= 1'b1;
            bist_result <= controller_result;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

module rtu_registers (
  input  logic        clk,
  input  logic        rst_n,

  // request and acknowledge from the axi_clk side
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  // control
  output logic        enable,
  output logic [25:0] root,
  output logic        bist_start,
  output logic        invalidate_start,

  // status from the command unit
  input  logic        tile_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        invalidate_done,
  input  logic        invalidate_refused,
  input  logic        bist_result_valid,
  input  logic [27:0] bist_result,

  // events, each already registered in this region
  input  logic        ray_done,
  input  logic        distance_dropped,
  input  logic [3:0]  node_fetch,
  input  logic [3:0]  node_hit,
  input  logic        l1_request
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] ROOT = 10'h001;
  localparam logic [9:0] COMMAND = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] BIST_FAIL = 10'h004;
  localparam logic [9:0] ERROR = 10'h005;
  localparam logic [9:0] DROP_COUNT = 10'h006;
  localparam logic [9:0] RAYS_DONE = 10'h008;
  localparam logic [9:0] NODE_FETCHES = 10'h009;
  localparam logic [9:0] L1_REQUESTS = 10'h00a;
  localparam logic [9:0] CYCLES_BUSY = 10'h00b;
  localparam logic [9:0] NODE_HITS = 10'h00c;

  logic request_q;
  logic access;
  logic write;
  logic clear_counters;
  logic status_clear_write;
  logic error_clear_write;
  logic [3:0] status_sticky;
  logic dist_dropped_sticky;
  logic [27:0] bist_fail;
  logic [31:0] drop_count;
  logic [31:0] rays_done;
  logic [31:0] node_fetches;
  logic [31:0] node_hits;
  logic [31:0] l1_requests;
  logic [31:0] cycles_busy;
  logic [2:0] fetches;
  logic [2:0] hits;
  logic [31:0] read_value;

  // an access acts in the one cycle after the request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_q <= request;
      acknowledge <= request_q;
    end
  end

  assign access = request_q && !acknowledge;
  assign write = access && request_write;

  // control registers and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      root <= '0;
      bist_start <= 1'b0;
      invalidate_start <= 1'b0;
    end else begin
      if (write && request_word == CTRL) begin
        enable <= request_data[0];
      end
      if (write && request_word == ROOT) begin
        root <= request_data[25:0];
      end
      bist_start <= write && request_word == COMMAND && request_data[0];
      invalidate_start <= write && request_word == COMMAND && request_data[1] && !request_data[0];
    end
  end

  assign clear_counters = write && request_word == COMMAND && request_data[2];

  // a set in the cycle of the clearing write wins
  assign status_clear_write = write && request_word == STATUS;
  assign error_clear_write = write && request_word == ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      dist_dropped_sticky <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~({4{status_clear_write}} & request_data[5:2]))
                       | {invalidate_refused, invalidate_done, bist_refused, bist_done};
      dist_dropped_sticky <= (dist_dropped_sticky & !(error_clear_write && request_data[0])) | distance_dropped;
    end
  end

  // bist result, cleared at the start and loaded at the end of each run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_result_valid) begin
      bist_fail <= bist_result;
    end
  end

  // an event in the cycle of the clear still counts
  assign fetches = 3'(node_fetch[0]) + 3'(node_fetch[1]) + 3'(node_fetch[2]) + 3'(node_fetch[3]);
  assign hits = 3'(node_hit[0]) + 3'(node_hit[1]) + 3'(node_hit[2]) + 3'(node_hit[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      rays_done <= '0;
      node_fetches <= '0;
      node_hits <= '0;
      l1_requests <= '0;
      cycles_busy <= '0;
    end else begin
      if (clear_counters) begin
        drop_count <= 32'(distance_dropped);
      end else if (distance_dropped && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
      rays_done <= (clear_counters ? '0 : rays_done) + 32'(ray_done);
      node_fetches <= (clear_counters ? '0 : node_fetches) + 32'(fetches);
      node_hits <= (clear_counters ? '0 : node_hits) + 32'(hits);
      l1_requests <= (clear_counters ? '0 : l1_requests) + 32'(l1_request);
      cycles_busy <= (clear_counters ? '0 : cycles_busy) + 32'(!tile_idle);
    end
  end

  // read path, sampled in the cycle of the access
  always_comb begin
    case (request_word)
      CTRL: read_value = {31'd0, enable};
      ROOT: read_value = {6'd0, root};
      STATUS: read_value = {26'd0, status_sticky, bist_busy, tile_idle};
      BIST_FAIL: read_value = {4'd0, bist_fail};
      ERROR: read_value = {31'd0, dist_dropped_sticky};
      DROP_COUNT: read_value = drop_count;
      RAYS_DONE: read_value = rays_done;
      NODE_FETCHES: read_value = node_fetches;
      L1_REQUESTS: read_value = l1_requests;
      CYCLES_BUSY: read_value = cycles_busy;
      NODE_HITS: read_value = node_hits;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_data <= '0;
    end else if (access && !request_write) begin
      acknowledge_data <= read_value;
    end
  end

endmodule

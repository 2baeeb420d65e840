// Node port shared by two tiles, with request arbitration, credits and return steering.
module rtu_node_port
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // TILES, EVEN FIRST
  input  logic [1:0] tile_req_valid,
  output logic [1:0] tile_req_ready,
  input  logic [1:0][INDEX_W-1:0] tile_req_index,
  output logic [1:0] tile_rsp_valid,
  output logic [NODE_W-1:0] tile_rsp_data,

  // CACHE
  output logic node_req_valid,
  input  logic node_req_ready,
  output logic [INDEX_W-1:0] node_req_index,
  input  logic node_rsp_valid,
  output logic node_rsp_ready,
  input  logic [NODE_W-1:0] node_rsp_data,

  output logic return_event              // a node was returned last cycle
);

  localparam int CREDIT_W = $clog2(NODE_PORT_CREDITS + 1);
  localparam int POINTER_W = $clog2(NODE_PORT_CREDITS);

  // ARBITRATION
  logic turn;                            // odd tile first when both request
  logic skid_valid;
  logic [CREDIT_W-1:0] in_use;
  logic can_accept;
  logic [1:0] grant;
  logic push;
  logic [INDEX_W-1:0] push_index;

  assign can_accept = port_enable && !skid_valid && (in_use != CREDIT_W'(NODE_PORT_CREDITS));
  assign tile_req_ready[0] = can_accept && (!tile_req_valid[1] || !turn);
  assign tile_req_ready[1] = can_accept && (!tile_req_valid[0] || turn);
  assign grant = tile_req_valid & tile_req_ready;
  assign push = grant[0] || grant[1];
  assign push_index = grant[1] ? tile_req_index[1] : tile_req_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (push) begin
      turn <= grant[0];
    end
  end

  // REQUEST REGISTER AND SKID
  // The skid entry takes a request while the cache holds ready low, so the
  // ready seen by the tiles never waits on the cache's ready pin.
  logic out_valid;
  logic [INDEX_W-1:0] skid_index;
  logic pop;

  assign pop = out_valid && node_req_ready && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop || !out_valid) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      if (skid_valid) begin
        node_req_index <= skid_index;
      end else if (push) begin
        node_req_index <= push_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_index <= push_index;
    end
  end

  assign node_req_valid = out_valid && port_enable;

  // RETURN ORDER
  logic [NODE_PORT_CREDITS-1:0] order_tile;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic node_return;

  assign node_rsp_ready = port_enable;
  assign node_return = node_rsp_valid && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_use <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (node_return) begin
        read_pointer <= read_pointer + 1'b1;
      end
      in_use <= in_use + CREDIT_W'(push) - CREDIT_W'(node_return);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_tile[write_pointer] <= grant[1];
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rsp_valid <= 2'b00;
    end else begin
      tile_rsp_valid[0] <= node_return && !order_tile[read_pointer];
      tile_rsp_valid[1] <= node_return && order_tile[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    tile_rsp_data <= node_rsp_data;
  end

  assign return_event = tile_rsp_valid[0] || tile_rsp_valid[1];

endmodule

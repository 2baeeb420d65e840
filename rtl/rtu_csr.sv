// Register block with the register port on reg_clk, the handshake to the core, configuration and counters.
module rtu_csr
  import rtu_pkg::*;
(
  // REGISTER DOMAIN
  input  logic reg_clk,
  input  logic reg_rst_n,                // synchronized register reset, falls with its pin
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // CORE DOMAIN
  input  logic clk,
  input  logic rst_n,                    // core reset from the tree
  input  logic scan_en,
  output logic intake_enable,
  output logic [INDEX_W-1:0] scene_base,
  output logic [NUM_TILES-1:0] scene_mask,

  // COUNTED EVENTS
  input  logic ray_taken,
  input  logic [NUM_NODE_PORTS-1:0] node_returned,
  input  logic [NUM_LEAF_PORTS-1:0] leaf_taken,
  input  logic [NUM_TILES-1:0] tile_restart,

  // RAYS IN FLIGHT
  input  logic intake_pending,
  input  logic [NUM_RAYS-1:0] slot_busy
);

  localparam logic [31:0] ID_VALUE = 32'h52545530;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_SCENE_BASE = 8'h11;
  localparam logic [7:0] ADDR_SCENE_MASK = 8'h12;
  localparam logic [7:0] ADDR_IN_FLIGHT = 8'h13;
  localparam logic [7:0] ADDR_RAY_COUNT = 8'h20;
  localparam logic [7:0] ADDR_NODE_COUNT = 8'h21;
  localparam logic [7:0] ADDR_LEAF_COUNT = 8'h22;
  localparam logic [7:0] ADDR_RESTART_COUNT = 8'h23;

  // Request and acknowledge levels, each reset to 0 in its own domain.
  logic request_level;
  logic ack_level;
  logic request_seen;
  logic ack_seen;
  logic [31:0] core_rdata;

  // REGISTER SIDE
  // Each step of the port state, out of reset, changes one bit, so that a
  // register reset's fall taken by its two registers at different edges
  // leaves either the old state or the new one.
  typedef enum logic [1:0] {
    PORT_IDLE = 2'b00,
    PORT_WAIT_FREE = 2'b01,
    PORT_WAIT_DONE = 2'b11,
    PORT_ANSWER = 2'b10
  } port_state_t;

  port_state_t port_state;
  logic ack_out;
  logic armed;                           // csr_req seen low since the port last left idle
  logic held_write;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic core_running;
  logic status_core_reset;

  rtu_sync u_ack_sync (
    .clk(reg_clk),
    .d(ack_level),
    .q(ack_seen)
  );

  rtu_sync u_core_state_sync (
    .clk(reg_clk),
    .d(rst_n),
    .q(core_running)
  );

  // No reset: STATUS shows the core's state at every access, the first after
  // a register reset included.
  always_ff @(posedge reg_clk) begin
    status_core_reset <= !core_running;
  end

  // The synchronized reset falls with its pin, at any time, so registers that
  // sampled it directly could take it at different edges. Only csr_ack's
  // register and entry_rst_n sample the fall as data. The state takes it
  // through an OR that entry_rst_n holds high until the edge after the fall.
  // The rise comes at a reg_clk edge already, so the OR passes it on
  // unregistered and the state leaves reset with csr_ack. In the cycle after
  // that edge entry_rst_n is still low, so a new fall then reaches the state
  // at once. The state is then in its reset values, and the registers that
  // take it are safe against a split: a step of the port state changes one
  // bit, and the request level cannot rise from the idle state. The arming and
  // the held access have no reset.
  logic entry_rst_n;
  logic state_rst_n;

  always_ff @(posedge reg_clk) begin
    entry_rst_n <= reg_rst_n;
  end

  assign state_rst_n = entry_rst_n || reg_rst_n;

  // A request held high through a whole register reset is not taken again,
  // since the core may have performed it already. The arming has no reset: it
  // falls at the edge after the port leaves the idle state, and rises at an
  // edge with csr_req low, in a reset or out of it. It therefore follows the
  // port state's registers and never takes a reset's fall itself.
  always_ff @(posedge reg_clk) begin
    if (!csr_req) begin
      armed <= 1'b1;
    end else if (port_state != PORT_IDLE) begin
      armed <= 1'b0;
    end
  end

  logic [31:0] local_rdata;

  always_comb begin
    case (csr_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_STATUS: local_rdata = {31'd0, status_core_reset};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!state_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req && armed) begin
            if (csr_addr[7:4] == 4'd0) begin
              port_state <= PORT_ANSWER;
            end else begin
              port_state <= PORT_WAIT_FREE;
            end
          end
        end
        PORT_WAIT_FREE: begin
          if (!ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT_DONE;
          end
        end
        PORT_WAIT_DONE: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            port_state <= PORT_ANSWER;
          end
        end
        PORT_ANSWER: begin
          if (!csr_req) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // csr_ack falls from the first edge with reg_rst_n low, one edge before the
  // port state enters reset, and leaves reset with the port state.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_out <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req && armed && (csr_addr[7:4] == 4'd0)) begin
            ack_out <= 1'b1;
          end
        end
        PORT_WAIT_DONE: begin
          if (ack_seen) begin
            ack_out <= 1'b1;
          end
        end
        PORT_ANSWER: begin
          if (!csr_req) begin
            ack_out <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if ((port_state == PORT_IDLE) && csr_req && armed) begin
      csr_rdata <= local_rdata;
    end else if ((port_state == PORT_WAIT_DONE) && ack_seen) begin
      csr_rdata <= core_rdata;
    end
  end

  // The held access has no reset, so no reset can change it. It loads only at
  // an edge at which the request level is already low and the port is idle.
  // The request level rises from PORT_WAIT_FREE alone, an edge later, and the
  // core stops sampling within two clk edges of its fall.
  always_ff @(posedge reg_clk) begin
    if (!request_level && (port_state == PORT_IDLE) && csr_req && armed) begin
      held_write <= csr_write;
      held_addr <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  // Straight from the register: the reset pin has no path to the port.
  assign csr_ack = ack_out;

  // CORE SIDE
  logic perform;

  rtu_sync u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_seen)
  );

  // The core side enters and leaves reset by its registered tree leaf alone,
  // which every one of its flops sees at the same edge: the acknowledge and
  // the read data cross to reg_clk, where the core reset does not clear them.
  assign perform = request_seen && !ack_level && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (perform) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  logic core_write;

  assign core_write = perform && held_write;

  // CONFIGURATION
  logic config_clk;

  rtu_clock_gate u_config_gate (
    .clk(clk),
    .enable(!rst_n || core_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      intake_enable <= 1'b1;
      scene_base <= '0;
      scene_mask <= '1;
    end else if (core_write) begin
      if (held_addr == ADDR_CONTROL) begin
        intake_enable <= held_wdata[0];
      end
      if (held_addr == ADDR_SCENE_BASE) begin
        scene_base <= held_wdata[INDEX_W-1:0];
      end
      if (held_addr == ADDR_SCENE_MASK) begin
        scene_mask <= held_wdata[NUM_TILES-1:0];
      end
    end
  end

  // COUNTERS
  // Events are summed before their register, so the counters add at most 8.
  logic [3:0][3:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {3'd0, ray_taken};
      increment[1] <= 4'($countones(node_returned));
      increment[2] <= 4'($countones(leaf_taken));
      increment[3] <= 4'($countones(tile_restart));
    end
  end

  logic [3:0][31:0] counter;

  // A write to a counter wins over a count in the same cycle.
  for (genvar c = 0; c < 4; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= 32'd0;
      end else if (core_write && (held_addr == ADDR_RAY_COUNT + 8'(c))) begin
        counter[c] <= held_wdata;
      end else begin
        counter[c] <= counter[c] + {28'd0, increment[c]};
      end
    end
  end

  // READ
  logic [3:0] in_flight;

  always_comb begin
    in_flight = {3'd0, intake_pending};
    for (int s = 0; s < NUM_RAYS; s++) begin
      in_flight = in_flight + {3'd0, slot_busy[s]};
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (held_addr)
      ADDR_CONTROL: read_value = {31'd0, intake_enable};
      ADDR_SCENE_BASE: read_value = {{(32 - INDEX_W){1'b0}}, scene_base};
      ADDR_SCENE_MASK: read_value = {{(32 - NUM_TILES){1'b0}}, scene_mask};
      ADDR_IN_FLIGHT: read_value = {28'd0, in_flight};
      ADDR_RAY_COUNT: read_value = counter[0];
      ADDR_NODE_COUNT: read_value = counter[1];
      ADDR_LEAF_COUNT: read_value = counter[2];
      ADDR_RESTART_COUNT: read_value = counter[3];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

endmodule

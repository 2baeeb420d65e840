// Ray port, holding register, ray checks, slot allocation and the ray bus to the tiles.
module rtu_ray_intake
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,              // core out of reset
  input  logic scan_en,

  // CONFIGURATION
  input  logic intake_enable,
  input  logic [INDEX_W-1:0] scene_base,
  input  logic [NUM_TILES-1:0] scene_mask,

  // RAY PORT
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [RAY_W-1:0] ray_in_data,
  input  logic [TAG_W-1:0] ray_in_tag,

  // SLOTS
  input  logic [NUM_RAYS-1:0] slot_busy,
  output logic [NUM_RAYS-1:0] slot_epoch,
  output logic [NUM_RAYS-1:0][TAG_W-1:0] slot_tag,
  output logic alloc_valid,
  output logic [SLOT_W-1:0] alloc_slot,
  output logic alloc_reject,
  output logic [30:0] alloc_t_max,       // magnitude, sign dropped
  output logic intake_pending,           // a ray held that no slot counts yet

  // RAY BUS
  output logic ray_valid,
  output logic [1:0] ray_beat,
  output logic [SLOT_W-1:0] ray_slot,
  output logic ray_epoch,
  output logic [RAY_BUS_W-1:0] ray_data,
  output logic [NUM_TILES-1:0] ray_walk
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DIVIDE,
    WAIT_SLOT,
    SEND
  } intake_state_t;

  intake_state_t state;

  // HOLDING REGISTER
  logic accept;
  logic hold_clk;
  logic [RAY_W-1:0] hold_ray;
  logic [TAG_W-1:0] hold_tag;
  logic [INDEX_W-1:0] hold_base;
  logic [NUM_TILES-1:0] hold_mask;

  assign ray_in_ready = (state == IDLE) && intake_enable && port_enable;
  assign accept = ray_in_valid && ray_in_ready;

  rtu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ray <= ray_in_data;
    hold_tag <= ray_in_tag;
    hold_base <= scene_base;
    hold_mask <= scene_mask;
  end

  // FIELDS
  logic [2:0][31:0] origin;
  logic [2:0][31:0] direction;
  logic [31:0] t_min;
  logic [31:0] t_max;

  assign origin = hold_ray[95:0];
  assign direction = hold_ray[191:96];
  assign t_min = hold_ray[223:192];
  assign t_max = hold_ray[255:224];

  // RAY CHECKS
  function automatic logic is_nan(input logic [30:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic is_infinite(input logic [30:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  logic [30:0] t_min_clamped;               // magnitude, sign cleared
  logic any_nan;
  logic any_infinite;
  logic empty_interval;
  logic reject;
  logic [2:0] small_axis;

  assign t_min_clamped = t_min[31] ? 31'd0 : t_min[30:0];

  always_comb begin
    any_nan = is_nan(t_min[30:0]) || is_nan(t_max[30:0]);
    any_infinite = 1'b0;
    for (int a = 0; a < 3; a++) begin
      any_nan = any_nan || is_nan(origin[a][30:0]) || is_nan(direction[a][30:0]);
      any_infinite = any_infinite || is_infinite(origin[a][30:0]) || is_infinite(direction[a][30:0]);
    end
  end

  // t_min is now +0 or above, so a negative t_max is below it unless both are zero.
  always_comb begin
    if (t_max[31]) begin
      empty_interval = (t_max[30:0] != 31'd0) || (t_min_clamped != 31'd0);
    end else begin
      empty_interval = (t_min_clamped > t_max[30:0]);
    end
  end

  assign reject = any_nan || any_infinite || empty_interval;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      small_axis[a] = (direction[a][30:23] < 8'd95);
    end
  end

  // DISTANCE CODES
  logic [DIST_W-1:0] t_min_code;
  logic [DIST_W-1:0] t_max_code;

  assign t_min_code = t_min_clamped[30:15];

  always_comb begin
    if (is_infinite(t_max[30:0])) begin
      t_max_code = DIST_TOP;
    end else begin
      t_max_code = t_max[30:15] + {15'd0, (t_max[14:0] != 15'd0)};
    end
  end

  // SMALL AXIS WIDENING
  // The widening is t_max x 2^(e - 126) for a direction exponent e below 95,
  // subnormals included. A result below the normal range is raised to 2^-126
  // so that it still bounds the travel.
  logic [2:0][31:0] widening;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [9:0] sum_exp;
      sum_exp = {2'b00, t_max[30:23]} + {2'b00, direction[a][30:23]} - 10'd126;
      if (direction[a][30:0] == 31'd0) begin
        widening[a] = 32'd0;
      end else if (t_max[30:23] == 8'hFF) begin
        widening[a] = 32'h7F800000;
      end else if (t_max[30:0] == 31'd0) begin
        widening[a] = 32'd0;
      end else if ((t_max[30:23] == 8'd0) || sum_exp[9] || (sum_exp == 10'd0)) begin
        widening[a] = 32'h00800000;
      end else begin
        widening[a] = {1'b0, sum_exp[7:0], t_max[22:0]};
      end
    end
  end

  // CHECK RESULTS
  logic ray_reject;
  logic [2:0] ray_small;
  logic [DIST_W-1:0] ray_t_min_code;
  logic [DIST_W-1:0] ray_t_max_code;
  logic [2:0][31:0] ray_widening;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      ray_reject <= reject;
      ray_small <= small_axis;
      ray_t_min_code <= t_min_code;
      ray_t_max_code <= t_max_code;
      ray_widening <= widening;
    end
  end

  // RECIPROCAL
  logic recip_done;
  logic [2:0][31:0] reciprocal;

  rtu_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(state == CHECK),
    .axis_enable(reject ? 3'b000 : ~small_axis),
    .divisor(direction),
    .done(recip_done),
    .quotient(reciprocal)
  );

  // SLOT CHOICE
  localparam int RAY_INDEX_W = $clog2(NUM_RAYS);

  logic slot_found;
  logic [RAY_INDEX_W-1:0] free_slot;

  always_comb begin
    slot_found = 1'b0;
    free_slot = '0;
    for (int s = NUM_RAYS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_found = 1'b1;
        free_slot = RAY_INDEX_W'(s);
      end
    end
  end

  logic allocate;

  // The last quotient is written with done, so allocation may follow at once.
  assign allocate = ((state == WAIT_SLOT) || ((state == DIVIDE) && recip_done)) && slot_found;

  // STATE
  logic [1:0] next_beat;
  logic [RAY_INDEX_W-1:0] send_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      next_beat <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= DIVIDE;
        end
        DIVIDE, WAIT_SLOT: begin
          if (allocate) begin
            state <= ray_reject ? IDLE : SEND;
            next_beat <= 2'd1;
          end else if (recip_done) begin
            state <= WAIT_SLOT;
          end
        end
        SEND: begin
          next_beat <= next_beat + 2'd1;
          if (next_beat == 2'd3) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      send_slot <= free_slot;
    end
  end

  // A slot counts its ray from the cycle after allocation.
  assign intake_pending = (state == CHECK) || (state == DIVIDE) || (state == WAIT_SLOT) || alloc_valid;

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      slot_epoch <= '0;
    end else begin
      alloc_valid <= allocate;
      if (allocate) begin
        slot_epoch[free_slot] <= !slot_epoch[free_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      alloc_slot <= SLOT_W'(free_slot);
      alloc_reject <= ray_reject;
      alloc_t_max <= t_max[30:0];
    end
  end

  // SLOT TAGS
  for (genvar s = 0; s < NUM_RAYS; s++) begin : g_tag
    logic tag_clk;

    rtu_clock_gate u_tag_gate (
      .clk(clk),
      .enable(allocate && (free_slot == RAY_INDEX_W'(s))),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    logic [TAG_W-1:0] tag_value;

    always_ff @(posedge tag_clk) begin
      tag_value <= hold_tag;
    end

    assign slot_tag[s] = tag_value;
  end

  // RAY BUS
  logic [3:0][RAY_BUS_W-1:0] beat_data;
  logic [2:0][31:0] axis_value;
  logic [1:0] bus_beat;
  logic bus_load;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      axis_value[a] = ray_small[a] ? ray_widening[a] : reciprocal[a];
    end
  end

  assign beat_data[0] = {origin[1], origin[0]};
  assign beat_data[1] = {axis_value[0], origin[2]};
  assign beat_data[2] = {axis_value[2], axis_value[1]};
  assign beat_data[3] = {5'd0, ray_small, hold_base, ray_t_max_code, ray_t_min_code};

  assign bus_load = (allocate && !ray_reject) || (state == SEND);
  assign bus_beat = allocate ? 2'd0 : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
    end else begin
      ray_valid <= bus_load;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_load) begin
      ray_beat <= bus_beat;
      ray_slot <= SLOT_W'(allocate ? free_slot : send_slot);
      ray_epoch <= allocate ? !slot_epoch[free_slot] : slot_epoch[send_slot];
      ray_data <= beat_data[bus_beat];
      ray_walk <= hold_mask;
    end
  end

endmodule

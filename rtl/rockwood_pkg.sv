package rockwood_pkg;

  // client contexts per port
  parameter int CLIENTS = 4;

  // calendar geometry
  parameter int LANES = 4;
  parameter int PORTS = 6;
  parameter int SLOTS = 60;
  parameter int CYCLES = 15;
  parameter int BLOCK_W = 66;
  parameter int ROUND_W = 5;

  // block formats
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  typedef enum logic [2:0] {
    CLASS_IDLE = 3'd0,
    CLASS_START = 3'd1,
    CLASS_TERMINATE = 3'd2,
    CLASS_DATA = 3'd3,
    CLASS_OTHER = 3'd4,
    CLASS_INVALID = 3'd5
  } block_class_t;

  function automatic logic is_terminate_type(input logic [7:0] block_type);
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: is_terminate_type = 1'b1;
      default: is_terminate_type = 1'b0;
    endcase
  endfunction

  function automatic block_class_t classify(input logic [65:0] block);
    if (block[1:0] == SYNC_DATA) begin
      classify = CLASS_DATA;
    end else if (block[1:0] != SYNC_CONTROL) begin
      classify = CLASS_INVALID;
    end else if (block[9:2] == TYPE_IDLE && block[65:10] == 56'h0) begin
      classify = CLASS_IDLE;
    end else if (block[9:2] == TYPE_START) begin
      classify = CLASS_START;
    end else if (is_terminate_type(block[9:2])) begin
      classify = CLASS_TERMINATE;
    end else begin
      classify = CLASS_OTHER;
    end
  endfunction

  // copy of a table for a position of switch round r
  function automatic logic select_copy(input logic [4:0] round,
                                       input logic [4:0] switch_round,
                                       input logic pending,
                                       input logic copy_in_force);
    logic [4:0] distance;
    distance = round - switch_round;
    select_copy = (pending && distance < 5'd16) ? !copy_in_force : copy_in_force;
  endfunction

endpackage

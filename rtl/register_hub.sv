module register_hub
  import rockwood_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      reg_rst,
  input  logic                      core_rst_at_reg,
  output logic                      reg_cross_rst_q,
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_cross_rst,

  output logic [PORTS-1:0]          cfg_req,
  output logic                      cfg_we,
  output logic [11:0]               cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [PORTS-1:0]          cfg_ack,
  input  logic [PORTS-1:0][31:0]    cfg_rdata,

  output logic                      switch_request,
  output logic                      clear_refused,
  input  logic [3:0]                cal_phase,
  input  logic [ROUND_W-1:0]        cal_round,
  input  logic [ROUND_W-1:0]        cal_switch_round,
  input  logic                      cal_pending,
  input  logic                      cal_copy,
  input  logic                      cal_refused
);

  localparam logic [31:0] ID_VALUE = 32'h5257_4331;
  localparam logic [3:0] TOP_SPACE = 4'h8;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAL_SWITCH = 12'h001;
  localparam logic [11:0] ADDR_CAL_STATUS = 12'h002;
  localparam logic [11:0] ADDR_CAL_COUNT = 12'h003;

  // register clock side

  logic        reg_cross_rst;
  logic        armed;
  logic        busy;
  logic        accept;
  logic        request_toggle;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_edge;
  logic [31:0] read_hold;

  assign reg_cross_rst = reg_rst || core_rst_at_reg;

  sync_cell u_ack_sync (
    .clk(reg_clk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  assign ack_edge = ack_sync != ack_seen;
  assign accept = reg_req && armed && !busy && !reg_cross_rst;

  // a request needs reg_req seen low since the reset began, so that one held through a reset is not taken
  always_ff @(posedge reg_clk) begin
    reg_cross_rst_q <= reg_cross_rst;
    if (reg_cross_rst) begin
      armed <= !reg_req || (armed && reg_cross_rst_q);
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!reg_req) begin
      armed <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reg_cross_rst) begin
      busy <= 1'b0;
      ack_seen <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_seen <= ack_sync;
      if (accept) begin
        busy <= 1'b1;
      end
      if (ack_edge) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // request toggle and holding registers
  // these clear one edge after the rest of the register side, when reg_cross_rst_q is already on its
  // way to clk, so that the core side is in reset before the cleared toggle reaches it
  always_ff @(posedge reg_clk) begin
    if (reg_cross_rst && reg_cross_rst_q) begin
      request_toggle <= 1'b0;
      hold_we <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else if (accept) begin
      request_toggle <= !request_toggle;
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core clock side, crossing
  // core_cross_rst is reg_cross_rst_q carried back into clk, so that the acknowledge toggle and the read
  // data clear only while the register side already holds reg_ack low

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        finish;
  logic [31:0] finish_data;

  sync_cell u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_sync)
  );

  // a request that reaches the core during its own reset is dropped, and the same pin resets the register side
  assign start = !core_cross_rst && !rst && request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (core_cross_rst) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      read_hold <= '0;
    end else begin
      request_seen <= request_sync;
      if (finish) begin
        ack_toggle <= !ack_toggle;
        read_hold <= finish_data;
      end
    end
  end

  // core clock side, access
  // the access pipeline is reset by the core reset alone, so that an access passed to the core completes

  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_slice;
  logic        access_top;
  logic        waiting;
  logic        return_ack;
  logic [31:0] return_data;
  logic [31:0] slice_data;
  logic [31:0] top_data;
  logic        top_done;
  logic [31:0] top_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // decode
  assign access_slice = access_addr[15:12] < 4'(PORTS);
  assign access_top = access_addr[15:12] == TOP_SPACE;

  always_comb begin
    top_data = '0;
    if (access_top && !access_we) begin
      case (access_addr[11:0])
        ADDR_ID: top_data = ID_VALUE;
        ADDR_CAL_STATUS: top_data = {15'h0, cal_refused, 3'h0, cal_switch_round, 6'h0, cal_copy, cal_pending};
        ADDR_CAL_COUNT: top_data = {20'h0, cal_phase, 3'h0, cal_round};
        default: top_data = '0;
      endcase
    end
  end

  // slice request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= '0;
      waiting <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        cfg_req[port] <= access_valid && access_addr[15:12] == 4'(port);
      end
      if (access_valid && access_slice) begin
        waiting <= 1'b1;
      end else if (return_ack) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      cfg_we <= access_we;
      cfg_addr <= access_addr[11:0];
      cfg_wdata <= access_wdata;
    end
  end

  // slice return stage, read data is zero from a slice that is not answering
  always_comb begin
    slice_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      slice_data = slice_data | cfg_rdata[port];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_ack <= 1'b0;
    end else begin
      return_ack <= |cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= slice_data;
  end

  // top registers, and unmapped addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      top_done <= 1'b0;
      switch_request <= 1'b0;
      clear_refused <= 1'b0;
    end else begin
      top_done <= access_valid && !access_slice;
      switch_request <= access_valid && access_top && access_we && access_addr[11:0] == ADDR_CAL_SWITCH && access_wdata[0];
      clear_refused <= access_valid && access_top && access_we && access_addr[11:0] == ADDR_CAL_STATUS && access_wdata[16];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      top_value <= top_data;
    end
  end

  // completion
  assign finish = top_done || (waiting && return_ack);
  assign finish_data = top_done ? top_value : return_data;

endmodule

// Ring access core half
module ring_access
  import iser_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cross_rst,
  input  logic        scan_en,
  input  logic        sweep_done,
  output logic        run,

  // access crossing from the ring node
  input  logic        access_request,
  input  logic        access_write,
  input  logic [19:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_acknowledge,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // state fields
  output logic        s_access_valid,
  input  logic        s_access_ready,
  output logic        s_access_write,
  output logic [2:0]  s_access_field,
  output logic [10:0] s_access_conn,
  output logic [31:0] s_access_wdata,
  input  logic        s_access_done,
  input  logic [31:0] s_access_rdata,

  // attributes
  output logic        a_access_valid,
  input  logic        a_access_ready,
  output logic        a_access_write,
  output logic [10:0] a_access_conn,
  output logic [31:0] a_access_wdata,
  input  logic        a_access_done,
  input  logic [31:0] a_access_rdata
);

  localparam int SYNC_STAGES = 3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STATE_ACCESS,
    ATTR_ACCESS,
    CLASS_ACCESS
  } engine_state_t;

  engine_state_t state;
  logic          unit_rst;
  logic          unit_cross_rst;
  logic          request_seen;
  logic          serving;
  logic          start;
  logic          command_write;
  logic [19:0]   command_address;
  logic [31:0]   command_wdata;
  logic          result_valid;
  logic          result_error;
  logic [31:0]   result_rdata;
  logic          is_control;
  logic          is_sweep_status;
  logic          is_state;
  logic          is_attr;

  // register the unit resets
  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  reset_pipe cross_reset_stage (
    .clk(clk),
    .reset_in(cross_rst),
    .reset_out(unit_cross_rst)
  );

  // synchronize the request
  sync_cell #(.STAGES(SYNC_STAGES)) u_request_sync (
    .clk(clk),
    .data_in(access_request),
    .data_out(request_seen)
  );

  // take a new request once the engine is free
  // The engine takes only the core reset, because an access already issued to a unit must finish even when this half is reset.
  assign start = !unit_cross_rst && request_seen && !access_acknowledge && !serving && state == IDLE;

  always_ff @(posedge clk) begin
    if (unit_cross_rst) begin
      serving <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (start) begin
        serving <= 1'b1;
      end else if (result_valid) begin
        serving <= 1'b0;
      end
      if (result_valid && serving && request_seen) begin
        access_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // hold the reply while acknowledged
  logic reply_clock;

  clock_gate reply_gate (
    .clk(clk),
    .enable(result_valid & serving),
    .test_enable(scan_en),
    .gated_clk(reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    if (result_valid && serving) begin
      access_error <= result_error;
      access_rdata <= result_rdata;
    end
  end

  // capture the held request
  logic command_clock;

  clock_gate command_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (start) begin
      command_write <= access_write;
      command_address <= access_address;
      command_wdata <= access_wdata;
    end
  end

  // decode the address
  assign is_control = command_address == REG_CONTROL;
  assign is_sweep_status = command_address == REG_SWEEP_STATUS;
  assign is_state = command_address[19:16] == REGION_STATE && command_address[15:13] == 3'd0;
  assign is_attr = command_address[19:16] == REGION_ATTR && command_address[15:11] == 5'd0;

  // serve the access
  // During the sweep only the sweep status register answers without an error.
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      state <= IDLE;
      run <= 1'b0;
      result_valid <= 1'b0;
      s_access_valid <= 1'b0;
      a_access_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_sweep_status) begin
            result_valid <= 1'b1;
            state <= IDLE;
          end else if (!sweep_done || !(is_control || is_state || is_attr)) begin
            result_valid <= 1'b1;
            state <= IDLE;
          end else if (is_control) begin
            if (command_write) begin
              run <= command_wdata[0];
            end
            result_valid <= 1'b1;
            state <= IDLE;
          end else if (is_state) begin
            s_access_valid <= 1'b1;
            state <= STATE_ACCESS;
          end else begin
            a_access_valid <= 1'b1;
            state <= ATTR_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (s_access_ready) begin
            s_access_valid <= 1'b0;
          end
          if (s_access_done) begin
            result_valid <= 1'b1;
            state <= IDLE;
          end
        end
        ATTR_ACCESS: begin
          if (a_access_ready) begin
            a_access_valid <= 1'b0;
          end
          if (a_access_done && command_write) begin
            s_access_valid <= 1'b1;
            state <= CLASS_ACCESS;
          end else if (a_access_done) begin
            result_valid <= 1'b1;
            state <= IDLE;
          end
        end
        CLASS_ACCESS: begin
          if (s_access_ready) begin
            s_access_valid <= 1'b0;
          end
          if (s_access_done) begin
            result_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // form the result
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        result_error <= !is_sweep_status && (!sweep_done || !(is_control || is_state || is_attr));
        if (command_write) begin
          result_rdata <= 32'd0;
        end else if (is_sweep_status) begin
          result_rdata <= {31'd0, sweep_done};
        end else if (is_control && sweep_done) begin
          result_rdata <= {31'd0, run};
        end else begin
          result_rdata <= 32'd0;
        end
      end
      STATE_ACCESS: begin
        result_error <= 1'b0;
        result_rdata <= command_write ? 32'd0 : s_access_rdata;
      end
      ATTR_ACCESS: begin
        result_error <= 1'b0;
        result_rdata <= command_write ? 32'd0 : a_access_rdata;
      end
      default: begin
        result_error <= 1'b0;
        result_rdata <= 32'd0;
      end
    endcase
  end

  // Drive the unit requests from registers. The gate opens for the whole attribute access,
  // which keeps the attribute unit's done pulse off the enable.
  logic request_clock;

  clock_gate request_gate (
    .clk(clk),
    .enable(state == DECODE || state == ATTR_ACCESS),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (state == DECODE) begin
      s_access_write <= command_write;
      s_access_field <= {1'b0, command_address[1:0]};
      s_access_conn <= command_address[12:2];
      s_access_wdata <= command_wdata;
      a_access_write <= command_write;
      a_access_conn <= command_address[10:0];
      a_access_wdata <= command_wdata;
    end else if (state == ATTR_ACCESS && a_access_done) begin
      s_access_write <= 1'b1;
      s_access_field <= FIELD_CLASS;
      s_access_conn <= command_address[10:0];
      s_access_wdata <= {31'd0, command_wdata[24]};
    end
  end

endmodule

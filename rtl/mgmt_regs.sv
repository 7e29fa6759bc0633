// Core side of the register port. A command is taken once initialization is done, when
// the synchronized request level is high and the previous completion has been withdrawn,
// and its held address and data are sampled then. Register accesses finish in one cycle.
// Profile commands block the lanes' grants for a cycle before they use the profile
// memories, and meter commands wait for a slot in their bank and for the bank's reply.
module mgmt_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             port_request,
  input  logic             port_write,
  input  logic [15:2]      port_addr,
  input  logic [31:0]      port_wdata,
  output logic             port_done,
  output logic [31:0]      port_rdata,
  input  logic [15:0]      time_value,
  output logic [3:0]       tick_select,
  output logic             block_all,
  output logic [3:0]       block_lane,
  output logic             profile_write,
  output logic [3:0]       profile_read,
  output logic [7:0]       profile_number,
  output logic [127:0]     profile_data,
  input  logic [3:0][127:0] profile_read_data,
  output logic             meter_valid,
  output logic [11:0]      meter_index,
  output logic [1:0]       meter_kind,
  output logic [19:0]      meter_committed,
  output logic [19:0]      meter_peak,
  output logic             meter_inject,
  output logic [62:0]      inject_mask,
  input  logic [3:0]       meter_grant,
  input  logic [3:0]       bank_rd_valid,
  input  logic [3:0][19:0] bank_rd_committed,
  input  logic [3:0][19:0] bank_rd_peak,
  input  logic [3:0][15:0] bank_rd_time,
  input  logic [15:0]      ecc_corrected,
  input  logic [15:0]      ecc_uncorrectable,
  input  logic [12:0]      ecc_last,
  output logic             ecc_clear_corrected,
  output logic             ecc_clear_uncorrectable
);

  localparam logic [15:0] ADDR_TICK              = 16'h0004;
  localparam logic [15:0] ADDR_TIME              = 16'h0008;
  localparam logic [15:0] ADDR_PROFILE_DATA0     = 16'h0010;
  localparam logic [15:0] ADDR_PROFILE_DATA1     = 16'h0014;
  localparam logic [15:0] ADDR_PROFILE_DATA2     = 16'h0018;
  localparam logic [15:0] ADDR_PROFILE_DATA3     = 16'h001C;
  localparam logic [15:0] ADDR_PROFILE_WRITE     = 16'h0020;
  localparam logic [15:0] ADDR_PROFILE_READ      = 16'h0024;
  localparam logic [15:0] ADDR_RANGE_ERROR       = 16'h0028;
  localparam logic [15:0] ADDR_METER_COMMITTED   = 16'h0030;
  localparam logic [15:0] ADDR_METER_PEAK        = 16'h0034;
  localparam logic [15:0] ADDR_METER_TIME        = 16'h0038;
  localparam logic [15:0] ADDR_METER_INIT        = 16'h0040;
  localparam logic [15:0] ADDR_METER_READ        = 16'h0044;
  localparam logic [15:0] ADDR_ECC_CORRECTED     = 16'h0050;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE = 16'h0054;
  localparam logic [15:0] ADDR_ECC_LAST          = 16'h0058;
  localparam logic [15:0] ADDR_ECC_INJECT_LO     = 16'h0060;
  localparam logic [15:0] ADDR_ECC_INJECT_HI     = 16'h0064;
  localparam logic [15:0] ADDR_ECC_INJECT_ARM    = 16'h0068;

  localparam logic [1:0] KIND_INIT = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PROFILE_BLOCK,
    PROFILE_ACCESS,
    PROFILE_CAPTURE,
    METER_SLOT,
    METER_WAIT
  } state_t;

  state_t state;

  logic        request_seen;
  logic        command_write;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;
  logic        take;

  logic [3:0][31:0] staging;
  logic [7:0]  range_profile;
  logic        range_flag;
  logic [15:0] meter_time;
  logic        inject_armed;
  logic [31:0] read_value;
  logic        profile_fits;
  logic [19:0] committed_limit;
  logic        committed_exact;
  logic [19:0] peak_limit;
  logic        peak_exact;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (port_request),
    .q   (request_seen)
  );

  assign take = run && request_seen && !port_done && state == IDLE;

  // command capture
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= port_write;
      command_addr <= port_addr;
      command_wdata <= port_wdata;
    end
  end

  function automatic logic selects(input logic [15:2] address, input logic [15:0] register_address);
    return {address, 2'b00} == register_address;
  endfunction

  // Profile rule of one bucket: exponent -15 or more and m x 2^(e + 15) >= burst. With
  // q = burst >> (e + 15) and r the bits shifted out, that holds when m > q, or when m = q
  // and r = 0, so no wide product is needed.
  function automatic logic [19:0] quotient(input logic [4:0] exponent, input logic [19:0] burst);
    return burst >> (exponent + 5'd15);
  endfunction

  function automatic logic exact(input logic [4:0] exponent, input logic [19:0] burst);
    return (burst & ~(20'hFFFFF << (exponent + 5'd15))) == '0;
  endfunction

  function automatic logic bucket_fits(input logic [11:0] mantissa, input logic [4:0] exponent, input logic [19:0] limit, input logic limit_exact);
    return exponent != 5'b10000 && ({8'd0, mantissa} > limit || ({8'd0, mantissa} == limit && limit_exact));
  endfunction

  // The quotients are registered on every cycle. The staging words stay unchanged from
  // the decode of a profile write to its access, so they are ready in time.
  always_ff @(posedge clk) begin
    committed_limit <= quotient(staging[0][16:12], staging[2][19:0]);
    committed_exact <= exact(staging[0][16:12], staging[2][19:0]);
    peak_limit <= quotient(staging[1][16:12], staging[3][19:0]);
    peak_exact <= exact(staging[1][16:12], staging[3][19:0]);
  end

  assign profile_fits = bucket_fits(staging[0][11:0], staging[0][16:12], committed_limit, committed_exact) && bucket_fits(staging[1][11:0], staging[1][16:12], peak_limit, peak_exact);

  // register read; the port answers STATUS itself
  always_comb begin
    read_value = '0;
    if (selects(command_addr, ADDR_TICK)) begin
      read_value[3:0] = tick_select;
    end
    if (selects(command_addr, ADDR_TIME)) begin
      read_value[15:0] = time_value;
    end
    if (selects(command_addr, ADDR_PROFILE_DATA0)) begin
      read_value = staging[0];
    end
    if (selects(command_addr, ADDR_PROFILE_DATA1)) begin
      read_value = staging[1];
    end
    if (selects(command_addr, ADDR_PROFILE_DATA2)) begin
      read_value = staging[2];
    end
    if (selects(command_addr, ADDR_PROFILE_DATA3)) begin
      read_value = staging[3];
    end
    if (selects(command_addr, ADDR_RANGE_ERROR)) begin
      read_value[8:0] = {range_flag, range_profile};
    end
    if (selects(command_addr, ADDR_METER_COMMITTED)) begin
      read_value[19:0] = meter_committed;
    end
    if (selects(command_addr, ADDR_METER_PEAK)) begin
      read_value[19:0] = meter_peak;
    end
    if (selects(command_addr, ADDR_METER_TIME)) begin
      read_value[15:0] = meter_time;
    end
    if (selects(command_addr, ADDR_ECC_CORRECTED)) begin
      read_value[15:0] = ecc_corrected;
    end
    if (selects(command_addr, ADDR_ECC_UNCORRECTABLE)) begin
      read_value[15:0] = ecc_uncorrectable;
    end
    if (selects(command_addr, ADDR_ECC_LAST)) begin
      read_value[12:0] = ecc_last;
    end
    if (selects(command_addr, ADDR_ECC_INJECT_LO)) begin
      read_value = inject_mask[31:0];
    end
    if (selects(command_addr, ADDR_ECC_INJECT_HI)) begin
      read_value[30:0] = inject_mask[62:32];
    end
    if (selects(command_addr, ADDR_ECC_INJECT_ARM)) begin
      read_value[0] = inject_armed;
    end
  end

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      port_done <= 1'b0;
      tick_select <= 4'd6;
      staging <= '0;
      range_profile <= '0;
      range_flag <= 1'b0;
      meter_committed <= '0;
      meter_peak <= '0;
      meter_time <= '0;
      inject_mask <= '0;
      inject_armed <= 1'b0;
      block_all <= 1'b0;
      block_lane <= '0;
      profile_write <= 1'b0;
      profile_read <= '0;
      meter_valid <= 1'b0;
      ecc_clear_corrected <= 1'b0;
      ecc_clear_uncorrectable <= 1'b0;
    end else begin
      block_all <= 1'b0;
      block_lane <= '0;
      profile_write <= 1'b0;
      profile_read <= '0;
      ecc_clear_corrected <= 1'b0;
      ecc_clear_uncorrectable <= 1'b0;
      if (port_done && !request_seen) begin
        port_done <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          port_rdata <= read_value;
          state <= IDLE;
          port_done <= 1'b1;
          if (command_write) begin
            if (selects(command_addr, ADDR_TICK)) begin
              tick_select <= command_wdata[3:0] > 4'd10 ? 4'd10 : command_wdata[3:0];
            end
            if (selects(command_addr, ADDR_PROFILE_DATA0)) begin
              staging[0] <= command_wdata;
            end
            if (selects(command_addr, ADDR_PROFILE_DATA1)) begin
              staging[1] <= command_wdata;
            end
            if (selects(command_addr, ADDR_PROFILE_DATA2)) begin
              staging[2] <= command_wdata;
            end
            if (selects(command_addr, ADDR_PROFILE_DATA3)) begin
              staging[3] <= command_wdata;
            end
            if (selects(command_addr, ADDR_PROFILE_WRITE)) begin
              block_all <= 1'b1;
              state <= PROFILE_BLOCK;
              port_done <= 1'b0;
            end
            if (selects(command_addr, ADDR_PROFILE_READ)) begin
              block_lane <= 4'(1) << command_wdata[9:8];
              state <= PROFILE_BLOCK;
              port_done <= 1'b0;
            end
            if (selects(command_addr, ADDR_RANGE_ERROR) && command_wdata[8]) begin
              range_flag <= 1'b0;
            end
            if (selects(command_addr, ADDR_METER_COMMITTED)) begin
              meter_committed <= command_wdata[19:0];
            end
            if (selects(command_addr, ADDR_METER_PEAK)) begin
              meter_peak <= command_wdata[19:0];
            end
            if (selects(command_addr, ADDR_METER_INIT) || selects(command_addr, ADDR_METER_READ)) begin
              meter_valid <= 1'b1;
              state <= METER_SLOT;
              port_done <= 1'b0;
            end
            if (selects(command_addr, ADDR_ECC_CORRECTED)) begin
              ecc_clear_corrected <= 1'b1;
            end
            if (selects(command_addr, ADDR_ECC_UNCORRECTABLE)) begin
              ecc_clear_uncorrectable <= 1'b1;
            end
            if (selects(command_addr, ADDR_ECC_INJECT_LO)) begin
              inject_mask[31:0] <= command_wdata;
            end
            if (selects(command_addr, ADDR_ECC_INJECT_HI)) begin
              inject_mask[62:32] <= command_wdata[30:0];
            end
            if (selects(command_addr, ADDR_ECC_INJECT_ARM)) begin
              inject_armed <= command_wdata[0];
            end
          end
        end

        // no lane is granted in this cycle, so the memories are ours in the next one
        PROFILE_BLOCK: begin
          profile_write <= selects(command_addr, ADDR_PROFILE_WRITE);
          profile_read <= selects(command_addr, ADDR_PROFILE_READ) ? 4'(1) << command_wdata[9:8] : '0;
          state <= PROFILE_ACCESS;
        end

        PROFILE_ACCESS: begin
          if (profile_write) begin
            if (!profile_fits) begin
              range_flag <= 1'b1;
              range_profile <= profile_number;
            end
            state <= IDLE;
            port_done <= 1'b1;
          end else begin
            state <= PROFILE_CAPTURE;
          end
        end

        PROFILE_CAPTURE: begin
          staging <= profile_read_data[command_wdata[9:8]];
          state <= IDLE;
          port_done <= 1'b1;
        end

        METER_SLOT: begin
          if (|meter_grant) begin
            meter_valid <= 1'b0;
            state <= METER_WAIT;
          end
        end

        METER_WAIT: begin
          if (bank_rd_valid[meter_index[1:0]]) begin
            if (meter_kind == KIND_READ) begin
              meter_committed <= bank_rd_committed[meter_index[1:0]];
              meter_peak <= bank_rd_peak[meter_index[1:0]];
              meter_time <= bank_rd_time[meter_index[1:0]];
            end else begin
              inject_armed <= 1'b0;
            end
            state <= IDLE;
            port_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign profile_number = command_wdata[7:0];
  assign profile_data = staging;
  assign meter_index = command_wdata[11:0];
  assign meter_kind = selects(command_addr, ADDR_METER_READ) ? KIND_READ : KIND_INIT;
  assign meter_inject = inject_armed && meter_kind == KIND_INIT;

endmodule

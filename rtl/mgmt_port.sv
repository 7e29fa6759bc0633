// Register port on mgmt_clk. A transfer starts when the master requests while both
// handshake levels are low, and we hold its direction, address and data and raise the
// request level to the core. The core's completion level comes back through a synchronizer,
// and the read data that the core holds is registered as the completion is seen. A read of
// STATUS never goes to the core and is answered here from a synchronized copy of init done
// and the revision.
module mgmt_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:2] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        request,
  output logic        held_write,
  output logic [15:2] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_init_done
);

  logic done_seen;
  logic init_done_seen;
  logic begin_transfer;
  logic status_read;

  // STATUS[7:4]: revision 1, a metal-only change of release 1.2
  localparam logic [3:0] REVISION = 4'd1;

  sync_2ff u_done_sync (
    .clk (clk),
    .d   (core_done),
    .q   (done_seen)
  );

  sync_2ff u_init_done_sync (
    .clk (clk),
    .d   (core_init_done),
    .q   (init_done_seen)
  );

  assign begin_transfer = mgmt_req && !mgmt_ack && !request && !done_seen;
  assign status_read = !mgmt_write && mgmt_addr == '0;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      mgmt_ack <= 1'b0;
      mgmt_rdata <= '0;
    end else if (begin_transfer && status_read) begin
      mgmt_ack <= 1'b1;
      mgmt_rdata <= {24'd0, REVISION, 3'd0, init_done_seen};
    end else if (begin_transfer) begin
      request <= 1'b1;
    end else if (request && done_seen) begin
      request <= 1'b0;
      mgmt_ack <= 1'b1;
      mgmt_rdata <= core_rdata;
    end else if (mgmt_ack && !mgmt_req) begin
      mgmt_ack <= 1'b0;
    end
  end

  // The held fields clear one cycle after the request level in a reset, so that a core
  // capture already under way still sees them steady.
  always_ff @(posedge clk) begin
    if (!rst_n && !request) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (rst_n && begin_transfer) begin
      held_write <= mgmt_write;
      held_addr <= mgmt_addr;
      held_wdata <= mgmt_wdata;
    end
  end

endmodule

// Error counters and the last failing meter, from the banks' operation and sweep reports
module ecc_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      op_corrected,
  input  logic [3:0]      op_uncorrectable,
  input  logic [3:0][9:0] op_meter,
  input  logic [3:0]      sweep_corrected,
  input  logic [3:0]      sweep_uncorrectable,
  input  logic [3:0][9:0] sweep_meter,
  input  logic            clear_corrected,
  input  logic            clear_uncorrectable,
  output logic [15:0]     corrected_count,
  output logic [15:0]     uncorrectable_count,
  output logic [12:0]     last_error
);

  logic [7:0]      corrected_events;
  logic [7:0]      uncorrectable_events;
  logic [3:0]      bank_event;
  logic [3:0][9:0] bank_meter;
  logic [3:0]      bank_uncorrectable;

  function automatic logic [3:0] ones(input logic [7:0] events);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + 4'(events[bit_index]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturated_sum(input logic [15:0] count, input logic [3:0] events);
    logic [16:0] total;
    total = {1'b0, count} + 17'(events);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // Reports are registered next to the banks' outputs. Within a bank the sweep's error
  // takes precedence for the last-error register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
      bank_event <= '0;
    end else begin
      corrected_events <= {sweep_corrected, op_corrected};
      uncorrectable_events <= {sweep_uncorrectable, op_uncorrectable};
      bank_event <= sweep_corrected | sweep_uncorrectable | op_corrected | op_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_corrected[bank] || sweep_uncorrectable[bank]) begin
        bank_meter[bank] <= sweep_meter[bank];
        bank_uncorrectable[bank] <= sweep_uncorrectable[bank];
      end else begin
        bank_meter[bank] <= op_meter[bank];
        bank_uncorrectable[bank] <= op_uncorrectable[bank];
      end
    end
  end

  // counters; a clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= clear_corrected ? 16'(ones(corrected_events)) : saturated_sum(corrected_count, ones(corrected_events));
      uncorrectable_count <= clear_uncorrectable ? 16'(ones(uncorrectable_events)) : saturated_sum(uncorrectable_count, ones(uncorrectable_events));
    end
  end

  // last error, highest bank first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_event[bank]) begin
          last_error <= {bank_uncorrectable[bank], bank_meter[bank], 2'(bank)};
        end
      end
    end
  end

endmodule

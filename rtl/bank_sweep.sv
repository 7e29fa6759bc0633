// Sweep of the bank's meters, one visit every 16 ticks in meter order. A visit reads its meter
// on a cycle when the operation in B0 leaves that memory free, corrects the word and moves a
// time that has fallen 32768 ticks behind up to now - 32768. The word is written back six
// cycles after the read, beside the write of the operation that read in the same cycle, so the
// two writes always go to different memories. A meter with an operation in flight is skipped,
// and an operation on the meter that enters behind the visit cancels its write.
// The bank asks its arbiter for a cycle without an operation (request) after 64 cycles without
// a free memory, or once six visits are waiting, so that traffic that keeps the sweep's memory
// busy at a short tick cannot make it lose a visit. At tick select 0 the 64 cycles are four
// visit periods, so one busy memory alone still waits for the 64-cycle rule.
module bank_sweep (
  input  logic            clk,
  input  logic            reset,
  input  logic            enable,
  input  logic [15:0]     time_now,
  input  logic [6:0]      stage_valid,
  input  logic [6:0][9:0] stage_meter,
  input  logic [7:0][63:0] read_word,
  output logic            read_due,
  output logic            read_enable,
  output logic [9:0]      read_meter,
  output logic            write_enable,
  output logic [9:0]      write_meter,
  output logic [63:0]     write_word,
  output logic            request,
  output logic            ecc_corrected,
  output logic            ecc_uncorrectable,
  output logic [9:0]      ecc_meter
);

  logic [9:0]  pointer;
  logic [2:0]  due;
  logic        time_bit4_q;
  logic [5:0]  hunger;
  logic [6:1]  stage;
  logic [9:0]  meter;
  logic [15:0] visit_time;
  logic        cancel;
  logic        tick;
  logic        pending;
  logic        conflict;
  logic        busy;
  logic        skip;
  logic        visit;
  logic        starved;
  logic        entering;
  logic [6:0]  stage_match;
  logic [62:0] selected;
  logic [6:0]  syndrome_check;
  logic [55:0] word_data;
  logic [6:0]  word_syndrome;
  logic [55:0] corrected_data;
  logic        corrected;
  logic        uncorrectable;
  logic        late;
  logic [55:0] swept;
  logic        need_write;
  logic [6:0]  write_check;

  // Visits due
  assign tick = enable && (time_now[4] != time_bit4_q);
  assign pending = due != 3'd0 && stage == '0;

  for (genvar index = 0; index < 7; index++) begin : g_match
    assign stage_match[index] = stage_valid[index] && stage_meter[index] == pointer;
  end

  assign conflict = |stage_match;
  assign busy = stage_valid[0] && stage_meter[0][2:0] == pointer[2:0];
  assign skip = pending && conflict;
  assign read_due = pending;
  assign read_enable = pending && !conflict && !busy;
  assign read_meter = pointer;
  assign visit = skip || read_enable;
  assign starved = pending && !conflict && busy;

  always_ff @(posedge clk) begin
    time_bit4_q <= time_now[4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      due <= '0;
      hunger <= '0;
      request <= 1'b0;
    end else begin
      if (visit) begin
        pointer <= pointer + 10'd1;
        hunger <= '0;
        request <= 1'b0;
      end else if (starved) begin
        hunger <= hunger + 6'd1;
        if (hunger == 6'd63 || due >= 3'd6) begin
          request <= 1'b1;
        end
      end
      if (tick && !visit && due != 3'd7) begin
        due <= due + 3'd1;
      end else if (visit && !tick) begin
        due <= due - 3'd1;
      end
    end
  end

  // Visit in flight
  assign entering = stage_valid[0] && stage_meter[0] == meter;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      meter <= pointer;
      visit_time <= time_now;
      cancel <= 1'b0;
    end else if (entering && stage[6:1] != '0) begin
      cancel <= 1'b1;
    end
  end

  // Read select and syndrome
  assign selected = read_word[meter[2:0]][62:0];

  secded_encode u_syndrome (
    .data  (selected[55:0]),
    .check (syndrome_check)
  );

  always_ff @(posedge clk) begin
    word_data <= selected[55:0];
    word_syndrome <= syndrome_check ^ selected[62:56];
  end

  // Correction and time
  secded_decode u_decode (
    .data_in       (word_data),
    .syndrome      (word_syndrome),
    .data_out      (corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign late = 16'(visit_time - corrected_data[55:40]) >= 16'h8000;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      if (uncorrectable) begin
        swept <= {visit_time, 40'd0};
      end else if (late) begin
        swept <= {visit_time ^ 16'h8000, corrected_data[39:0]};
      end else begin
        swept <= corrected_data;
      end
      need_write <= corrected || uncorrectable || late;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= stage[2] && corrected;
      ecc_uncorrectable <= stage[2] && uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    ecc_meter <= meter;
  end

  // Write back
  secded_encode u_encode (
    .data  (swept),
    .check (write_check)
  );

  assign write_enable = stage[6] && need_write && !cancel && !entering;
  assign write_meter = meter;
  assign write_word = {1'b0, write_check, swept};

endmodule

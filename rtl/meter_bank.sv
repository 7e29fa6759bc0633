// Meter bank: 1,024 two-rate three-color meters in eight register files, one operation a cycle.
// An operation reads its meter in B1, corrects it in B2 and B3, refills the buckets in B4 and B5,
// marks the packet in B6 and writes the meter back from the B6 registers. A younger operation on
// the same meter reads the memory before the older one has written it, so it takes the older
// state from the bypass: the time into its B3 and the tokens into its B5.
module meter_bank (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [1:0]  op_lane,
  input  logic [9:0]  op_meter,
  input  logic [13:0] op_length,
  input  logic [1:0]  op_color,
  input  logic [11:0] op_committed_mantissa,
  input  logic [4:0]  op_committed_exponent,
  input  logic [11:0] op_peak_mantissa,
  input  logic [4:0]  op_peak_exponent,
  input  logic [19:0] op_committed_burst,
  input  logic [19:0] op_peak_burst,
  input  logic        op_color_aware,
  input  logic [5:0]  op_actions,
  input  logic [62:0] op_inject,
  input  logic [15:0] time_now,
  output logic [3:0]  res_valid,
  output logic [1:0]  res_color,
  output logic        res_mark,
  output logic        res_drop,
  output logic        rd_valid,
  output logic [19:0] rd_committed,
  output logic [19:0] rd_peak,
  output logic [15:0] rd_time,
  output logic        sweep_req,
  output logic        ecc_op_corrected,
  output logic        ecc_op_uncorrectable,
  output logic [9:0]  ecc_op_meter,
  output logic        ecc_sweep_corrected,
  output logic        ecc_sweep_uncorrectable,
  output logic [9:0]  ecc_sweep_meter,
  output logic        init_done,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  typedef struct packed {
    logic        lane_op;
    logic        init_op;
    logic        read_op;
    logic [1:0]  lane;
    logic [9:0]  meter;
    logic [13:0] length;
    logic [1:0]  color;
    logic        color_aware;
    logic [5:0]  actions;
    logic [19:0] committed_burst;
    logic [19:0] peak_burst;
  } op_t;

  typedef struct packed {
    logic [11:0] committed_mantissa;
    logic [4:0]  committed_exponent;
    logic [11:0] peak_mantissa;
    logic [4:0]  peak_exponent;
  } rate_t;

  // Reset and initialization
  logic       rst_n_q;
  logic       reset;
  logic       init_active;
  logic [6:0] init_row;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Every meter starts as the all-zero codeword, which is the code of (0, 0, 0)
  always_ff @(posedge core_clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // B0 input registers
  logic        b0_valid;
  logic [1:0]  b0_kind;
  logic [1:0]  b0_lane;
  logic [9:0]  b0_meter;
  logic [13:0] b0_length;
  logic [1:0]  b0_color;
  rate_t       b0_rate;
  logic [19:0] b0_committed_burst;
  logic [19:0] b0_peak_burst;
  logic        b0_color_aware;
  logic [5:0]  b0_actions;
  logic [62:0] b0_inject;
  logic [15:0] b0_time;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= op_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b0_kind <= op_kind;
    b0_lane <= op_lane;
    b0_meter <= op_meter;
    b0_length <= op_length;
    b0_color <= op_color;
    b0_rate <= {op_committed_mantissa, op_committed_exponent, op_peak_mantissa, op_peak_exponent};
    b0_committed_burst <= op_committed_burst;
    b0_peak_burst <= op_peak_burst;
    b0_color_aware <= op_color_aware;
    b0_actions <= op_actions;
    b0_inject <= op_inject;
    b0_time <= time_now;
  end

  // Later stages, declared ahead for the bypass compares
  logic        b1_valid;
  op_t         b1_op;
  rate_t       b1_rate;
  logic [15:0] b1_time;
  logic [8:0]  b1_select;
  logic [4:0]  b1_forward;
  logic [6:0]  b1_init_check;
  logic        b2_valid;
  op_t         b2_op;
  rate_t       b2_rate;
  logic [15:0] b2_time;
  logic [55:0] b2_data;
  logic [6:0]  b2_syndrome;
  logic [4:0]  b2_forward;
  logic        b3_valid;
  op_t         b3_op;
  logic [15:0] b3_new_last;
  logic [15:0] b3_report_last;
  logic [39:0] b3_tokens;
  logic        b3_uncorrectable;
  logic [1:0]  b3_pending;
  logic [6:0]  b3_write_syndrome;
  logic [5:0]  b3_token_select;
  logic [15:0] b3_elapsed;
  logic [14:0] b3_last_low;
  logic        b4_valid;
  op_t         b4_op;
  logic [15:0] b4_new_last;
  logic [15:0] b4_report_last;
  logic [39:0] b4_tokens;
  logic        b4_uncorrectable;
  logic [1:0]  b4_pending;
  logic [6:0]  b4_write_syndrome;
  logic [5:0]  b4_token_select;
  logic        b5_valid;
  logic        b5_lane_op;
  logic        b5_init_op;
  logic        b5_read_op;
  logic [1:0]  b5_lane;
  logic [9:0]  b5_meter;
  logic [1:0]  b5_color;
  logic        b5_color_aware;
  logic [5:0]  b5_actions;
  logic [15:0] b5_new_last;
  logic [15:0] b5_report_last;
  logic        b5_uncorrectable;
  logic [1:0]  b5_pending;
  logic [6:0]  b5_write_syndrome;
  logic        b6_valid;
  logic [9:0]  b6_meter;
  logic [39:0] b6_tokens;
  logic [15:0] b6_new_last;
  logic [1:0]  b6_pending;
  logic [6:0]  b6_write_syndrome;
  logic [39:0] h1_tokens;
  logic [15:0] h1_new_last;
  logic [1:0]  h1_pending;
  logic [39:0] h2_tokens;
  logic [15:0] h2_new_last;
  logic [1:0]  h2_pending;
  logic [39:0] h3_tokens;
  logic [39:0] h4_tokens;

  // B0 decode
  logic        b0_lane_op;
  logic        b0_init_op;
  logic        b0_read_op;
  logic [55:0] b0_init_clean;
  logic [55:0] b0_init_mask;
  logic [6:0]  b0_init_check;
  logic [4:0]  b0_match;
  logic [4:0]  b0_forward;
  logic [8:0]  b0_select;

  assign b0_lane_op = b0_kind == 2'd0;
  assign b0_init_op = b0_kind == 2'd1;
  assign b0_read_op = b0_kind[1];

  // An initialization reads no memory. It brings its own codeword, with the inject mask
  // applied, into the B2 read select instead, so that B3 decodes it as the next access will.
  assign b0_init_clean = {b0_time, b0_peak_burst, b0_committed_burst};
  assign b0_init_mask = b0_inject[55:0] & {56{b0_init_op}};

  secded_encode u_init_encode (
    .data  (b0_init_clean),
    .check (b0_init_check)
  );

  for (genvar index = 0; index < 8; index++) begin : g_select
    assign b0_select[index] = !b0_init_op && b0_meter[2:0] == 3'(index);
  end

  assign b0_select[8] = b0_init_op;

  // Bypass distances 2 to 6 are the operations in B2 to B6, newest first
  assign b0_match[0] = b2_valid && b2_op.meter == b0_meter;
  assign b0_match[1] = b3_valid && b3_op.meter == b0_meter;
  assign b0_match[2] = b4_valid && b4_op.meter == b0_meter;
  assign b0_match[3] = b5_valid && b5_meter == b0_meter;
  assign b0_match[4] = b6_valid && b6_meter == b0_meter;

  always_comb begin
    b0_forward = '0;
    for (int distance = 4; distance >= 0; distance--) begin
      if (b0_match[distance] && !b0_init_op) begin
        b0_forward = 5'(1 << distance);
      end
    end
  end

  // B1 memory read
  always_ff @(posedge core_clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b1_op.lane_op <= b0_lane_op;
    b1_op.init_op <= b0_init_op;
    b1_op.read_op <= b0_read_op;
    b1_op.lane <= b0_lane;
    b1_op.meter <= b0_meter;
    b1_op.length <= b0_length;
    b1_op.color <= b0_color;
    b1_op.color_aware <= b0_color_aware;
    b1_op.actions <= b0_actions;
    b1_op.committed_burst <= b0_committed_burst ^ b0_init_mask[19:0];
    b1_op.peak_burst <= b0_peak_burst ^ b0_init_mask[39:20];
    b1_time <= b0_time ^ b0_init_mask[55:40];
    b1_rate <= b0_rate;
    b1_select <= b0_select;
    b1_forward <= b0_forward;
    b1_init_check <= b0_init_check ^ b0_inject[62:56];
  end

  // B2 read select and syndrome
  logic [7:0][63:0] store_read_word;
  logic [62:0]      b1_word;
  logic [6:0]       b1_check;

  always_comb begin
    b1_word = {b1_init_check, b1_time, b1_op.peak_burst, b1_op.committed_burst} & {63{b1_select[8]}};
    for (int index = 0; index < 8; index++) begin
      b1_word = b1_word | (store_read_word[index][62:0] & {63{b1_select[index]}});
    end
  end

  secded_encode u_syndrome (
    .data  (b1_word[55:0]),
    .check (b1_check)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b2_op <= b1_op;
    b2_rate <= b1_rate;
    b2_time <= b1_time;
    b2_data <= b1_word[55:0];
    b2_syndrome <= b1_check ^ b1_word[62:56];
    b2_forward <= b1_forward;
  end

  // B3 correction, time bypass and elapsed time
  logic [55:0] b2_corrected_data;
  logic        b2_own_corrected;
  logic        b2_own_uncorrectable;
  logic [15:0] b2_tap_last;
  logic [1:0]  b2_tap_pending;
  logic        b2_forwarded;
  logic [15:0] b2_last;
  logic        b2_corrected;
  logic        b2_uncorrectable;
  logic [15:0] b2_elapsed;
  logic        b2_zero_tokens;
  logic        b2_refill;
  logic [15:0] b2_new_last;
  logic [15:0] b2_report_last;

  secded_decode u_decode (
    .data_in       (b2_data),
    .syndrome      (b2_syndrome),
    .data_out      (b2_corrected_data),
    .corrected     (b2_own_corrected),
    .uncorrectable (b2_own_uncorrectable)
  );

  // The pending error of an initialization with an inject mask goes to the operation that
  // takes its state from the bypass, as a memory read would have found it.
  always_comb begin
    b2_tap_last = ({16{b2_forward[0]}} & b4_new_last)
                | ({16{b2_forward[1]}} & b5_new_last)
                | ({16{b2_forward[2]}} & b6_new_last)
                | ({16{b2_forward[3]}} & h1_new_last)
                | ({16{b2_forward[4]}} & h2_new_last);
    b2_tap_pending = ({2{b2_forward[0]}} & b4_pending)
                   | ({2{b2_forward[1]}} & b5_pending)
                   | ({2{b2_forward[2]}} & b6_pending)
                   | ({2{b2_forward[3]}} & h1_pending)
                   | ({2{b2_forward[4]}} & h2_pending);
  end

  assign b2_forwarded = |b2_forward;
  assign b2_last = b2_forwarded ? b2_tap_last : b2_corrected_data[55:40];
  assign b2_corrected = b2_forwarded ? b2_tap_pending[0] : b2_own_corrected;
  assign b2_uncorrectable = b2_forwarded ? b2_tap_pending[1] : b2_own_uncorrectable;
  assign b2_elapsed = b2_time - b2_last;
  assign b2_zero_tokens = b2_uncorrectable && !b2_op.init_op;
  assign b2_refill = b2_op.lane_op && !b2_uncorrectable;

  always_comb begin
    if (b2_op.init_op) begin
      b2_report_last = b2_corrected_data[55:40];
    end else if (b2_uncorrectable) begin
      b2_report_last = b2_time;
    end else begin
      b2_report_last = b2_last;
    end
  end

  always_comb begin
    if (b2_op.lane_op) begin
      b2_new_last = b2_time;
    end else if (b2_op.read_op && !b2_uncorrectable && b2_elapsed[15]) begin
      b2_new_last = b2_time ^ 16'h8000;
    end else begin
      b2_new_last = b2_report_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
      ecc_op_corrected <= 1'b0;
      ecc_op_uncorrectable <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
      ecc_op_corrected <= b2_valid && !b2_op.init_op && b2_corrected;
      ecc_op_uncorrectable <= b2_valid && !b2_op.init_op && b2_uncorrectable;
    end
  end

  always_ff @(posedge core_clk) begin
    ecc_op_meter <= b2_op.meter;
    b3_op <= b2_op;
    b3_new_last <= b2_new_last;
    b3_report_last <= b2_report_last;
    b3_tokens <= b2_corrected_data[39:0];
    b3_uncorrectable <= b2_uncorrectable;
    b3_pending <= {b2_own_uncorrectable, b2_own_corrected} & {2{b2_op.init_op}};
    b3_write_syndrome <= b2_syndrome & {7{b2_op.init_op}};
    b3_token_select <= {b2_forward, !b2_forwarded} & {6{!b2_zero_tokens}};
    b3_elapsed <= b2_elapsed[15] ? 16'h8000 : b2_elapsed;
    b3_last_low <= b2_last[14:0];
  end

  // B4 and B5 refill
  logic [20:0] b5_committed_add;
  logic [20:0] b5_peak_add;

  bank_refill u_committed_refill (
    .clk      (core_clk),
    .enable   (b2_refill),
    .mantissa (b2_rate.committed_mantissa),
    .exponent (b2_rate.committed_exponent),
    .elapsed  (b3_elapsed),
    .last_low (b3_last_low),
    .add      (b5_committed_add)
  );

  bank_refill u_peak_refill (
    .clk      (core_clk),
    .enable   (b2_refill),
    .mantissa (b2_rate.peak_mantissa),
    .exponent (b2_rate.peak_exponent),
    .elapsed  (b3_elapsed),
    .last_low (b3_last_low),
    .add      (b5_peak_add)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b4_op <= b3_op;
    b4_new_last <= b3_new_last;
    b4_report_last <= b3_report_last;
    b4_tokens <= b3_tokens;
    b4_uncorrectable <= b3_uncorrectable;
    b4_pending <= b3_pending;
    b4_write_syndrome <= b3_write_syndrome;
    b4_token_select <= b3_token_select;
  end

  // B5 token bypass
  logic [39:0] b4_selected_tokens;

  always_comb begin
    b4_selected_tokens = ({40{b4_token_select[0]}} & b4_tokens)
                       | ({40{b4_token_select[1]}} & b6_tokens)
                       | ({40{b4_token_select[2]}} & h1_tokens)
                       | ({40{b4_token_select[3]}} & h2_tokens)
                       | ({40{b4_token_select[4]}} & h3_tokens)
                       | ({40{b4_token_select[5]}} & h4_tokens);
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b5_valid <= 1'b0;
    end else begin
      b5_valid <= b4_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b5_lane_op <= b4_op.lane_op;
    b5_init_op <= b4_op.init_op;
    b5_read_op <= b4_op.read_op;
    b5_lane <= b4_op.lane;
    b5_meter <= b4_op.meter;
    b5_color <= b4_op.color;
    b5_color_aware <= b4_op.color_aware;
    b5_actions <= b4_op.actions;
    b5_new_last <= b4_new_last;
    b5_report_last <= b4_report_last;
    b5_uncorrectable <= b4_uncorrectable;
    b5_pending <= b4_pending;
    b5_write_syndrome <= b4_write_syndrome;
  end

  // B5 and B6 buckets, B6 marking and result registers
  logic [19:0] b5_committed_refilled;
  logic [19:0] b5_committed_debited;
  logic        b5_committed_below;
  logic [19:0] b5_peak_refilled;
  logic [19:0] b5_peak_debited;
  logic        b5_peak_below;
  logic [19:0] b5_committed_next;
  logic [19:0] b5_peak_next;
  logic [1:0]  b5_result_color;
  logic        b5_mark;
  logic        b5_drop;

  // Only a lane operation clamps at the burst
  bank_bucket u_committed_bucket (
    .clk      (core_clk),
    .tokens   (b4_selected_tokens[19:0]),
    .burst    (b4_op.committed_burst),
    .length   (b4_op.length),
    .clamp    (b5_lane_op),
    .add      (b5_committed_add),
    .refilled (b5_committed_refilled),
    .debited  (b5_committed_debited),
    .below    (b5_committed_below)
  );

  bank_bucket u_peak_bucket (
    .clk      (core_clk),
    .tokens   (b4_selected_tokens[39:20]),
    .burst    (b4_op.peak_burst),
    .length   (b4_op.length),
    .clamp    (b5_lane_op),
    .add      (b5_peak_add),
    .refilled (b5_peak_refilled),
    .debited  (b5_peak_debited),
    .below    (b5_peak_below)
  );

  bank_marker u_marker (
    .lane_op            (b5_lane_op),
    .uncorrectable      (b5_uncorrectable),
    .color              (b5_color),
    .color_aware        (b5_color_aware),
    .actions            (b5_actions),
    .committed_refilled (b5_committed_refilled),
    .committed_debited  (b5_committed_debited),
    .committed_below    (b5_committed_below),
    .peak_refilled      (b5_peak_refilled),
    .peak_debited       (b5_peak_debited),
    .peak_below         (b5_peak_below),
    .committed_next     (b5_committed_next),
    .peak_next          (b5_peak_next),
    .result_color       (b5_result_color),
    .result_mark        (b5_mark),
    .result_drop        (b5_drop)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      b6_valid <= 1'b0;
      res_valid <= '0;
      rd_valid <= 1'b0;
    end else begin
      b6_valid <= b5_valid;
      res_valid <= 4'(b5_valid && b5_lane_op) << b5_lane;
      rd_valid <= b5_valid && (b5_init_op || b5_read_op);
    end
  end

  always_ff @(posedge core_clk) begin
    b6_meter <= b5_meter;
    b6_tokens <= {b5_peak_next, b5_committed_next};
    b6_new_last <= b5_new_last;
    b6_pending <= b5_pending;
    b6_write_syndrome <= b5_write_syndrome;
    res_color <= b5_result_color;
    res_mark <= b5_mark;
    res_drop <= b5_drop;
    rd_time <= b5_report_last;
  end

  assign rd_committed = b6_tokens[19:0];
  assign rd_peak = b6_tokens[39:20];

  // Bypass history of written operations. The distance was found in B0, so the history keeps
  // no meter and no valid bit.
  always_ff @(posedge core_clk) begin
    h1_tokens <= b6_tokens;
    h1_new_last <= b6_new_last;
    h1_pending <= b6_pending;
    h2_tokens <= h1_tokens;
    h2_new_last <= h1_new_last;
    h2_pending <= h1_pending;
    h3_tokens <= h2_tokens;
    h4_tokens <= h3_tokens;
  end

  // B7 encode. An initialization carries its syndrome to here, and the decoder flips back the
  // bit that B3 corrected, so that the word written is exactly the injected one.
  logic [55:0] b6_write_data;
  logic [6:0]  b6_write_check;
  logic [63:0] b6_write_word;
  logic        b6_write_corrected;
  logic        b6_write_uncorrectable;

  secded_decode u_write_decode (
    .data_in       ({b6_new_last, b6_tokens}),
    .syndrome      (b6_write_syndrome),
    .data_out      (b6_write_data),
    .corrected     (b6_write_corrected),
    .uncorrectable (b6_write_uncorrectable)
  );

  secded_encode u_write_encode (
    .data  (b6_write_data),
    .check (b6_write_check)
  );

  assign b6_write_word = {1'b0, b6_write_check ^ b6_write_syndrome, b6_write_data};

  // Sweep
  logic            sweep_read_due;
  logic            sweep_read_enable;
  logic [9:0]      sweep_read_meter;
  logic            sweep_write_enable;
  logic [9:0]      sweep_write_meter;
  logic [63:0]     sweep_write_word;
  logic [6:0]      stage_valid;
  logic [6:0][9:0] stage_meter;

  assign stage_valid = {b6_valid, b5_valid, b4_valid, b3_valid, b2_valid, b1_valid, b0_valid};
  assign stage_meter = {b6_meter, b5_meter, b4_op.meter, b3_op.meter, b2_op.meter, b1_op.meter, b0_meter};

  bank_sweep u_sweep (
    .clk               (core_clk),
    .reset             (reset),
    .enable            (init_done),
    .time_now          (b0_time),
    .stage_valid       (stage_valid),
    .stage_meter       (stage_meter),
    .read_word         (store_read_word),
    .read_due          (sweep_read_due),
    .read_enable       (sweep_read_enable),
    .read_meter        (sweep_read_meter),
    .write_enable      (sweep_write_enable),
    .write_meter       (sweep_write_meter),
    .write_word        (sweep_write_word),
    .request           (sweep_req),
    .ecc_corrected     (ecc_sweep_corrected),
    .ecc_uncorrectable (ecc_sweep_uncorrectable),
    .ecc_meter         (ecc_sweep_meter)
  );

  // Memory ports
  logic [7:0]       store_read_clock;
  logic [7:0]       store_read_enable;
  logic [7:0][6:0]  store_read_row;
  logic [7:0]       store_write_clock;
  logic [7:0]       store_write_enable;
  logic [7:0][6:0]  store_write_row;
  logic [7:0][63:0] store_write_word;
  logic [7:0]       op_reads;
  logic [7:0]       sweep_reads;
  logic [7:0]       op_writes;
  logic [7:0]       sweep_writes;
  logic [63:0]      sweep_or_init_word;

  // Addresses and data follow the operation wherever it reads or writes, and the sweep
  // otherwise, so that the sweep's decision reaches only the enables.
  assign sweep_or_init_word = sweep_write_word & {64{!init_active}};

  for (genvar index = 0; index < 8; index++) begin : g_port
    assign op_reads[index] = b0_valid && b0_select[index];
    assign sweep_reads[index] = sweep_read_enable && sweep_read_meter[2:0] == 3'(index);
    assign store_read_enable[index] = op_reads[index] || sweep_reads[index];
    assign store_read_row[index] = op_reads[index] ? b0_meter[9:3] : sweep_read_meter[9:3];
    assign op_writes[index] = b6_valid && b6_meter[2:0] == 3'(index);
    assign sweep_writes[index] = sweep_write_enable && sweep_write_meter[2:0] == 3'(index);
    assign store_write_enable[index] = init_active || op_writes[index] || sweep_writes[index];
    assign store_write_row[index] = init_active ? init_row : (op_writes[index] ? b6_meter[9:3] : sweep_write_meter[9:3]);
    assign store_write_word[index] = op_writes[index] ? b6_write_word : sweep_or_init_word;
    // Clock gate enables. The write clock's is exact: the initialization, the operation's
    // write and the sweep's write. The read clock's is wider than the file's read enable:
    // it runs for a lane or management read and for every sweep visit due at this file,
    // also one that the compare with the meters in flight then skips. The exact term waits
    // on that seven-way compare, which is too late for a read gate hung a level above the
    // leaves of the tree so that the file's read data come early.
    assign store_read_clock[index] = op_reads[index] || (sweep_read_due && sweep_read_meter[2:0] == 3'(index));
    assign store_write_clock[index] = init_active || op_writes[index] || sweep_writes[index];
  end

  bank_store u_store0 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[0]),
    .read_enable        (store_read_enable[0]),
    .read_row           (store_read_row[0]),
    .read_word          (store_read_word[0]),
    .write_clock_enable (store_write_clock[0]),
    .write_enable       (store_write_enable[0]),
    .write_row          (store_write_row[0]),
    .write_word         (store_write_word[0])
  );

  bank_store u_store1 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[1]),
    .read_enable        (store_read_enable[1]),
    .read_row           (store_read_row[1]),
    .read_word          (store_read_word[1]),
    .write_clock_enable (store_write_clock[1]),
    .write_enable       (store_write_enable[1]),
    .write_row          (store_write_row[1]),
    .write_word         (store_write_word[1])
  );

  bank_store u_store2 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[2]),
    .read_enable        (store_read_enable[2]),
    .read_row           (store_read_row[2]),
    .read_word          (store_read_word[2]),
    .write_clock_enable (store_write_clock[2]),
    .write_enable       (store_write_enable[2]),
    .write_row          (store_write_row[2]),
    .write_word         (store_write_word[2])
  );

  bank_store u_store3 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[3]),
    .read_enable        (store_read_enable[3]),
    .read_row           (store_read_row[3]),
    .read_word          (store_read_word[3]),
    .write_clock_enable (store_write_clock[3]),
    .write_enable       (store_write_enable[3]),
    .write_row          (store_write_row[3]),
    .write_word         (store_write_word[3])
  );

  bank_store u_store4 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[4]),
    .read_enable        (store_read_enable[4]),
    .read_row           (store_read_row[4]),
    .read_word          (store_read_word[4]),
    .write_clock_enable (store_write_clock[4]),
    .write_enable       (store_write_enable[4]),
    .write_row          (store_write_row[4]),
    .write_word         (store_write_word[4])
  );

  bank_store u_store5 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[5]),
    .read_enable        (store_read_enable[5]),
    .read_row           (store_read_row[5]),
    .read_word          (store_read_word[5]),
    .write_clock_enable (store_write_clock[5]),
    .write_enable       (store_write_enable[5]),
    .write_row          (store_write_row[5]),
    .write_word         (store_write_word[5])
  );

  bank_store u_store6 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[6]),
    .read_enable        (store_read_enable[6]),
    .read_row           (store_read_row[6]),
    .read_word          (store_read_word[6]),
    .write_clock_enable (store_write_clock[6]),
    .write_enable       (store_write_enable[6]),
    .write_row          (store_write_row[6]),
    .write_word         (store_write_word[6])
  );

  bank_store u_store7 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .read_clock_enable  (store_read_clock[7]),
    .read_enable        (store_read_enable[7]),
    .read_row           (store_read_row[7]),
    .read_word          (store_read_word[7]),
    .write_clock_enable (store_write_clock[7]),
    .write_enable       (store_write_enable[7]),
    .write_row          (store_write_row[7]),
    .write_word         (store_write_word[7])
  );

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, b6_write_corrected, b6_write_uncorrectable};

endmodule

// Scan shift check of a stitched netlist, the policer's with SCAN_TOP defined and the meter bank's without
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;

  // Scan targets (specification, Clocks, modes and test)
  localparam int CORE_CHAINS = 7;
  localparam real BALANCE_MARGIN = 1.02;
  localparam int LONGEST_LIMIT = 1710;
`else
  localparam int CHAINS = 2;
`endif
  localparam real SHIFT_PERIOD = 10.0;
  localparam int DEFAULT_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Both clocks take the shift clock. Every other input is held at 0, which
  // also keeps the functional resets asserted.
`ifdef SCAN_TOP
  policer dut (
    .core_clk(clk), .core_rst_n(1'b0), .mgmt_clk(clk), .mgmt_rst_n(1'b0),
    .lane0_req_valid(1'b0), .lane0_req_index('0), .lane0_req_profile('0), .lane0_req_length('0), .lane0_req_color('0),
    .lane1_req_valid(1'b0), .lane1_req_index('0), .lane1_req_profile('0), .lane1_req_length('0), .lane1_req_color('0),
    .lane2_req_valid(1'b0), .lane2_req_index('0), .lane2_req_profile('0), .lane2_req_length('0), .lane2_req_color('0),
    .lane3_req_valid(1'b0), .lane3_req_index('0), .lane3_req_profile('0), .lane3_req_length('0), .lane3_req_color('0),
    .lane0_req_ready(), .lane0_res_valid(), .lane0_res_color(), .lane0_res_mark(), .lane0_res_drop(),
    .lane1_req_ready(), .lane1_res_valid(), .lane1_res_color(), .lane1_res_mark(), .lane1_res_drop(),
    .lane2_req_ready(), .lane2_res_valid(), .lane2_res_color(), .lane2_res_mark(), .lane2_res_drop(),
    .lane3_req_ready(), .lane3_res_valid(), .lane3_res_color(), .lane3_res_mark(), .lane3_res_drop(),
    .mgmt_req(1'b0), .mgmt_write(1'b0), .mgmt_addr('0), .mgmt_wdata('0), .mgmt_ack(), .mgmt_rdata(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  meter_bank dut (
    .core_clk(clk), .rst_n(1'b0),
    .op_valid(1'b0), .op_kind('0), .op_lane('0), .op_meter('0), .op_length('0), .op_color('0),
    .op_committed_mantissa('0), .op_committed_exponent('0), .op_peak_mantissa('0), .op_peak_exponent('0),
    .op_committed_burst('0), .op_peak_burst('0), .op_color_aware(1'b0), .op_actions('0), .op_inject('0),
    .time_now('0),
    .res_valid(), .res_color(), .res_mark(), .res_drop(), .rd_valid(), .rd_committed(), .rd_peak(), .rd_time(),
    .sweep_req(), .ecc_op_corrected(), .ecc_op_uncorrectable(), .ecc_op_meter(), .ecc_sweep_corrected(),
    .ecc_sweep_uncorrectable(), .ecc_sweep_meter(), .init_done(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

`ifdef SCAN_TOP
  // The chains of the four banks, seen at their own ports
  localparam int BANKS = 4;
  localparam int BANK_CHAINS = 2;
  localparam int BANK_PORTS = BANKS * BANK_CHAINS;

  wire [BANK_PORTS-1:0] bank_in = {dut.u_bank3.scan_in, dut.u_bank2.scan_in, dut.u_bank1.scan_in, dut.u_bank0.scan_in};
  wire [BANK_PORTS-1:0] bank_out = {dut.u_bank3.scan_out, dut.u_bank2.scan_out, dut.u_bank1.scan_out,
                                    dut.u_bank0.scan_out};
  logic [BANK_PORTS-1:0] bank_in_seen;
  logic [BANK_PORTS-1:0] bank_out_seen;
`endif

  // The last flop of every chain, found in the netlist before the run
  `include "scan_ends.svh"

  logic [CHAINS-1:0] end_clocked = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : watch_end
    always @(posedge end_clock[chain]) end_clocked[chain] = 1'b1;
  end

  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR shift t=%0.1fns: %s", $realtime, text);
    end
  endfunction

  // One shift: scan_in is set half a cycle ahead of the rising edge, and
  // scan_out is read half a cycle after it. A bank's scan inputs are read a
  // quarter cycle ahead of the edge, which is the value its first flop takes.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
`ifdef SCAN_TOP
    #(SHIFT_PERIOD / 4);
    bank_in_seen = bank_in;
`endif
    @(posedge clk);
    @(negedge clk);
    seen = scan_out;
`ifdef SCAN_TOP
    bank_out_seen = bank_out;
`endif
  endtask

  int limit;
  int scan_flops;
  int length[CHAINS];
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] pattern[$];
`ifdef SCAN_TOP
  int bank_flops;
  int banks;
  int bank_enter[BANK_PORTS];
  int bank_leave[BANK_PORTS];
  logic [BANK_PORTS-1:0] bank_in_flushed;
  logic [BANK_PORTS-1:0] bank_out_flushed;
`endif

  initial begin
    int flush_cycles;
    int found;
    int longest;
    int total;

    // +scan_flops gives the number of scan flops in the netlist. Every chain
    // is then at most that long, and together they must hold all of them.
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = 0;
    end
    if (scan_flops <= 0) begin
      report_error($sformatf("no scan flop count given (+scan_flops=%0d)", scan_flops));
    end
    limit = scan_flops > 0 ? scan_flops + 8 : DEFAULT_LIMIT;
    @(negedge clk);

    // Flush with zeros. Every flop inverts, so a chain settles to 1 at its
    // end when its length is odd and to 0 when it is even.
    repeat (limit) begin
      shift('0, seen);
    end
    flushed = seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain])) begin
        report_error($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, flushed[chain], limit));
      end
      length[chain] = 0;
    end
`ifdef SCAN_TOP
    bank_in_flushed = bank_in_seen;
    bank_out_flushed = bank_out_seen;
    for (int port = 0; port < BANK_PORTS; port++) begin
      if ($isunknown(bank_in_flushed[port]) || $isunknown(bank_out_flushed[port])) begin
        report_error($sformatf("u_bank%0d chain %0d: scan_in %b, scan_out %b after %0d zeros", port / BANK_CHAINS,
                               port % BANK_CHAINS, bank_in_flushed[port], bank_out_flushed[port], limit));
      end
      bank_enter[port] = 0;
      bank_leave[port] = 0;
    end
`endif

    // One marker bit, then zeros until it has left every chain
    found = 0;
    for (int cycle = 1; cycle <= limit && found < CHAINS; cycle++) begin
      shift(cycle == 1 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(flushed[chain]) && seen[chain] !== flushed[chain]) begin
          if ($isunknown(seen[chain])) begin
            report_error($sformatf("chain %0d: scan_out is %b after %0d shifts", chain, seen[chain], cycle));
          end
          length[chain] = cycle;
          found++;
        end
      end
`ifdef SCAN_TOP
      // The marker enters a bank chain at the edge where its scan input
      // first differs from the flushed level, and has reached the chain's
      // last flop at the edge where its scan output first differs.
      for (int port = 0; port < BANK_PORTS; port++) begin
        if (bank_enter[port] == 0 && bank_in_seen[port] !== bank_in_flushed[port]) begin
          bank_enter[port] = cycle;
        end
        if (bank_leave[port] == 0 && bank_out_seen[port] !== bank_out_flushed[port]) begin
          bank_leave[port] = cycle;
        end
      end
`endif
    end

    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        report_error($sformatf("chain %0d: the marker did not arrive within %0d shifts", chain, limit));
      end else if (flushed[chain] !== 1'(length[chain] % 2)) begin
        report_error($sformatf("chain %0d: length %0d but flushed level %b", chain, length[chain], flushed[chain]));
      end
      $display("SCAN chain %0d: %0d flops", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    if (scan_flops > 0 && total != scan_flops) begin
      report_error($sformatf("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops));
    end

`ifdef SCAN_TOP
    // Every bank chain must lie on a top chain, and each bank's chains
    // together must hold all of its scan flops.
    if (!$value$plusargs("bank_flops=%d", bank_flops)) begin
      bank_flops = 0;
    end
    if (bank_flops <= 0) begin
      report_error($sformatf("no bank scan flop count given (+bank_flops=%0d)", bank_flops));
    end
    if (!$value$plusargs("banks=%d", banks)) begin
      report_error("no bank instance count given (+banks)");
    end else if (banks != BANKS) begin
      report_error($sformatf("the netlist has %0d bank instances, the bench watches %0d", banks, BANKS));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int held;

      held = 0;
      for (int chain = 0; chain < BANK_CHAINS; chain++) begin
        int port;
        int bank_length;

        port = bank * BANK_CHAINS + chain;
        bank_length = bank_enter[port] > 0 && bank_leave[port] >= bank_enter[port] ?
                      bank_leave[port] - bank_enter[port] + 1 : 0;
        if (bank_length == 0) begin
          report_error($sformatf("u_bank%0d chain %0d: the marker entered at shift %0d and left at shift %0d", bank,
                                 chain, bank_enter[port], bank_leave[port]));
        end
        $display("SCAN bank u_bank%0d chain %0d: %0d flops", bank, chain, bank_length);
        held += bank_length;
      end
      if (bank_flops > 0 && held != bank_flops) begin
        report_error($sformatf("u_bank%0d: its chains hold %0d flops, the bank netlist %0d scan flops", bank, held,
                               bank_flops));
      end
    end
`endif

    // A random pattern through every chain. Until a chain's own length has
    // been shifted it still gives its flushed level, and after that the
    // pattern delayed by the length, inverted when the length is odd. The
    // bit that ends in each chain's last flop is chosen so that every chain
    // ends at 1 for the capture below.
    if (error_count == 0) begin
      int cycles;

      cycles = 2 * longest + 16;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        logic [CHAINS-1:0] data;

        data = CHAINS'($urandom());
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle == cycles - length[chain] + 1) begin
            data[chain] = ~1'(length[chain] % 2);
          end
        end
        pattern.push_back(data);
        shift(data, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;

          if (cycle < length[chain]) begin
            expected = flushed[chain];
          end else begin
            expected = pattern[cycle - length[chain]][chain] ^ 1'(length[chain] % 2);
          end
          if (seen[chain] !== expected) begin
            report_error($sformatf("chain %0d: scan_out is %b at pattern shift %0d, expected %b", chain,
                                   seen[chain], cycle, expected));
          end
        end
      end
    end

    // Capture
    // One clock with scan_en low, as a stuck-at pattern captures. A top
    // scan_out must stay 0 while scan_en is low. The tester strobes the
    // first unload bit after scan_en rises and before the first shift edge,
    // and it must be what the last flop took: its data inverted if its clock
    // rose, else the loaded 1.
    if (error_count == 0) begin
      logic [CHAINS-1:0] output_before;
      logic [CHAINS-1:0] data_before;
      logic [CHAINS-1:0] captured;
      logic [CHAINS-1:0] strobed;

      output_before = end_output;
      scan_en = 1'b0;
      scan_in = '0;
      #(SHIFT_PERIOD / 4);
      data_before = end_data;
`ifdef SCAN_TOP
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          report_error($sformatf("chain %0d: scan_out is %b with scan_en low, its chain's end %b", chain,
                                 scan_out[chain], output_before[chain] ^ END_INVERTED[chain]));
        end
      end
`endif
      end_clocked = '0;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain] = (end_clocked[chain] ? ~data_before[chain] : output_before[chain]) ^ END_INVERTED[chain];
        if ($isunknown(captured[chain])) begin
          report_error($sformatf("chain %0d: the last flop took %b at the capture edge (clock %b, data %b)", chain,
                                 captured[chain], end_clocked[chain], data_before[chain]));
        end else if ((end_output[chain] ^ END_INVERTED[chain]) !== captured[chain]) begin
          report_error($sformatf("chain %0d: the chain's end is %b after the capture edge, expected %b", chain,
                                 end_output[chain] ^ END_INVERTED[chain], captured[chain]));
        end
`ifdef SCAN_TOP
        if (scan_out[chain] !== 1'b0) begin
          report_error($sformatf("chain %0d: scan_out is %b with scan_en low after the capture edge", chain,
                                 scan_out[chain]));
        end
`endif
      end
      scan_en = 1'b1;
      #(SHIFT_PERIOD / 4);
      strobed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (strobed[chain] !== captured[chain]) begin
          report_error($sformatf("chain %0d: first unload bit %b, the last flop captured %b", chain,
                                 strobed[chain], captured[chain]));
        end
      end
      $display("SCAN capture: first unload bits %b (chain %0d to 0), clocked %b", strobed, CHAINS - 1, end_clocked);

      // The unload goes on with zeros, and each chain is back at its
      // flushed level once its own length has been shifted.
      @(posedge clk);
      @(negedge clk);
      seen = scan_out;
      for (int cycle = 1; cycle <= longest; cycle++) begin
        if (cycle > 1) begin
          shift('0, seen);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= length[chain] && seen[chain] !== flushed[chain]) begin
            report_error($sformatf("chain %0d: scan_out is %b at unload shift %0d, expected %b", chain, seen[chain],
                                   cycle, flushed[chain]));
          end
        end
      end
    end

`ifdef SCAN_TOP
    // Chain balance. It runs after the pattern, so that a chain that is
    // sound but too long fails on this rule alone. A broken chain leaves
    // the ideal unknown, and the rule is then reported as not evaluated.
    begin
      int core_flops;
      int core_longest;
      int over;
      int unmeasured;
      real ideal;
      int bound;
      string lengths;

      core_flops = 0;
      core_longest = 0;
      over = 0;
      unmeasured = 0;
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        unmeasured += length[chain] == 0;
        core_flops += length[chain];
        if (length[chain] > core_longest) begin
          core_longest = length[chain];
          over = chain;
        end
      end
      ideal = real'(core_flops) / CORE_CHAINS;
      bound = int'($floor(BALANCE_MARGIN * ideal));
      bound = bound < LONGEST_LIMIT ? bound : LONGEST_LIMIT;
      lengths = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        lengths = {lengths, $sformatf(" %0d", length[chain])};
      end
      $display("SCAN balance: chains 0 to %0d hold%s flops, ideal %0.1f, bound %0d, longest of 0 to %0d %0d",
               CHAINS - 1, lengths, ideal, bound, CORE_CHAINS - 1, core_longest);
      if (unmeasured > 0) begin
        report_error($sformatf("scan balance not evaluated: %0d of chains 0 to %0d have no length", unmeasured,
                               CORE_CHAINS - 1));
      end else if (core_longest > bound) begin
        report_error($sformatf("scan balance: chain %0d holds %0d flops, over the bound of %0d", over,
                               core_longest, bound));
      end
    end
`endif

    if (error_count == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, longest %0d", CHAINS, total, longest);
      $finish;
    end
    $display("SCAN FAIL: %0d errors", error_count);
    $fatal(1);
  end

endmodule

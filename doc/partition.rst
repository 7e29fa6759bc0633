Meter bank partition
====================

``meter_bank`` holds 1,024 meters (meter index bits [11:2]) and runs one
operation a cycle through a fixed pipeline. The top instances it four times
as ``u_bank0`` to ``u_bank3``, where the bank number is meter index bits
[1:0]. Every input is registered at the partition pins (stage B0) and every
output comes straight from a register, so each boundary path runs from a flop
on one side to a flop on the other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by a register of the top
   * - ``op_valid``
     - in
     - 1
     - an operation enters B0
   * - ``op_kind``
     - in
     - 2
     - 0 lane request, 1 meter initialize, 2 meter read; 3 is not used
   * - ``op_lane``
     - in
     - 2
     - requesting lane, returned with the result
   * - ``op_meter``
     - in
     - 10
     - meter within the bank (meter index bits [11:2])
   * - ``op_length``
     - in
     - 14
     - packet length
   * - ``op_color``
     - in
     - 2
     - pre-color
   * - ``op_committed_mantissa``, ``op_committed_exponent``
     - in
     - 12, 5
     - committed rate
   * - ``op_peak_mantissa``, ``op_peak_exponent``
     - in
     - 12, 5
     - peak rate
   * - ``op_committed_burst``
     - in
     - 20
     - CBS; for an initialize, the committed tokens to write
   * - ``op_peak_burst``
     - in
     - 20
     - PBS; for an initialize, the peak tokens to write
   * - ``op_color_aware``
     - in
     - 1
     - color-aware mode
   * - ``op_actions``
     - in
     - 6
     - {red drop, red mark, yellow drop, yellow mark, green drop, green mark}
   * - ``op_inject``
     - in
     - 63
     - XOR mask for the codeword of an initialize; 0 otherwise
   * - ``time_now``
     - in
     - 16
     - ``time``; the bank meters an operation with the value sampled at the same edge as the operation
   * - ``res_valid``
     - out
     - 4
     - one-hot by lane: a lane result in this cycle
   * - ``res_color``, ``res_mark``, ``res_drop``
     - out
     - 2, 1, 1
     - the result
   * - ``rd_valid``
     - out
     - 1
     - a meter read or initialize has completed (its write is done by the next cycle)
   * - ``rd_committed``, ``rd_peak``, ``rd_time``
     - out
     - 20, 20, 16
     - state returned by a meter read
   * - ``sweep_req``
     - out
     - 1
     - the sweep asks for a cycle without an operation
   * - ``ecc_op_corrected``, ``ecc_op_uncorrectable``
     - out
     - 1, 1
     - error found by an operation in this cycle
   * - ``ecc_op_meter``
     - out
     - 10
     - its meter
   * - ``ecc_sweep_corrected``, ``ecc_sweep_uncorrectable``
     - out
     - 1, 1
     - error found by the sweep in this cycle
   * - ``ecc_sweep_meter``
     - out
     - 10
     - its meter
   * - ``init_done``
     - out
     - 1
     - every meter has been written after reset
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the bank's two scan chains (outputs tied low until stitched)

Timing contract with the top
----------------------------

* An operation presented with ``op_valid`` at edge E gives its lane result on
  ``res_valid`` after edge E + 6 (B0 at E, memory read at E + 1, B2 to B6 at
  E + 2 to E + 6). The top adds the queue, grant, profile memory and crossbar
  registers ahead of B0 and two registers after B6, for 12 cycles in all.
* Two operations on the same meter are at least two cycles apart. The bank
  serves an operation on a meter updated two or more cycles earlier with that
  update's state.
* ``sweep_req`` rises after 64 cycles in which the sweep found no free memory,
  or after a cycle in which six visits are waiting and the sweep finds no free
  memory. It falls once the sweep has read or skipped its visit. The top then leaves B0
  empty for one cycle, five cycles after ``sweep_req`` rises, or 16 cycles
  after the previous such cycle if that is later (the arbiter holds off the
  next empty slot for 15 cycles).
* After ``rst_n`` the bank writes every meter with empty buckets and time 0
  (eight memories in parallel, 128 cycles) and then raises ``init_done``. The
  top sends no operation before that.

Bench run 02: surviving mutants of the grade
============================================

The sign-off command drew its mutants again on the grade's RTL (revision 1
folded in, the lane queue and the arbiter restructured) and ran the held
bench on each. The held bench is revision 1's and is locked, so a better
test can only be an extra bench of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all / control
     - Survivors
   * - bank (``meter_bank_1g25``, drawn in ``u_bank0``)
     - 29 of 30 (2 more proved equivalent by the command) / 17 of 20
     - 10, 100, 101, 108
   * - top (``policer_1g25``)
     - 30 of 30 / 19 of 20, before the extra bench
     - 107

Top survivor 107 is ``rtl/arbiter.sv:109``, ``u_arbiter2.lane_wins`` stuck
at 1 as the condition of ``pointer <= winner_lane + 2'd1``: bank 2's pointer
then moves in cycles without a grant. The interface says that the pointer
moves to the lane after the granted one, and a result shows its arbitration
cycle 12 cycles later, so the order is visible at the pins.
``tests/arbitration_order_tb.sv``, written from the interface, leaves each
bank idle for 0 to 9 cycles after a grant, then has two to four lanes
request it with different meters in one cycle, and adds register-port
initializes among a lane backlog. It replays the pointer rule from the
result cycles and checked 1,476 grants in 229 cases. It passes on the RTL in
Verilator and in the four-state simulator at 0.8 and 1.0 ns, and fails on
the mutant in bank 2 (38 mismatches) and on the same edit in banks 0, 1 and
3. Both top configurations run it as an extra bench, which counts for
coverage and mutants but not at a release.

The four bank survivors are those of release 1.2 (``bank 109`` there is
``108`` in this draw). Release 1.2 called them equivalent by reasoning. The
equivalence checker now runs each against the unmutated bank
(``make equivalent-mutants``) and finds a difference at the bank's pins for
all four:

.. list-table::
   :header-rows: 1

   * - Survivor
     - First difference found by the checker
     - Why no test of the top reaches it
   * - 10, ``u_decode.syndrome[6]`` stuck at 1 in the compare of data bit 24
     - ``rd_peak[4]`` in frame 14, the initialize's own read data
     - the stuck bit acts only on syndrome 0x0A, an uncorrectable word, and
       no reader uses such a word's data (below)
   * - 100, memory 5 read on every cycle
     - ``u_store5.u_ram.ren_in`` in frame 4; with the memory model,
       ``rd_committed[10]`` while ``rd_valid`` is low
     - the top takes ``rd_*`` only with ``rd_valid``, and the lane and sweep
       reads are unchanged
   * - 101, memory 7 read on every cycle
     - ``u_store7.u_ram.ren_in`` in frame 4
     - as for 100
   * - 108, ``b6_valid`` not cleared by the reset
     - ``u_store5.u_ram.wdata_in[62]`` in frame 4, inside a 64-cycle reset
     - the stray write lands in the first reset cycle and the
       initialization writes over it, since the bank's reset lasts 64
       cycles at least; a later reset of one or two cycles, which the
       interface does not allow, would keep it

So 100, 101 and 108 are not equivalent at the bank's pins, only under the
top's use of them, and they stay listed misses. The list
``tests/equivalent_mutants.txt`` marks them ``expect differs``, so the
landing check fails if the checker stops finding their differences, and it
proves revision 1's survivor ``yellow_by_color_aware`` (with pre-color 1,
``condemned`` is 0 and ``mode`` equals ``color_aware``) equivalent in 23 s.

For survivor 10 a bench was written from the interface,
``tests/ecc_double_error_tb.sv``: in every bank it sets nonzero buckets,
initializes a meter with a one-bit inject mask (data bit 24) and with
two-bit masks whose columns give syndrome 0x0A (a different pair in each
bank), and checks each against a meter read and a lane request: values,
``now``, the ECC counters and ``ECC_LAST``. It passes on the RTL in both
simulators and fails on two changed copies (an uncorrectable word that keeps
its tokens, 24 mismatches; every nonzero syndrome taken as uncorrectable, 80
mismatches). It also passes on survivor 10. The initialize runs its own word
through the mutated decoder, but the write path's decoder sees 0x0A as
uncorrectable and stores a word of syndrome 0x0A whatever bit 24 holds; a
meter read of such a word returns 0, 0 and ``now``, a lane request gets red
with empty buckets, the sweep's own decoder empties it, and ``last`` holds no
data bit 24. The difference at ``rd_peak[4]`` is the initialize's own
``rd_*`` output, which the management block loads only for a meter read. So
survivor 10 is not equivalent at the bank's pins, no sequence at the top's
pins shows it (by that reading of the RTL and by the bench), and it stays a
listed miss. ``make check-ecc-bench`` runs the bench on the RTL in the
landing check.

What was not run: a proof of equivalence at the top with the memory models
for any of the four (the checker gave no answer in 600 to 900 s for 100 and
108 with the bank's memory models alone).

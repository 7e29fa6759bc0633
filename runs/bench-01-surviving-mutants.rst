Bench run 01: checks for the surviving mutants
===============================================

The last sign-off of both levels left seven mutants alive in the bank (drawn
in ``u_bank0`` and run under the whole top bench) and four in the top. Most of
them change the sweep, and the bench watched the sweep closely in one bank
only. The forced sweep slot was timed in bank 3 alone, against a window of 80
to 89 ticks that allowed for neither the four cycles between an arbitration
and B0 nor the exact 64-cycle count, and its visit happened to fall in a
memory of the upper half. Reads beside lane traffic ran in bank 2 alone, on
buckets that the traffic soon emptied (145 of lane 2's 150 packets there are
red), so a lane operation lost next to a read changed no state. Nothing compared the sweep after a later core reset with
the sweep after the first, and nothing checked the visit of each meter of a
memory row.

We changed only the testbench, and the RTL is unchanged. Every new check follows
the interface or the partition's timing contract, and each one was seen to
fail on a hand-made copy of the RTL carrying the mutant in its own instance,
in Verilator and in the four-state simulator. The bench still passes on the
unchanged RTL in both. Four survivors stand because no pin or register can
show them.

Checks added
------------

* ``+test=tick0``: a sweep pace case in every bank, then a forced slot in
  every bank. The pace case reads the last times of eight untouched meters of
  one memory row once the sweep has passed them, and each must be 16 ticks
  after the one before. The forced slot now takes a memory that is given per
  bank (6, 5, 3 and 1 for banks 0 to 3) and expects the forced visit 84 to 88
  ticks after the previous one: 16 ticks to the next visit, 64 cycles without
  a free memory, 4 cycles from an arbitration to B0, and at most 8 cycles more
  to the empty B0 cycle. The figure is now reported per bank
  (``forced_slot_visit_distance_bank0`` to ``_bank3``).
* ``+test=management``: a read case in every bank where one lane takes the
  meter every third cycle and idle steps of 0 to 2 register-port cycles bring
  the reads to the arbiter in every phase of that traffic. The meter starts
  near full 20-bit buckets with a profile that refills about a kilobyte over
  the case, so all 900 packets must be green and each one debits both
  buckets. Every read must return a state the meter had around it, and the
  meter must end as the reference model does. The older two-lane case in
  bank 2 now ends with that final check too.
* ``+test=reset_core``: right after the first core reset and again after a
  later one, with the sweep moved on at tick select 0 in between, a one-bit
  error is injected in meter 0 of every bank and ``ECC_CORRECTED`` and
  ``ECC_LAST`` are read half-way between the first visits. Both sets of reads
  must be equal.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Survivor, as the report gives it
     - Check that answers it
     - Verdict after
   * - bank 1: ``rtl/bank_sweep.sv:88``, bit 2 of a constant inverted in
       ``hunger == 6'd63`` (request after 60 cycles)
     - ``tick0``, forced slot in bank 0: visit 84 to 88 ticks after the
       previous one (*Interface of the policer subsystem*, Sweep and
       Arbitration; *Meter bank partition*, Timing contract with the top;
       *Policer subsystem specification*, How a request flows)
     - caught, visit after 81 ticks
   * - bank 10: ``rtl/secded_decode.sv:11``, ``u_decode.syndrome[6]`` stuck
       at 1 in ``syndrome == secded_pkg::Columns[index]``
     - none possible. The compare is the one of data bit 24 (column 0x4A).
       The stuck bit adds only syndrome 0x0A, which has even weight, so only
       an uncorrectable word gets bit 24 flipped, and no reader uses the data
       of such a word: a lane operation empties the buckets, a read returns
       0, 0 and ``now``, and the sweep writes it empty (*Interface of the
       policer subsystem*, Uncorrectable errors, Meter read and initialize,
       Sweep). An initialize with such a mask still stores a word of the same
       syndrome.
     - stands, equivalent at the pins and registers
   * - bank 92: ``rtl/bank_sweep.sv:82``, bit 1 of a constant inverted in
       ``if (visit) begin`` (hunger restarts at 2 after a visit)
     - ``tick0``, forced slot in bank 0, as for bank 1
     - caught, visit after 83 ticks
   * - bank 96: ``rtl/bank_sweep.sv:76``, ``rst_n_q`` stuck at 1 as the
       condition of ``if (reset) begin`` for ``u_sweep.pointer``
     - ``reset_core``, sweep after a later core reset equal to the sweep
       after the first (*Interface of the policer subsystem*, Resets: every
       core register returns to its reset value)
     - caught, 3 or 0 corrected against 4 after the first reset
   * - bank 100: ``rtl/meter_bank.sv:647``, ``op_reads[5]`` stuck at 1 in
       ``op_reads[index] || sweep_reads[index]``
     - none possible. Memory 5 then reads in every cycle, but its read data
       are taken only in the cycle after a read by the operation or the sweep,
       and those reads are unchanged. A read and a write of one row at the
       same edge return the old word and leave the write alone.
     - stands, equivalent
   * - bank 101: ``rtl/meter_bank.sv:647``, ``sweep_reads[7]`` stuck at 1 in
       the same expression
     - none possible, as for bank 100 with memory 7
     - stands, equivalent
   * - bank 109: ``rtl/meter_bank.sv:535``, ``rst_n_q`` stuck at 1 in
       ``if (reset) begin`` for ``b6_valid``
     - none possible within the top. ``b6_valid`` clears one cycle later, and
       the only effect is an operation's word written to row 0 in the first
       reset cycle, which the initialization writes over in the next cycle
       because the bank's reset lasts at least 64 cycles (*Interface of the
       policer subsystem*, Resets). The result and read strobes keep their
       own reset.
     - stands, equivalent under the top's reset
   * - top 2: ``rtl/arbiter.sv:57``, ``u_arbiter1.manage_refused`` stuck at 0
     - ``management``, reads beside lane traffic in bank 1 (*Interface of the
       policer subsystem*, Arbitration: a management operation is subject to
       the same-meter rule; Ordering where requests meet)
     - caught, a read returned a state the meter never had
   * - top 9: ``rtl/bank_sweep.sv:64``, ``u_bank3.u_sweep.stage_meter[2]``
       stuck at 1 in ``stage_meter[0][2:0] == pointer[2:0]``
     - ``tick0``, forced slot in bank 3 in memory 1. The sweep reads beside
       the traffic on its memory and gets the lane's word, so the visit is
       lost (*Interface of the policer subsystem*, Sweep)
     - caught, visit time from the previous round
   * - top 94: ``rtl/meter_bank.sv:650``, bit 0 of a constant inverted in
       ``sweep_write_meter[2:0] == 3'(index)`` (``u_bank1``, memory 1)
     - ``tick0``, sweep pace in bank 1 (*Interface of the policer
       subsystem*, Sweep: one meter every 16 ticks, in order, ``last``
       becomes ``now - 32,768``)
     - caught, meters 816 and 817 both show visit 111377
   * - top 109: ``rtl/bank_sweep.sv:146``, ``u_bank1.u_sweep.stage[2]`` stuck
       at 1 as the condition of ``if (stage[2]) begin``
     - ``tick0``, forced slot in bank 1. The traffic that reads the sweep's
       memory after the visit replaces the word that the sweep writes back
     - caught, visit time from an earlier round

What was run
------------

The hand-made mutants were copies of the RTL outside the repository, each
change placed in a module copy used by the drawn instance only, with the
arbiter's assertion taken out of the mutated copy as the sign-off's mutants
have none. Each was built with Verilator as the sign-off builds the bench and
run with all-ones start values, and run in the four-state simulator. On the
unchanged RTL the ``management``, ``tick0`` and ``reset_core`` runs also
passed from three random starts and with bench seeds 2 to 4. Then::

    signoff run signoff/meter_bank.toml --only bench,coverage,mutants -j 4 --out build/mutants-work/signoff-bank
    signoff run signoff/policer.toml --only bench,coverage,mutants -j 4 --out build/mutants-work/signoff-top

which printed::

    PASS  bench        11 of 11 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 332 s
            note: survivor 10 (all): rtl/secded_decode.sv:11: u_decode.syndrome[6] stuck at 1 ...
            note: survivor 100 (control): rtl/meter_bank.sv:647: op_reads[5] stuck at 1 ...
            note: survivor 101 (control): rtl/meter_bank.sv:647: sweep_reads[7] stuck at 1 ...
            note: survivor 109 (control): rtl/meter_bank.sv:535: rst_n_q stuck at 1 ...
    SIGNOFF PARTIAL meter_bank (not signed off): 3 passed; not run: lock, design, gatesim, ...

    PASS  bench        12 of 12 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 336 s
    SIGNOFF PARTIAL policer (not signed off): 3 passed; not run: lock, design, gatesim, ...

The lines above are from a second pair of runs, made one at a time with no
other sign-off on the machine. A first pair had overlapped a whole sign-off
of both levels and gave the same verdicts. Every mutant that the new checks
caught failed on a check's error line, not on a time-out. Gate-level
simulation and the rest of the sign-off were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bank mutants caught, all / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 17 of 20
   * - Top mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
   * - Bank line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - Top line and branch coverage
     - 99.711% / 99.259%
     - 99.711% / 99.259%
   * - Bench cycles, ``tick0`` / ``management`` / ``reset_core``
     - 164,660 / 89,656 / 47,866
     - 181,620 / 102,324 / 54,796
   * - Verilator wall time of the eight runs (top's bench check, on a
       machine shared with other runs)
     - 7.8 s
     - 5.7 s

Open points
-----------

The interface does not say where the sweep starts after a reset or in which
tick of its 16 the first visit falls. The new reset check compares two resets
and assumes neither, but older ``tick0`` checks (the two-bit words and the
DR-5 timings) expect meter ``m`` to be visited about ``16 x (m + 1)`` ticks
into each round. The partition's contract gives no minimum length for the
bank's ``rst_n``, which bank 109 would need, and does not say what
``rd_committed``, ``rd_peak`` and ``rd_time`` carry when an initialize
completes. Whether the 8 cycles of the forced slot count at the arbiter or at
B0 is not stated either; the check takes B0, where the contract is written.

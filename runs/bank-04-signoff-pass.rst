Bank run 04: first passing sign-off
====================================

Two changes came between run 03 and this run. A four-state run of the bench
(tick-0 scenario) showed unknown token counts after a meter read, because the
refill registered the exponent of a management operation unmasked, and the
simulator shifted a zero by an unknown amount. Real hardware adds nothing in
that case, which random two-state starts confirmed, but the unknown value was
written back to the memory. The refill now registers a zero exponent when it
adds nothing (commit 33be50a, +55 cells). The bench also gained exact checks
of the sweep's corrections in all 63 codeword bits, the time bypass at every
distance with time bit 15 set, and meter reads past the clamp, which caught
the mutants that run 03 left.

The whole sign-off run on the bank of commit 33be50a with the bench of commit
5769537 passed::

    signoff 1.6d: meter_bank (block, asap7); logs in /var/cache/policer-build/signoff/meter_bank
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  bench        11 of 11 items passed, 102 s
    PASS  macros       7 of 7 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 102 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  crossings    2 of 2 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 133 s
    PASS  routing      6 of 6 items passed, 142 s
    PASS  exceptions   3 of 3 items passed, 198 s
    PASS  constrained  19 of 19 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 198 s
    PASS  sdc          20 of 20 items passed, 198 s
    PASS  rtl          7 of 7 items passed, 218 s
    PASS  gatesim      16 of 16 items passed, 349 s
    PASS  drc          3 of 3 items passed, 387 s
    PASS  power        3 of 3 items passed, 387 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       48 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meter_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Mutants caught, all / control
     - 14 of 30 / 6 of 20
     - 28 of 30 / 15 of 20
   * - Line and branch coverage
     - 95.1% / 90.5%
     - 100% / 100%
   * - Setup slack at SS (ps)
     - +33.8
     - +30.9
   * - Hold slack at FF (ps)
     - +12.1
     - +13.2
   * - Clock latency and skew at SS (ps)
     - 165.8, 35.5
     - 161.4, 26.4
   * - IR drop
     - 0.42%
     - 0.44%

Run 03's mutants ran only the workload scenario, so its figures are not a
fair comparison of the bench's strength.

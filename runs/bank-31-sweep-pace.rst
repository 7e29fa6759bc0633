Sweep pace (bank runs 31 and 32, top runs 45 and 46, strip runs 19 and 20)
=========================================================================

These runs lay out the bank again after a change to the sweep's slot
request, and both tops on it. The flow, the constraints and every other RTL
file are those of release 3.1. Each run started from the saved stages of the
working tree at 4 threads and rebuilt every stage of the changed level and
of the levels above it.

The fault
---------

At ``TICK`` 0 a visit falls due every 16 cycles, at ``TICK`` 1 every 32. The
bank asked for a forced slot only after 64 cycles without a free memory, and
counted at most three waiting visits, so later ticks were lost. A lane that
sends to the memory of the sweep's next meter in every cycle gets the sweep
one visit in about 76 cycles. A pass over the bank then takes about 77,800
ticks at ``TICK`` 0 and 38,900 at ``TICK`` 1, and a meter that a visit left
at the clamp (``last = now - 32,768``) has its 16-bit time wrap before the
next visit. The sweep pace bench's wrap case shows it at the ports: after
about 170,000 idle ticks, full-burst requests to meters 960 to 991 of bank 0
came back red with drop 1 (indexes 3840 to 3964), where all 32 must be
green.

First fix: ask at two waiting visits (bank run 31)
--------------------------------------------------

The first form raised the request as soon as a second visit was due and the
memory was busy. It kept the pace, but the held testbench's forced-slot
check (``+test=tick0``), which expects the visit of a meter on a busy memory
84 to 88 ticks after the previous visit, measured 38 in all four banks::

    ERROR ... forced slot in bank 0 memory 6: visit 38 ticks after the last, expected 84 to 88

The held bench is the specification's copy and is not changed here, so the
rule had to keep that timing. The layout of this form was also weak: the
flow's setup at SS ended at +1.0 ps (bank run 29: +21.6 ps), sign-off's at
+2.8 ps with hold +11.0 ps, and the bank took 1,156 hold buffers (937
before). Ten of the eleven timed classes lost 7 to 46 ps (table below). We
did not trace which cells moved, and the RTL added no logic on those
paths. Top run 45 on this bank
gave sign-off setup +20.3 ps and hold +12.1 ps. Strip run 19 was not signed.

Second fix: ask at six waiting visits (bank run 32)
---------------------------------------------------

The count of waiting visits is now three bits (up to seven), and the request
rises once six are waiting and the memory is busy, besides the 64-cycle
rule. During the 64 cycles of one busy memory at ``TICK`` 0 four more
visits fall due, so with six the 64-cycle rule still serves that case, and
the held bench measures 85 ticks again. The sweep pace model (models
document, section Sweep pace model) shows for any traffic and any tick
length that no visit is lost and at most six wait, and finds the lost visit
with the old rule. The sweep pace bench passes at ``TICK`` 0 and 1 (242
visits for 248 ticks, 239 forced slots, at most six waiting) and its wrap
case gives 32 of 32 green.

The layout came back close to bank run 29. The flow's classes at SS after
routing:

.. list-table::
   :header-rows: 1

   * - Class (flow's timer, SS)
     - Bank run 29 (release)
     - Bank run 31
     - Bank run 32
   * - B1 memory read address
     - +55.4 ps
     - +11.3 ps
     - +49.4 ps
   * - B2 memory read
     - +54.5
     - +5.1
     - +49.7
   * - B3 correction
     - +45.9
     - +31.8
     - +39.6
   * - B4 refill products
     - +29.3
     - +21.8
     - +22.1
   * - B5 refill adds
     - +36.7
     - +23.1
     - +31.5
   * - B6 token sum and limit
     - +29.4
     - +15.0
     - +24.0
   * - B7 register-file write
     - +42.9
     - +1.0
     - +27.4
   * - File clock gates
     - +67.4
     - +21.8
     - +28.1
   * - Sweep
     - +41.2
     - +8.8
     - +36.7
   * - Inputs
     - +68.7
     - +39.2
     - +69.2
   * - Outputs
     - +31.3
     - +35.6
     - +14.6

The outputs class lost 16.7 ps on ``b6_tokens[26]`` to ``rd_peak[6]``, a
meter read's return, and the file clock gates 39.3 ps on ``b0_meter[5]`` to
the write gate of file 5. We did not trace why. The bank has 11,931 cells (2,003
flops, one more for the wider count) and 1,013 hold buffers (85.1 um2,
4.9% of 1,740.2 um2), against 11,837 and 937 in bank run 29.
The bank's pins stay on its east edge with each bus in bit order, but the
pin placer, which follows the netlist, put them at other heights (for
example ``core_clk`` at y = 40.03 um, 35.04 um before), so the bank's
abstract changed and both tops were placed on the new one. The tops' own
pins and abstracts are unchanged.

Sign-off of the working tree
----------------------------

The sign-off command's timing groups on the working tree's layouts (0.8 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Bank run 32, top run 46, strip run 20
   * - Bank setup at SS, hold at FF
     - +33.7, +12.9 ps
     - +28.0, +13.3 ps
   * - Compact top setup, hold
     - +20.5, +13.1 ps
     - +27.9, +12.4 ps
   * - Strip top setup, hold
     - +44.8, +13.3 ps
     - +44.1, +13.4 ps
   * - Compact flat func SS setup, FF hold
     - +20.0, +13.1 ps
     - +21.0, +12.4 ps
   * - Strip flat func SS setup, FF hold
     - +33.5, +13.3 ps
     - +27.9, +13.4 ps
   * - Compact flat window, insertion
     - 67.7, 378.5 ps
     - 75.3, 395.8 ps
   * - Strip flat window, insertion
     - 70.9, 371.6 ps
     - 67.2, 364.0 ps
   * - Hold buffers, flat (compact, strip)
     - 4.27%, 3.82%
     - 4.67%, 4.25%

The compact top's window widened by 7.6 ps: its latest sink is now a write
clock of a bank file (395.8 ps at ``u_bank2/u_store0.u_ram/wclk``), 17 ps
later than release 3.1's latest sink, while the top's flops start at 320.5
ps. In the bank's own report its latest clock pin is now a file's read
clock at 217.7 ps, 13.0 ps later than the latest pin of bank run 29
(204.7 ps). The strip's flat setup fell by 5.6 ps. We did not trace those
paths further.

The first clean run
-------------------

A clean checkout of commit a9830aa ran ``make signoff
SIGNOFF_ARGS=--record``. The bank signed at both clocks, but every
configuration of both tops failed one check::

    SIGNOFF FAIL policer_1g25 (not signed off): 29 passed; failed: gatesim
    fail synth/test=workload: fails from seed1: %Error: bank_sweep.sv:107:
      Assertion failed in policer_tb.dut.u_u_bank2.u_sweep.no_lost_visit

The RTL then carried an assertion that a tick never finds seven visits
waiting, disabled while the bank's registered reset was high. Sign-off's
gate-level runs start the top from random register states, in which that
reset register can read 0 before the reset pin has reached it, so the
assertion fired in the first cycles of all 18 runs. The bank's own
gate-level runs have no assertion, since its netlist replaces the RTL. The
assertion left the RTL (e91516c); the model and the sweep pace bench keep
the property checked, and the netlist is unchanged. The run was stopped
there, and the clean run below was started on e91516c.

The clean run
-------------

A clean checkout of commit e91516c with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 3,341 s
    make handoff HANDOFF_RUN="sign-off run of e91516c"     exit 0 after 262 s
    make products-picture PRODUCTS_LABEL="sign-off run of e91516c"
    make eco-signoff SIGNOFF_ARGS=--record
    make eco-strip-signoff SIGNOFF_ARGS=--record

``make signoff`` gave::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer_strip_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer_strip: 30 passed; not applicable: frozen, antenna, faults, record
    levels 0, own checks 0

Its layouts (bank run 33, top run 47, strip run 21) have the DEFs of the
working tree's bank run 32, top run 46 and strip run 20. The committed views
passed its comparison of rebuilt views. The record check is not applicable
in a run that records; ``runs/signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 3.1
     - Clean run of e91516c
   * - Bank setup at SS, 0.8 and 1.0 ns; hold at FF
     - +33.7, +169.6; +12.9 ps
     - +28.0, +169.0; +13.3 ps
   * - Compact top setup at SS, 0.8 and 1.0 ns; hold; shift bound
     - +20.5, +220.5; +13.1; +118.2 ps
     - +27.9, +227.9; +12.4; +118.4 ps
   * - Strip top setup at SS, 0.8 and 1.0 ns; hold; shift bound
     - +44.8, +244.8; +13.3; +102.1 ps
     - +44.1, +244.1; +13.4; +103.4 ps
   * - Compact flat (own check): func SS setup, FF hold, shift SS
     - +20.0, +13.1, +71.2 ps
     - +21.0, +12.4, +72.7 ps
   * - Strip flat (own check): func SS setup, FF hold, shift SS
     - +33.5, +13.3, +57.9 ps
     - +27.9, +13.4, +58.4 ps
   * - Power at 1.25 and 1.0 GHz: compact, strip, bank
     - 181.2, 147.1; 182.3, 148.1; 33.9, 27.6 mW
     - 181.4, 147.3; 182.9, 148.5; 34.0, 27.7 mW
   * - IR drop: compact, strip, bank
     - 0.48%, 0.50%, 0.22%
     - 0.60%, 0.52%, 0.18%
   * - Placed cells: bank, compact, strip
     - not read, 16,370, 16,398
     - 11,923, 16,279, 16,352
   * - Spare reach, farthest logic cell (own check)
     - 69.9, 31.0 um
     - 75.9, 29.5 um
   * - Longest scan chain of a top
     - 1,701
     - 1,702 (the bank has one more flop)

The compact top's IR drop rose by 0.12 points and its spare reach by 6 um,
to within 0.8 um of the floorplan rule's bound. We did not trace either.

The change stage ran on the new layouts with its rehearsal change files
(a spare buffer in front of one register at each level)::

    SIGNOFF PASS meter_bank_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS policer_strip_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each routed three nets again and added, moved or removed no cell, and
setup and hold after the change equal the base layouts' (bank +28.0 and
+13.3 ps, compact top +27.9 and +12.4 ps, strip +44.1 and +13.4 ps). The
two stages took 1,348 s and 1,083 s side by side.

Not run in this checkout: ``signoff run --release`` (no release was made),
``make model`` (run in the working tree: the sweep model passes and its bad
input fails), and the landing check, which ran on its own clean clone of
e91516c (38 of 38).

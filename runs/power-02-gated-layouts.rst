Power run 02: layouts with the register-file clock gates
========================================================

Each of a bank's sixteen register-file clock pins now comes through a clock
gate of its own (``bank_store``, ``ICGx5`` with its test enable on
``scan_en``). The bank took three layouts in the working tree before every
class met 0.8 ns after routing; the top was then built once on the third
(top run 32). Release 2.0's floorplans, outline, pins and flow settings were
kept, and the RTL of every other unit is unchanged.

Bank run 24: the placement lost its shape
-----------------------------------------

The first layout took the exact enables on both gates and hung every gate's
clock input where a leaf buffer stands. Global routing stopped with 3,388
tracks over capacity and one edge short of tracks (release 2.0: 1,125, none
short), 10.5% of the die over 100% at the mouths of the memory channels, and
the read data of the files crossing the channel between files 6 and 7.

The cause was in global placement. Under ideal clocks the placer times a
clock gate's enable as if the gate fed a subtree, with its clock far ahead
of the registers, and its last timing-driven pass saw the sweep's compare
into the read gates at -110 ps. It weighted those nets, the wire length rose
from 85,400 to 89,100 um, and the routability passes were cut short. After
the tree the same enables had +28.9 ps.

Fix: before the tree, each gate's clock pin carries the latency that the
tree gives it (``flow/meter_bank/floorplan_post.tcl``), and the tree hook
takes it off again (``clock_pre.tcl``).

Bank run 25: read data late
---------------------------

With that latency the placement kept its shape and routed with 0 DRC
violations (2,594 tracks over capacity, none short). After routing, two
classes that start at a file's read clock missed:

.. list-table::
   :header-rows: 1

   * - Class at SS, flow's timer after routing
     - Bank run 25
     - Bank run 26
   * - B2 memory read (``rdata_out`` to ``b2_syndrome``)
     - -26.8 ps
     - +54.5 ps
   * - Sweep (``rdata_out`` to ``u_sweep.word_syndrome``)
     - -20.9 ps
     - +41.2 ps
   * - B7 register-file write
     - +21.2 ps
     - +42.9 ps
   * - Clock gate enables
     - +18.0 ps
     - +67.4 ps
   * - B1 memory read address
     - +59.4 ps
     - +55.4 ps

A gate takes about 90 ps at SS from its clock to the file's pin, wire
included, against about 40 ps for the buffer that fed both pins of a file in
release 2.0, so the read clocks came 40 to 60 ps after the registers' mean
arrival. The write clocks may come late (B7 and the memories' input hold
gain), the read clocks may not.

Bank run 26: read gates one buffer higher
-----------------------------------------

The read gates now hang one buffer higher in the tree than the write gates
(``CLOCK_GATE_LEVELS``), so a file's read clock comes with the registers'
mean arrival (185 to 196 ps against a mean of 186 ps after the tree) and its
write clock 35 to 50 ps later. A read gate's clock then leads the registers
by about 80 ps, and the exact read enable, which waits on the sweep's
seven-way compare with the meters in flight, would be late. The read gate's
enable is therefore wider: the lane or management read, and every sweep
visit that is due at the file, also one that the compare then skips. The
write gate keeps the exact enable. The memories' own enables are unchanged.
In the sign-off workload of bank run 26 the widened enable gave no edge more
than the exact one: every file's ``rclk`` is high for exactly half as many
cycles as its ``ren_in`` (0.0476 against 0.0951 for file 0), as is ``wclk``
against ``wen_in``, so each gated clock runs in the cycles in which its pin is
used and in no other.

Every class met after routing, global routing had 1,540 tracks over capacity
and none short, and the router left 0 violations. The bank picture
(``doc/meter_bank_placed.png``, gates in green) shows the gates at the ends
of the files' pin channels, near the clock pins, but for file 2's read gate,
which the placer set in the channel between the rows beside its enable's
logic. Its read clock arrives at 189 ps, inside the spread of the others.

Sign-off, bank run 26
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank run 26
     - Release 2.0 (bank run 23)
   * - Setup at SS, 0.8 ns
     - +33.7 ps
     - +31.6 ps
   * - Hold at FF
     - +12.9 ps
     - +9.6 ps
   * - Setup at SS, 1.0 GHz
     - +169.6 ps
     - +179.7 ps
   * - Power at 1.25 GHz, workload at TT
     - 33.9 mW
     - 82.5 mW
   * - Power at 1.0 GHz
     - 27.6 mW
     - 66.3 mW
   * - Register files (macro group) at 1.25 GHz
     - 26.5 mW
     - 74.9 mW
   * - Clock window, insertion (own report)
     - 61.8 ps, 230.1 ps
     - 72.5 ps, 225.3 ps
   * - Hold buffers (own report)
     - 4.28%
     - 4.62%
   * - Cells at synthesis, sign-off's count
     - 9,018
     - 9,021

The worst setup path at 0.8 ns is ``b4_op[0]`` to
``u_peak_bucket.burst_over_length_q[17]`` (B6), and the worst hold path at FF
``scan_in[1]`` into ``u_peak_refill.saturate_mask_q[16]``. At 1.0 GHz the
worst setup path is the end of scan chain 0, ``b6_meter[8]`` to
``scan_out[0]`` against the 650 ps output budget, +169.6 ps; in release 2.0
it was the end of chain 1 (``u_peak_refill.single_q[4]`` to ``scan_out[1]``,
+179.75 ps). The chains are stitched by location after placement, so the new
placement ends chain 0 on a flop farther from its pin. The worst path into
a register at 1.0 GHz has +233.7 ps (``b4_op[0]``, as at 0.8 ns), against
+229.7 ps in release 2.0 (``op_length[13]`` into ``b0_length[13]``).

Both bank configurations gave SIGNOFF PASS. The narrowed write gate planted
by the 1.25 GHz configuration failed its bench, as it must. The macro clock
hookup check passed (16 pins, each through one gate) and failed on each of
its three fault inputs.

Top runs 32 to 35: the lane ports' hold in flat timing
-------------------------------------------------------

Top run 32, on bank run 26 with release 2.0's top settings, gave SIGNOFF PASS
at both clocks in the working tree (180.9 mW at 1.25 GHz, 146.9 mW at
1.0 GHz), but flat timing, an own check, failed hold at SS:

.. code-block:: text

   FAIL func SS hold worst -3.2 ps, total negative -3.2 ps
   Startpoint: lane3_req_index[4] (input port clocked by core_clk)
   Endpoint: u_queue3.head_index[4]$_DFFE_PP_

The lane ports' budgets count from the mean clock arrival over the
registers. At the top alone that is the top's own flops, and the path had
+8.4 ps at SS. Flat, the banks' 8,000 registers set the mean, and it came
11 ps earlier. The top's tree aims its flops at a fixed offset behind the
bank pins (``POLICER_BANK_CLOCK_OFFSET``, 165 ps, the bank's register
median), met only to within half a delay stage (17 ps). With the gated bank
the registers see the clock 164 ps after the bank pin at sign-off (146 ps in
release 2.0), and the top's flops came out 16 ps short of the offset, where
release 2.0's had overshot by 25 ps. Release 2.0 kept +19.8 ps of flat hold
at SS on the same kind of path by that overshoot.

The flow now times the lane ports' hold with more room than sign-off: when
the layout flow reads the constraints' body alone, a lane input's minimum
delay is -15 ps and a lane output's -30 ps; sign-off's constraints keep 0
(``constraints/policer_flow.sdc``). With 15 ps on both (top run 34) a lane
output kept only 0.8 ps at FF, where the banks' registers see the clock
about 50 ps after the top's return flops, hence 30 ps on the outputs.

.. list-table::
   :header-rows: 1

   * - Flat timing (own check)
     - Release 2.0
     - Top run 32
     - Top run 33 (inputs 15 ps)
     - Top run 34 (15 ps both)
     - Top run 35 (15 and 30 ps)
   * - Setup at SS
     - +29.2 ps
     - +33.5 ps
     - +15.7 ps
     - +16.6 ps
     - +18.7 ps
   * - Hold at SS
     - +19.8 ps
     - -3.2 ps
     - +40.2 ps
     - +40.1 ps
     - +38.1 ps
   * - Hold at FF
     - +13.4 ps
     - +10.2 ps
     - -0.1 ps
     - +0.8 ps
     - +13.5 ps
   * - Hold buffers at the top, share of cell area
     - not read
     - 2.6%
     - 3.3%
     - 3.1%
     - 3.2%

Flat setup at SS falls from +29.2 ps (release 2.0) to +18.7 ps, on a lane
input, ``lane3_req_valid`` into ``u_queue3.head_valid`` (top run 35). Its
launch counts from the flat mean, which the banks' registers set, and its capture flop
sees the clock about 60 ps before them, so the 16 ps by which the top's
flops fell short of the offset comes off this path, and the hold cells
that now stand on the lane inputs add some. It is met.


Top runs 06 to 09: scan enable tree, supply drop at the banks, scan outputs
============================================================================

Sign-off of run 05 (commit ae61177) failed on slew, in both modes::

    FAIL  electrical  slew/func/SS: 33 pins over; worst rebuffer276/A 0.3889 ns
                      (at most 0.32), u_mgmt_regs.range_profile[3]$_SDFFE_PP0P_/SE 0.3865 ns

The pins were scan enables. The flow times the top in functional mode, where
case analysis holds ``scan_en`` at 0, so no repair looks at the slew of its
net. Its buffers came from placement, where the resizer had put two of them
over ``u_bank2`` and the legalizer moved them to the bank's east edge, so one
buffer at (96, 31) um drove 42 enables at the north-west corner of the band.
Repair at global route then resized and merged these buffers for area. Run 06
only lifted the case for one pass of ``repair_design`` after the tree, which
left the far buffer in place (514 ps at the worst enable by the flow's
extraction). Run 07 takes the tree below the port buffer out, builds it again
with the case lifted (184 buffers) and keeps it with
dont_touch. The worst enable then had 139 ps.

Sign-off of run 07 was the first with the banks' own power, 66.12 mW for each
bank from the bank's run (run 05 had counted 36.3 mW for the whole top, with
no power in the banks). The supply drop failed::

    FAIL  ir  drop/VDD: 13.117 % (at most 2), 91.8 mV at u_bank1 (250.794, 145.542)
              drop/VSS: 12.763 % (at most 2), 89.3 mV at u_bank0 (39.726, 145.542)

Every bank node sat at the middle row of the bank, and the north banks were
worse than the south ones (92 against 64 mV on VDD). The analysis draws the
current of each bank supply strap, about 3.8 mA, at the middle of that strap.
The straps are 0.12 um wide on M5 (3.9 ohm per um) and take one column of
via cuts, so the drop follows the distance from the bank's middle row to the
nearest M8 strap of the same net. That was 8.7 um in the north banks and
3.7 um in the south ones with the M8 pairs 21.6 um apart. Run 08 gives M8 a
pitch of 4.118 um, a 24th of the step between the south and the north banks,
with 1 um straps and 1 um spacing (the least for straps this long), so that
every bank's middle row lies 1 um from a VDD and a VSS strap, and M9 every
10.8 um. With the old halo the memory grid then drew a short M8 strap of each
net below the south memories, 0.06 um apart, so that grid has no halo now.

The drop that remains comes from the one via stack of five cuts (5.6 ohm)
and the 1 um of strap that each bank strap's current passes. The top can
bring a strap no closer than 1 um to the middle row for both nets at once,
so meeting 2% needs wider supply straps in the bank, which would also take
two columns of cuts.

Sign-off of run 08 then failed only on the supply drop and on one port::

    FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

Port buffering leaves the RTL's tied scan outputs without a buffer, and the
stitching had connected each output straight to the last flop of its chain.
That flop of chain 7 also feeds logic. Run 09 drives every scan output
through a buffer of its own.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 05
     - Run 07
     - Run 08
     - Run 09
   * - Worst slew at SS (ps, limit 320)
     - 389 (scan enable)
     - under the limit
     - under the limit
     - under the limit
   * - Supply drop, VDD / VSS
     - 1.02% (banks without power)
     - 13.1% / 12.8%
     - 3.18% / 3.19%
     - 3.18% / 3.19%
   * - Setup slack at SS (ps)
     - +84.9
     - not kept
     - +94.2
     - +76.6
   * - Hold slack at SS / FF (ps)
     - +35.0 / +12.2
     - not kept
     - +30.8 / +10.5
     - +35.0 / +12.6
   * - Hold buffers, flow's count
     - 1,241
     - 1,265
     - 964
     - 1,185

The sign-off figures of run 07 other than the drop were not kept, because
the next run emptied the report folder.

Sign-off of run 09 (commit a44b83b, with the bank of commit 33be50a) fails
only on the supply drop, which stands in ``signoff/pending``. On the routed
netlists and parasitics of both levels from that run, the flat clock report
passes::

    PASS core_clk arrival window 56.6 ps (limit 100.0) over 11837 sinks,
         316.1 ps at u_profile1.u_ram/clk to 372.7 ps at u_bank1/u_store0.u_ram/rclk
    PASS hold buffer area 4.00% (limit 10.0%), 4553 buffers, 369.8 of 9255.1 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 60586

and flat timing is met in both modes at SS and FF: setup +30.7 and hold
+33.2 ps at SS, setup +311.4 and hold +12.7 ps at FF in functional mode,
and +706.0, +33.2, +860.9 and +12.7 ps in shift mode. The worst flat setup
path lies inside a bank.

Grade run 03: first full pass at 0.8 ns
=======================================

Bank run 22 and top run 29 were routed and signed with the grade's
configurations (``signoff/meter_bank_1g25.toml``, ``signoff/policer_1g25.toml``)
in the working tree, and every own check ran on them at the grade's
constraints. Nothing was changed for closure: no path class missed at
sign-off, so the scripted ECO stage had nothing to mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank run 22
     - Top run 29
   * - Setup at SS (sign-off)
     - +31.6 ps
     - +20.4 ps
   * - Hold at FF (sign-off)
     - +9.6 ps
     - +13.3 ps
   * - Setup at SS, flow's timer after routing
     - +27.5 ps
     - +21.7 ps
   * - IR drop, worst rail
     - 0.60% (VSS)
     - 0.87% (VSS)
   * - Power, workload at TT
     - 82.5 mW
     - 375.3 mW, the whole subsystem (release 1.3: 301.3 mW at 1.0 GHz)
   * - Clock window, insertion (own report)
     - 72.5 ps, 225.3 ps
     - flat 75.5 ps, 356.9 ps; mgmt_clk 3.0 ps
   * - Hold buffers, SLVT (own report)
     - 4.62%, 0%
     - flat 4.25%, 0%

Sign-off failed only where a run of the grade had nothing to compare with:
the bank's committed spare map was release 1.2's (``rebuilt``), and
``runs/signoff.csv`` had no row for either configuration (``record``). The
top's ``levels`` check failed because the bank's verdict did. Every other
check passed at both levels, equivalence, the RTL check, gate-level
simulation, DRC, LVS and IR drop among them.

The worst paths at sign-off:

* Bank, setup: ``b3_last_low[1]`` to ``u_peak_refill.fraction_product_q[13]``
  (B4 refill products), +31.6 ps. Hold: ``scan_in[1]`` into
  ``b0_rate[23]``, +9.6 ps.
* Top, setup: ``lane0_req_profile[4]`` into ``u_queue0.entries[11][20]``,
  +20.4 ps. Of its 278 ps after the pin, five hold buffers take about
  210 ps, two ahead of the input buffer and two behind it (the entry's
  clock arrives 49 ps before the mean arrival that counts the input). The
  hold buffers sit on the lane's own branch, as SG-3 asks. Hold:
  ``u_queue3.read_length[7]`` into ``u_queue3.entries[4][8]``, +13.3 ps.

Flat timing with sign-off's netlists and extraction (``make flat-timing``,
all four bank contexts):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup at 0.8 ns (ps)
     - Hold (ps)
     - Setup at 1.0 ns (ps)
   * - func SS
     - +29.2
     - +19.8
     - +229.2
   * - func FF
     - +188.8
     - +13.4
     - +388.8
   * - shift SS
     - +418.3
     - +19.8
     - +618.3
   * - shift FF
     - +614.9
     - +13.4
     - +814.9

The own checks all passed: floorplan and scan rules of both placed levels
(bank utilization 54.6%), the four-state reset check, the scan flush of
both routed levels through all 8 chains and 11,991 flops (longest chain
1,701), macro clock hookup, via names, both clock reports, flat timing at
both clocks, the top's outline and pins against release 1.2's LEF (276
signal pins and both supply pins equal; the hand-off LEF is byte for byte
release 1.2's), and every fault input was refused.

The placement-estimated flat hold miss of grade run 02 (-3.5 ps at SS on a
lane input) is +19.8 ps with the extracted wires.

The metal-only change stage was rehearsed on these databases: a spare
buffer in front of ``u_peak_bucket.burst_over_length_q[5]`` in the bank
(``spare_g05_buf0``, setup 362.3 to 300.7 ps) and in front of
``u_crossbar1.select_valid`` at the top (``spare_g18_buf0``, 356.1 to
265.8 ps), each with three nets routed again and no other slack moved.
Their sign-off under the rehearsal configurations was left to the release
run.

Top run 29 was placed with 8 threads and routed with 6. The flow repeats
only at a fixed thread count, so the release layout of the top is built
again with the default 4 threads (top run 30).

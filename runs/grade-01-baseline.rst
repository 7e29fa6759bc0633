Grade run 01: baseline at 0.8 ns
================================

Bank run 22 and top run 27 are the first layouts of the 1.25 GHz grade:
revision 1's RTL (folded at cef500e) with unchanged logic, synthesized and
laid out at a 0.8 ns ``core_clk`` on release 1.2's floorplans, with scan
flops, clock gates, OCV derates and the 30 ps setup uncertainty in from the
start (constraints of a0f71ae). The bank went to GDS, since the top's
placement needs its abstract; the top went through the clock tree. Figures
are the flow's timer at SS, placement-estimated wires for the top.

Synthesis counts 9,029 cells in the bank (1,970 registers) and 11,006 at the
top (3,940 registers), against 8,713 and 10,948 at 1.0 GHz. The bank fills
54.6% of its core at the floorplan (release 1.2: 54.0%), inside the
floorplan rule's band, so it keeps its outline.

Bank
----

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - After the tree (ps)
     - Routed (ps)
     - Worst path after the tree
   * - B1 memory read address
     - +74.9
     - +51.7
     - +65.4
     - ``b0_meter[7]`` to ``u_store2.u_ram/ren_in``
   * - B2 memory read
     - +50.7
     - +36.3
     - +52.6
     - ``u_store5.u_ram/rdata_out[10]`` to ``b2_syndrome[0]``
   * - B3 correction
     - +63.4
     - +42.0
     - +43.7
     - ``b2_syndrome[6]`` to ``b3_new_last[15]``
   * - B4 refill products
     - +19.6
     - +22.7
     - +28.0
     - ``b3_elapsed[10]`` to ``u_peak_refill.elapsed_product_q[25]``
   * - B5 refill adds
     - +36.3
     - +47.3
     - +55.6
     - ``u_committed_refill.elapsed_product_q[6]`` to ``u_committed_refill.add[12]``
   * - B6 token sum and limit
     - +20.6
     - +34.9
     - +30.1
     - ``u_committed_refill.add[10]`` to ``b6_tokens[19]``
   * - B7 register-file write
     - +8.0
     - +20.0
     - +41.9
     - ``u_sweep.swept[16]`` to ``u_store4.u_ram/wdata_in[56]``
   * - Sweep
     - +21.5
     - +38.7
     - +51.3
     - ``u_sweep.meter[2]`` to ``u_sweep.word_syndrome[5]``
   * - Inputs
     - +131.0
     - +60.3
     - +57.6
     - ``op_lane[0]`` to ``b0_lane[0]``
   * - Outputs
     - +38.6
     - +23.8
     - +27.8
     - ``b6_tokens[13]`` to ``rd_committed[13]``

No class has an excess. The placed figures have ideal clocks. The one
placed miss, -10.8 ps, is ``scan_out[1]``, whose 190 ps from an ideal clock
becomes a pass once the tree is built (the output budget counts from the
mean arrival). The routed bank has +27.5 ps of setup at SS and +10.1 ps of
hold at FF, with 995 hold buffers (4.6% of the cell area). The first
synthesis had also timed ``scan_en`` against the 520 ps functional input
budget (-13.2 ps placed); the layout now times it at half a period, because
the functional modes hold it by case analysis and shift runs at 100 MHz.

The plan expected the B6 token sum, the B5 refill adds and the B7 write to
need new logic. At 0.8 ns synthesis and the flow's repair leave them +22.7 to
+47.3 ps after the tree, so the bank's RTL is left as it is, and no SLVT
cell is used.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - After the tree (ps)
     - Worst path after the tree
   * - Arbiter grant
     - +44.1
     - +35.5
     - ``u_queue0.head_valid`` to ``u_arbiter0.pointer[1]``
   * - Queue pop and count
     - -45.1
     - +3.4
     - ``lane2_req_valid`` to ``u_queue2.count[4]``
   * - Crossbar registers
     - -113.3
     - +104.6
     - ``u_crossbar2.select_lane[0]`` to ``u_crossbar2.op_peak_burst[7]``
   * - Lane inputs
     - -45.1
     - +3.4
     - as the queue count
   * - Lane outputs
     - +32.7
     - +46.9
     - ``u_queue1.req_ready`` to ``lane1_req_ready``
   * - Bank inputs
     - +78.3
     - +85.5
     - ``u_mgmt_regs.inject_mask[8]`` to ``u_bank1/op_inject[8]``
   * - Bank outputs
     - +195.4
     - +94.4
     - ``u_bank3/rd_valid`` to ``clockgate$_22/ENA``
   * - Result return
     - +299.6
     - +241.6
     - ``u_bank2/res_drop`` to ``u_return.return_drop[0]``
   * - Profile memories
     - +172.4
     - +148.1
     - ``u_init.clear_count[8]`` to ``u_profile0.u_ram/ce_in``

The placed crossbar miss is a run from lane 3's queue in the band to bank
0's crossbar strip that the placement's repair left on an INVx1 driving
16.7 fF (260 ps of slew). The repair after the tree buffers it, and the class
then has +104.6 ps. The real limit is the lane's valid input into the queue
count, nine gates after the input buffer (+3.4 ps), and the arbiter's grant
into the queue's next head just behind it. Both are taken up in grade run 02.

Flat timing after the tree (the top's estimated wires, the routed bank's
netlist and extraction, the grade's constraints) read -2.2 ps at SS: lane 1's
``req_ready`` output against a flat mean arrival that the banks' register
files pull 69 ps ahead of the top's flops. Its hold at SS was +12.0 ps. The
other three contexts were not run on this layout.

Not checked here: routing of the top and sign-off.

Grade run 02: lane queue and arbiter
====================================

After grade run 01 the top's thinnest paths after the tree were the lane's
valid input into the queue count (+3.4 ps) and the arbiter's grant into the
queue's next head (+4.3 ps once the first was mended). Both are
register-to-register inside one cycle, so they were restructured without
moving a register. The bench passes on each step at both clocks, and the
bank is unchanged (bank run 22's views).

Top run 28 (the working tree before 35547d8) changed only the queue count:
``count_next = count + push - pop`` became a choice, by the push, between the
count and its flags worked out for either outcome. The lane valid then
drives one select, and the lane-input class went from +3.4 to +17.2 ps after
the tree. The worst path moved to the grant:
``u_queue2.head_index[10]`` through the same-meter compare in ``arbiter``,
the round-robin search from the binary pointer (an XOR for ``pointer +
offset``), the grant, the pop and the head's enable, 21 gates for +4.3 ps,
with a capture clock 51 ps ahead of its launch behind the head's clock gate.

Top run 29 (35547d8) made the pop a late select too (every outcome of the
count, its flags and the next head comes from registers) and rewrote the
arbiter's search: for each lane, the lanes ahead of it come from the pointer
register alone, and a lane wins when it is eligible and none ahead is. The
refusal compare is then two gates from the grant, and the binary lane
number is only encoded for the slot register and the pointer.

.. list-table::
   :header-rows: 1

   * - Class, after the tree (ps)
     - Run 27 (baseline)
     - Run 28 (count)
     - Run 29 (count, head, arbiter)
   * - Arbiter grant
     - +35.5
     - +40.7
     - +64.5
   * - Queue pop and count
     - +3.4
     - +4.3
     - +16.5
   * - Lane inputs
     - +3.4
     - +17.2
     - +37.1
   * - Lane outputs
     - +46.9
     - +45.1
     - +64.7
   * - Bank inputs
     - +85.5
     - +80.9
     - +56.9
   * - Bank outputs
     - +94.4
     - +135.4
     - +133.7
   * - Crossbar registers
     - +104.6
     - +135.1
     - +98.7
   * - Worst setup at SS, hold at FF
     - +3.4, +15.0
     - +4.3, +15.0
     - +16.5, +15.0

Synthesis counts 11,027 cells (3,940 registers) after the change, 21 more
than the baseline. The remaining worst path is still the grant into the
next head (``u_arbiter3.last_meter[7]`` to ``u_queue3.head_index[3]``), and
the gated capture clock of the head registers is left to the tree's balance.

Flat timing after the tree (``make flat-timing-cts``, the top's estimated
wires with the routed bank of run 22, the grade's constraints):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +4.6
     - -3.5
   * - func FF
     - +150.4
     - +12.7
   * - shift SS
     - +441.5
     - -3.5
   * - shift FF
     - +622.6
     - +12.7

The hold miss at SS is lane 1's index input into its queue's head register
while the queue is empty. Flat timing counts the input from a mean arrival
that the banks set (their registers see the clock about 138 ps after the
bank pin when the top's tree drives it, against the 165 ps that the top's
flow allows for with its ``POLICER_BANK_CLOCK_OFFSET``), so the top's flops
trail that reference by some 27 ps more than the flow assumes. Every context
also reports 146 drivers without parasitics (``scan_en`` and the placement's
slew buffers), which the placement estimate does not write, so these
figures are estimates and the check's own verdict is a fail. Both are left
for the routed layout.

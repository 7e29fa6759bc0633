Top run 38 and strip run 16: gated scan outputs
===============================================

Release 3.0's stitch drove each ``scan_out`` from the last flop of its chain,
which has no reset, so the port was unknown after reset in functional mode.
From release 3.1 the stitch ends every top chain in an AND with ``scan_en``
at its pin (the specification's Scan). It took four tries in the working
tree on the compact top to reach a layout that sign-off accepts, and one more
on the strip. Each try rebuilt the top from placement on the same bank
(md5 of the bank's DEF unchanged, 42d13f59...) and was judged by sign-off's
logic and timing groups alone (``--only structure,equiv,rtl,electrical,
slack,constrained,exceptions,sdc,clocks``), at 0.8 ns.

Tries
-----

**A. Gates placed at the pin, movable (working tree before e0063a9).**
The stitch runs after global placement and set the gates and
``scan_en_tree`` down beside their pins as placed cells. Placement then
pulled all ten 100 um into the core, next to the chains' ends and the
enable's loads::

    scan_out_3_gate 101196 172800 AND2x2_ASAP7_75t_R
    scan_en_tree 102438 171720 BUFx4_ASAP7_75t_R
     25.5  207.6  133.0  202.9 ^ scan_out_3_gate/Y (AND2x2_ASAP7_75t_R)

The pin-to-pin path took 237 ps at placement, most of it the gate driving
100 um of wire. Fix: the gates and the root stand on the free site nearest
their pin and are held there like the spares. The same path then took 63 ps.

**B. Gates held at the pin (e0063a9).** Sign-off failed three items::

    fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_en, scan_out[0], ...
    fail paths: 1 of 19 exceptions match no path in any mode: set_max_delay at constraints/policer_flow.sdc:85
    fail limits/shift: set_max_delay: 2.25 (at most 0.8)

Sign-off wants a buffer at every port, and the gates now met the ports
directly. In functional mode ``scan_out`` is constant, so the wire bound to
it matched no path. The shift bound from ``scan_en`` to ``scan_out`` was
written as 2,250 ps because OpenSTA counts the port's 2,000 ps output delay
in a ``set_max_delay`` that ends at a port, and the limits allow no delay
bound over one period. Fix (f7b6d8b): a buffer at the ``scan_en`` pin feeds
the gates and ``scan_en_tree``, each gate drives its port through a buffer,
the functional wire bound to ``scan_out`` goes, and the shift bound of
250 ps ends at each ``scan_out`` buffer's output, inside the block.

**C. Port buffers (f7b6d8b).** Every item of the nine groups passed on the
compact top: setup +15.5 ps and hold +12.7 ps at 0.8 ns. The worst setup
path was a lane input, ``lane0_req_valid`` to ``u_queue0.several`` through
two hold buffers, with that queue's clock 47 ps ahead of the mean arrival
that the lane budget counts from. No path through the gates was near its
bound: the shift-mode worst setup was +118.2 ps, on other paths.

**D. Strip (767b6fc, strip layout before its output regions).** On the strip
one port failed the buffer rule::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Nothing reads ``scan_in`` before the stitch, so port buffering gave it no
buffer. On the compact top, repair buffered every scan input's wire to its
bank; on the strip, ``u_bank0`` sits beside the scan pins and its scan input
hung on the pin. Fix (d788114): the stitch puts a buffer beside every
``scan_in`` pin, held like the gates.

**E. Top run 38 and strip run 16 (d788114, with the output regions and the
spares by distance merged).** Both pass the nine groups:

.. list-table::
   :header-rows: 1

   * - Figure (0.8 ns)
     - Compact, release 3.0
     - Top run 38
     - Strip, release 3.0
     - Strip run 16
   * - setup at SS, sign-off
     - +40.0
     - +32.3
     - +27.1
     - +44.8
   * - hold at FF, sign-off
     - +13.5
     - +11.5
     - +13.3
     - +13.3
   * - setup in the flow, final
     - +37.4
     - +24.9
     - +24.2
     - +41.5

The floorplan rule ``scan_out gates`` passes on both (within 10 um of the
pins on the compact top, 21 um on the strip, where the memory column and its
halo stand between the pins and the first row). The scan shift check with
its capture and the four-state reset check pass on the sign-off netlist of
try C; the bad inputs fail as intended (reset check ``RESET-X FAIL: 10
errors``, every one ``scan_out is 0000000x``; a gate left out ``SCAN FAIL: 2
errors``).

The scan-enable buffering
-------------------------

With the case analysis lifted, the far end of the scan-enable buffering on
the compact top is 1,503 ps from the pin at SS, a chain of 14 buffers after
``scan_en_tree`` that repair built for slew alone, since functional mode
holds ``scan_en`` at 0 and shift mode has 10 ns. A gate fed from there would
miss the 250 ps bound by far, which is the case the bound is for. The chain
itself meets shift timing with over 8 ns to spare and was not changed.

Not checked here
----------------

The tries ran sign-off's logic and timing groups only; the bench, power,
layout and deck groups ran in the release run. Flat timing and the clock
reports of these layouts also ran only there.

Release 1.3
===========

Release 1.3 is revision 1 on the base layers of release 1.2: pre-color 3 is
red in both modes with drop 1 and no debit, and ``STATUS[7:4]`` reads 1
(``runs/eco-02-revision1.rst``). Its layouts are bank run 21 and top run 26,
made by the metal-only change stage from bank run 20 and top run 25, which
rebuild release 1.2 in the same clean checkout.

The run
-------

A clean checkout of commit 5760908 with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 3,148 s
    make handoff
    signoff run signoff/meter_bank_rev1.toml --release
    signoff run signoff/policer_rev1.toml --release

``make signoff`` rebuilt release 1.2 and signed it off again, ran its own
checks, applied the patches, synthesized the patched RTL, made the change of
both levels, signed the change off and ran the own checks on the changed
netlists and parasitics::

    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank_rev1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS policer_rev1: 31 passed; not applicable: antenna, faults, record
    release 1.2: levels 0, own checks 0; revision 1: levels 0, own checks 0

Every figure of sign-off's reports on release 1.2 in this run (197 for the
bank, 205 for the top, run times aside) equals that of its own release run
(bank run 19, top run 24), so bank run 20 and top run 25 are the same
layouts.

Frozen, equivalence and function
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 11: the 6 nets whose pins changed, 4 new nets, and
       ``_06415_``, the input of ``u_committed_refill.fraction_product_q[13]``,
       which the router moved
     - 5: the 4 nets whose pins changed and 1 new net
   * - ``[frozen]`` ports, base layers, pins, outline
     - pass
     - pass
   * - ``equiv`` against the patched RTL synthesized again
     - pass (8,663 cells at synthesis)
     - pass (10,931 cells)
   * - ``rtl`` against the patched Verilog
     - pass; 68 of 7,186 compare points, all inputs of one register file,
       rest on 20,000 random cycles, as in release 1.2
     - pass
   * - ``bench`` on the patched RTL, ``gatesim`` on both netlists
     - pass, 12 runs and 18 runs
     - pass, 13 runs and 18 runs
   * - coverage (lines, branches), mutants (all, control)
     - 100%, 100%; 96.7%, 85%
     - 99.7%, 99.3%; 100%, 100%
   * - ``rebuilt``, ``levels``, ``goals``
     - pass, n/a, pass
     - pass, pass, pass

The bench runs now include ``+test=precolor3``, and every run of the
patched bench passed on the changed netlists from three random starts and
from all ones.

Slack against release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (bank run 20, top run 25)
     - Release 1.3 (bank run 21, top run 26)
   * - Bank setup at SS, sign-off
     - +41.10 ps, ``u_committed_bucket.tokens_q[1]`` to ``b6_tokens[19]``
     - +41.15 ps, the same path
   * - Bank hold at FF, sign-off
     - +10.24 ps, ``scan_in[1]`` to ``b0_rate[21]``
     - +9.78 ps, the same path
   * - Top setup at SS, sign-off
     - +49.05 ps
     - +49.05 ps
   * - Top hold at FF, sign-off
     - +12.89 ps
     - +12.89 ps
   * - Flat, func SS setup and hold
     - +37.3, +39.4 ps
     - +37.4, +39.4 ps
   * - Flat, func FF setup and hold
     - +316.0, +12.9 ps
     - +315.8, +12.9 ps
   * - Flat, shift SS setup, FF hold
     - +600.9, +12.9 ps
     - +600.9, +12.9 ps
   * - Flat core_clk window, insertion
     - 85.0, 382.4 ps
     - 85.0, 382.4 ps
   * - Bank core_clk window, insertion
     - 82.8, 231.7 ps
     - 82.8, 231.8 ps
   * - mgmt_clk window, insertion
     - 2.9, 172.4 ps
     - 2.8, 172.4 ps
   * - Hold buffers flat, bank; SLVT
     - 4.42%, 4.90%; 0%
     - 4.42%, 4.90%; 0%
   * - IR drop bank, top
     - 0.48%, 0.69%
     - 0.48%, 0.69%
   * - Power (bank, top)
     - 66.23, 301.27 mW
     - 66.23, 301.29 mW

The bank's worst setup path keeps its slack (+41.10 to +41.15 ps). Its
hold fell by 0.46 ps on a path that the change does not touch: the input
delay of ``scan_in[1]`` counts from a reference register near the port, and
sign-off took another register (``b4_op[67]`` for ``b0_rate[6]``), whose
clock arrives 0.4 ps earlier. The metal-only rehearsal moved the same figure
the same way (+10.24 to +9.79 ps). The path of the rerouted neighbour
``_06415_`` is the bank's third worst at sign-off, and went from +43.8 to
+43.3 ps.

Changed pins
------------

Setup at SS and hold at FF on every pin that the change moved, from the
flow's timer on the flow's parasitics (``reports/eco_timing.rpt`` of each
level's change) and from ``make rev1-pin-slack`` on sign-off's netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Spares
     - Setup, flow (ps)
     - Setup, sign-off's extraction (ps)
     - Hold, flow (ps)
     - Hold, sign-off's extraction (ps)
   * - bank ``_11512_/B3`` (mode, yellow term)
     - ``spare_g06_inv0``, ``nand0``, ``andor0``
     - 572.4 to 399.2
     - 578.2 to 410.8
     - 75.5 to 90.1
     - 74.7 to 89.0
   * - bank ``_11432_/A2`` (mode, red term)
     - the same
     - 520.4 to 351.2
     - 524.6 to 362.8
     - 86.5 to 100.0
     - 85.0 to 98.1
   * - bank ``_16176_/C2`` (red drop)
     - ``spare_g14_andor0``, with ``condemned_n``
     - 781.0 to 583.4
     - 782.1 to 591.8
     - 33.8 to 48.8
     - 33.4 to 47.8
   * - top ``u_mgmt_port.mgmt_rdata[4]`` D (``mgmt_clk``)
     - ``spare_g23_andor0``
     - 838.5 to 771.0
     - 840.9 to 774.9
     - 86.4 to 66.2
     - 84.7 to 63.3

Setup at the bank's pins fell by about 170 ps, the delay of three spare
gates and their wires, with over 350 ps left. The top's hold fell by 21 ps
because the status read now reaches the register through one gate instead
of two, with 63 ps left. The flow's timer gives the bank's worst path
+37.1 ps before and after, and the top's +40.7 ps before and after.

Own checks on the changed design
--------------------------------

``make rev1-checks`` in the same run, all passing:

- four-state reset check with the patched reset bench on the patched RTL:
  ``RESET-X PASS: 437 core_clk and 106 mgmt_clk cycles checked, 32 results``;
- scan flush of the changed bank (``SCAN PASS: 2 chains, 2002 flops``) and of
  the changed top through all 8 chains (``SCAN PASS: 8 chains, 11991 flops,
  longest 1701``);
- clock reports of the changed bank and of both changed levels flat, and
  flat timing in both modes at SS and FF with the changed bank's netlist and
  parasitics in all four bank instances (figures above);
- the patched benches on release 1.2's RTL, which fail at the revision read
  and at pre-color 3 as they must;
- the changed pins' slack (above).

Hand-off and release runs
-------------------------

``make handoff`` built release 1.2's folder again and the change's folder
``build/rev1/handoff`` from the change's databases and sign-off outputs. The
change's committed views (``eco/revision1/views/``) equal those built. The
subsystem LEF and both constraint files are those of release 1.2. In the
three Liberty views, 18 of 483 timing groups move by more than 0.5 ps: the
setup constraints of ``mgmt_addr`` and ``mgmt_write`` against ``mgmt_clk``,
by up to 18.4 ps at SS, 10.7 ps typical and 7.4 ps fast, since the status
read's decode now also drives the revision gate. The spare maps mark 4 bank
spares and 1 top spare as used.

Both release runs on the change's configurations passed::

    SIGNOFF PASS meter_bank_rev1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS policer_rev1: 32 passed; not applicable: antenna, faults

What was not checked
--------------------

- Release 1.2's configurations were signed again, but not with
  ``--release`` in this run.
- The survivor among the new logic's mutants is equivalent by a proof in a
  scratch run, which is not part of the make targets.
- No silicon exists; the memories have no layout and typical-only views, as
  in release 1.2, so every figure through them is an estimate.

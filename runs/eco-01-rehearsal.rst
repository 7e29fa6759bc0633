Metal-only change rehearsal (ECO 01)
====================================

The rehearsal proves the metal-only change stage once, on the routed
databases of the release 1.2 candidate (bank run 16, top run 20). Each level
takes one spare buffer of the group nearest a register input with setup to
spare. The function does not change, so nothing of it is released; the
stage and its configurations stay for a real change.

.. list-table::
   :header-rows: 1

   * - Level
     - Load pin
     - Spare
     - Setup at the pin, SS (ps)
     - Hold at the pin, FF (ps)
     - Nets routed
   * - ``meter_bank``
     - ``u_peak_bucket.burst_over_length_q[5]$_DFF_P_/D``
     - ``spare_g01_buf0``
     - 499.7 to 455.1
     - 51.3 to 68.5
     - 3
   * - ``policer``
     - ``u_crossbar1.select_valid$_SDFF_PP0_/D``
     - ``spare_g11_buf0``
     - 602.5 to 521.2
     - 43.8 to 73.1
     - 3

The three nets of each change are the old driver's net, the spare's output
and the group's tie net. The router reported no violation after either
change. The flow's worst slacks did not move (bank +21.0 ps setup and
+12.9 ps hold, top +78.0 and +13.7 ps). `make eco-bank eco-top` took 81 s,
with the bank's three timing views.

Sign-off
--------

``signoff/meter_bank_eco.toml`` and ``signoff/policer_eco.toml`` hold the same
limits as the release configurations, with a frozen table whose start is the
release candidate's DEF and which keeps ports, base layers, pins and outline.
Both ran in full, the top on the changed bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``meter_bank``
     - ``policer``
   * - frozen: ports, base layers, pins, outline
     - PASS, 0 changes each
     - PASS, 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 3
     - 3
   * - setup at SS, release candidate to change (ps)
     - +33.4 to +33.4
     - +79.0 to +78.3
   * - hold at FF (ps)
     - +10.5 to +10.0
     - +13.2 to +13.2
   * - verdict
     - FAIL on ``record`` alone
     - FAIL on ``record`` and ``levels``

Every check that applies passed except ``record``, which has no row for the
new configurations in ``runs/signoff.csv`` because the runs were made
without ``--record``, and the top's ``levels``, which fails because the
changed bank's own verdict is FAIL for that reason::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for meter_bank_eco: run once with --record, and commit it
    FAIL  levels       0 of 1 items passed, 0 s
            fail meter_bank: build/signoff/meter_bank_eco/report.json says FAIL

Neither change is therefore signed off. A run of each configuration with
``--record``, bank first, is what remains; it was not made. The bank's run
took 13 minutes and the top's 27. ``antenna`` does not apply to the kit, and
``rebuilt`` is left out of the change's configurations on purpose, since
the committed views belong to the release.

What the stage cannot hold: the router may move wires of neighbouring nets
that no pin change touched; that would show as more rerouted nets than the
stage routed, and did not happen here. The fallback for the router stopping
on a pin without access (DRT-1231) never ran. No spare flop was used.

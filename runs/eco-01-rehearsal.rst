Metal-only change rehearsal (ECO 01)
====================================

The rehearsal proves the metal-only change stage once, on the routed
databases of release 1.2 (bank run 19, top run 24), in the clean checkout
of commit 93368d9 right after its release runs. Each level takes one spare
buffer of the group nearest a register input with setup to spare. The
function does not change, so nothing of it is released; the stage and its
configurations stay for a real change. ``make eco-bank eco-top`` built both
changes, and ``make eco-signoff SIGNOFF_ARGS=--record`` signed them, the
bank first and the top on the changed bank.

An earlier rehearsal on the release 1.2 candidate (bank run 16, top run 20)
gave the same frozen figures, but its configurations failed ``record`` and
the top's ``levels``, because they were run without ``--record``. That
layout was replaced when the spare groups were spread again (bank run 17,
top run 21), so the rehearsal was made again on the release.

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
     - ``spare_g05_buf0``
     - 506.5 to 460.7
     - 53.9 to 71.4
     - 3
   * - ``policer``
     - ``u_crossbar1.select_valid$_SDFF_PP0_/D``
     - ``spare_g18_buf0``
     - 614.4 to 534.2
     - 52.0 to 84.6
     - 3

The pin slacks are the flow's timer on the changed database
(``eco_timing.rpt`` of each ECO build). The three nets of each change are
the old driver's net, the spare's output and the group's tie net. The
router reported no violation after either change, and edit and route took
2 and 3 s. The flow's worst slacks did not move (bank +31.4 ps setup and
+10.2 ps hold, top +40.7 and +13.6 ps). The top's spare is in the group
nearest the register, and its new wires cost 80 ps of the pin's setup
slack, which has 534 ps left.

Sign-off
--------

``signoff/meter_bank_eco.toml`` and ``signoff/policer_eco.toml`` hold the same
limits as the release configurations, with a frozen table whose start is the
release DEF and which keeps ports, base layers, pins and outline. Both ran in
full with ``--record``, each with its own output folder
(``build/signoff/meter_bank_eco``, ``build/signoff/policer_eco``)::

    SIGNOFF PASS meter_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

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
   * - setup at SS, release to change (ps)
     - +41.10 to +41.05
     - +49.05 to +49.06
   * - hold at FF (ps)
     - +10.24 to +9.79
     - +12.89 to +12.89
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, ``levels`` on the changed bank

Every check that applies passed. ``antenna`` does not apply to the kit, and
``rebuilt`` is left out of the change's configurations on purpose, since
the committed views belong to the release and the spare map no longer holds
once a spare is used. The recorded figures of both configurations are in
``runs/signoff.csv``. The bank's hold fell by 0.45 ps with the change; its
cause was not traced.

What the stage cannot hold: the router may move wires of neighbouring nets
that no pin change touched; that would show as more rerouted nets than the
stage routed, and did not happen here. The fallback for the router stopping
on a pin without access (DRT-1231) never ran. No spare flop was used.

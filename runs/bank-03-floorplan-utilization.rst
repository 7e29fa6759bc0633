Bank run 03: utilization counted at the floorplan
==================================================

Run 02 sized the core from the synthesized area (3,506 um2 with the register
files) at 54%. The project's floorplan rule check measures the area at the
floorplan, where the flops have already been swapped for scan flops and the
tap cells are in, and it failed::

    FAIL utilization: 57.7% at the floorplan against 54%

The scan flops add 0.07 um2 each over the plain flops (144 um2 for 1,970)
and the taps 52 um2, so the floorplan holds 3,748 um2. The core was widened
from 71.172 to 76.032 um (1,408 sites) at the same height, which gives 54.0%.
The register files keep their places, and the east quarter of the core is
now free of macros, which the check also asks for.

The whole sign-off run on this layout (the bank of commit a35f880) passed every
check but two::

    FAIL  mutants      14 of 30 caught (at least 85%), 6 of 20 in control logic
    ERROR record       runs/signoff.csv has no row for meter_bank

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Core (um)
     - 71.172 x 91.26
     - 76.032 x 91.26
   * - Utilization at the floorplan
     - 57.7%
     - 54.0%
   * - Setup slack at SS (ps)
     - +28.6 (flow's report)
     - +33.8 (sign-off)
   * - Hold slack at FF (ps)
     - +14.1 (flow's report)
     - +12.1 (sign-off)
   * - IR drop
     - not run
     - 0.42% (limit 1.0%)

The mutants ran only the bench's workload scenario, because the design
description named that one run alone. It now names all eight scenarios; the
next run measures the mutants again. The record needs a run with
``--record`` once the figures settle.

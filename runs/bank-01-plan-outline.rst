Bank run 01: the plan's 84 um height
=====================================

The first routed bank kept the plan's outline height of 84 um and took the
width from the synthesized area at 54% (a 77.1 x 84.2 um core). Two rows of
register files of 33.6 um and their halos left a middle band of 15 um for the
read and write buses of eight macros.

Global routing overflowed in that band, and detailed routing left spacing
faults at the pins of the second register-file pair::

    global route   4,267 tracks over capacity
    detailed route 630 spacing faults, 478 of them at the second pair's pins

Two causes were found. The band was too low for its track demand, and the
second pair stood 28.72 um from the first, which is no multiple of the M3,
M4 and M5 pitches, so its pins met the tracks differently from the first
pair's. The pairs now repeat every 28.944 um (67 times 0.432 um, the least
common multiple of the pitches and the site), which left 52 faults, and the
outline gives up width for height (91.26 um of core, a 22 um band), which
left none.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - GRT overflow
     - Router faults
   * - 01, plan height
     - 77.1 x 84.2
     - 4,267
     - 630
   * - 02, pitch-aligned pairs, taller core
     - 71.2 x 91.3
     - 367 (cleared by detailed routing)
     - 0

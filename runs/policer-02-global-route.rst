Top run 02: repair at global route
===================================

Global routing of run 02 was clean in its own right. Its repair then added
7,649 buffers::

    Found 6761 net(s) into or over blocks that need sharper edges.
    Inserted 7649 buffers in 6916 nets.

The router's repair buffers every net that runs over a bank or into one
against crosstalk from the bank's own wiring. No limit of the design asks for
that (sign-off times without crosstalk), and it took the top from 18,200 to
26,258 cells. Run 03 turns it off with a router setting in tools/hooks, which
is now set before global placement and kept in the database.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 02
     - Run 03
   * - Cells
     - 26,258
     - 18,606
   * - Standard-cell area (um2)
     - 3,586.8
     - 2,928.3
   * - Setup WNS at SS (ps)
     - +66.9
     - +57.0
   * - Hold WNS at SS / FF (ps)
     - +38.0 / +13.7
     - +35.9 / +15.0
   * - Hold buffers
     - 1,535
     - 1,525

Run 03 left no gcell edge short of tracks. Eleven edges used one to three
tracks of the 25% reserve that global routing keeps for the detailed
router, next to the lower pin corner of ``u_profile0`` and in the west of
the band. Detailed routing finished with no violation in 6 s, and the routed
top had +89.1 ps of setup slack at SS and +28.5 and +12.0 ps of hold slack at
SS and FF by the flow's own extraction. Detailed routing, fill, the final
report and the GDS merge with the banks' GDS took 42 s at 8 threads.

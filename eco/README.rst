Metal-only ECO
==============

Both levels carry spare cells, so a late change can be made in the metal
layers alone. The ECO stage starts from the routed release database of a
level, wires spare cells into the netlist, routes only the nets whose pins
changed and hands the result to the stock flow's final report and GDS merge.
No cell is added, moved or removed, and the fill stays as it is, so the base
layers of the release stay valid.

The release RTL and flow scripts are never touched. Make can still rebuild the
release database from them, and the ECO is a change file in this folder that
the stage applies to that database.

Running it
----------

The bank is changed first, and the top is then changed with the ECO bank
placed in it::

    make eco-bank
    make eco-top
    make eco-signoff

The folders are make variables, so the stage can run on any pair of routed
builds:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Holds
   * - ``ECO_BANK_BASE``
     - ``build/meter_bank``
     - routed release bank
   * - ``ECO_TOP_BASE``
     - ``build/policer``
     - routed release top
   * - ``ECO_BANK_BUILD``
     - ``build/eco/meter_bank``
     - ECO bank
   * - ``ECO_TOP_BUILD``
     - ``build/eco/policer``
     - ECO top
   * - ``ECO_BANK_CHANGE``
     - ``eco/rehearsal_bank.tcl``
     - change file of the bank
   * - ``ECO_TOP_CHANGE``
     - ``eco/rehearsal_top.tcl``
     - change file of the top

How the stage works
-------------------

``flow/scripts/eco.tcl`` reads the release ``6_final.odb`` with its SDC and
SPEF. We start there and not at ``5_route.odb`` because the release DEF, GDS
and parasitics were all written from it, so the frozen comparison and the
timing before the change refer to the very same layout. The script then opens
an incremental global route, sources the change file, destroys the wires of
every net whose pins changed, closes the incremental route and runs the
detailed router. The router keeps every other wire loaded as it is.

The result is written as ``6_1_fill.odb`` of a flow variant named ``eco``, and
the stock flow's ``do-6_report`` and ``do-gds`` then write the final database,
DEF, netlist, SPEF and the merged GDS, exactly as for the release. For the
bank, the abstract and the Liberty views are written again, one corner per
session. Before the top is changed, its stage checks that the ECO bank's
abstract equals the release one, since the top's database holds the release
abstract.

``flow/scripts/eco_timing.tcl`` then times the changed pins on the new SPEF and
writes ``reports/eco_timing.rpt`` in the ECO build. The stage fails if a
changed pin misses setup or hold.

Writing a change file
---------------------

A change file is a Tcl script that calls the procs of
``flow/scripts/eco_spares.tcl``. Pins are named as the netlist names them, so
a register's D pin keeps its name from one build to the next. The rehearsal
puts a spare buffer in front of one register::

    eco_buffer_pin {u_peak_bucket.burst_over_length_q[5]$_DFF_P_/D} buf

.. list-table::
   :header-rows: 1

   * - Proc
     - Does
   * - ``eco_buffer_pin PIN buf``
     - puts a spare BUFx2 of the nearest group in front of ``PIN``
   * - ``eco_buffer_pin PIN inverter_pair``
     - puts two spare inverters of the nearest group in front of ``PIN``
   * - ``eco_nearest_spares FUNCTION COUNT X Y``
     - finds ``COUNT`` free spares of one function (``inv``, ``nand``,
       ``nor``, ``xor``, ``aoi``, ``oai``, ``andor``, ``buf``, ``flop``) in
       the group nearest to a point
   * - ``eco_take_spare INST``
     - takes a spare's pins off its group's tie net
   * - ``eco_connect ITERM NET``
     - moves a pin to a net and marks both nets for routing
   * - ``eco_new_net NAME``
     - creates a net
   * - ``eco_functional_loads PIN``
     - the loads of a register output, the next flop's scan input aside
   * - ``eco_check_pins PINS``
     - times load pins before any edit, with the margins of
       ``eco_buffer_pin``
   * - ``eco_gate FUNCTION PINS NEAR NAME``
     - wires a free spare of the group nearest to pin ``NEAR``, its inputs
       on the nets that ``PINS`` names, and its output on a new net
   * - ``eco_move_loads PINS NET SLACKS SPARES``
     - moves load pins onto a new net and records them for the timing
       report
   * - ``eco_watch_path FROM TO``
     - a path that the change must not lengthen, timed before and after

``eco_buffer_pin`` refuses a pin with less than 100 ps of setup slack at the
slow corner (``::eco_setup_margin``) or with a hold miss, as timed on the
release database. Every edit must go through ``eco_connect`` or
``eco_take_spare``, because only the nets that these record get new wires.
A spare in use keeps its dont_touch, except a flop, which the clock tree
builder would refuse.

Sign-off
--------

``signoff/meter_bank_1g25_eco.toml`` and ``signoff/policer_1g25_eco.toml`` include the
1.25 GHz grade's limits, as the grade's release configurations do. Their DEF and GDS are the ECO
outputs, the synthesized netlist stays the release one because the function
is unchanged, and the top takes the ECO bank's views. The ``[frozen]`` table
compares each level with its release DEF and keeps the ports, base layers,
pins and outline. Its figures give the cells added, moved and removed and the
number of nets routed again. The release paths are ``[vars]``, so another
pair of builds is judged with ``-D``, for example::

    signoff run signoff/meter_bank_1g25_eco.toml -D bank=build/bank_try -D eco_bank=build/eco/bank_try

Neither configuration has ``[[rebuilt]]`` entries, since the committed views are
those of the release.

Limits
------

* The router may move wires of nets that were not edited to make room. The
  stage does not stop that. The frozen figure ``nets_rerouted`` shows it, as
  a count above the number of nets that the stage lists.
* If the detailed router stops on DRT-1231 (a pin without access point) on a
  net that was not edited, the stage destroys that net's wires too and routes
  once more.
* The stage runs the antenna check after routing and fails on any
  violation, since a spare's input can lie at the end of a long new wire.
* Timing before the change is read with the libraries of the ECO run, so at
  the top the bank's paths are timed with the ECO bank's views in both
  columns. A metal-only change inside the bank moves its views by rounding
  only.
* New wires add coupling to their neighbours in the extraction, so a path
  that the change does not touch can move by a fraction of a picosecond.

Revision 1
----------

``revision1/`` holds the first change of function: pre-color 3 red with
drop 1 and no debit, and ``STATUS[7:4]`` reading 1 (Policer subsystem
specification, Revision 1). The patches ``rtl.patch``, ``model.patch``,
``bench.patch`` and ``reset_bench.patch`` apply to copies of ``rtl/`` and
``tb/`` in ``build/rev1/src``, and ``bank.tcl`` and ``top.tcl`` are the
change files of the two levels. ``views/`` holds the change's committed
hand-off views, which its sign-off compares with its own hand-off build.

Revision 1 was later folded into the RTL, and its make rules left main.
The files stay here for reference and are outside the build and the
landing check. The targets below run at commit 5760908 (release 1.3),
on release 1.2's layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make rev1-layout``
     - the change of both levels in ``build/rev1``
   * - ``make rev1-signoff``
     - sign-off of ``signoff/meter_bank_rev1.toml`` and
       ``signoff/policer_rev1.toml``
   * - ``make rev1-checks``
     - reset, scan flush, clock reports and flat timing on the changed
       netlists and parasitics, and the patched benches on release 1.2's RTL
   * - ``make rev1-handoff``
     - the change's hand-off folder, ``build/rev1/handoff``
   * - ``make rev1-handoff-views``
     - refreshes ``revision1/views/`` after a new layout
   * - ``make rev1-function``, ``make rev1-mutants``
     - the function checks of the patched RTL, and mutants of its new logic
   * - ``make rev1-pin-slack``
     - setup and hold at the changed pins before and after, on sign-off's
       netlists and parasitics (part of ``rev1-checks``)

At that commit, ``make signoff`` runs the release 1.2 sign-off and own
checks, then ``rev1-signoff`` and ``rev1-checks``. The rehearsal's configurations
(``*_eco.toml``) stay as they were and judge a change that keeps the
function.

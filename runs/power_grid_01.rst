power_grid_01: slice M6 bundles without vias
============================================

Stage reached: power grid of ``aqm_slice``.

The slice's supply pins are bundles of three minimum-width (32 nm) M6 wires on the free tracks between
two reserved ones, fed from wide (216 nm) M5 straps. pdngen drew the wires and then removed every one of
them as floating::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (1.8720, 1.5360) - (2.0880, 1.5680) on VSS
    [WARNING PDN-0200] Removing floating shape: VDD (0.9720, 1.2800) - (180.0900, 1.3120) on M6
    [ERROR PSM-0025] VDD does not contain any terminals

Diagnosis
---------

The technology LEF's only M5 to M6 rule that fits a 32 nm M6 wire (``M6_M5``) asks for a 24 nm M5 wire,
and the wide rule asks for a 288 nm M6 wire. pdngen also refused the fixed via ``VIA56`` at every
crossing, and a trial with 24 nm M5 wires on the same grid failed the same way, so the cause lies in
pdngen's own checks of the minimum-width wire. A first trial also showed that pdngen's offsets count to
a stripe's centre, not its edge, which had put the wires between tracks.

Fix
---

``flow/bundles.tcl`` draws the M6 wires, their block pins and the vias itself. The cuts of the three
wires of a bundle are staggered by 60 nm along the strap, which keeps 36 nm between neighbouring cuts
against the 34 nm the rule asks. pdngen still draws the rails, the M5 straps and the macro connections.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M6 wires kept
     - 0
     - 96
   * - M5 to M6 vias
     - 0
     - 1755
   * - ``check_power_grid`` on VDD and VSS
     - fails
     - passes

The top uses pdngen for its M7 bundles, where the M6 to M7 and M7 to M8 rules have no width limits. There
pdngen put cuts on neighbouring bundle wires one track apart, so ``flow/pdn_top.tcl`` keeps the cuts to
the slices' pins on the diagonal of each bundle crossing and the cuts to the wide straps on the outer two
wires, and removes wire pieces left without a cut. Neither grid has been through the router's DRC or an
IR drop analysis yet.

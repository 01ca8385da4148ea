slice_aspect_01: slice without the outer band, for a 3:1 block
================================================================

Stage reached: detailed placement of ``aqm_slice``, with the target check, in a build of its own from
commit ``531f5a1`` with one setting changed.

The first floorplan gave the slice a band of 14.04 um of full rows along its outer edge, under the macro
stacks, for the descriptor and verdict port logic. With the slice at half the estimated cell count, that
band kept the slice at 108.1 x 83.4 um and the block at 460.2 x 182.9 um, which is 2.5:1 against the
required 3:1.

Diagnosis
---------

The regions between the macro stacks (the quad channels, the verdict region and the sweep region) run
from the spine edge to the outer edge, so the port logic can sit at their outer ends and the band is not
needed. The picture of ``slice_place_02`` also showed the band mostly empty at its west and east ends.

Change
------

``macro_free_band`` in ``flow/settings_slice.tcl`` goes from 14.04 um to 3.24 um, which leaves room for
the macro halo and a few rows. The floorplan script sizes the width from the 54% starting utilization
as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_place_02
     - slice_aspect_01
   * - Slice die (um)
     - 108.1 x 83.4
     - 124.3 x 72.6
   * - Block die, derived (um)
     - 460.2 x 182.9 (2.5:1)
     - about 525 x 161 (3.3:1)
   * - WNS at SS, ideal clocks (ps)
     - +35
     - +72
   * - Hold WNS, ideal clocks (ps)
     - +7
     - +7
   * - Utilization after placement
     - 58.5%
     - 58.4%
   * - Global placement overflow
     - 0.100
     - 0.100
   * - SLVT share
     - 5.9%
     - 7.4%

The target check passes on every item: macro orientations, keep-outs, padding on all 7,253 pin-dense
instances, pin sides and the four chains of 747 flops. The worst path now ends at the dequeue merge's
forwarding register rather than at the class occupancy adder.

Not run: the top was not placed on this slice, and nothing was routed. The change is to be taken into
the main flow before its next full pass, since every later stage reruns from the floorplan.

Ring node region
================

The specification's floorplan puts the ring node in the east strip, with its pins under that
strip. The placer put its 123 flip-flops in lane 1's channel instead (x 806 to 1,279 um,
y 185 to 370 um), between the ``ring_clk`` pin under the gap and the ring pins. A trial
(variant ``ringregion``, not kept) held the ring node's named instances in an inclusive
region over the south end of the east strip (1,639 to 1,795 um by 7.6 to 389 um). Global
placement ran, but detailed placement stopped::

  [WARNING DPL-0008] Region placement check failed (9).
   u_ring.idle_run\[0\]$_DFF_PN0_
   u_ring.request_data\[21\]$_DFF_P__3318
   u_ring.u_payload_gate.u_gate
  [ERROR DPL-0033] detailed placement checks failed.

The resizer's clones of a grouped register and the node's clock gate land outside the region,
and flat synthesis leaves the node's gates without its name, so only registers could be
grouped at all. The flow keeps no region, and the placer places the ring node. Moving
``ring_clk``'s pin to the east strip would pull it there without a region, against the
pin plan that puts every clock under the gap.

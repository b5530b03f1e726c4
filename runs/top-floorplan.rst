Top floorplan
=============

``make floorplan-top`` took the synthesized top (run T3, with the partition's
abstract from P5) through floorplan, partition placement and tap cells. The
floorplan script sized the die from the abstract and placed the partitions::

    floorplan: die 495.8 x 456.0 um, aspect 1.09
    floorplan: u_subnet_0 in tile 0,1 MY
    floorplan: u_subnet_2 in tile 1,2 R0
    floorplan: u_subnet_5 in tile 2,0 MX
    floorplan: u_subnet_7 in tile 0,0 R180
    floorplan: keep-out of 40 um at the south-west corner

The floorplan check on that database::

    PASS outline: die 495.77 x 456.03 um, aspect 1.09
    PASS macro u_subnet_0: MY, pins 117.00 um and body 135.92 um from the core centre
    PASS keep-out placement: placement blockage over the 40 x 40 um corner
    FAIL pins placed: 952 unplaced
    FAIL keep-out cells: 461 placed instances inside
    FAIL scan chains stitched: 360 chains {chain 0 ends at nothing}

All eight partitions face the centre tile with their pin corners, and the keep-out
is blocked for placement and for routing on M1 to M7. The failures are those of a
floorplan before pin placement, global placement and scan stitching: the 461
instances in the keep-out are tie cells still at their initial position. The
picture is ``fiord_slv-floorplan.png`` (partitions dark grey, the centre tile
empty before placement).

Not run: the top grid (M7 straps, M8 and M9 mesh with the bump sources), whose
script is not written yet, and the top's placement.

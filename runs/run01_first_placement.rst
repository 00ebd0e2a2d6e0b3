==========================================
Run 1: first placement of the full netlist
==========================================

The first synthesized netlist (62,252 instances at 64 shadow entries, the
RTL before the register port was connected) was floorplanned and placed to
check the floorplan, the grid, the scan swap and the stitch by location.

The core came out at 298.08 x 149.04 um, from 66% of the netlist area with
scan flip-flops and an 8% reserve for taps, tree and repair cells. The left
logic column is 30.3 um wide and the seven macro channels 7.2 um each.

The following figures were read from the flow's placement report.

============================== ===================
Figure                         Value
============================== ===================
Placed cells                   73,500 (2,500 taps)
Worst setup slack, SS, ideal   +39.7 ps
Utilisation                    64.5%
SLVT share                     9.1%
Global-route overflow          1 track
============================== ===================

A trial clock tree on this placement needed 4,796 hold buffers, 4,429 of
them on scan SI pins, because the chains had been stitched by placement
alone and crossed leaf clusters of the tree. The chains are now reordered by
clock leaf after the tree is built, which brought the SI hold buffers down
to about 600 in run 3.

The worst overflow was at the mouth of the channel between data macros 2 and
3 of bank 0. It stayed small and was left alone.

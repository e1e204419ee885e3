t01: top outline from the partitions' footprints
================================================

The first top floorplan used the planned footprints (lane 153 x 78 um,
compactor 153 x 63 um), which stack to exactly 415 um with a 12 um south
channel, 5 um between partitions and an 8 um north channel, so the outline
is 166 x 415 um. The partition floorplans then came out at 153.216 x 84.24 um
for a lane, whose store and bank column sets its height, and 153.216 x 66.42
um for the compactor. Stacked with the same channels they need 443.38 um.

At 2.5 times its width that height asks for a die 177.35 um wide, which
leaves 24.14 um beside the partitions. With the west and east channels each
held to 12 um, only 24 um may stand beside them, so the floorplan script now
takes the difference out of the four channels between partitions. It also
snaps partition corners to the 0.048 um pitch of M4 and M5 instead of 0.576
um, because the coarser grid could not place a 12 um west channel without
pushing the east one past 12 um::

    die 177.216 x 443.040 um, stack 443.040 um, west channel 12.000 um, channels between partitions 4.915 um
    Error: floorplan.tcl, 88 east channel of 12.47999999999999 um is outside 0 to 12.0 um

Both runs used throwaway abstracts of the partitions with the footprints
above and the interface's pins, so the channels, not the timing, are what
they show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned footprints
     - Footprints of the partition floorplans
   * - outline (um)
     - 166.000 x 415.000
     - 177.216 x 443.040
   * - south, west, east, north channel (um)
     - 11.904, 10.368, 2.632, 8.296
     - 12.000, 12.000, 12.000, 8.064
   * - channels between partitions (um)
     - 4.944 to 4.968
     - 4.896 to 4.908
   * - floorplan check
     - passed
     - passed

The west and east channels now both sit at the limit, so any growth of the
partitions' width must come with a narrower partition or a new outline.

t02: supply pads and the M7 pitch of the top grid
=================================================

The top's static drop is 2% of the supply per rail, from the pads to the
partitions' pins. The first grid had M7 straps every 10.368 um, M8 and M9
straps of 1.6 um every 10.8 um, and supply pins for pads on a 50 um grid
starting 25 um from the south-west corner. With each partition drawing 40
mW (an estimate: its memories' 17 to 20 mW and a guess for its logic) the
drop analysis at the typical corner read:

.. list-table::
   :header-rows: 1

   * - Net
     - Power
     - Worst drop
     - Share of 0.70 V
   * - VDD
     - 204 mW
     - 16.4 mV
     - 2.34%
   * - VSS
     - 204 mW
     - 19.7 mV
     - 2.81%

The worst points were lane 3 and the north-east corner for VDD, and the
compactor and the west channel for VSS, because the pad grid stopped 41 um
short of the east edge and 40 um short of the north edge. The sources were
also read as 1.6 um squares (the strap's width) instead of pads, which we
mended first. We then centred the two rails' pads on the die, sharing rows,
with VSS half a pitch east of VDD, and halved the M7 pitch, because most of
the remaining drop sat in the M7 straps that feed the partitions' M6 pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - pads from the corner, sources as 16 um pads
     - 1.71 %
     - 2.33 %
   * - pads centred, rows shared
     - 1.61 %
     - 2.10 %
   * - and M7 straps every 5.184 um
     - 1.39 %
     - 1.86 %
   * - the same on the outline of run t01
     - 1.26 %
     - 1.50 %

The runs used throwaway abstracts of the partitions, and the partitions'
power is an estimate until their own power runs give it, so the figures are
estimates. The M7 straps now block about a third of the M7 tracks over the
partitions, which still leaves the top's buses over the compactor room.
Sign-off's own drop analysis was not run on this grid.

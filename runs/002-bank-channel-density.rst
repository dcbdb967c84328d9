Bank, density cap in the SRAM channels
======================================

The first bank floorplan left 12 um channels between the facing SRAM pairs for
their collars and input registers. We tried capping cell density in those
channels so that they stayed free for routing to the macro pins.

The placer kept every cell out of them. The logic then crowded into the band
between the two sub-banks, legalization moved cells by up to 102 um, and the
congestion estimate showed 1,395 edges short of tracks. Setup went to
-1,570 ps with a TNS of -2.41 ns.

We left the channels open, and instead put hard blockages over the macro halos
where no rows exist, which is what had caused the long legalization moves.
The next placement had no overflow (run 001, after the fix).

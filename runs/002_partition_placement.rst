Partition placement at the slow corner
======================================

The partition was taken from synthesis through floorplan, scan swap, global
placement with scan stitching and detailed placement, with the timing setup
of sign-off (SS corner, 5% derates, 35 ps setup uncertainty, ideal clocks).
The outline follows from the synthesized area at 53% utilization.

==============================  ==============  ===============
Figure                          two lanes       three lanes
==============================  ==============  ===============
RTL commit                      e4fa51f         9584c5e
die (um)                        123.3 x 123.1   130.1 x 130.1
worst setup slack (ps)          +15.8           +22.9
total negative slack (ps)       0               0
placed cells                    15,204          21,553
taps and end caps               1,313           1,494
utilization                     54.4%           54.5%
SLVT share                      0%              0%
scan chains                     4, 0 non-scan   4, 0 non-scan
==============================  ==============  ===============

The worst paths lie inside the FMA lanes: the final product add of stage 1
to 2, which synthesis built as a ripple of majority gates, and the
leading-zero count and sticky OR of stage 4. They meet, with 23 ps to spare.

A trial global route of the two-lane placement had no overflow. Its tightest
spot (118%) was the mouth of a lower-row pin channel, which supports the
16 um row channel and 10 um pin channels of the floorplan.

An estimate of the flat timing once read -306 ps on the read path from the
macro select register to the odd read data register. A global route of the
same placement, timed with its own parasitics, gave that path +550 ps and
the partition +61.7 ps. The first reading came from a partition netlist older
than its wire file, and the path is not a fault of the design.

Not run here: clock tree, hold repair, routing, IR drop.

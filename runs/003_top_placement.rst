Top placement and flat hop timing
=================================

The top was placed with the four partitions as fixed macros, from the
abstract (LEF and slow-corner view) written from the partition's placed
database, and timed at the slow corner with the sign-off setup and ideal
clocks. The flat run then linked the top's netlist over the partition
netlist for all four instances, with placement wire estimates of both levels.

==============================  ==================  ===================
Figure                          two lanes           three lanes
==============================  ==================  ===================
RTL commit                      e4fa51f             9584c5e
die (um)                        296.6 x 258.1       310.2 x 272.2
worst setup slack, top (ps)     +2.3                -9.9
total negative slack (ps)       0                   -34.2
top cells                       19,608              19,610
worst hop setup (ps)            +195.6              +162.2
worst hop hold (ps)             +40.4               +38.9
flat worst setup (ps)           (older netlist)     -8.0
flat worst hold (ps)            -8.3                -8.3
SLVT share                      0%                  0%
==============================  ==================  ===================

The two-lane run used a partition abstract from an earlier placement. The
three-lane misses are 0.9% of the period, within the aim of 5%: the
``ul_valid`` and ``ul_data`` output paths from the centre column to the west
edge (-9.9 ps), and the reciprocal's remainder recurrence (-8.5 ps). The
worst hop is the scan lockup latch into a partition; the worst functional
hop is ``cand_valid`` into the sequencer. The hold miss at the operand bus
input stage is expected before the clock tree and hold repair.

Not run here: clock tree, hold repair, routing, IR drop, shift mode in the
flat run.

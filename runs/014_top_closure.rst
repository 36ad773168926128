Top closure: bumps, scan enable, partition latency and routing
==============================================================

Run 011 left the top at ``SIGNOFF FAIL`` on the VSS drop, the scan-enable
slew and its record, with 803 tracks of global route overflow and a flat
timing that missed hold. Each item was taken at its cause, and every stage
of the top was rebuilt from synthesis. The figures below come from the
layout run of this record (run 014 in the runs table) on the flow of the
commit that names this record; the sign-off figures come from the clean
run of record 015.

Bumps and the VSS drop
----------------------

The last VSS bump row stood at y = 226 um, 46 um from the north edge, so
the north end of the centre column was fed from one side only. Both rails
now share every bump row, VSS 20 um west of VDD, with rows 40 um apart and
16.08 um inside the north and south edges (49 VDD and 56 VSS bumps). Each
bump column has two M9 straps of its net, 5 um either side, so each 16 um
pad covers both. The derivation of the straps stands in the specification,
section Power. A sign-off run of the power and drop checks on the first
layout with the new pattern read::

  ir drop/VDD pass 1.373 % (at most 2.5), 9.61 mV at _14222_ (148.041, 10.53)
  ir drop/VSS pass 2.085 % (at most 2.5), 14.6 mV at hold7937 (178.821, 262.44)

========  ===============  ===============
Rail      run 011          new bump rows
========  ===============  ===============
VDD       passed           1.37%
VSS       3.15%            2.09%
========  ===============  ===============

``make ir-budget`` adds the partition's drop to the top's on each rail and
fails above 3%. Its self-test catches a top over its share and a report
without VSS.

Scan enable
-----------

The functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis, and the timer gives a constant net no slew, so repair had
buffered their trees for fanout alone and 148 scan-enable pins reached
363.7 ps at SS. Every repair of slew, load and fanout at the top now lifts
the case analysis for its run. The electrical check then found no slew
over the limit in either mode. Measured on the routed top with its
extracted wires and ``scan_en`` free, the worst of the 5,702 scan-enable
and test-mode pins (the partitions' pins among them) sees 139.0 ps at SS,
at ``u_unload.u_fifo.g_entry[10].value[26]`` (limit 320 ps). The partition's own tree, repaired the old
way, reaches 220.3 ps at SS at its worst pin (against 320 ps), measured on
its routed database with ``scan_en`` free.

Partition clock latency
-----------------------

The timing model writes the latest register's late latency as a
partition's clock tree path, and the top's tree builder balances each
partition pin by that figure:

======  =====================  ====================  =====================
Corner  view as written (ps)   register mean (ps)    register range (ps)
======  =====================  ====================  =====================
SS      222.1                  176.8                 130.4 to 208.6
TT      170.3                  133.2                 104.6 to 160.6
FF      141.1                  109.0                 90.6 to 133.4
======  =====================  ====================  =====================

So the top placed the partition pins 45 ps (SS) too early, and in the flat
run of 011 the partitions' registers came 28 ps ahead of the top's. The
abstract stage now moves the max tables to the extracted mean and leaves the
min tables, which give the earliest register within 0.8 ps. The top's clock
tree stage then gives each partition pin a buffer of its own, hung on the
level of its old clock path nearest the aim. The tree builder had put the
partition registers 18 to 27 ps after the top's mean; with their own
buffers on the root net they came 3.5 to 12.5 ps after it (SS, placement
estimates). ``make check-views`` compares each view with the extracted
partition (record 013).

Global route
------------

The congestion map of the first route of this session put 800 of the 976
tracks of overflow in a strip at x = 150 to 155 um, from y = 90 to 170 um,
on M2, M4 and M6. That was the east edge of the crossbar fence, which held
the crossbar, pivot select and reciprocal in the west 25 um of the column:
the fence held 21% cell area, but the placer packed its east edge, and
every hop to the east partitions crossed there. Eight placements were
tried from the same scan database, each judged at global route:

=====================================  ===========  ===========  ===========  ===========
Placement                              overflow     after        setup SS     hold FF
                                       (tracks)     repair       (ps)         (ps)
=====================================  ===========  ===========  ===========  ===========
fence, 25 um strip, density 0.60       976          1,109        -12.3        +2.7
same, routability-driven               927          888          -76.4        -0.5
fence over the whole column width      fails        --           --           --
fence, 35 um strip                     244          338          -101.0       +5.0
fence, reserve 0.15 and 0.05           612          522          -53.1        +1.7
no fence, density 0.60                 15           29           -15.0        +2.0
no fence, operand bands at 0.50        15           21           +17.9        +6.0
no fence, density 0.55 (kept)          4            8            -13.5        -0.5
no fence, 0.55 and one site padding    12           26           +10.2        -1.3
no fence, density 0.50                 10           11           +26.1        +5.2
=====================================  ===========  ===========  ===========  ===========

Setup and hold are read after the repair at global route. A fence over the
whole column width keeps every other cell out of the middle band, and
2,963 nets then had to cross into the south third (GRT-1285). Without the
fence, in the layout of this record, the pivot select stays within 22 um of
mid-height, and the crossbar and the reciprocal within 58 and 61 um, against
the plan's 52 um (13 of 967 crossbar cells and 47 of 186 reciprocal cells
lie beyond it). A fence for the reciprocal alone over the middle band kept
every other cell out of that band and failed global routing. The overflow
that is left is one track at a time on a few gcell edges with free tracks
under them, spread over the operand bands and the west side of the middle
band. With the corrected views the route of this record had 13 tracks
before repair and 19 after, and the detailed route stage's own global route
16; detailed routing finished with no marker. Zero overflow was not reached
by the three placements that aimed at it (density, padding, operand band
depth), and it stays in the pending list.

Hold repair
-----------

The routed top has 6,435 hold cells and the routed partition 3,455,
counted as cells whose names begin with ``hold`` and sorted by the
endpoint that their chain drives:

=========================================  ======
Top endpoint                               cells
=========================================  ======
unload path, scan inputs (SI)              2,278
crossbar, scan inputs                      800
operand stage 1, data inputs               705
pivot select, data inputs                  429
load path, scan inputs                     211
crossbar, data inputs                      190
=========================================  ======

Most of them sit on scan links, where a flop's output meets the next flop's
scan input with no logic between. The top's registers lie within -9 to
+16 ps (SS) and -9 to +10 ps (FF) of the mean in the unload path and the
crossbar, so with 8 ps of hold uncertainty most direct links fall a few ps
short, and each one takes a cell. The operand input stage takes
``opnd_in`` with a hold budget of zero and leads the mean by up to 51 ps
(SS) by design, and the pivot select captures the partitions' candidates
across the hops. In the partition, about 1,320 cells drive data inputs of
flops, most of them in the FMA lanes, and 356 drive scan inputs. Area
recovery should start at the top's scan links, for example with chains
ordered by clock leaf.

Not done here
-------------

A second routing seed, metal density fill, and a small fence for the
reciprocal alone that keeps other cells out of its own area only.

Run 021: revision B at global route
===================================

Revision B lays out release 1.2's function (the patched copy, synthesized as
release 1.2's reference netlist ``build/eco/synth.v``) again at 900 MHz on
release 1.1's routed partition, with release 1.1's constraints, die, pins,
bumps and mesh. Its floorplan and scan stages run the released scripts;
from global placement on it runs stage scripts of its own
(``flow/aksu_luf_b_*.tcl``). This record judges it at global route, before
the first detailed route was kept. Its closure is record 022.

The figures come from the layout of commit 28e244d, built in the working
folder with ``make final-aksu_luf_b THREADS=8``, where not said otherwise.
The trials in the table of attempts ran on working copies of the scripts
between commits eccd200 and 28e244d, in scratch folders, with 4 to 8
threads; the rows of commits b873cd6 and 28e244d can be rebuilt from the
repository. All timing rests on the abstract SRAM models and is an
estimate.

Tracks at the straps
--------------------

The operand pins over each stream buffer (173 of the 528 at each end) reach
their registers on M6 across the VDD strap at the buffer's east end
(x 142.83 um) and the VSS strap beside it (x 148.23 um). ``make
strap-tracks-b`` counts, on the first placed database (``3_global_place``),
the M6 tracks that no supply shape blocks across each strap in each gcell
row of 0.57 um within 40 um of the edge, and routes globally to count the
other nets that cross there on M6:

=======================  ==========  ==========  ==============
Strap                    Edge        Free M6     Other nets
                                     tracks a    crossing, a
                                     gcell       gcell
=======================  ==========  ==========  ==============
VDD, x 142.83 um         north       7.49        0.00
VDD, x 142.83 um         south       7.43        0.24
VSS, x 148.23 um         north       6.52        0.04
VSS, x 148.23 um         south       6.49        0.26
=======================  ==========  ==========  ==============

The router counts fewer: at the VDD strap over the north buffer, the edges
that overflowed in the first route of the released scripts on this netlist
had a capacity of 4 tracks (three edges) and 8 (one edge). The blocks are
sized from the router's lowest figure, 4 tracks a gcell less 0.26 other
nets: 173 nets need 173 / 3.74 = 46.3 gcells, 26.46 um (98 rows). The
plan's "about 35 um at 4 tracks" counts 0.81 um a track row; this router's
gcell is 0.57 um, so the same count gives 24.7 um before the other nets.

Blocks, strip and stacks
------------------------

``flow/aksu_luf_b_fences.tcl`` draws, at each end:

- a block for the 173 registers of the pins over the buffer, 26.46 um deep
  and 11.50 um wide (x 150.81 to 162.31 um at the north end), sized at 25%
  for the registers and one buffer a pin;
- a band for the other 355 registers east of the block, 16.20 um deep at
  45%;
- a strip free of cells, 4 um wide over the VSS strap, between the buffer
  and the block, along the block's depth (soft blockage);
- hard blockages 0.6 um wide under the nine M7 straps of the column: full
  height east of the buffers, between the buffers over them.

A first block at 45% was 6.4 um wide. It held the pins' edges, but the 173
nets from the north block to the south block (stage 1 to stage 2, one cycle
down the column) then ran in a corridor of 6.4 um over the strap at
x 153.9 um, where the router gives 12 vertical tracks a gcell, and the
repair's buffers on them lined up along it (edges of 12 tracks used by 13
at x 153.3 and 153.9 um). At 25% the corridor is 11.5 um wide.

Cells on the fences' nets
-------------------------

Every fence is exclusive to the placer, so a cell that a later step makes
joins none and is legalized outside. ``join_operand_blocks`` runs before
each legalization of the detailed placement, clock tree and global route
stages: the cells between each operand pin and its register join the
register's fence, those of the pins over the buffer move onto their
register (the repair puts them at the pin, which is the buffer's corner),
and hold cells and clock buffers whose loads all lie in a fence join it.
At the global route stage 155 cells joined the north block and 33 the
south block, and 314 and 1 the bands; at the tree stage 4 and 12 joined
the blocks and 10 and 31 the bands. Unlike the released stage, the fences
stay through the repairs.

Stage 1's clock
---------------

Stage 1's lead at FF over the mean register arrival, after the lifts of
the tree stage, on the placement estimate:

=========================================  ======  ======
Tree                                       Block   Band
=========================================  ======  ======
released clusters (about 40 a leaf)        31.2    37.5
leaves of at most 32 registers (landed)    40.6    38.0
=========================================  ======  ======

The trial of record 020 lost 26 ps over its blocks. Here the block and the
band are judged apart, and a leaf that clocks both is lifted with either.
With the tree builder's own clusters the lifts ended on the root buffer's
output with the block at 31.2 ps. Neither stronger leaf buffers (21.8
ps, since their inputs load that net), a branch of their own beside the
root buffer (27.7 ps), a repeater halfway (5.9 ps) nor split leaves (3.2
ps) helped. The stage's leaf buffers carried some 40 registers against 33
with the released scripts, and the leaf stage took 107.7 ps at FF against
91.4 ps. Leaves of at most 32 registers gave 40.6 ps over the block. The
block's leaf buffers stand inside it: the tree stage joined 4 cells to the
north block and 10 to the band.

Hold cells at global route
--------------------------

The tree stage's repair added 71 and 140 hold cells, the global route
stage's 4 and 491, the detailed route stage's 236 and 5; the routed layout
holds 960 at the top (record 017's release 1.1: 201; limit 3,790). Commit
b873cd6, before the operand output stage was clocked late, held 1,368, of
which 544 at the output ports. The classes are in record 022.

Global route overflow
---------------------

``make route-overflow-b`` counts the overflow over the adjusted capacity
in the global route stage's first route, in its route after the repair,
and in the route that the detailed route stage makes before routing in
detail.

=================================================  =====  ======  =========
Layout                                             First  After   Detailed
                                                   route  repair  route's own
=================================================  =====  ======  =========
released scripts on the patched netlist            25     40      --
blocks (45%), strip, stacks, cells joined          8      15      --
 and repair's cells moved onto their registers     4      3       --
blocks at 25%                                      1      2       1
read data buffered by plan                         1      0       1
 trunks without the wider rule, FIFO gates spread  0      2       0
 read multiplexers in their bit's column           1      0       1
 density 0.50 (commit b873cd6)                     0      0       1
 density 0.45                                      1      1       1
 planned cells fixed in place                      1      1       --
density 0.50, stage 2 lagging the mean by 10 ps    0      0       4
 by 20 ps                                          0      0       0
 by 15 ps                                          0      0       1
 by 20 ps, axil_clk chain ending on a latch        1      0       2
 by 15 ps, axil_clk chain ending on a latch        1      0       2
 (landed, commit 28e244d)
=================================================  =====  ======  =========

The released scripts' first route overflowed at the pins over the north
buffer (four edges at x 143.07 um, 4 tracks used by 5) and along the
south band's inner edge (thirteen edges at y 9.12 um). With the blocks
alone, the repair's port buffers, legalized at the block's corner nearest
their pins, took the edges at x 143.07 um again after the repair (five of
the 15). Moved onto their registers, they cleared every edge at the
operand pins, in every later row; the bands at 45% have none either.

What was left lay in the middle of the column, between the buffers:

- The 256 read data nets of the two buffers leave their east edges at
  x 146.8 um for the read multiplexers in the middle of the column, and the
  repair's buffers and the multiplexers stood in one column at x 144 to
  148 um, whose vertical edges the nets filled (x 146.49 and 147.63 um,
  y 115 and 144 um, in the row of the blocks at 25%). Each net now gets a
  repeater by plan, 40 um from
  the buffer's inner end, in 14 columns from x 150 to 178 um, and its
  multiplexer starts in the same column at mid-height.
- The twelve clock gates of the unload FIFO, whose entries each span the
  middle of the column, stood in one spot (x 146.6 to 150.8 um, y 149.6 to
  153.6 um) after the tree stage, with the root buffers of their trees, and
  the trunks of all twelve left it on the same vertical tracks (the edge at
  x 151.05, y 151.05 um). They now stand 3.6 um apart across the column,
  and the trunks keep the default spacing.
- At a placement density of 0.55 one or two vertical edges of the column's
  middle were over, in different places in each trial; at 0.50 the global
  route stage leaves none.

Each of these one-track edges lies on a vertical gcell edge in the middle
of the column, and each change of the layout moved them: at commit
b873cd6 the one edge of the detailed route stage's own route was at
x 149.34, y 110.01 um, 29 tracks used of 29 (adjusted capacity 28), among
the crossbar's registers and the south read data, where the global route
stage's route of the same placement, after its incremental passes, had
none. The later rows change the clock of the operand output stage and the
end of one scan chain (record 022), and the counts changed with them
although neither touches the column's middle. The row with stage 2 at
20 ps reached 0, 0 and 0, but its tile view read ``scan_out[7]`` 9.5 ps
early at FF against a tolerance of 9.0 ps, which the chain's latch cures.
The landed layout leaves 1, 0 and 2 tracks, and the item stays open in
``signoff/pending`` as ``global_route_b``.

Fixing the planned repeaters and multiplexers in place kept them where
they stood, but the read path then missed setup by 119.7 ps at the global
route stage, and the overflow rose to 1 and 1.

Timing at SS
------------

==============================  =========  =====================
Stage (layout timer, SS)        Setup      Failing units
==============================  =========  =====================
placed (release 1.1: +81.7)     +83.6 ps   none
clock tree, after repair        +5.9 ps    none
global route, after repair      -10.5 ps   sequencer (9), FIFO (3)
detailed route                  +31.0 ps   none
==============================  =========  =====================

Hold at FF is +3.8 ps after the global route stage's repair and +3.4 ps
after detailed routing. The layout timer works under the layout's aim,
which reads the layout slower than the sign-off command does; the sign-off
figures are in record 022.

Spare clusters
--------------

The clusters are placed by release 1.1's rule with release 1.1's bands
(``flow/aksu_luf_fences.tcl`` as released), and revision B's fences and
strips are drawn after. A cluster that a block or strip covers moves within
its grid square. None had to: the blocks reach 26.46 um from each edge and
the nearest clusters stand 29.70 um from the south edge and 42.39 um from
the north edge. Revision B has release 1.1's 27 clusters (297 cells), and
``make spare-report-aksu_luf_b`` finds all intact.

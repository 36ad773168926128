Run 020: closure of the 1,000 MHz grade
=======================================

Release 1.3 is release 1.2's function laid out a second time at 1.000 ns,
as a drop-in for the tile. Both levels pass the sign-off command:
``lu_bank_1000`` with 29 checks and ``aksu_luf_1000`` with 30, including
the frozen outline of the partition and the frozen pins, pin order and
outline of the top against release 1.1's routed layouts. The grade is not
signed off in full, because the top's global route still overflows by 8
tracks (``signoff/pending``).

The figures below come from the layouts of commit 66415b2, built in the
working folder with ``THREADS=8`` (sign-off runs with ``-j 4`` and ``-j 6``).
The clean ``make signoff THREADS=8`` runs of that commit and of commit
3be43ad, given under Clean run, remade them with the same checksums. All
figures rest on the abstract SRAM models and are estimates.

How the grade is built
----------------------

The grade runs the released stage scripts in folders of its own
(``build/lu_bank_1000``, ``build/aksu_luf_1000``) with its own constraints,
design descriptions at 1.000 ns and stage settings. Where a released script
fixes a figure that the grade sets otherwise, the grade's script names the
line and its replacement (``flow/grade_source.tcl``), and stops if the line
is not found exactly once.

===============================  =============================================
Grade file                       Change against the released stage
===============================  =============================================
``lu_bank_1000_floorplan.tcl``   core fixed at release 1.1's 129.006 x 129.060
                                 um
``lu_bank_1000_global_route``,   setup margin 30 ps in place of 10 ps
``lu_bank_1000_detail_route``
``aksu_luf_1000_global_place``   the grade's operand bands
``*_1000_final.tcl``             SLVT fillers beside the RVT and LVT ones
``*_1000_settings.mk``           SLVT cells from the clock tree on, the
                                 grade's hooks (no layout aim)
===============================  =============================================

``make released-unchanged`` compares the 126 files of commit 744f7f1 under
``flow``, ``constraints``, ``tools``, ``scripts``, ``signoff``, ``eco``,
``designs``, ``rtl``, ``tb`` and ``design.json`` with the checkout and
fails on any difference. It passes: no flow script, constraint, stage
setting or synthesis script that builds releases 1.1 and 1.2 differs from
744f7f1. The Makefile gains the grade's includes and steps and keeps its
rules. It failed, as it must, on a copy with one line added to
``constraints/lu_bank.func.sdc``. The latency probe's script gained two
options that the grade uses; run with its defaults it gives the same output
as before.

Classes of violation, cause and fix
-----------------------------------

The trial placement (record 019) met setup in every class at both levels
without SLVT cells. Two classes failed later.

**Partition input ports.** The first routed partition met setup in the
layout at +10.8 ps and missed it at sign-off by 8.7 ps on eight
``xin_data`` inputs. The port budgets count from a reference register. The
sign-off command chose ``pivot_word[239]``, whose late arrival is 227.6 ps,
and the layout's timer a spare flop at 215.1 ps; the extraction added about
7 ps. Because the grade keeps the partition's 250 ps at its end of every
hop, the budget inside the partition did not shrink with the period, and
only the reading of it differed. The fix keeps 30 ps of setup in hand in
the routed repair of the grade's partition.

==================  =================  =================
Partition           First route        Closed
==================  =================  =================
layout, SS setup    +10.8 ps           +17.4 ps
sign-off, SS setup  -8.7 ps (8 ends)   +3.7 ps
sign-off, FF hold   --                 +2.8 ps
SLVT cells          1,165 (5.2%)       2,347 (10.5%)
==================  =================  =================

**Top global route.** The first route of the grade's top overflowed by 22
tracks, against 3 in release 1.1. Of the 528 ``opnd_in`` pins, 173 lie over
the north stream buffer (x 131.1 to 146.8 um), and their nets turn east
over the buffer into the operand band, where M6 gives 4 to 6 tracks a gcell
between the supply straps. The south band showed the same at its inner
edge, where the 528 stage 2 inputs come down into 60% full rows. The fourth
attempt at this cause, and the first on the grade, fills both bands to 45%
(9.72 um deep became 12.96 um) and keeps a soft blockage of 4.0 x 2.16 um
at the north-west corner of the band, where the turning nets come down. No
pin moved.

======================================  ===========  ===========
Top global route overflow (tracks)      First route  Closed
======================================  ===========  ===========
before repair                           22           8
after the repair's incremental route    22           29
detailed route stage's own route        --           8
======================================  ===========  ===========

The remaining edges before repair lie over the stream buffers at the band
corners. After repair they spread over the centre column, where the repair
adds 2,042 buffers (1,145 in release 1.1). Its log names 2,016 nets into or
over the partitions as needing sharper edges, against 1,431 in release
1.1. Detailed routing ends with no marker.
The item stays in ``signoff/pending``. Because the attempt did not reach 0,
it is not proposed for release 1.1.

**A fifth attempt, as a trial.** A later reading of the eight edges found
what they share. The mesh's M7 straps, 5.4 um apart across the column, come
down to the rails through a stack of vias at every rail or track group, and
each stack takes M2 to M6 tracks at its strap. Over the buffers only M6
runs east-west, and across the VDD strap at x = 143.1 um it gives 4 to 7
tracks a 0.57 um gcell, so the 173 nets from the pins over a buffer need
about 20 um of depth to cross where the band gave them 13. Beside the
buffers, cells under the VSS strap at x = 148.5 um took the M2 that its
stacks leave. Repair then placed the buffers and hold cells behind those
pins at the buffer's corner, and their wires crossed the straps in the
band's outer rows again. The trial changed only the top's stages from
global placement on, in a working copy of commit 3be43ad, and is not
committed:

- the flops of the pins over each buffer (173 at each end) got a block of
  their own east of the buffer, deeper than the band;
- a 4 um strip over the VSS strap beside each buffer was kept free of
  cells along the bands (soft blockages);
- repair's cells behind those pins were moved beside their flops before
  legalization;
- cells were kept from under the via stacks of the nine M7 straps in the
  column (hard blockages 0.6 um wide).

==============================================  ======  ======  ========  =====  ========
Top (overflow in tracks)                        Before  After   Detailed  Hold   Spare
                                                repair  repair  route     cells  clusters
==============================================  ======  ======  ========  =====  ========
landed layout (commit 66415b2)                  8       29      8         145    27
blocks 24.8 um deep, no stack blockages         5       13      --        --     --
blocks 24.8 um, stacks between the buffers      1       5       3         360    25
blocks 19.7 um, stacks between the buffers      1       5       2         --     26
blocks 19.7 um, stacks along the column         2       3       1         795    26
==============================================  ======  ======  ========  =====  ========

With the blocks, no edge at the operand pins overflows. The edges left are
in the band's east end and, after repair, in the middle of the column,
where the vertical layers are full among repair's buffers on the hops and
on the stream buffers' data pins. The last trial's layout timer
read +86.6 ps of setup at SS and +6.4 ps of hold at FF after detailed
routing, and its views, scan-enable slew (143.0 ps), SLVT share (1.5%) and
spare check passed. Two side effects stopped it short of a release. Hold
repair added 595 cells at the operand inputs, against 53, and the operand
stage's clock reached those ends later (171 ps against 145 ps on average),
although the tree stage lifted the stage's 18 leaf nets as before. The
cause was not analysed. The spare grid keeps clusters a pitch clear of
fences, so the deeper blocks left one or two grid squares under a quarter
free and without a cluster. The trial did not reach 0 either, so it was not
taken into the release, which would have needed a new layout of the
grade's top and another clean run. Its figures cannot be rebuilt from the
repository.

Release 1.1's three edges lie at the opnd_in pins at the same corner of
the north band (x 143 to 148 um), so the blocks and the strip would serve
it at its next full-layer change, once the hold cost at the operand inputs
is explained and the blocks leave the spare grid its clusters.

SLVT share
----------

``make slvt-share-1000`` counts the placed standard cells of each level,
without fillers, taps and end caps, and fails above 25%.

=========  ===============  ==========================================
Level      SLVT cells       Where
=========  ===============  ==========================================
lu_bank    2,347 (10.5%)    97% in ``u_update`` (13.4% of its cells),
                            the FMA lanes and row update
aksu_luf   316 (1.6%)       port logic 118, sequencer 72, stream
                            buffers 63, crossbar 27
=========  ===============  ==========================================

Hold cells by class
-------------------

The grade times without the layout's aim, so hold repair pads only what
hold at FF asks for as sign-off reads it (``make hold-report-1000``).
Release 1.1's partition had 397 hold cells at its SRAM inputs; the grade's
has one.

=====================================  =====  =====  ==============
Class, at FF                           Cells  Ends   Worst hold ps
=====================================  =====  =====  ==============
lu_bank: bank datapath, data inputs    135    115    +6.7
lu_bank: FMA lanes, data inputs        64     45     +11.3
lu_bank: FMA lanes, scan inputs        5      3      +11.4
lu_bank: bank datapath, scan inputs    4      3      +7.8
lu_bank: row update                    4      4      +27.9
lu_bank: max tree, scan inputs         1      1      +9.0
lu_bank: SRAM inputs                   1      1      +47.0
aksu_luf: pivot select, data inputs    74     74     +15.7
aksu_luf: operand stage 1              53     53     +19.4
aksu_luf: flat-named top cells         10     9      +17.8
aksu_luf: sequencer                    6      3      +17.7
aksu_luf: output ports                 2      1      +28.5
=====================================  =====  =====  ==============

That is 214 cells a partition and 145 at the top, against 786 and 201 in
release 1.1, and the targets of 1,727 and 3,790. The report's class
"bank datapath" at the top is its fallback for cells with a flat name.

Static IR drop
--------------

The south band's peak comes from the stage 2 cells that drive
``opnd_out``. Spreading them over the deeper band is the fix. The first
layout of the grade, timed by the sign-off command's power and drop checks
alone (outside the repository, with the grade's final partition views),
failed the top's VSS share:

==========  ============================  ============================
Top rail    First layout (bands at 60%)   Closed (bands at 45%)
==========  ============================  ============================
VDD         2.324%, (148.2, 10.0) um      1.726%, at ``u_bank3``
VSS         2.723%, (178.9, 10.3) um      1.843%, (178.9, 13.5) um
==========  ============================  ============================

With the partition's 0.197% (VDD) and 0.180% (VSS), the sums are 1.92% and
2.02% of 3% (``make ir-budget-1000``). The VSS peak still lies at the east
end of the south band, 0.14% above release 1.2's.

Power
-----

At TT on the workload at 1.000 ns (``make power-split-1000``): 290.50 mW
for the tile, with four partitions of 65.54 mW (SRAMs 54.00, logic 11.54,
leakage 1.06) and the top's own 28.33 mW (stream buffers 16.83, logic
11.50). Release 1.2 drew 262.10 mW. Leakage at TT is 1.061 mW a
partition against 1.042 mW in release 1.1, and 0.267 mW at the top
against 0.266 mW in release 1.2.

Scan chains
-----------

``make scan-sim-1000`` shifts all 16 chains of the grade's sign-off
netlists: 1,339 to 1,412 bits a chain, all pass. In the grade the
FACTORED register is synthesized like any other and stitched by the
released scan step, so no chain carries release 1.2's added link.

Figures of both grades
----------------------

========================================  ==================  ==================
Figure                                    1,000 MHz (1.3)     900 MHz (1.2)
========================================  ==================  ==================
partition sign-off                        PASS, 29 checks     PASS, 28
top sign-off                              PASS, 30            PASS, 30 (ECO)
partition setup SS, hold FF (ps)          +3.7, +2.8          +24.8, +10.5
top setup SS, hold FF (ps)                +77.8, +6.9         +171.8, +8.3
flat, sign-off manner: setup, hold SS     +43.0, +16.6        +103.9, +29.8
flat, sign-off manner: hold FF            +2.8                +8.4
flat, under the layout's aim              --                  +7.6, +2.9
worst functional hop: setup, hold         +380.7, +16.6       --
worst hop, sign-off manner: setup, hold   +79.4, +16.6        +185.4, +48.6
worst hop under the layout's aim          --                  +114.2, +10.6
IR, sums of both levels, VDD and VSS      1.92%, 2.02%        1.84%, 1.86%
power, tile (mW)                          290.50              262.10
SLVT share, partition and top             10.5%, 1.6%         0%, 0%
hold cells, partition and top             214, 145            786, 201
scan-enable slew, partition and top (ps)  280.3, 140.1        208.5, 144.3
global route overflow (tracks)            8, 29, 8            3, 5, 12
placed cells, partition and top           22,397, 20,321      23,356, 21,563
========================================  ==================  ==================

The flat figures of the sign-off command's manner come from
``make flat-signoff-aksu_luf`` and ``make flat-signoff-aksu_luf_1000``:
the released flat step with the layout's aim taken off. The 900 MHz line
under the aim is release 1.2's released flat step, which the README quoted
without saying so. The worst functional hop of the grade is the pivot
broadcast into ``u_bank0`` (setup) and the candidate value of ``u_bank2``
(hold); the lockup latch link of ``u_bank3`` is the worst hop overall and
opens on the falling edge.

Other checks of the grade
-------------------------

- Views: partition SS, TT and FF and tile SS and FF pass
  (``make check-views-1000``).
- Latency probe on the patched copy: bank access 6, pivot loop 19.
- Reset structure check on both synthesized netlists, and the four-state
  reset simulation on the grade's sign-off netlists, pass. The simulation
  of the patched RTL is release 1.2's and is shared.
- Spare report: 220 a partition and 297 at the top, all intact.
- The grade's feed points equal release 1.1's (``make bumps-1000``).
- ``make handoff-1000``: 52 views, each naming the grade, with the
  manifest, the release table and its check.

What was not checked
--------------------

- The top's global route overflow (pending, above). The fifth attempt's
  figures come from a working copy that was not committed; its layouts
  were not signed off and its flat timing, drop and power were not run.
- The IR figures of the first layout were taken outside the repository with
  the final partition views; only their conclusion is here.
- The grade's four-state reset simulation on its netlists models every
  cell by the kit's RVT model under its own name.
- The partition's hold margin at FF is thin (+2.8 ps at sign-off and in the
  flat timing). It meets, and no further hold margin was tried.
- The grade's released-style flat step (``make flat-timing-aksu_luf_1000``)
  and its sign-off-manner step give the same figures, because the grade's
  layout hooks already take the aim off. Both run; the second is redundant
  for the grade and was kept so that both grades have the same steps.

Clean run
---------

One ``make signoff THREADS=8`` in a clean checkout of commit 66415b2 took
128 minutes and ended with 49 steps passed and one failed. The sign-off
command gave SIGNOFF PASS at ``lu_bank`` (28 checks), ``aksu_luf`` (29),
``aksu_luf_eco`` (30), ``lu_bank_1000`` (29) and ``aksu_luf_1000`` (30).
Releases 1.1 and 1.2 gave record 018's figures (partition +24.8 and
+10.5 ps, ECO top +171.8 and +8.3 ps, 262.10 mW, flat under the aim +7.6
and +2.9 ps), and every figure of the grade's sign-off reports equals the
working folder's above, simulation times aside. The flat timing in the
sign-off command's manner gave the figures of the table above for both
grades.

::

  signoff: released-unchanged FAILED
   signoff/pending  |  1 +
   tools/README.rst | 10 ++++++++++
  signoff: failed: released-unchanged
  49 passed, 1 failed

The verdict lines of the clean run's five sign-off runs, then of the two
release runs on its databases::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS lu_bank_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf_1000: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS lu_bank_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf_1000: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder and is not applicable there; it passed in the working folder's runs.

The failed step was ``make released-unchanged``, which also compared
release 1.2's pending list and tool notes, two documents that this release
extends and that no build step reads. Commit 5424e33 leaves documents
(``*.rst``, ``*.md``) and the pending list out of the comparison; the check
then passes on 122 files and still fails on a changed stage script.

On the databases of that run, ``signoff run --release`` gave SIGNOFF PASS
at ``lu_bank_1000`` (29 checks, 8.5 minutes) and at ``aksu_luf_1000`` (30
checks, 12.4 minutes), each with ``-j 14`` and one after the other.

``.ci/run`` with an empty HOME passed on a clean clone of 66415b2: 27
checks, none failed, 22 minutes beside the clean sign-off run.

A second ``make signoff THREADS=8``, in a clean checkout of commit 3be43ad,
took 113 minutes and passed all 50 steps, ``make released-unchanged``
among them::

  signoff: handoff-grade-selftest passed
  50 passed, 0 failed

It gave the same five verdict lines as the first run. The routed layouts of
all five configurations have the same checksums as the first run's, and
every sign-off figure of the five is the same, so releases 1.1 and 1.2 give
record 018's figures and the grade gives the figures of this record. On its
databases, ``signoff run --release`` gave SIGNOFF PASS at ``lu_bank_1000``
(29 checks, 7.9 minutes) and at ``aksu_luf_1000`` (30 checks, 12.8
minutes), each with ``-j 14`` and one after the other::

  SIGNOFF PASS lu_bank_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf_1000: 30 passed; not applicable: lock, antenna, rebuilt, faults

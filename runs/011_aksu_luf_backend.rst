Top back end to GDS and sign-off
================================

The placed top was taken through timing repair at placement, the clock
trees, repair at SS and FF, global and detailed routing on M2 to M7, fill,
the GDS with the partition's layout in all four instances, and then through
the whole sign-off run and the flat timing of both levels. Each stage saves
its database, DEF and netlist (``4_detail_place`` to ``8_final``) and reruns
only when its inputs change. From the clock tree on, repair sees SS and FF
at once, with each corner's timing view of the partition, written from its
routed database in a session of its own.

==============================  ======  ==========  ============  ==============  =========
Figure                          placed  clock tree  global route  detailed route  sign-off
==============================  ======  ==========  ============  ==============  =========
worst setup slack, SS (ps)      +88.0   +12.2       +12.6         +8.5            +80.7
total negative setup, SS (ps)   0       0           0             0               0
worst hold slack, SS (ps)       --      +13.2       +20.3         -1.1            +31.6
worst hold slack, FF (ps)       --      +6.2        +0.1          -6.8            +10.3
cells                           18,303  22,248      28,102        28,392          28,392
mean core_clk arrival SS / FF   --      342 / 201   363 / 213     324 / 189       323 (SS)
port registers off the mean SS  --      -68 / +13   -78 / +11     -72 / +15       25 (skew)
global route overflow           --      --          803           --              --
router violations               --      --          --            0               0
antenna violations              --      --          0             0               N/A
==============================  ======  ==========  ============  ==============  =========

The layout's own figures are read with the sign-off aim of the tool layer,
on placement or global route estimates up to the global route and on the
extracted wires (written and read back as SPEF) after detailed routing.
Overflow counts tracks over the derated capacity of the global route, with
no gcell edge short of physical tracks. SLVT cells stay at 0%.

Placement
---------

Repair at placement had only fixed slew, load and fanout. A setup repair
after it took the two misses of the placement run (``ul_valid`` to the west
edge at -9.9 ps and the reciprocal's remainder recurrence at -8.5 ps) to
+53.8 ps, so the RTL needs no change for them.

Clock trees
-----------

The trees are built of ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` cells with
clock wires estimated on M5. The partition's clock pins are sinks whose
views give the latency inside the partition (213 to 284 ps at SS, 135 to
185 ps at FF), and the tree builder balances that against the top's
registers. The partition pins are reached some 110 to 125 ps (SS) after the
root, so that by the views the partition's own registers fall 20 to 30 ps
after the mean of the top's. In the flat run they come 28 ps (SS) ahead of
it instead (295 against 323 ps), since the views' clock tree path is
longer than the partition's extracted tree. axil_clk is balanced with core_clk to within 80 ps at
SS. A first tree on the placed abstract, whose clock pin carries the 1.9 pF
of the unbuffered placed partition, came out 51 levels deep with 1.1 ns of
skew, so the tree needs the routed views.

The stream buffers' clock pins are taken off the net before the tree and
hung on the register tree after it, through a buffer of their own, at the
level that clocks them about 40 ps ahead of the registers. The script
climbs from the nearest leaf and keeps the level nearest that aim (48.8
and 51.7 ps at SS).

Every input port has a hold budget of zero from the mean arrival, so each
capture register behind a port needs about 50 ps (SS) of hold cells. The
528 operand registers of stage 1 take ``opnd_in`` straight from the pins,
and their first tree put them 25 to 60 ps after the mean. Hold repair then
ran out of room in their band (RSZ-9913) with 296 ends still 60 to 78 ps
short. Three steps cured it:

- the placement fences are removed before repair, so that hold cells can
  stand beside the registers of the operand bands;
- the leaf buffers that clock only stage 1 are lifted up the tree until the
  stage leads the mean by about 25 ps (SS), which also gives the long path
  from stage 1 to stage 2 that time;
- the kit's ``HB*xp67`` hold buffers are allowed for hold repair alone.
  Left free for every repair, ``repair_design`` took one as a slew buffer on
  ``ld_data[94]``, which then missed setup by 112.7 ps after routing.

Hold buffers fell from 6,178 to 3,225 at the tree. The stage 1 registers
are listed under ``[[timing.offset]]``, because after routing they lie up
to 68 ps (SS) ahead of the mean, over the 55.5 ps that the port skew check
allows.

Global route
------------

The first global route ended with GRT-0116. The congestion report put the
overflow in a line at x = 165 um, the edge of the crossbar fence, where the
sequencer was packed into a 15 um strip across the hops to the east
partitions (up to 141% of the tracks), and a second limit on the south
third of the column::

  [WARNING GRT-1285] 1846 nets must cross the edge of the area from
  (129.4, 0.0) to (180.1, 83.2) um, but at these settings the router
  counts 1764 tracks across it, so the route can't finish.

Three placements were tried from the same scan database:

=========================  ===========  ==============  ======================
Fence strip, density       route        overflow        setup at global route
=========================  ===========  ==============  ======================
15 um, 0.60 (before)       fails        tightest 141%   --
20 um, 0.60                passes       2,986 tracks    -186.3 ps
25 um, 0.60                passes       655 tracks      -19.5 ps
15 um, 0.50                passes       866 tracks      -249.9 ps
=========================  ===========  ==============  ======================

The strip is now 25 um, and M4 to M7 keep a tenth of their tracks in
reserve instead of a quarter. A fence over the whole column width pushed
the sequencer and the register file out of the middle band, and 3,270 nets
then had to cross into the south third.

Detailed route
--------------

The first detailed route left six markers after 12 rounds, among them::

  violation type: Lef58SpacingEndOfLine
    srcs: net:opnd_out[527] inst:u_bank3
    bbox = (180.0750, 10.3280) - (180.0900, 10.4400) on Layer M6

The outer operand pins stood at the partition edge. They are now 1 um
clear of it, and the route has been clean since. The extraction of that
first route also showed that the stage reports had timed without any
parasitics after ``extract_parasitics``, which keeps them in the database
only, so the stage now writes and reads the SPEF before it reports.

A first repair round of the flow's own on the extracted wires (setup,
then hold with 806 buffers) left ``ld_data`` to ``write_data_q`` at
-31.2 ps, because hold repair had put three hold buffers on those paths and
resized their slew buffer to a hold buffer, and its second route left two
M2 markers. The stage now calls the tool layer's step after detailed
routing, which mends the last markers and repairs setup and hold on
extracted wires, routing after each round. That route came out with no
marker, +8.5 ps of setup and hold within 7 ps of zero by the flow's own
reading, which sign-off then read as +10.3 ps at FF.

The first whole run also showed that every input port must have a buffer
before logic (7 register file address inputs had none) and that the scan
chains changed the partitions' ``scan_in`` pins against the RTL. The global
route stage and the routed repair now put a buffer behind any input that
still meets logic, and each top chain now enters its partition chain
straight from ``scan_in``, as the RTL connects them, and runs through a
lockup latch and its segment of top flops to ``scan_out``.

Sign-off
--------

The second whole run (``SIGNOFF FAIL``, 26 checks passed) timed the top
at +80.7 ps of setup at SS and +10.3 ps of hold at FF in both modes, with a
port register skew of 25 ps and a clock skew of 99.7 ps (stage 1 of the
operand bus included). Structure, equiv, rtl, drc and lvs, which the first
run had failed, passed: the partition's GDS is now merged at its four
places (the first merge looked for the partition's LEF beside the DEF and
placed the three mirrored copies one width off), and the unread register
file inputs are listed. Levels passed on the partition's passing run. Four
checks failed::

  FAIL  crossings    unlisted/func: 16 crossings with no [[crossing]] entry:
                     scan_in[15] (asynchronous) to u_bank3.scan_in[3]
  FAIL  electrical   slew/func/SS: 148 pins over; worst
                     u_crossbar.xin_row[6]/SE 0.3637 ns (at most 0.32)
  FAIL  ir           drop/VSS: 3.1504 % (at most 2.5), 22.1 mV
  ERROR record       runs/signoff.csv has no row for aksu_luf

The crossing is the partitions' ``scan_in`` pins, which the new chain order
feeds from the ports. It is listed as static for functional mode, since
scan_en keeps every partition flop on its functional input there, and a
run of that check alone passed. The other three stand in the pending list.

The slew misses are on the scan_en tree in the centre column. The flow's
functional constraints hold scan_en by case analysis, so repair passes the
tree by, and its long branches reach 364 ps at SS.

The VSS drop was 2.77% in the first run, and 3.15% in the second, where
each partition counts with its own run's 59.65 mW and the top draws 265 mW
in all. The worst point (178.6, 262.4 um) lies at the north end of the
centre column, 36 um past the last VSS bump row (y = 226 um), because the
next row would put its pad over the die edge. VDD has a row at 246 um and
passes. Straps of 2 um on M8 and M9 (from 1.6 um) and M8 every 10 um (from
20) were not enough. The next step is wider M7 straps, which run upright
beside M9 and carry about a third of the current that M9 does today.

Flat timing
-----------

The flat run linked the top's final netlist over the partition's for all
four instances, read each level's extracted SPEF (the partition's by
instance path), and timed setup and hold at SS and hold at FF, in both
modes. Shift mode reads the flow's shift constraints, which leave scan_en
free.

=====  ======  ===============  ==============  ================  ===============
Mode   Corner  hop setup (ps)   hop hold (ps)   design setup      design hold
=====  ======  ===============  ==============  ================  ===============
func   SS      +32.7            +83.7           -1.4              -19.8
func   FF      --               +34.4           +264.6            -13.5
shift  SS      +4,463.6         +83.7           +3,171.4          -22.6
shift  FF      --               +34.4           +4,514.5          -13.5
=====  ======  ===============  ==============  ================  ===============

Every hop meets. The worst functional hops are ``cand`` at +155.5 ps of
setup (SS) and ``xout`` at +34.4 ps of hold (FF). The worst hop of all is
the scan link from a partition's last flop to its lockup latch (+32.7 ps
setup at SS in functional mode).

The whole design misses hold by up to 22.6 ps and setup by 1.4 ps on port
paths alone (``ld_data`` to ``write_data_q``, for instance), where the
top's own run passes. In the flat design the mean clock arrival counts the
partitions' registers, which arrive 28 ps (SS) ahead of the top's, so the
mean falls from 323 to 302 ps and every port budget moves with it. These
misses stand in the pending list as the flat timing's.

The script stops on bad input. With a missing top SPEF it ends with
``flat: TOP_SPEF (build/signoff/aksu_luf/parasitics/XX.spef) cannot be
read``, and with ``u_bank3`` renamed in the top's netlist with ``flat: the
top has no partition instance u_bank3``, both with exit code 1.

Scan shift
----------

The scan shift simulation (``make scan-sim``) on the final netlists of this
run and of the partition's passing run traced 16 chains of 1,339 to 1,412
bits, each from its scan input through a partition chain, one lockup latch
(two on the chain that carries the ``axil_clk`` registers) and the top's
segment, with 5,563 top and 3,987 partition scan flops all on chains and
only the four synchronizer stages off them, and shifted a random pattern
through every chain at 10 ns: ``SCAN PASS``, 16 of 16.

Not run here: a whole sign-off run after the crossing entry (only that
check was run), a second routing seed, metal density fill, and the fixes
for the IR drop and the scan_en slew. The routed stage of the second run
was run by hand with the flow's script and settings, and its database was
taken into the stage folder.

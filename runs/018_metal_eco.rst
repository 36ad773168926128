Run 018: STATUS.FACTORED and the ID revision in metal alone
===========================================================

Release 1.2 adds the bit ``STATUS.FACTORED`` and raises ``ID`` to
0x4C554602 (interface, section Registers) by a change to the routed top of
release 1.1 in the metal layers alone, on its spare cells. The partition
and every file that builds release 1.1 stay as they are: the RTL of commit
1568e9f, the flow and the scripts. The change lives in ``eco/``, as a patch
to the RTL and a patch to the testbench, and ``make`` applies both to a copy
in ``build/eco``, synthesizes the patched RTL as the equivalence reference,
and makes the change on a copy of the rebuilt 1.1 routed top
(``flow/eco_layout.mk``). No limit, budget, margin or outline changed.

The change
----------

The RTL patch adds one register to the sequencer and one bit to the
register file's ``STATUS`` word, and changes the two low bits of ``ID``::

  factored   = done_pulse[1] | (factored_q & (phase == PH_IDLE | phase == PH_UNLOAD))
  factored_q <= rst_n ? factored : 0

``done_pulse[1]`` is the registered end pulse of the factor phase, which
rises at the edge where the phase returns to idle, and the phase register
changes at the edge where a load or factor phase starts. So ``factored``
rises and falls at the edges that the interface gives, and only core
registers feed it: no path from ``axil_clk`` reaches the new flop. The
register file reads ``factored`` into bit 5 of ``STATUS`` as it reads the
other core-state bits.

Spare cells used
----------------

The ECO script (``flow/eco_edit.tcl``) finds its objects by query: the
phase register, the end pulse and the read data registers by name, the
idle decode as the AND2 of both phase outputs, the busy net as the
inverter on it, the ID decode as the D input of ``rdata_q[30]`` (bit 30 is
1 in ``ID`` and 0 in every other register), the ``STATUS`` decode as the
input of the AND2 at ``rdata_q[11]`` that does not come from ``u_bank3``,
the core reset from the buffer net of its tree whose box grows least, and
the scan link as the link on the spare flop's clock leaf nearest to it.
It uses two clusters, 2_5 beside the sequencer and 2_6 beside the read
data registers.

=====================  ========  =============================================
Instance               Cell      Use
=====================  ========  =============================================
``spare_2_5_nor0``     NOR2x1    ``eco_unload``, phase = unload, from the
                                 phase register's QN outputs
``spare_2_5_inv0``     INVx1     ``eco_unload_n``
``spare_2_5_mux``      AO22x1    ``eco_held_n`` = busy & !unload | !factored_q,
                                 B2 on the cluster's high tie
``spare_2_5_nand0``    NAND2x1   ``eco_factored`` = end pulse | held
``spare_2_5_inv1``     INVx1     ``eco_factored_n``
``spare_2_5_nor1``     NOR2x1    ``eco_factored_d``, cleared by the core reset
``spare_2_5_flop``     SDFHx1    ``factored_q``; SI and SE taken into the chain
``spare_2_6_inv0``     INVx1     ``eco_rdata0_n``
``spare_2_6_nor0``     NOR2x1    ``eco_rdata0``, read data bit 0 less the ID
                                 decode
``spare_2_6_nor1``     NOR2x1    ``eco_rdata1_n``
``spare_2_6_inv1``     INVx1     ``eco_rdata1``, read data bit 1 or the ID
                                 decode
``spare_2_6_mux``      AO22x1    ``eco_rdata5``, read data bit 5 or the
                                 ``STATUS`` decode and ``factored``
=====================  ========  =============================================

The first plan put the unload decode in cluster 2_4, 14 um below the phase
register, and the clear term on the idle decode. Timed as the flow times
(with its sign-off aim), the sequencer path from ``phase[1]`` through the
idle decode to ``cmd_op[6]`` then fell from +65.3 ps to -19.8 ps at SS: the
``phase[1]`` flop is an SDFHx1, and its net went from 5.7 fF to 10.1 fF.
The second plan put both phase loads in cluster 2_5 (+16.1 ps), and the
third, above, reads the idle decode through its existing inverter and
builds the hold term in the AO22, so the idle net is not touched
(+31.3 ps with the aim, and 251.4 ps against 272.8 ps before the change as
sign-off times it). Cluster 2_4 is no longer used. The nets of ``phase[0]``
and ``phase[1]`` carry 7.4 and 8.4 fF now.

The flop that holds ``factored_q`` is cluster 2_5's own spare flop, on
``clknet_leaf_61_clk`` like ``done_pulse[1]``. It joins chain 7 between
``u_crossbar.wait_high[5]`` and ``u_crossbar.xin_row[31]``, which sit on
the same leaf 5.0 um from it. Both new links hold at FF with 28.0 and
24.3 ps, and no hold cell was needed.

Nets and layers
---------------

The change connects 28 nets: 12 new ones (the spare outputs), 12 whose
pins change (the five inputs of ``factored``, the three read data D nets,
the two decodes, the scan link and the scan enable of the link's flops),
and the low and high tie nets of both clusters. ``make eco-nets`` gives
each net's wire before and after (um):

==================  =====  ============  ============  ===========  ===========
Net                 Pins   M2            M3            M4           M5
==================  =====  ============  ============  ===========  ===========
``_01239_``         6, 7   0.6, 2.5      3.5, 8.8      0.9, 2.4     0, 0
``_01240_``         7, 8   3.1, 3.9      4.4, 10.2     0.6, 0.3     0, 0
``_13003_``         2, 2   0.5, 1.8      7.1, 28.5     0, 2.8       13.3, 0
``_13049_``         5, 6   6.2, 7.2      5.2, 28.8     0.1, 1.5     11.7, 0
``_13053_``         2, 2   0, 0.9        3.0, 31.9     2.4, 2.4     22.5, 0
``_13087_``         2, 2   0, 0.5        4.0, 36.8     1.3, 1.7     25.1, 0
``_13116_``         11,13  1.8, 2.9      32.5, 43.5    9.4, 11.7    9.6, 0
``net1176``         42,43  12.9, 18.7    14.7, 23.9    16.1, 14.3   9.0, 0
12 new nets         2, 3   --, 14.3      --, 64.2      --, 8.4      --, 0
==================  =====  ============  ============  ===========  ===========

The other rows are short and lie on M2 to M4 in both layouts. The farthest
connection runs from the read data decodes at y = 100 um to cluster 2_6
at y = 129.6 um and back to ``rdata_q[0]`` at y = 121.5 um, within one
cluster pitch (19.98 um) of the cluster in y. M3 carries the vertical runs
and M2 and M4 the horizontal ones, so M2 to M4 reach every pin, and the
router (``flow/eco_route.tcl``) routes the changed nets there. The five
read path nets and the reset net ran partly on M5 in release 1.1, and being
rerouted they leave it. So the change removes shapes on M5 and V4 but adds
none above M4, and the layers that must stay unchanged are M6 to M9 and
the vias V5 to V8, which also hold the supply straps. The ``[frozen]``
table lists those.

The router moves neighbouring wires even on a routed database, so the
routing session works on a scratch copy read from DEF in which every other
net is special, its 586,646 shapes copied as special wires, and only the
28 nets are routed. ``scripts/eco_splice.py`` then puts their wiring into
the edited layout; it stops on a net that is missing or already routed, as
seen on a list with an unknown net and on the routed copy given as the
edited one. The router's own check and the antenna check find nothing in
the spliced layout.

Frozen check
------------

``signoff/aksu_luf_eco.toml`` starts from the rebuilt 1.1 top
(``build/aksu_luf/8_final.def``) and keeps its base layers, placement,
pins, outline and clock tree, and every shape of M6 to M9 and V5 to V8. Its
goals give no cell added, removed, moved or resized, and at most 28 nets
rerouted, the count above::

  PASS  frozen       13 of 13 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

Listing the layers that the change routes on (E1 in the design review)
fails at once: with M5 and V4 in the list, the first draft failed on the
six nets that left M5 (``VIA45 gone from 177.276 108.252`` and five more).

Timing of the changed paths
---------------------------

``make eco-paths`` times every changed path end in the 1.1 and the changed
layout as sign-off reads them (extracted wires first, then the constraints,
without the flow's aim), in ps:

=====================  =====  ==========  ============  ============
End                    Mode   Check       SS            FF
=====================  =====  ==========  ============  ============
``rdata_q[0]/D``       func   setup       439.2, 324.3  756.9, 704.9
``rdata_q[0]/D``       func   hold        207.5, 271.7  92.0, 125.8
``rdata_q[1]/D``       func   setup       555.0, 473.8  807.9, 771.3
``rdata_q[1]/D``       func   hold        270.4, 283.2  137.2, 138.1
``rdata_q[5]/D``       func   setup       553.8, 477.0  811.8, 771.8
``rdata_q[5]/D``       func   hold        193.5, 263.6  102.6, 131.9
``spare_2_5_flop/D``   func   setup       --, 637.6     --, 869.8
``spare_2_5_flop/D``   func   hold        --, 157.3     --, 70.2
``spare_2_5_flop/SI``  shift  hold        --, 74.9      --, 28.0
``xin_row[31]/SI``     shift  hold        70.6, 67.5    26.0, 24.3
=====================  =====  ==========  ============  ============

Each pair is before and after. Shift mode gives the same hold on the data
ends and some 9 ns of setup on all. Timing was repaired by nothing: no
spare buffer was needed.

Results
-------

The figures come from the clean run (below). Every power and IR figure
rests on the abstract SRAM models and the limits' SRAM estimates, so it is
an estimate.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
top sign-off                                PASS, 29        PASS, 30
top setup at SS, hold at FF (ps)            +171.8, +8.3    +171.8, +8.3
flat setup at SS, hold (ps)                 +7.6, +2.7      +7.6, +2.9
flat hops, setup and hold (ps)              +114.3, +10.6   +114.2, +10.6
IR drop VDD, VSS, top (%)                   1.681, 1.703    1.681, 1.703
IR drop VDD, VSS, both levels (%)           1.843, 1.864    1.843, 1.864
power, top with four partitions (mW)        262.10          262.10
wire length, top (um)                       419,538         419,675
scan chains                                 16              16
chain lengths (bits)                        1,339 to 1,411  1,339 to 1,411
chain 7                                     1,340           1,341
==========================================  ==============  ==============

The top's worst setup path runs from ``u_bank3/scan_out[3]`` to
``scan_lockup_15`` in both releases. The ECO configuration counts one check more than the top's because its
``frozen`` check applies. The scan shift runs through all 16 chains of the
changed netlist; chain 7 holds the new flop and now inverts, and the
spread of the chains is the same.
The scan shift of the clean run of 115d5fd gives each chain as below: top
flops, lockup latches and the partition chain it passes through, in bits.

=====  =========  =======  ==============  ======  =================
Chain  Top flops  Lockups  Partition       Length  Polarity
=====  =========  =======  ==============  ======  =================
0      343        1        u_bank0 0, 996  1,339   inverting
1      343        1        u_bank0 1, 997  1,340   non-inverting
2      343        1        u_bank0 2, 997  1,340   non-inverting
3      343        1        u_bank0 3, 997  1,340   non-inverting
4      343        1        u_bank1 0, 996  1,339   inverting
5      344        1        u_bank1 1, 997  1,341   inverting
6      343        1        u_bank1 2, 997  1,340   non-inverting
7      344        1        u_bank1 3, 997  1,341   inverting (1.1:
                                                   1,340, non-inverting)
8      415        2        u_bank2 0, 996  1,411   inverting
9      343        1        u_bank2 1, 997  1,340   non-inverting
10     344        1        u_bank2 2, 997  1,341   inverting
11     343        1        u_bank2 3, 997  1,340   non-inverting
12     343        1        u_bank3 0, 996  1,339   inverting
13     343        1        u_bank3 1, 997  1,340   non-inverting
14     343        1        u_bank3 2, 997  1,340   non-inverting
15     344        1        u_bank3 3, 997  1,341   inverting
=====  =========  =======  ==============  ======  =================

Findings of the release 1.1 review
----------------------------------

**Hold report against sign-off.** ``make hold-report`` read a worst hold
slack of -6.5 ps on a partition input where sign-off reads +10.5 ps for the
whole partition. Both are FF with the same derates and uncertainty, and
two differences account for the gap. The report read the constraints
before the parasitics, so the input budgets referred to the spare flop
``spare_3_1_flop``, which sits on the mean without wires and 8.3 ps before
it with them; every input's hold started 7.0 ps early (-6.5 to -2.1 ps).
And the report timed under the flow's sign-off aim, whose crosstalk factor
hastens early edges that the sign-off timer does not model (-2.1 to
+10.5 ps on the whole partition). With the sign-off command's own
parasitics, Liberty copies and layout export the figure moves by 0.03 ps.
The report now reads the wires first and takes the aim off with a report
hook (``tools/report_hooks/signoff_timing.tcl``), and reads +15.0 ps for
the partition: sign-off's worst end, a scan link in FMA lane 1, has no
hold cell behind it, and the report covers only ends behind hold cells,
which its legend now says. At the SRAM inputs it reads +53.5 ps where it
read +6.1 ps, so some of the partition's 397 SRAM hold cells may answer
the aim rather than the SRAMs' 50 ps hold; this was not tried.

**Top IR drop at the south end.** The peaks, 11.8 mV on VDD and 11.9 mV on
VSS, lie in the band of rows at y = 8 to 11.5 um between the south stream
buffer and ``u_bank3``, each within 1.5 um of a bump feed box and at the
dead end of a cell rail 5.6 um (VDD) and 8.5 um (VSS) from the stack that
feeds it. Switching one kind of cell off at a time in copies of the
sign-off drop scripts gives each kind's share of the peak:

================================  =========  =========
Kind                              VDD        VSS
================================  =========  =========
528 ``opnd_out`` drivers          89.5%      98.1%
registers                         4.2%       1.5%
clock buffers and gates           3.1%       0.3%
SRAM macros (with the estimate)   2.2%       0.0%
hold buffers, spare clusters      0.0%       0.0%
================================  =========  =========

Recovering the output ports' hold cells in release 1.1 moved every port's
load onto the stage 2 inverters in that band: 527 ports are now driven from
it against 303 before, and the band's switching power rose from 0.334 to
0.445 mW by the nets' estimated load. The SRAM estimate accounts for about
0.17 mV of the VDD peak. The change draws nothing there, and the top's drop
stays at 1.681% and 1.703%. Spreading the port drivers or adding stacks
at the band's rail ends would address the cause; neither was tried.

**Flat setup.** The worst flat setup path of release 1.1 (+7.6 ps at SS)
runs from ``u_bank1/u_update.g_lane[1].u_fma.s1_product_low[12]`` to
``u_bank1/u_update.g_lane[1].u_fma.s2_product[35]/D``, ``core_clk`` to
``core_clk``, with the clock through the top's root and
``bank_clock_buffer_1`` into ``u_bank1``'s tree and the data inside FMA
lane 1. The clock takes 352.1 ps to the launch and 312.3 ps to the capture
(159.2 and 139.5 ps of it in the top), and the data 999.5 ps in 28 cells and
21.3 ps in wires. The same path kept +71.5 ps in release 1.0; the loss is
mainly its smaller launch flop (SDFHx1 for SDFHx4, +24.1 ps) and the slower
hold cell in front of the end point (+22.7 ps). Release 1.0's worst,
``s2_product[1]`` to ``s3_magnitude[24]`` in ``u_bank3``, keeps +127.2 ps
now that its hold cells are gone. The flat run also times under the flow's
aim; without it the path reads +103.9 ps, close to the partition's own
sign-off (+104.2 ps). The change does not touch this path, and its flat
figure is the same.

Clean run
---------

One ``make signoff THREADS=8`` in a clean clone of commit 6bf2012, with an
empty build folder, rebuilt release 1.1 and made the change, and ended with
``28 passed, 0 failed`` in 85.5 minutes::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  eco nets: 28 rerouted, 12 new; layers of the new wiring: M2 M3 M4
  ir-budget: VDD 1.843% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf_eco 1.681% of 2.5%) PASS
  ir-budget: VSS 1.864% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf_eco 1.703% of 2.5%) PASS
  flat: func_SS whole design setup 7.6 ps, TNS 0.0 ps, hold 4.3 ps
  flat: func_FF whole design setup 302.0 ps, TNS 0.0 ps, hold 2.9 ps
  SCAN chain 7 length 1341     inverting: 583 bits match, PASS
  handoff_releases: PASS, 52 files, 10 of release 1.1, 42 of release 1.2

The steps were release 1.1's sixteen (both levels' sign-off, flat timing,
scan shift, four-state simulation, latency probe, reset structure, IR
budget, view check, scan-enable slew, hold and spare reports, power split
and three selftests) and release 1.2's twelve: the ECO sign-off, the net
and path reports, its IR budget and power split, its flat timing, the scan
shift through its 16 chains, the four-state reset simulation on the patched
RTL and on the changed netlist, the view check of its tile views at SS and
FF, and ``make handoff-eco`` with its check (53 files). The record check
passed at all three configurations against ``runs/signoff.csv``, whose
``aksu_luf_eco`` rows the first whole run of the same layout had written.
The ECO's bench passed all eleven runs, its coverage is 100% of lines and
branches of the patched RTL, and its mutants 96.7% and 95%. ``.ci/run`` in
a clean clone of the same commit, with an empty home folder, ended with
``21 passed, 0 failed`` in 20 minutes, with the clean run beside it.

A second ``make signoff THREADS=8``, in a clean clone of commit 115d5fd
on a new machine with an empty build folder, ended with ``28 passed, 0
failed`` in 71.0 minutes, with sign-off command version 1.6d. The commits
after 6bf2012 change documents only, and every figure of this record came
out the same: the three SIGNOFF PASS verdicts with 28, 29 and 30 checks,
the ECO top's setup of +171.8 ps and hold of +8.3 ps, 262.1 mW, the IR
budget of 1.843% and 1.864%, the flat func_SS setup of +7.6 ps and func_FF
hold of +2.9 ps, the 28 rerouted nets on M2 to M4, the 16 chains with chain
7 at 1,341 bits and the hand-off of 52 files with its release list.
``.ci/run`` in a clean clone of 115d5fd, with an empty home folder, ended
with ``21 passed, 0 failed`` in 14.5 minutes. The ECO pictures, made again from the
databases of this run, are byte-identical to the committed ones. A later
commit makes ``scripts/eco_nets.py`` read the DEF with the parser of
``scripts/eco_splice.py``; run again on this run's layouts, the spliced
layout and the net report are byte-identical, and both scripts still stop
on an unknown net, on a net that is already routed and on a DEF without
units. ``.ci/run`` passed on a clean clone of dd67580 with ``21 passed, 0
failed`` in 17.7 minutes.

Release runs
------------

On the databases of the second clean run (commit 115d5fd), the release
runs of the sign-off command passed at both configurations that the
release needs::

  signoff run signoff/lu_bank.toml --release --out build/signoff_release/lu_bank
  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff run signoff/aksu_luf_eco.toml --release --out build/signoff_release/aksu_luf_eco
  PASS  frozen       13 of 13 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 149 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS aksu_luf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

They took 6.5 and 11.0 minutes and gave the figures of the whole runs. The
release run at ``aksu_luf`` (release 1.1) was not repeated here; record 017
gives it for the same layout. The global route overflow in
``signoff/pending`` is the closure's goal, not a check of the sign-off
command, so the release runs do not see it; with it open, release 1.2 is
not signed off in full.

Not done
--------

- The flat timing and ``make eco-paths`` time under different settings:
  the flat run keeps the flow's aim, the path report does not.
- The unit smoke bench and release 1.1's four-state testbench expect
  ``ID`` 0x4C554601 and run on the release 1.1 RTL alone; the patched RTL's
  four-state run has its own patch (``eco/xprop.patch``).
- The latency probe and the scan-enable slew check were not rerun on the
  changed top. The change adds one load to one link's scan enable net,
  whose slew sign-off's electrical check passes.
- The top's global route overflow of release 1.1 stays, since the change
  keeps its routing above M4 (``signoff/pending``).
- The hold cells that only the flow's aim may ask for, and the IR band at
  the south end, were analysed but not changed, since the release is a
  metal-only change of the top.
- The figures of the review findings come from scripts run on the clean
  run of release 1.1 (commit 097011f) outside the repository; the hold
  report's change is in the repository and reruns in ``make signoff``.

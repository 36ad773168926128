Run 019: trial placement of the 1,000 MHz grade
================================================

The grade lays out release 1.2's function a second time with ``core_clk``
at 1.000 ns and ``axil_clk`` at 2.000 ns. Both levels were synthesized
against the grade's constraints and placed by the released stage scripts,
with release 1.1's partition core as a fixed figure, scan flops swapped in,
clock gates in place, 5% OCV and the specification's uncertainty. Synthesis
and placement use RVT and LVT cells, as in the 900 MHz grade. All figures
rest on the abstract SRAM models and are estimates.

The figures come from ``scripts/class_paths.tcl``, which times a saved stage
at SS and writes the worst setup path of each class of paths. At placement
the clocks are ideal. After the clock tree (stage 5) the tree is built and
the wires are placement estimates. Both stages were timed without the
layout's aim, as the grade's steps are (see below).

Partition
---------

The partition was placed in the grade's folder at commit 8787196 and its
stages 1 to 5 are unchanged since.

===============  ==============  ==============  ===========================================
Class            Placed (ps)     Clock tree      Worst path after the clock tree
===============  ==============  ==============  ===========================================
FMA lanes        +46.8           +27.0           lane 0, ``s0_a[25]`` to ``s1_product_low[34]``
SRAM read        +563.1          +564.2          macro 4 ``rd_out[36]`` to ``read_even[36]``
SRAM write       +435.0          +358.2          ``sram_wdata[29]`` to macro 0
row queues       +135.4          +212.1          ``lane_tag[5][1]`` to ``l_queue[3][22]``
candidate        +295.7          +292.1          ``column_lookahead[1]`` to ``sample_row[7]``
input ports      +105.6          +26.2           ``xin_valid`` to ``xin_valid_q``
output ports     +79.1           +40.3           ``cand_row[4]`` register to its port
scan outputs     +45.0           +59.2           chain end to ``scan_out[3]``
===============  ==============  ==============  ===========================================

The review's estimate of about -86 ps for the partition's own worst path
assumed that release 1.1's +24.8 ps path was internal to one cycle. It is
not: release 1.1's worst path is an input port path, whose budget of 250 ps
inside the partition does not shrink with the period. Synthesized against
1.000 ns, the FMA lanes place at +46.8 ps with ideal clocks and +27.0 ps
after the tree, with no SLVT cell. The ports take the whole cost of the
tree's lead at the input registers, which is why they fall from +105.6 to
+26.2 ps.

Top
---

The top was placed at commit 9b52b41, with the partition views of the
grade's routed partition and the grade's operand bands (record 020).

======================  ============  ============  ==================================================
Class                   Placed (ps)   Clock tree    Worst path after the clock tree
======================  ============  ============  ==================================================
reciprocal, sequencer   +95.3         +70.4         ``u_recip.s0_x[1]`` to ``divisor_triple[16]``
pivot select            +143.2        +118.0        ``held_value[28]`` to ``pair_value[9]``
crossbar                +321.1        +291.7        core reset synchronizer to ``xin_pivot[0]``
SRAM read               +520.7        +548.0        buffer 1 ``rd_out[0]`` to the unload skid
operand in              +334.4        +199.7        ``opnd_in[293]`` to stage 1
operand out             +300.5        +215.2        stage 2 to ``opnd_out[186]``
streams in              +162.7        +101.7        ``ul_ready`` to ``skid_count[1]``
streams out             +200.2        +132.4        core reset synchronizer to ``ul_valid``
axil_clk registers      +1,343.3      +1,334.2      ``ar_word[4]`` to ``rdata_q[9]``
core_clk to axil_clk    +372.1        +167.3        lockup latch to ``rdata_q[16]`` scan input
axil_clk to core_clk    +336.6        +214.1        ``start[1]`` to ``cmd_op[6]``
AXI4-Lite in            +670.9        +665.5        ``axil_awvalid`` to ``aw_word[1]``
AXI4-Lite out           +533.7        +583.7        ``irq_enable[3]`` to ``axil_irq``
lockup latches          +300.2        +101.6        ``u_bank3/scan_out[3]`` to ``scan_lockup_15``
======================  ============  ============  ==================================================

The lockup latches open on the falling edge, so their paths are half-cycle
paths and lose 55.5 ps at the grade, not 111 ps. The ``axil_clk`` register
paths have more than a cycle of ``core_clk`` to spare. The paths between
the two clocks are timed at the ``core_clk`` period, as in the 900 MHz
grade, and keep over 160 ps.

The top's own timing of the bank hops reads the partition's views, whose
arcs carry the partition's clock latency, and gives slacks of 400 to 600 ps
that the flat timing does not confirm. The hops are therefore judged by
port group in the flat timing of the routed levels (record 020), not here.

What each class needs
---------------------

No class misses at placement or after the tree, at either level, with RVT
and LVT cells alone. The grade's risks therefore lie in what routing adds
and in the difference between the layout's timing and sign-off's, not in
the logic depth of one cycle at 1.000 ns.

==============================  ===============================================
Class                           Lever, if it misses after routing
==============================  ===============================================
FMA lanes                       SLVT on the failing path, then the launch and
                                capture register sizes
partition input and output      margin in the routed repair, because sign-off
ports                           counts the budgets from another reference
                                register than the layout
reciprocal, pivot select        SLVT on the failing path
operand, streams, AXI4-Lite     none expected
bank hops                       repeaters on M6 and M7, useful skew at the
                                port registers as a listed offset
lockup latches                  none expected (half-cycle paths)
==============================  ===============================================

First routes
------------

The placement trial was followed the same day by a first route of both
levels, at commit 8787196, before the settings of record 020. The
partition met setup in the layout at +10.8 ps and missed it at sign-off by
8.7 ps on eight ``xin_data`` input paths. Sign-off counts the input budget
from a reference register whose late clock arrival lay 12 ps after the
layout's, and its extraction added about 7 ps. The top routed with 22
tracks of global route overflow. Record 020 gives the fixes of both.

Timing without the layout's aim
-------------------------------

Release 1.2's flat run read the FMA lane's worst path 96 ps slower under
the layout's aim than sign-off did, and the aim also padded hold ends at
the partition's SRAM inputs that sign-off does not ask for. The grade's
stages therefore time without the aim (the grade's tool hooks), and keep
their margins in the routed repair instead.

Not checked here
----------------

The placement figures are estimates on placement wires. Hold was not
judged at placement. The first top trial's placed classes were not kept,
since its partition views were replaced by those of the rerouted partition
before the report was written.

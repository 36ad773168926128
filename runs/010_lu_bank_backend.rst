Partition back end to GDS and sign-off
======================================

The placed partition was taken through the clock tree, repair at SS and FF,
global and detailed routing on M2 to M5, fill, GDS and the abstract for the
top, and then through the whole sign-off run. Each stage saves its database
and DEF (``5_cts``, ``6_global_route``, ``7_detail_route``, ``8_final``) and
reruns only when its inputs change. Repair sees both corners at once. Each
timing view of the abstract is written in a session of its own, with only
its corner loaded. From the floorplan to the views the flow takes about
three minutes on six threads, and a whole sign-off run about 21. The
GDS is merged from the final DEF and the kit's cell layouts in KLayout.

==============================  =========  =========  ==========  ===========  ==========
Figure                          placed     clock      global      detailed     sign-off
                                           tree       route       route
==============================  =========  =========  ==========  ===========  ==========
worst setup slack, SS (ps)      +23.4      +6.4       -1.8        +0.7         +3.9
total negative setup (ps)       0          0          0           0            0
worst hold slack, FF (ps)       --         -10.8      -19.8       -16.1        +9.4
cells                           21,541     24,729     25,566      25,812       25,812
utilization                     54.4%      56.2%      56.7%       56.8%
mean clock arrival SS / FF      --         205 / 121  217 / 130   197 / 117    --
global route overflow           --         --         0           0            --
router violations               --         --         --          0            0
antenna violations              --         --         0           0            N/A
==============================  =========  =========  ==========  ===========  ==========

The layout's own figures are read with the sign-off aim of the tool layer,
which reads hold about 25 ps worse than sign-off's extraction does. In the
sign-off run the register clock skew was 53 ps, the clock latency 195 ps,
the port register skew 18 ps, the power 59.6 mW with the estimated SRAM
power, and the static drop 0.16% against the partition's share of 0.5%.
The drc check found no marker beyond the stock ones.

Clock tree
----------

The tree is built of ``BUFx12`` cells with a skew limit of 25 ps and clock
wires estimated on M5. It has 349 buffers, six levels and a latency of 178
to 210 ps at SS. After the tree the constraints are read again, so that the
port budgets count from the mean register arrival, and setup and hold are
repaired with a hold margin of 5 ps.

Three ways of clocking the SRAMs were tried:

=============================================  ===================================
SRAM clock                                     result
=============================================  ===================================
held off the tree, hung on the nearest leaf    clocked 150 to 210 ps late, hold
                                               -232.7 ps at FF
left on the tree                               one leaf each, 10 to 60 ps late at
                                               FF; hold repair put up to eight
                                               buffers on the shared write data
                                               nets, and ``wd_in[59]`` missed
                                               setup by 57.6 ps at global route
held off, own buffer at the pin channel,       kept: 9 to 13 ps ahead (lower
tapped high in the tree                        row) and 19 to 25 ps behind
                                               (upper row) at FF
=============================================  ===================================

The upper SRAMs have their clock pin at the top of a 42 um pin channel, so
their wire stays long even on M5, and none of them reaches the lead of
35 ps that the script aims for. Hold repair still adds 2,610 buffers after
the tree, most of them on the FMA lane registers, the scan links (``SI``)
and the port registers.

Faults found and mended
-----------------------

The first detailed route left two M4 spacing markers between the backs of
the two SRAM pairs in each row::

  violation type: Metal Spacing
    srcs: inst:g_macro\[1\].u_sram.u_macro inst:g_macro\[2\].u_sram.u_macro
    bbox = (43.9900, 29.5680) - (44.0100, 71.5680) on Layer M4

Snapped to the site grid, the gap between the pairs came to 20 nm. The
floorplan now leaves one more site there, and the route is clean.

The first sign-off run failed four checks:

- ``structure``: ``test_mode`` is not read, since the partition takes its
  reset already synchronized. It is listed under ``[[allow]]`` with that
  reason.
- ``electrical``: ``piv_valid`` and ``xin_valid`` met logic with no buffer.
  The clock tree stage now puts a buffer behind every input that meets
  logic other than a buffer or a register (``cmd_valid`` too).
- ``gatesim``: from a random or all-ones start every test stopped at
  1000 ns on the crossbar's ``$onehot0(collect_valid)`` assertion, on the
  synthesized netlist as well as the routed one. The RTL's run-time
  assertions were active before the reset had acted, and no register of
  the design can tell that state from an all-ones start. They moved into
  checkers bound in the project's own simulations, which arm at the first
  reset, and ``gatesim`` then passed on the same partition netlist.
- ``record``: ``runs/signoff.csv`` has no row for the partition yet.

Open items
----------

The third run ended ``SIGNOFF OPEN`` with 27 checks passed and only
``record`` open. A fourth run with ``--record`` wrote the figures to
``runs/signoff.csv``, and the pending row was removed.

Not run here: the flat timing of the top over the routed partition, the
top's use of the new views, metal density fill (the ``decks`` default does
not ask for it) and a second routing seed.

Clean sign-off with the partition views written from the layout
================================================================

The partition's views now carry the late clock-to-output and the setup that
the extracted partition shows at every index point (record 013). The top
was built again against them, and ``make signoff THREADS=8`` was run in a
fresh clone of commit 209df14, with an empty build folder and an empty home
folder, as a new user would. It built both levels from the RTL to GDS, ran
the sign-off command on each, and then the project's own checks. It took
52 minutes on this machine and ended::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  9 passed, 0 failed

A first clean run, on commit 09263ac, had produced the same layouts (the
DEF of every stage of both levels had the same checksum) and ended with
``SIGNOFF FAIL`` at the top on one item of ``record``:
``cell_area_um2: 3980.6, recorded as 3853.5 (within 77.1)``. The top's
figures in ``runs/signoff.csv`` were still those of record 015. They were
recorded again with ``signoff run --only ... --record`` from the placement,
routing, slack, size, constraint and exception checks of the working build,
and the power from a run of the power check in that clone, beside the
partition's own run; the run of this record followed on the commit that
holds them.

Stages
------

========  ======================  =======  ======  ======  ========  ===  ======  ===========
Level     Stage reached           WNS ps   TNS ps  Hold    Overflow  DRC  Cells   Area (um2)
========  ======================  =======  ======  ======  ========  ===  ======  ===========
lu_bank   sign-off                +3.9     0       +9.4    0         0    25,812  16,929 (die)
aksu_luf  sign-off                +153.5   0       +10.7   11 (GR)   0    27,850  84,418 (die)
flat      both levels, routed     +33.2    0       +2.6    --        --   --      --
========  ======================  =======  ======  ======  ========  ===  ======  ===========

WNS is the worst setup slack at SS, hold the worst hold slack at any
corner, both from the sign-off reports (the flat row from the flat timing).
Overflow is that of the global route stage before repair, DRC the deck's
markers beyond the stock ones, cells the placed cells of the level without
its partitions, taps and fillers, from the detailed route stage's summary.
All figures rest on the abstract SRAM models and are estimates.

Partition
---------

The partition is the layout of record 015, cell for cell: its stages did
not change. Only its views did::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  slack setup/func/SS 0.003892 ns (at least 0), xin_data[13] to xin_data_q[13]$_DFF_P_/D
  slack hold/func/FF 0.009381 ns (at least 0), cand_value[12]$_DFF_P_/QN to piv_recip_q[11]$_DFF_P_/SI
  ir drop/VDD 0.16171 % (at most 0.5), 1.13 mV at g_macro[4].u_sram.u_macro (8.9, 108.768)
  ir drop/VSS 0.16157 % (at most 0.5), 1.13 mV at g_macro[5].u_sram.u_macro (35.63, 108.384)
  goals die_area_um2 16929 (at most 16930)
  mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  mutants control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The lock check is not applicable in a clone that stands apart from the
locked limits, which it cannot find there. In the working checkout it
passes at both levels.

Top
---

::

  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  slack setup/func/SS 0.15346 ns (at least 0), u_bank3/scan_out[0] to scan_lockup_12/D
  slack hold/func/FF 0.010719 ns (at least 0), u_unload.ul_data[19]$_DFF_P_/QN to u_unload.ul_data[83]$_DFF_P_/SI
  electrical slew/func/SS 0 pins over; worst _17854_/B2 0.2299 ns (at most 0.32)
  clocks port_skew/func/SS/core_clk 0.022806 ns (at most 0.05555), 0 of 831 port registers over
  ir drop/VDD 1.571 % (at most 2.5), 11 mV at u_bank3 (245.133, 65.265)
  ir drop/VSS 1.4894 % (at most 2.5), 10.4 mV at hold15630 (178.362, 10.8)
  goals die_area_um2 84418 (at most 84418)
  levels lu_bank build/signoff/lu_bank/report.json says PASS

The top draws 264.1 mW with its four partitions, each counted at its own
run's 59.65 mW. Coverage is 100% of lines (1,231) and branches (450), and
the mutants score 96.7% of all and 95% of the control mutants.

Against record 015, the top's setup slack fell from 173.4 to 153.5 ps and
its hold slack from 12.0 to 10.7 ps, now that the views give the late
clock-to-output some 20 ps longer. Its placed cells rose from 26,273 to
27,850 and its cell area from 3,853 to 3,981 um2; 7,583 of the cells are
hold buffers, against 6,435 in record 014. In the flat run the partitions'
registers now come 12.1 ps (SS) ahead of the top's mean, against 4.3 ps in
record 015, so more paths from the partitions into the top need hold
delay. The cause of that shift, which moved with the top's placement, was
not looked into.

The IR budget adds the two levels on each rail::

  ir-budget: VDD 1.733% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.571% of 2.5%) PASS
  ir-budget: VSS 1.651% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.489% of 2.5%) PASS

Global route
------------

The top's global route left 11 tracks of overflow over the derated capacity
before repair, 24 after the repair's incremental route, and 11 in the
detailed route stage's own route, one track at a time on gcell edges with
free tracks under them (``GRT-9010``). Of the ten edges that the first
route's congestion report lists, eight lie at the operand pins on the south
and north edges (x = 143 to 154 um, nets of ``opnd_out`` and ``opnd_in``)
and two in the middle band (y = 112 and 138 um). Detailed routing finished
with no marker, and the DRC deck found none. The overflow stays in the pending
list, as in record 014.

Flat timing
-----------

The flat run links the top's sign-off netlist over the partition's for all
four instances, reads the extracted SPEF of each level (the partition's by
instance path), and times both modes at SS and FF with the top's
constraints, uncertainty and OCV, its port budgets counted from the mean
clock arrival of the top's own registers, as in record 015. At SS the
top's registers average 180.5 ps and all 21,475 registers 171.4 ps.

=====  ======  ===============  ===============  ================  ===============
Mode   Corner  hop setup (ps)   hop hold (ps)    design setup      design hold
=====  ======  ===============  ===============  ================  ===============
func   SS      +130.1           +63.5            +33.2             +26.4
func   FF      --               +26.4            +310.0            +2.6
shift  SS      +4,558.3         +63.5            +3,028.3          +26.4
shift  FF      --               +26.4            +4,481.1          +2.6
=====  ======  ===============  ===============  ================  ===============

The worst path of each class::

  flat: func_SS inputs    setup     76.6 ps  ld_valid -> u_load.beats[10]$_DFFE_PP_/D
  flat: func_SS outputs   setup    131.3 ps  u_unload.ul_data[38]$_DFF_P_/QN -> ul_data[38]
  flat: func_SS registers setup     33.2 ps  u_bank3/u_update.g_lane[1].u_fma.s2_product[1]$_DFF_P_/QN -> u_bank3/u_update.g_lane[1].u_fma.s3_magnitude[24]$_DFF_P_/D
  flat: func_SS scan      setup    133.1 ps  scan_lockup_1/Q -> u_opnd.stage1[260]$_DFF_P_/SI
  flat: func_FF inputs    hold       2.6 ps  ld_data[23] -> u_buffers.write_data_q[23]$_DFF_P_/D
  flat: func_FF outputs   hold      30.2 ps  u_regfile.rdata_q[10]$_DFFE_PP_/QN -> axil_rdata[10]
  flat: func_FF scan      hold       5.7 ps  u_bank0/cand_value[12]$_DFF_P_/QN -> u_bank0/piv_recip_q[11]$_DFF_P_/SI
  flat: shift_SS inputs    setup  3028.3 ps  scan_en -> u_bank1/clockgate$_35/SE

The worst hold of all, 2.6 ps at FF, is the load stream's data input into
the buffer's write register, a path of the top alone. Each class's three worst paths stand in
``build/aksu_luf/flat/class_<class>_<mode>_<corner>.rpt`` and in the
hand-off folder.

Other checks
------------

The scan shift passed on all 16 chains of the sign-off netlists (1,339 to
1,412 bits each), the four-state reset simulation, the latency probe (bank access 6 cycles in
every bank, pivot loop 19 at every column) and the reset structure check
passed. The view check passed at SS and FF::

  spread SS clock-to-output late: 1998 figures, view less layout -0.87 to +0.39 ps
  spread SS setup: 1824 figures, view less layout -0.01 to +0.01 ps
  spread SS hold: 1824 figures, view less layout -0.01 to +0.01 ps
  views: SS PASS
  spread FF clock-to-output late: 1998 figures, view less layout -0.45 to +0.25 ps
  views: FF PASS
  check-views: PASS

Scan enable
-----------

``make scan-slew`` (commit 55778f7, which adds it), run in the same clone
after the sign-off, times each routed level of this run at SS with ``scan_en`` and ``test_mode`` free and follows each
control through the buffers and inverters of its tree::

  scan slew: lu_bank SS scan_en 4395 pins, worst 220.3 ps at u_update.g_lane[0].u_fma.s0_a[30]$_DFF_P_/SE, 0 over 320 ps: PASS
  scan slew: aksu_luf SS scan_en 5998 pins, worst 144.1 ps at u_crossbar.g_output[3].captured[41]$_DFF_P_/SE, 0 over 320 ps: PASS
  scan slew: aksu_luf SS test_mode 12 pins, worst 89.3 ps at load_slew10804/A, 0 over 320 ps: PASS

The partition's ``test_mode`` pin drives nothing inside it. With a limit of
100 ps, ``make scan-slew-selftest`` sees the top fail on 3,715 pins.

Hand-off
--------

``make handoff THREADS=4`` then built the hand-off folder from the same
clone: 52 files, 415 MB, with the tile's abstract written one corner a
session::

  abstract: SS clk clock tree path 305.1 ps, moved by -39.1 ps to the registers' mean of 266.0 ps
  abstract: SS axil_clk clock tree path 218.6 ps, moved by -18.6 ps to the registers' mean of 200.1 ps
  abstract: FF clk clock tree path 189.0 ps, moved by -25.4 ps to the registers' mean of 163.6 ps
  abstract: FF axil_clk clock tree path 129.7 ps, moved by -7.9 ps to the registers' mean of 121.8 ps
  handoff_manifest: wrote build/handoff/MANIFEST.tsv with 52 files

``make handoff-check`` re-hashed every file and ended
``handoff_manifest: PASS, 52 files``.

Release runs
------------

``signoff run --release`` on the same databases, one level after the
other, with commit b30674b checked out in the clone (it removes the view
check from the pending list), read::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 14 and 24 minutes.

Pictures
--------

``doc/images/aksu_luf_routed.png`` was made again from this run's databases
by ``make picture-aksu_luf``. The partition's picture came out the same
as record 015's, byte for byte, and is unchanged.

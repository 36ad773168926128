Clean sign-off of both levels
=============================

``make signoff THREADS=8`` was run in a fresh clone of commit 6027677, with
an empty build folder and an empty home folder, as a new user would. It
built both levels from the RTL to GDS, ran the sign-off command on each, and
then the project's own checks. It took 84 minutes on this machine and
ended::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: failed: check-views
  8 passed, 1 failed

A first clean run, on commit f347357, had produced the same layouts (the
DEF of every stage of both levels had the same checksum as the working
build) and ended with ``SIGNOFF FAIL`` at the top on one item of
``record``: ``power_mw: 263.76, recorded as 25.166``. The top's figures had
been recorded from a run of its figure checks while the partition's own run
was still going, so that run's power left the four partitions out. The
figure was recorded again from a power run on the clean build, and the run
of this record followed on the commit that holds it.

Stages
------

========  ======================  =======  ======  ======  ========  ===  ======  ===========
Level     Stage reached           WNS ps   TNS ps  Hold    Overflow  DRC  Cells   Area (um2)
========  ======================  =======  ======  ======  ========  ===  ======  ===========
lu_bank   sign-off                +3.9     0       +9.4    0         0    25,812  16,929 (die)
aksu_luf  sign-off                +173.4   0       +12.0   13 (GR)   0    26,273  84,418 (die)
flat      both levels, routed     +31.9    0       +3.1    --        --   --      --
========  ======================  =======  ======  ======  ========  ===  ======  ===========

WNS is the worst setup slack at SS, hold the worst hold slack at any
corner, both from the sign-off reports (the flat row from the flat timing).
Overflow is that of the global route stage, DRC the deck's markers beyond
the stock ones, cells the placed cells of the level without its
partitions. All figures rest on the abstract SRAM models and are
estimates.

Partition
---------

::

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
  slack setup/func/SS 0.17345 ns (at least 0), ul_ready to u_unload.skid_count[0]$_DFF_P_/D
  slack hold/func/FF 0.012036 ns (at least 0), u_unload.ul_data[16]$_DFF_P_/QN to u_unload.ul_data[54]$_DFF_P_/SI
  electrical slew/func/SS 0 pins over; worst load_slew9841/A 0.217 ns (at most 0.32)
  clocks port_skew/func/SS/core_clk 0.012419 ns (at most 0.05555), 0 of 831 port registers over
  ir drop/VDD 1.571 % (at most 2.5), 11 mV at u_bank3 (245.133, 65.265)
  ir drop/VSS 1.797 % (at most 2.5), 12.6 mV at rebuffer1249 (178.794, 262.44)
  goals die_area_um2 84418 (at most 84418)
  levels lu_bank build/signoff/lu_bank/report.json says PASS

The top draws 263.8 mW with its four partitions, each counted at its own
run's 59.65 mW. Coverage is 100% of lines and branches, and the mutants
score 96.7% of all and 95% of the control mutants (record 012).

The IR budget adds the two levels on each rail::

  ir-budget: VDD 1.733% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.571% of 2.5%) PASS
  ir-budget: VSS 1.959% against 3.0% (lu_bank 0.162% of 0.5% + aksu_luf 1.797% of 2.5%) PASS

Flat timing
-----------

The flat run links the top's sign-off netlist over the partition's for all
four instances, reads the extracted SPEF of each level (the partition's by
instance path), and times both modes at SS and FF with the top's
constraints, uncertainty and OCV. Its port budgets count from the mean
clock arrival of the top's own registers, the reference that the top's
sign-off uses, because the top sees the partitions only through their
views, and every port but ``scan_in`` meets a register of the top first
(``scan_in`` enters a partition's chain, with 4 ns of budget in shift mode).
With the
partitions clocked at the mean, the two references now lie close: at SS
the top's registers average 172.5 ps and all 21,475 registers 169.3 ps,
and the partitions' registers lie 4.3 ps ahead of the top's mean (1.4 ps at
FF), measured when the constraints are read.

=====  ======  ===============  ===============  ================  ===============
Mode   Corner  hop setup (ps)   hop hold (ps)    design setup      design hold
=====  ======  ===============  ===============  ================  ===============
func   SS      +150.5           +55.6            +31.9             +22.8
func   FF      --               +23.9            +297.6            +5.7
shift  SS      +4,582.0         +55.6            +3,090.0          +9.1
shift  FF      --               +23.9            +4,518.0          +3.1
=====  ======  ===============  ===============  ================  ===============

The worst path of each class::

  flat: func_SS inputs    setup     89.4 ps  ul_ready -> u_unload.skid_count[0]$_DFF_P_/D
  flat: func_SS outputs   setup     31.9 ps  u_unload.ul_data[47]$_DFF_P_/QN -> ul_data[47]
  flat: func_SS registers setup     31.9 ps  u_bank2/u_update.g_lane[1].u_fma.s2_product[1]$_DFF_P_/QN -> u_bank2/u_update.g_lane[1].u_fma.s3_magnitude[24]$_DFF_P_/D
  flat: func_SS scan      setup    229.3 ps  scan_lockup_axil_9/Q -> u_regfile.bresp_q[0]$_DFFE_PP_/SI
  flat: func_FF inputs    hold       7.4 ps  opnd_in[69] -> u_opnd.stage1[69]$_DFF_P_/D
  flat: func_FF outputs   hold      28.5 ps  u_opnd.stage1[238]$_DFF_P_/QN -> scan_out[0]
  flat: func_FF scan      hold       5.7 ps  u_bank0/cand_value[12]$_DFF_P_/QN -> u_bank0/piv_recip_q[11]$_DFF_P_/SI
  flat: shift_FF inputs    hold       3.1 ps  scan_en -> u_sequencer.exch_write[1]$_DFFE_PP_/SE
  flat: shift_SS scan      hold      26.4 ps  u_unload.ul_data[16]$_DFF_P_/QN -> u_unload.ul_data[54]$_DFF_P_/SI

The worst register-to-register hold at FF lies inside a partition (5.7 ps,
against the partition's own +9.4 ps), and the worst of all, in shift mode at
FF, is ``scan_en`` into a scan-enable pin, which the flow's shift
constraints time with a hold budget of zero. Each class's three worst paths
stand in ``build/aksu_luf/flat/class_<class>_<mode>_<corner>.rpt`` and in
the hand-off folder.

Run 011 missed hold by up to 22.6 ps here. The partitions' registers then
arrived 28 ps (SS) ahead of the top's, and the mean over all registers,
from which that run counted the budgets, moved with them.

Other checks
------------

The scan shift passed on all 16 chains of the sign-off netlists (1,339 to
1,412 bits each), the four-state reset simulation, the latency probe (bank
access 6 cycles in every bank, pivot loop 19 at every column) and the
reset structure check passed. The view check failed at SS and FF on late
clock-to-output and on the setup of a few inputs (record 013), and stands
in the pending list.

Hand-off
--------

``make handoff THREADS=4`` then built the hand-off folder from the same
clone: 52 files, 405 MB, with the tile's abstract written one corner a
session::

  abstract: SS clk clock tree path 287.6 ps, moved by -31.0 ps to the registers' mean of 256.6 ps
  abstract: FF clk clock tree path 175.3 ps, moved by -19.5 ps to the registers' mean of 155.8 ps
  handoff_manifest: wrote build/handoff/MANIFEST.tsv with 52 files

``make handoff-check`` re-hashed every file and ended
``handoff_manifest: PASS, 52 files``.

Release runs
------------

``signoff run --release`` on the same databases, one level after the
other, read::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs table gives the worst figures over both levels for them.

Pictures
--------

``doc/images/aksu_luf_routed.png`` and ``doc/images/lu_bank_routed.png`` were
made from this run's databases by ``make picture-aksu_luf picture-lu_bank``.

Run 023: the outline fixed in the floorplan
===========================================

The fault
---------

The specification fixes the outline at RTL freeze (section Outline), but
the 900 MHz partition floorplan still sized its core from the synthesized
area at 53% utilization, and only the 1,000 MHz grade ran that script with
the core replaced by a fixed figure. Releases 1.1, 1.2 and 1.4 had the
frozen outline only because synthesis returned the same area. One site
more of core width would have given a partition of 130.140 x 130.140 um,
a die 310.284 um wide and other east pins, and no step would have failed:
the CI floorplan check accepted 53% within 3% and any aspect within 1.2,
and the locked goal held only the die area at most, which a smaller
outline meets. The grade's own synthesis shows the case: it fills 53.2% of
the frozen core, where the release 1.1 netlist fills 53.0%.

The change
----------

Commit 7515436 (with 412b59b, which names it in the release checks):

- ``flow/lu_bank_floorplan.tcl`` sets the core of 129.006 x 129.060 um
  and prints the share of it that the netlist fills; nothing is sized from
  synthesis any more. The 1,000 MHz grade runs the same script, and
  ``flow/lu_bank_1000_floorplan.tcl``, which replaced the script's line,
  is gone. The top's die follows from the partition outline as before.
- ``scripts/check_floorplan.py`` holds the die to 130.086 x 130.140 um at
  a partition and 310.176 x 272.160 um at the top, within 5 nm, in its
  full checks (CI's ``ci-lu_bank``, ``check-floorplan-aksu_luf`` and
  ``ci-lu_bank_1000``) and in an outline-only mode. ``make
  check-outlines`` runs that on the floorplans of ``lu_bank``,
  ``aksu_luf``, revision B and ``lu_bank_1000`` in CI; ``make
  check-outlines-1000`` on the grade's top in ``make signoff`` alone,
  since CI lays out no partition beyond placement and that floorplan reads
  the grade's routed partition. ``make check-outlines-selftest`` sees the
  check fail on the bad floorplans of the floorplan check's cases (both
  items of the partition, the height of the top).
- The locked limits of every level, with ``die_width_um`` and
  ``die_height_um``, are copied into ``signoff/``.
- ``make released-unchanged`` and ``make released-unchanged-1.3`` compare
  the ten files that this change revised (the floorplan script, the
  removed grade script, both grade fragments, the floorplan check and the
  five limits files) with commit 7515436, and the rest with the release
  commits as before. The selftest sees the revised files fail against
  7515436^.

Clean run
---------

One ``make signoff THREADS=8`` in a fresh clone of commit 412b59b with an
empty build folder ran from 19:30 to 21:01 (91 minutes) and passed 82 of
its 83 steps. The one that failed is ``make route-overflow-b``, revision
B's overflow count (1, 0 and 2 tracks), which stays open in
``signoff/pending``. The lock check is not applicable in a clone outside
the project's folder, so each run compared its limits files as copied.

=================  ==================  =======================================
Configuration      Verdict             Outline (die_width_um, die_height_um)
=================  ==================  =======================================
``lu_bank``        SIGNOFF PASS, 28    130.086 x 130.140 um
``aksu_luf``       SIGNOFF PASS, 29    310.176 x 272.160 um
``aksu_luf_eco``   SIGNOFF PASS, 30    310.176 x 272.160 um
``lu_bank_1000``   SIGNOFF PASS, 29    130.086 x 130.140 um
``aksu_luf_1000``  SIGNOFF PASS, 30    310.176 x 272.160 um
``aksu_luf_b``     SIGNOFF PASS, 30    310.176 x 272.160 um
=================  ==================  =======================================

The floorplans gave the frozen core at both partitions and the frozen die
at all three tops, and ``make check-outlines`` and ``make
check-outlines-1000`` passed on all five floorplans. Every routed layout
kept its checksum: the five released layouts those of the clean run of
3be43ad (``make released-layouts``), and revision B's that of the working
layout of commit 28e244d (``1f1129ff...``). Setup and hold slack, power
and IR drop of all six configurations equal records 018, 020 and 022, so
those records' figures stand. ``make released-unchanged`` passed on 118
files of 744f7f1 and ``make released-unchanged-1.3`` on 148 of 78d0aaa,
with the ten revised files equal to 7515436, and the Makefile keeps all
379 lines of 78d0aaa and adds 20.

``make ci THREADS=6`` on a clean clone of 412b59b, beside the clean run:
36 passed, 0 failed, about 17 minutes. ``.ci/run`` with an empty HOME on a
clean clone of 12b0e33, which adds the clock-pair report and documents: 36
passed, 0 failed, 12 minutes.

``signoff run signoff/aksu_luf_b.toml --release -j 6`` on the databases of
the clean run: SIGNOFF PASS, 30 checks, 16 minutes (the lock check does not
apply in the clone; record 022's release run in the project's folder
counted it as the 31st).

``make clock-pairs`` on the sign-off folders of the clean run gave the
skew that the integration notes give (section Clocks and resets). Its
timing reproduced each sign-off timing run's worst setup and hold slack,
which the script requires.

No script or patch of an ECO or metal change became unused: release 1.2's
metal change applies to release 1.1's routed top, which is unchanged.

Verdict lines
-------------

::

  SIGNOFF PASS lu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS lu_bank_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS aksu_luf_1000: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS aksu_luf_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
  82 passed, 1 failed

  release run:
  SIGNOFF PASS aksu_luf_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

  make clock-pairs (scripts/clock_skew.py), slacks in ps:
  release  configuration    corner     setup c->a      hold c->a     setup a->c      hold a->c
  1.1      aksu_luf         FF              363.8           77.7          727.9           36.9
  1.1      aksu_luf         SS              242.2          150.8          323.8          127.3
  1.2      aksu_luf_eco     FF              363.8           77.3          727.8           37.2
  1.2      aksu_luf_eco     SS              242.2          150.1          323.1          127.8
  1.3      aksu_luf_1000    FF              289.5          107.8          630.0           13.0
  1.3      aksu_luf_1000    SS              153.1          205.6          220.0           76.1
  1.4      aksu_luf_b       FF              356.5           88.0          727.7           34.0
  1.4      aksu_luf_b       SS              218.7          167.6          379.7          117.3

  margin 10.0 ps
  release  configuration    corners      axil_clk late (ps)    axil_clk early (ps)
  1.1      aksu_luf         FF,SS                        67                     26
  1.2      aksu_luf_eco     FF,SS                        67                     27
  1.3      aksu_luf_1000    FF,SS                        97                      3
  1.4      aksu_luf_b       FF,SS                        78                     24

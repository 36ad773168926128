Hand-off views
--------------

The tile is handed over as one folder, ``build/handoff/``, that holds the
assembled GDS, the abstracts and timing views of both levels, the netlists
and parasitics that sign-off judged, and the constraints of both modes. You
build it with ``make handoff`` once ``make signoff`` has passed. The target
takes the final databases (``8_final``) and the sign-off runs' outputs as
they are and never reruns a stage of either level. If a file that it copies
is missing, make stops and names it.

The target makes the tile's abstract and the constraint files itself, and
copies everything else. The tile's abstract is written by
``flow/aksu_luf_abstract.tcl``, one corner a session, with the partition
instances timed by the partition's view of the same corner. Its logs go to
``build/aksu_luf/logs/abstract_<corner>.log``, and those of the constraints
to ``build/handoff_logs/``.

Files
~~~~~

=======================  ==========================================  ==========================================
File                     Made from                                   Use
=======================  ==========================================  ==========================================
``aksu_luf.gds``         ``build/aksu_luf/8_final.gds``              tape-out and tile assembly, with the
                                                                     partition's layout in ``u_bank0`` to
                                                                     ``u_bank3``
``aksu_luf.lef``         top's ``8_final`` at SS                     the tile as a block in the next level's
                                                                     floorplan, routing and checks
``aksu_luf_SS.lib``,     top's ``8_final`` on its extracted wires,   timing of the tile as one cell
``aksu_luf_FF.lib``      one session a corner
``lu_bank.lef``          ``build/lu_bank/abstract/``                 the partition as a block where the
                                                                     top's DEF or netlist is read
``lu_bank_SS.lib``,      ``build/lu_bank/abstract/``                 timing of the top with the partition as
``lu_bank_TT.lib``,                                                  a cell
``lu_bank_FF.lib``
``aksu_luf.v``,          ``build/signoff/<level>/layout/final.v``    gate simulation, equivalence and flat
``lu_bank.v``                                                        timing
``aksu_luf_<C>.spef``,   ``build/signoff/<level>/parasitics/``,      flat timing at corner ``<C>``
``lu_bank_<C>.spef``     for ``<C>`` = SS, TT and FF
``aksu_luf.func.sdc``,   ``constraints/<level>.func.sdc`` read on    functional timing of the netlists
``lu_bank.func.sdc``     ``8_final``
``aksu_luf.shift.sdc``,  ``constraints/<level>.shift_flow.sdc``      scan shift timing of the netlists
``lu_bank.shift.sdc``    read on ``8_final``
``MANIFEST.tsv``         ``scripts/handoff_manifest.py``             size, SHA-256 and source of every other
                                                                     file
=======================  ==========================================  ==========================================

The netlists are the ones that the sign-off runs wrote, not the flow's
``8_final.v``. They leave out the fillers and other cells without signal
pins, and their instance and net names are those of the SPEF files. Because
the PDK has one set of extraction rules, the three SPEF files of a level
carry the same values.

For flat timing you link ``aksu_luf`` from both netlists and read the
partition's SPEF once for each instance, as in the Deliverables section.

Tile views
~~~~~~~~~~

The tile's Liberty views are written from a copy of the functional
constraints without ``set_driving_cell``, because the timing model would
otherwise count the port driver into every arc. They therefore hold
functional mode only, with ``scan_en`` and ``test_mode`` low. The LEF comes
from the SS session. No TT view of the tile is made.

To try the tile's views before the top is routed, you can name an earlier
stage, for example ``make abstract-aksu_luf HANDOFF_STAGE=6_global_route``.
Its wires are then estimated from the global route instead of extracted.

The timing model writes the latest register's latency as the late clock
tree path of each clock pin. The late tables of ``clk`` and of ``axil_clk``
are moved so that at zero input slew they give the mean latency of that
clock's registers in the tile, with their slope kept. The partitions'
registers are left out of the mean, as they are for the port budgets. The
early tables already give about the earliest register's latency and are not
moved. Each session reports the latencies and the move in
``build/aksu_luf/reports/abstract_latency_<corner>.rpt``.

Constraints
~~~~~~~~~~~

The SDC files are written by ``write_sdc`` after the constraints are read
on the final database at SS and FF with the clock tree built, as in the
flow's stages after clock tree synthesis. Every port budget is therefore
written against ``-reference_pin`` of the register that ``at_mean_arrival``
chose, and the files need no helper script when you read them. The
``-library`` that ``write_sdc`` gives each ``set_driving_cell`` names the SS
library, so it is taken out, and the files read at every corner.

The shift files come from the flow's shift constraints, which leave
``scan_en`` free and time it as a scan input, so that hold is checked on the
shift paths. The tester holds ``scan_en`` high for the whole shift, as
``constraints/<level>.shift.sdc`` states, and sign-off times shift mode
with that file.

Checking the folder
~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with the manifest, which fails if any expected file is
missing or empty. To check a copy of the folder later, for example after a
transfer, run::

  make handoff-check

or run the script alone::

  python3 scripts/handoff_manifest.py --check build/handoff

Each file is reported as ``ok``, ``missing``, ``empty`` or ``changed``, and
the check ends with ``PASS`` or ``FAIL``. ``MANIFEST.tsv`` has the columns
``file``, ``bytes``, ``sha256`` and ``source``. A file in the folder that the
manifest does not list is named in a note when the manifest is written.

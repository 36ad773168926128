Partition views against the extracted partition
===============================================

The top is timed with the Liberty views of ``lu_bank``, one for each corner,
which the abstract writes from the routed database and its extracted SPEF.
Sign-off takes these views as given, so ``make check-views`` compares them
with the extracted partition at SS and FF. You run it after the views::

  make check-views THREADS=2
  make check-views-selftest THREADS=2

The first target times the routed partition in a layout session of one
corner (``scripts/check_views.tcl``, about 5 s a corner on four threads),
with the partition's constraints less the port drivers and with the tool
layer's hooks, as the abstract session reads them. The port budgets and the
clock uncertainty are cleared. The figures are taken at clock slews of 0, 40
and 80 ps, data slews of 0 and 40 ps and output loads of 0, 10 and 20 fF,
which span what sign-off allows a clock pin and the partition nets of the
placed top (up to 19 fF). Every input is timed from an edge at zero, the
outputs' figures too, and each input's setup and hold are read from the
paths that start at it. Before each figure the session reads the
parasitics again (see below). ``scripts/check_views.py`` then reads each
figure off the view at the same slews, with the output pin's own
capacitance added to the load:

===============  ===========================  ==============================
Port             View                         Extracted partition
===============  ===========================  ==============================
outputs          ``rising_edge``, early and   arrival of each edge at the
                 late, rise and fall          port, early and late
inputs           ``setup_rising``,            worst setup and hold from each
                 ``hold_rising``              edge, over all capture
                                              registers
``clk``          clock tree path max and min  register latency mean and min,
                 (mean of rise and fall)      as the abstract's report reads
                                              them
===============  ===========================  ==============================

The clock tree path is read as the mean of its rise and fall tables,
because the abstract moves them that way and the top's tree script reads
them so. A figure fails where view and layout differ by more than 3 ps or
2% of the extracted figure, whichever is larger. 3 ps is the hold margin to
which the top's tree stage repairs, and 2% is half the 4% by which sign-off
reads late data slower than the cell tables. You can point the check at
other views with ``VIEW_LIB_DIR``, ``VIEW_SPEF_DIR`` and ``VIEW_DB``.

The top's constraints derate the view's arcs as they derate any cell. A
one-cell top with the SS view read the late clock-to-output of
``cand_valid`` at zero slew and load as 304.0 ps plain and 319.2 ps with
derates of 0.95 and 1.05, in the layout tool and in OpenSTA alike. The
check therefore derates the clock-to-output arcs in the same way before it
compares them. Setup, hold and the clock tree path take no derate at the
top and are compared as written.

Views written from the timed layout
-----------------------------------

The abstract (``flow/lu_bank_abstract.tcl``) now writes the timing model,
moves its max clock tree path as before, and then times the extracted
partition at every index point of two kinds of table and writes the
figures in (``flow/view_tables.tcl``):

- the late clock-to-output (the ``rising_edge`` groups without an
  ``sdf_cond``): the late arrival at the port, at the clock slew and load
  of the index less the pin's own capacitance, divided by the top's late
  derate of 1.05, which the top puts back;
- the setup (``setup_rising``): the period less the slack from each edge
  of the input, at the clock slew and data slew of the index.

Each output and input takes the load or slew of the same place in its own
index list at once. The early clock-to-output, hold, transitions and the
clock tree path stay as the model wrote them. The SS, TT and FF views take
526 tables each: 111 outputs at 5 or 6 clock slews and up to 7 loads, and
152 inputs at 8 clock slews and 8 data slews. The three corners take 15 s
together on four threads a corner.

Two properties of the layout session's timing shaped both the abstract and
the check, which share the timing procedures (``flow/boundary_timing.tcl``):

1. **Stale crosstalk windows.** The session reads each net's crosstalk from
   the timing windows of its neighbours as they stood when it was last
   timed, and a change of clock slew, load or input delay does not renew
   them all. The same point therefore read differently after different
   histories: the late rise of ``xout_data[33]`` at 40 ps of clock slew and
   the pin's own load read 341.9 ps after the loads had stepped through 0
   to 46 fF at 40 ps, and 337.0 ps in a session that set the point at once;
   the rising setup of ``cmd_valid`` at zero slews read 19.8 ps in a fresh
   session and 29.8 ps after every other input had been timed alone in
   turn, with its hold. Setting the tool layer's timing hook again, the
   clock propagation or the derates did not renew the windows; reading the
   parasitics again did.
   Both scripts therefore read the parasitics again before every figure.
2. **Inputs timed together.** Timed alone, with the others untimed, an input
   that meets other inputs at a gate reads what the others' stale windows
   leave. Both scripts now time every input from an edge at zero and read
   each input's setup and hold from the paths that start at it, and time
   the outputs in the same state. This is also the state of the
   partition's sign-off, where every input has the same budget.

The check's definition changed with it: its earlier figures for
``cmd_valid``, ``xin_valid`` and ``piv_valid`` (below) were those of one
history, not of the layout.

Results
-------

``make check-views`` on the views of commit 5bd8e7e, written from the
routed partition of that commit, passes at both corners, and so does the
view check of the clean sign-off run of record 016 (commit 209df14), with
the same figures. The check prints
the spread of view less layout for each kind of figure over all ports and
points:

=================================  ================  ================
Figure                             SS (ps)           FF (ps)
=================================  ================  ================
clock tree path max, against mean  +0.00 to +1.29    -0.00 to +2.15
clock tree path min, against min   -0.76 to +0.86    -0.82 to +2.14
clock-to-output early              +0.50 to +1.23    +0.58 to +0.99
clock-to-output late               -0.87 to +0.39    -0.45 to +0.25
setup                              -0.01 to +0.01    -0.01 to +0.04
hold                               -0.01 to +0.01    -0.01 to +0.01
=================================  ================  ================

What the check still tests independently: the early clock-to-output, the
hold and the clock tree path, which the model writes and the abstract does
not touch; the late clock-to-output between index points (loads of 10 and
20 fF fall between them, and the table is read by linear interpolation);
and the writing of the tables and of the derate. The setup and the late
clock-to-output at the check's clock slews of 0, 40 and 80 ps and data
slews of 0 and 40 ps are index points, where the check and the abstract
time the same state: there they agree by construction, as the spread of
0.01 ps shows, and test only the bookkeeping. Hold agreeing to 0.01 ps in
the new state, where the model wrote it in its own session, shows that the
renewed state is the one that the model times.

First views, as the timing model wrote them
-------------------------------------------

The figures below come from the view check of the clean sign-off run
(record 015), on views whose min clock tree path is left as written, with
each input timed alone and no renewal of the windows. Both corners fail.
Each row gives the worst difference of the group, view less layout, over
all its ports and points:

=========  ======================  ==============  ==============
Group      Figure                  SS (ps)         FF (ps)
=========  ======================  ==============  ==============
clk        clock tree path         +0.9 (min)      +2.1 (max)
xout       clock-to-output early   +1.1            +0.9
xout       clock-to-output late    -14.0 (fail)    -7.4 (fail)
cand       clock-to-output early   +1.2            +1.0
cand       clock-to-output late    -13.7 (fail)    -7.3 (fail)
sts        clock-to-output early   +1.0            +0.8
sts        clock-to-output late    -11.8 (fail)    -6.7 (fail)
scan_out   clock-to-output early   +1.0            +0.9
scan_out   clock-to-output late    -9.0 (fail)     -5.9 (fail)
cmd        setup                   -8.6 (fail)     -5.6 (fail)
cmd        hold                    0.0             0.0
xin        setup                   -6.8 (fail)     -4.6 (fail)
xin        hold                    0.0             0.0
piv        setup                   -6.6 (fail)     -4.5 (fail)
piv        hold                    0.0             0.0
rst_n      setup                   -2.9            -3.6 (fail)
rst_n      hold                    0.0             0.0
scan_in    setup                   -3.3 (fail)     -4.0 (fail)
scan_in    hold                    0.0             0.0
=========  ======================  ==============  ==============

The first run of the check, on the views as the abstract then wrote them,
found the clock tree path min 46.0 ps (SS) and 32.9 ps (FF) below the
earliest register::

  FAIL SS clk clock tree path min against the register min at clock slew 0 ps:
  view 84.4 ps, extracted 130.4 ps, difference -46.0 ps, tolerance 3.0 ps

The abstract had moved the min tables by the same shift as the max tables
(-45.2 ps at SS, -32.1 ps at FF), although only the max was written long.
Written, the min reads 129.6 ps at SS and 89.8 ps at FF, within 0.8 ps of
the earliest register, so the abstract now moves the max tables alone, and
the clock pin passes at both corners. The max follows the registers' rise
in latency with the clock slew (176.8 ps at 0, 188.2 ps at 40 ps at SS).
Note that the top's tree script reads the view at zero slew, so at a pin
slew of 40 ps the partition's registers come about 11 ps (SS) later than
it aims. Taken apart, the rise table lies 6.4 ps (SS) and 4.0 ps (FF)
below the rising edge mean and the fall table as far above it, which
nothing reads today.

The late clock-to-output of the view, derated as the top reads it, is 1.5
to 3% short of the layout's, from 4 to 6 ps at the pin's own load to 14 ps
at 20 fF and 80 ps of clock slew (SS). As written, the arcs hold the
partition's derates but not the late-data share and coupling of the
sign-off aim: without the top's derate they are 20 ps short at SS and the
early ones 14 ps long. The early side, derated, agrees within 1.2 ps
everywhere.

Hold agrees to 0.0 ps at every input and point. Setup agrees within 1 ps
at most ports and points, but 15 inputs at SS and 29 at FF miss. The
largest misses are ``cmd_valid``, ``xin_valid`` and ``piv_valid``, whose
setup the view puts 5.5 to 8.6 ps (SS) low, and ``cmd_op`` and
``cmd_row2``, 3.0 to 6.0 ps high at zero slew. These inputs meet gates with other inputs, and their
figure depends on when the other inputs are taken to arrive. The rising
setup of ``cmd_valid`` at zero slew is 29.7 ps with the other inputs
untimed, 19.7 ps with them at the partition's budgets and 17.5 ps with all
at zero, against 22.1 ps in the view. The rest miss by 3 to 4.7 ps at 80 ps
of clock slew and 40 ps of data slew (``cmd_row``, ``xin_row``, ``rst_n``
and ``scan_in``, mostly at FF), because the view's setup falls 1 to 2 ps
faster with the clock slew than the layout's.

Selftest
--------

``make check-views-selftest`` writes two bad views into the build folder
and requires the line of each fault, which the real view of that corner
must not give. The FF view with the SS clock-to-output arcs, as a session
with both corners loaded writes it, fails with::

  FAIL FF xout_valid clock-to-output late rise at clock slew 80 ps, load 20 fF:
  view 424.6 ps, extracted 237.7 ps, difference +186.9 ps, tolerance 4.8 ps

and the SS view with its max clock tree path left 45 ps long with::

  FAIL SS clk clock tree path max against the register mean at clock slew 80 ps:
  view 242.7 ps, extracted 196.4 ps, difference +46.3 ps, tolerance 3.9 ps

A missing view or figures file ends the comparer with a ``FAIL ... cannot
compare`` line and exit code 1.

Not checked here: the TT view, points between the grid, and sign-off's own
timing of the extracted partition. The check reads the layout tool's timing
of it with the tool layer's hooks, and it reads the early arcs from the
groups that carry an ``sdf_cond``, as the views' header says.

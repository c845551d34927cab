Timing models against the netlist, on run 9's database
======================================================

The Liberty models of the hand-off views are meant for the top's early
timing, so every arc should equal the block's own extracted timing at its
corner or lie on the safe side of it. ``make model-compare`` found run 9's
models optimistic in setup, hold and early clock-to-output, and wrong by
about the insertion delay on the reset and scan ports. We changed the view
step and set the models against the netlist again, at SS and FF. Everything
here was made on run 9's final database (the clean ``make signoff`` at
cbf8cff), with the view and comparison scripts of 4e3ac60.

Cause
-----

OpenSTA's ``write_timing_model`` takes the SDC's derates out of the session
while it writes, so every arc of the model is nominal. With the derates
unset in the view session, the setup and hold that we compute for each port
equal the written arcs to 0.0001 ps (``rsp_ready`` rising, 96.61318 against
96.61317 ps at SS). The top derates the model's delay arcs like those of any
cell, which is why the late clock-to-output already matched to 0.01 ps. A
check arc is never derated, so each input's setup and hold missed 5% of its
internal path and of the clock latency.

The writer gives each output one clock-to-output arc, from the late
analysis, and the top's 0.95 early derate on it is not enough for the
block's shortest paths. A second arc between the same two pins does not
help, because OpenSTA reads it but times with the first one only (a test
library with arcs of 100 and 50 ps gave 95 ps in min analysis).

The writer also takes the clock latency off the setup of the resets and
``scan_in``, which the SDC bounds by a path delay that ignores latency. The
clock tree arcs were nominal as well, and OpenSTA reports them at the top
without a derate, so the block's insertion range looked 2 to 16 ps narrower
than it is.

Fix
---

After writing the model, the view session times every port once more with
the SDC's derates in place and moves each arc that is optimistic:

- Setup and hold take the derated figure of the port's worst path, found
  the way the writer finds its own.
- The reset and ``scan_in`` setups take the whole internal delay and check,
  with no latency taken off. They then hold whether the top reads them as a
  path delay or against the clock.
- The late clock-to-output table is raised, where needed, to the block's
  late time over 1.05 at the output's own pin load.
- The clock tree arcs take the block's derated earliest and latest
  insertion delay.

Each arc that is set lies 0.01 ps beyond the block's time, because OpenSTA
holds Liberty values in single precision and two outputs otherwise read
0.01 ps early. A second library a corner, ``jaipur_sfg_slow_min.lib`` and
``jaipur_sfg_fast_min.lib``, holds the same model with the early
clock-to-output (the block's early time over 0.95, the late table shifted
to it at the pin load). The top reads it with ``read_liberty -min`` beside
``read_liberty -max`` for the main library. The view step logs each change::

    views: slow min clock-to-output arcs moved on 294 of 294 tables, by -38.79 to -8.15 ps
    views: slow hold_rising arcs moved on 194 of 194 tables, by 5.27 to 21.23 ps
    views: slow setup_rising arcs moved on 214 of 214 tables, by 13.58 to 299.29 ps
    views: fast setup_rising arcs moved on 214 of 214 tables, by 7.79 to 198.29 ps

``make model-compare`` now reads both libraries of a corner, compares the
clock tree arcs with the block's own insertion delay, tables every port
class and fails when any model figure lies on the optimistic side. On run
9's views it reported 704 optimistic figures, and on the new views::

    model_compare: every model figure equals the netlist's or lies on its safe side

Result
------

Each entry is the range of the model's figure less the netlist's over the
class, in ps. Clocked ports compare the setup, hold or clock-to-output
figure, and the reset and scan ports, which the SDC bounds by a path delay,
compare its slack.

.. list-table::
   :header-rows: 1
   :widths: 17 21 8 14 13 14 13

   * - Port class
     - Check
     - Safe
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``core_clk`` inputs (88)
     - setup
     - >= 0
     - -30.04 to -16.73
     - 0.01
     - -18.40 to -10.45
     - 0.01
   * - ``core_clk`` inputs
     - hold
     - >= 0
     - -20.48 to -17.12
     - 0.01
     - -12.75 to -10.81
     - 0.01
   * - ``core_clk`` outputs (130)
     - clock to output, late
     - >= 0
     - -0.01 to 0.01
     - 0.01 to 0.02
     - 0.00
     - 0.01 to 0.02
   * - ``core_clk`` outputs
     - clock to output, early
     - <= 0
     - 16.33 to 36.83
     - -0.01 to 0.00
     - 9.12 to 20.51
     - -0.01 to 0.00
   * - ``ring_clk`` inputs (9)
     - setup
     - >= 0
     - -20.53 to -17.26
     - 0.01 to 0.02
     - -11.34 to -9.76
     - 0.01
   * - ``ring_clk`` inputs
     - hold
     - >= 0
     - -6.19 to -5.42
     - 0.01
     - -3.79 to -3.30
     - 0.01
   * - ``ring_clk`` outputs (9)
     - clock to output, late
     - >= 0
     - 0.00
     - 0.01
     - 0.00
     - 0.01
   * - ``ring_clk`` outputs
     - clock to output, early
     - <= 0
     - 8.13 to 9.27
     - -0.01
     - 3.68 to 4.58
     - -0.01
   * - Resets (2)
     - setup, path delay slack
     - <= 0
     - 49.19 to 277.03
     - -0.01
     - 31.79 to 173.22
     - -0.01
   * - ``scan_in`` (8)
     - setup, path delay slack
     - <= 0
     - 57.06 to 299.11
     - -0.01
     - 39.35 to 198.27
     - -0.01
   * - ``scan_out`` (8)
     - clock to output, path delay slack
     - <= 0
     - -310.19 to -60.17
     - -310.20 to -60.18
     - -207.39 to -40.67
     - -207.40 to -40.68
   * - Clock pins (2)
     - insertion delay, earliest
     - <= 0
     - 2.41 to 12.26
     - -0.01
     - 1.56 to 7.75
     - -0.01
   * - Clock pins
     - insertion delay, latest
     - >= 0
     - -16.48 to -3.01
     - 0.01
     - -11.23 to -2.09
     - 0.01

The ``scan_out`` arcs stay 40 to 310 ps pessimistic against the path delay,
since one clock-to-output arc must also hold when the top times the port
against the clock, and then the insertion delay belongs in it. A top that
reads only the main library, as a flow with one library list a corner does,
still gets the late arc for min analysis. We timed that case with the min
libraries left out, and the early clock-to-output was then optimistic by up
to 36.84 ps (SS) and 20.52 ps (FF) on ``core_clk`` outputs and 9.28 ps and
4.58 ps on ``ring_clk`` outputs, while every other class kept its figures
above.

Commands
--------

In ``/var/cache/jaipur_sfg/viewwork``, whose results folder links run 9's
final database (``W`` below)::

    make BUILD_DIR=$W/build/flow VIEWS=$W/views READBACK=$W/readback NUM_CORES=4 views
    make BUILD_DIR=$W/build/flow VIEWS=$W/views READBACK=$W/readback NUM_CORES=4 model-compare
    make BUILD_DIR=$W/before/flow VIEWS=/var/cache/jaipur_sfg/so9rel/build/views \
      READBACK=$W/before/readback NUM_CORES=4 model-compare
    make BUILD_DIR=$W/build/flow VIEWS=$W/views READBACK=$W/readviews read-views

The third command sets run 9's released views against the netlist and fails
as it should (704 optimistic figures). The GDS, LEF, netlist, SPEF and the
three SDC files of the new views are byte-identical to run 9's. The views'
logs are under ``$W/build/flow/logs/asap7/jaipur_sfg/base`` and the tables
in ``$W/readback/model_compare.md`` and ``$W/before/readback/model_compare.md``.

Not checked
-----------

- The comparison applies no external load, so the clock-to-output tables
  were checked at the output's own pin load only. The early tables are the
  late ones shifted, with the late path's slopes and slews.
- The models reproduce the block only under the block's own derate of 0.95
  and 1.05, which the top must apply to the block's delay arcs. The check
  and clock tree arcs already carry it.
- The models are written in functional mode. ``scan_in`` has no hold arc,
  and scan shift is timed with the netlist and the shift SDC.
- ``read-views`` read both main libraries with no disagreement. It did not
  read the min libraries then; it has read them since e136f38, and on run
  10b's views it found all four libraries with the same pins and arc kinds.
  Five of its readings could not be made in the scratch folder on run 9's
  database (final DEF, sign-off netlist, flow log and clock table are not
  there), none of them of the Liberty models.
- The views were not rebuilt in a full ``make signoff``.

On run 10b's database
---------------------

``make views`` and ``make model-compare`` then ran on run 10b's final
database (runs/signoff_run10.rst), in a worktree at d4c31f9. The view step
moved these arcs at SS (the FF figures are smaller)::

    views: slow min clock-to-output arcs moved on 294 of 294 tables, by -32.23 to -8.38 ps
    views: slow hold_rising arcs moved on 194 of 194 tables, by 5.11 to 23.30 ps
    views: slow setup_rising arcs moved on 214 of 214 tables, by 13.60 to 314.39 ps

and the comparison ended::

    model_compare: every model figure equals the netlist's or lies on its safe side

Every class lies within 0.02 ps of the netlist on its safe side at SS and
FF, except ``scan_out``, whose clock-to-output keeps the insertion delay and
is 58 to 339 ps pessimistic against its path delay at SS (37 to 236 ps at
FF).

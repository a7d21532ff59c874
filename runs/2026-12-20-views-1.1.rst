Views for release 1.1 and the abstract's M8 and M9
===================================================

Release 1.1 is a metal-only change of the 1.0 layout, and its final database
will sit in a results folder of its own (``eco_1_1``). ``make views`` and ``make
trial-top`` now take that folder and their output folders as variables, ``make
compare-lef`` holds one abstract to another, and the abstract's M8 and M9
obstructions were changed so that a top can land its grid on the block. All of
it ran on commit ``4d6167d`` with 4 threads. ``make gds`` rebuilt the 1.0 layout
from an empty build folder in 2 min 24 s. No 1.1 results exist yet, so no 1.1
views were written.

Views from another results folder
---------------------------------

With the defaults, ``make views`` wrote the same views as the release run. The
LEF (before the change below), the three models, the netlist and the SPEF had
the release record's checksums. The GDS is never byte-equal from one build to
the next. Record by record, it differed from another build of the 1.0 layout
only in the date fields of its library and of its 260 structures.

We then pointed ``VIEW_RESULTS`` at a folder that links to the 1.0 final files,
with ``VIEW_DIR=build/views-copy`` and ``TRIAL_DIR=build/trial_top-copy``. The
layout was not rebuilt, the trial top passed at every corner, and every view
and the manifest came out byte-equal to the default folder. For 1.1 the command
will be::

   make views VIEW_RESULTS=build/flow/results/asap7/iqc/eco_1_1 \
     VIEW_DIR=build/views-1.1 TRIAL_DIR=build/trial_top-1.1 FLOW_THREADS=4

Today that folder is missing, and the target stops before writing anything::

   views: no build/flow/results/asap7/iqc/eco_1_1/6_final.odb

Comparing abstracts
-------------------

Two abstracts are equal when they match line by line once whole-line comments
are dropped. The only comment the writer puts in is its name and version, which
can change between releases without changing the abstract. ``make compare-lef``
passed on the default folder against the second one (4,187 lines besides
comments). The script exits 1 on a difference and 2 on a file it cannot take
as an abstract.

.. list-table::
   :header-rows: 1

   * - second abstract
     - outcome
   * - ``cap_data[0]`` moved 0.096 um up the west edge
     - exit 1, the diff of its ``RECT`` line and ``differences in PIN cap_data[0]``
   * - only the version in the header comment changed
     - equal, exit 0
   * - the file cut in half
     - exit 2, ``no END LIBRARY statement, so no complete abstract``
   * - a file that does not exist
     - exit 2, ``No such file or directory``

Obstructions on M8 and M9
-------------------------

The 1.0 abstract has one obstruction over the whole block on each of LVTN,
LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M9. Its supply pins are 8 M9 and 7 M8
straps of each net, 1.6 um wide on a 21.6 um pitch. The M9 straps end 2.15 um
inside the south edge and the M8 straps 2.16 um inside the west and east
edges. The routed DEF has no signal wire on M8 or M9, only these straps and
their vias. So the obstructions cover every supply pin on its own layer, and
no pin reaches the edge. The integration notes told the top to join its grid
on M9, which such an abstract forbids.

We tried that on two copies (R0 and MY) with the router. A top grid was put on
M8 and M9, with a grid of its own over each copy whose M9 straps lie on the
block's, and the router's DRC check was run. A signal wire was then drawn on M8
and on M9 over each copy, clear of the straps, and the check was run again.

.. list-table::
   :header-rows: 1

   * - abstract on M8 and M9
     - block straps under a grid strap
     - DRC with the grid
     - signal wires refused
   * - obstruction for every net (1.0)
     - 32 of 32
     - 32 shorts
     - 4 of 4
   * - no obstruction
     - 32 of 32
     - 0
     - 0 of 4
   * - obstruction marked ``EXCEPTPGNET``
     - 32 of 32
     - 0
     - 4 of 4

The 1.0 abstract was wrong for such a top. Dropping the two obstructions lets
the grid on, but it also lets the top's signals over the block, where no view
holds their coupling. ``scripts/write_views.tcl`` now marks the M8 and M9
obstructions ``EXCEPTPGNET``, and the notes say what the abstract does. The new
abstract (``7c9e4b2a5a83``, 79,734 bytes) differs from 1.0's (``fb71f93af28c``)
in exactly these two lines::

   -    LAYER M8 ;
   +    LAYER M8 EXCEPTPGNET ;
   -    LAYER M9 ;
   +    LAYER M9 EXCEPTPGNET ;

The grid generator treats a marked obstruction like a plain one for a core
grid, and it cuts the core grid at the copies with any of the three abstracts.
The grid over each copy is therefore a macro grid. It joins the rest only
through the block's straps, which the generator does not count, so the trial
builds the grid untrimmed.

Checks of the trial top
-----------------------

``scripts/trial_top.tcl`` now requires an obstruction over the whole block on
M1 to M7 that blocks every net, one on M8 and M9 that blocks signals only, and
the supply straps at the count, width, pitch and offsets of the notes in R0 and
in MY. ``scripts/trial_grid.tcl`` runs the grid trial above and fails unless
every strap of both copies lies under a grid strap, the grid draws no DRC
violation and all four signal wires are refused. On the new views::

   trial top: supply straps 8 VDD on M9, 7 VDD on M8, 8 VSS on M9, 7 VSS on M8, 1.6 um wide on a 21.6 um pitch
   trial top: slow 0 misses
   trial top: typical 0 misses
   trial top: fast 0 misses
   trial grid: 0 DRC violations with the grid
   trial grid: 4 of 4 signal wires over the copies refused, 4 DRC violations with them
   trial grid: 0 misses

Each check failed on a copy of the views with a bad abstract:

.. list-table::
   :header-rows: 1

   * - abstract
     - trial top, each corner
     - grid trial
   * - 1.0's
     - 4 misses: M8 and M9 block the supply grid, and no obstruction for signals only
     - 10 misses, the first ten of 32 shorts
   * - no obstruction on M8 and M9
     - 2 misses, no obstruction for signals only
     - 4 misses, every signal wire passed
   * - one ``VDD`` M9 strap 0.096 um east
     - 2 misses, the strap in R0 and in MY
     - 2 misses, 7 of 8 ``VDD`` straps under the grid in each copy

Not checked
-----------

No 1.1 views were written or compared, because the 1.1 results do not exist
yet. Sign-off was not run, because the layout did not change. The grid trial
shows what the router's own grid generator and DRC check make of the abstract.
It builds no rings or pads, and the DSP top's tools were not tried. The GDS,
netlist and SPEF views were not read by the trial.

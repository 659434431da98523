Hand-off
========

Integration receives each level as a set of files in ``build/handoff/<level>``,
written from the level's finished build by ``make handoff`` once both levels
are finished (``make all``). ``build/handoff/MANIFEST.txt`` lists them with
their size and sha256. The lane comes with its abstract and timing views,
because the top places it four times and integration may time the top with
the views or flat with the lane's own netlist and parasitics.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``<level>.gds``
     - layout with the cells' layouts, and at the top the lane's
     - ``6_final.gds``, copied
   * - ``<level>.def``
     - placed and routed design
     - ``6_final.odb``, written
   * - ``<level>.v``
     - netlist without supply pins
     - ``6_final.odb``, written
   * - ``<level>.pg.v``
     - netlist with the supply connections of every instance
     - ``6_final.odb``, written
   * - ``<level>.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of each corner
     - ``6_final.odb``, extracted with the kit's rules
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode
     - ``constraints/<level>.<mode>.sdc`` read with ``<level>.v``, written
   * - ``valu_lane.lef``
     - abstract of the lane
     - the abstract stage, copied
   * - ``valu_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views of the lane
     - the abstract stage, copied

The DEF and the plain netlist are written from the database, and each must
equal the flow's ``6_final.def`` and ``6_final.v`` byte for byte. A difference
means that the database and the flow's copies are of different runs (a level
being rebuilt while the hand-off reads it), and the hand-off fails on it. The
GDS is written by KLayout from ``6_final.def`` in the finish stage and is
copied without such a check.

Parasitics
----------

The wires are extracted from the database with ``extract_parasitics`` and
``rcx_patterns.rules``, as the abstract stage does. The kit's rules hold one
RC model, and extraction takes no corner, so one extraction is written three
times and the three files are equal. The abstract stage extracts once in each
corner's session and gets three files that differ only in the sixth digit. The
files are kept per corner, so that integration's set-up stays the same with a
kit whose rules have corners.

Constraints
-----------

The SDC of each mode is written by the layout tool (``write_sdc``) rather than
copied, for two reasons. The mode files source the flow SDC by a path inside
the repository and the sign-off command's helper by a path on our machines,
and integration has neither. The helper also sets every port budget against
the register nearest the mean clock arrival of the layout, which is only known
once the netlist and its parasitics are read. The written file names that
register (``-reference_pin``), so the budgets are fixed for exactly the netlist
and parasitics that are handed off.

Each mode is read in one session with the handed-off netlist, the SPEF of all
three corners, the trees taken as built (``::clock_tree_built``) and the clocks
propagated, so the helper picks the register nearest the mean at every corner
at once. The top reads the lane's views of each corner. The writer names the
slow library of each driving cell, which a session of another corner lacks, so
that name is taken out of the file. The written file is then read back in a
second session, and it must give the same worst setup and hold slack for every
clock and corner as the mode file.

Note that sign-off reads each mode in one session per corner, where the helper
may pick a different register at each corner. The budgets of the written file
can therefore differ from sign-off's by the distance of its register from the
mean at that corner.

Manifest
--------

``MANIFEST.txt`` begins with comment lines that name the generating script,
the commit (``git rev-parse HEAD``) and whether the tree was clean, with the
changed files listed when it was not. Then follows one line per file:

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
   * - ``file``
     - a handed-off file below ``build/handoff``, with its size in bytes and
       its sha256
   * - ``source``
     - a build result or constraint file that was read, with its size and
       sha256
   * - ``fault``
     - a file that could not be written or did not pass its comparison, with
       the reason and the log to read

The hand-off writes what it can, lists every fault and then fails. Each step
logs to ``build/<level>/logs/handoff_*.log``. ``HANDOFF_LEVELS`` limits the
levels, and ``scripts/handoff.sh LEVEL...`` runs without make when ``PNR_RUN``
and ``TECH`` are set.

Runs
----

On the lane of run r13 (the first build with the pin band, 8 router
violations after fill) and the top of run r12f, ``make handoff`` took 50 s at
4 threads. The lane's 13 files were written without a fault, its DEF and
netlist equal to the flow's, and both written SDC files gave the same slack as
the mode files. The top failed with five faults. Its extraction stops on 12
faults of the layout (``RCX-0577``, the shorts at the lanes' pin edges), so it
has no SPEF, and its two SDC files were written on unextracted wires. A
database joined with the r12 DEF of the lane, in a folder of links, failed on
``valu_lane.def`` as the check intends.

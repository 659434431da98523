r08 and r09: the top's spine, its grid and the lane pins
========================================================

The first global route of the top (r08, lanes of r07) stopped with 97,872
tracks of overflow, almost all of it in the spine's east half:

::

    [WARNING GRT-1285] 2805 nets must cross the edge of the area from
    (0.0, 0.0) to (169.9, 374.8) um, but at these settings the router counts
    1287 tracks across it, so the route can't finish.

The two rows of line-buffer macros filled the spine's east 107 um with only
2 um to the lane edges and 10 um between the rows. The macros block M1 to
M4, so the wires from the east lanes' pins and the spine's own wires past
the buffers had little more than M6 over the rows. The rows now stand 8 um
off the lane edges and 20 um apart, which makes the spine 96.12 um tall and
the die 260.064 x 396.360 um. Global routing then left 19 tracks of overflow
(r09).

.. list-table::
   :header-rows: 1

   * - run
     - rows to lanes
     - between rows
     - die (um)
     - overflow (tracks)
   * - r08
     - 2 um
     - 10 um
     - 260.064 x 374.760
     - 97,872
   * - r09
     - 8 um
     - 20 um
     - 260.064 x 396.360
     - 19

The detailed route of r09 left 85 violations. 61 were the grid's own: M8
and M9 straps of 1.6 um stood 0.4 um apart, where the kit wants 1 um beside
wires of 1 um or more over a long run, and the straps now keep 1 um. 12 were
V6 cuts of VSS 1 nm apart, where the grid had stretched an M6 strap from the
channel between the lanes over a lane's own M6 pin to reach an M7 strap and
then cut vias from both. M6 is now closed in that channel while the grid is
built, and the channel keeps no M6 straps. The last 12 were end-of-line and
spacing conflicts on M6 at four pairs of neighbouring lane control pins,
which sit on every second M5 track, and the ECO stage's second route of
their nets left them as they were. A trial with the control pins on every
third track (r10) left 23 violations instead, spacing on M5 between the
top's wires and the lanes' pins and three shorts on M6, so the pins stay on
every second track and the conflicts stay open.

The stage reports of r03 to r09 called their timing after routing
extracted, but extraction does not reach the timer without a SPEF file, so
those figures had no wire parasitics. The route and ECO stages and the
lane's timing views now read the extracted SPEF. The ECO stage of r07 repaired
against those figures, and its report showed slack that the routed lane did
not have. Sign-off's own timing of the r07
lane met setup by 21.1 ps and hold by 3.4 ps.

Run top_014: supply spacing faults at the notch that the route left uncounted
=============================================================================

The top's detailed route and its hold ECO each warned that 26 violations between fixed shapes were left out of
their count, the first of them a metal spacing fault on M8. Both stages reported zero markers, no record named the
26, and sign-off's DRC had drawn only 463 of the top's 2,312 windows. This run lists them, looks for them in the
GDS, and removes them from the grid.

Listing them
------------

``scripts/drc_list.tcl`` runs the router's design rule check on a stored database, names the supply shapes and
obstructions that each marker touches, writes a table beside the report, and fails when it finds any marker. You
run it in the router with the database and the report file in ``DRC_DB`` and ``DRC_REPORT``. It found the same
26 markers, in the same report, on the final database of the development checkout and on that of release 1.0
rebuilt from a clean checkout of commit ``4189f7a``, whose final DEF has the same checksum:

.. code-block:: text

   drc_list: 26 violations
   drc_list:   1  Metal Spacing    M8   (338.3120 175.5630) (339.1200 177.5630)  net:VDD obstruction:
   drc_list:        VDD stripe (0.540 175.563) (338.312 177.563)
   drc_list:        VDD via via7_8_544_2000_25_7_80_80 (337.768 175.563) (338.312 177.563)
   drc_list:        obstruction (339.120 169.560) (678.240 339.120)
   ...
   drc_list: 26 x Metal Spacing on M8
   drc_list: FAIL, 26 violations in build/mlse_top/6_final.odb

Every marker lies between the end of a 2 um VDD strap on M8, which runs from x = 0.54 to 338.312 um, and the
obstruction that the router puts over the notch (x from 339.12 to 678.24 um, y from 169.56 to 339.12 um). A V7
array of 25 by 7 cuts joins each strap end to the last VDD M7 strap of the core grid (x = 337.768 to 338.312 um).
The marker box spans the gap from x = 338.312 to 339.12 um at the height of the strap, and the table gives that
height. The last column says what the merged GDS holds at the spot.

.. list-table::
   :header-rows: 1

   * - marker
     - rule
     - layer
     - y (um)
     - shapes
     - in the GDS
   * - 1
     - Metal Spacing
     - M8
     - 175.563 to 177.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 2
     - Metal Spacing
     - M8
     - 181.813 to 183.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 3
     - Metal Spacing
     - M8
     - 188.063 to 190.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 4
     - Metal Spacing
     - M8
     - 194.313 to 196.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 5
     - Metal Spacing
     - M8
     - 200.563 to 202.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 6
     - Metal Spacing
     - M8
     - 206.813 to 208.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 7
     - Metal Spacing
     - M8
     - 213.063 to 215.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 8
     - Metal Spacing
     - M8
     - 219.313 to 221.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 9
     - Metal Spacing
     - M8
     - 225.563 to 227.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 10
     - Metal Spacing
     - M8
     - 231.813 to 233.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 11
     - Metal Spacing
     - M8
     - 238.063 to 240.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 12
     - Metal Spacing
     - M8
     - 244.313 to 246.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 13
     - Metal Spacing
     - M8
     - 250.563 to 252.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 14
     - Metal Spacing
     - M8
     - 256.813 to 258.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 15
     - Metal Spacing
     - M8
     - 263.063 to 265.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 16
     - Metal Spacing
     - M8
     - 269.313 to 271.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 17
     - Metal Spacing
     - M8
     - 275.563 to 277.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 18
     - Metal Spacing
     - M8
     - 281.813 to 283.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 19
     - Metal Spacing
     - M8
     - 288.063 to 290.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 20
     - Metal Spacing
     - M8
     - 294.313 to 296.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 21
     - Metal Spacing
     - M8
     - 300.563 to 302.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 22
     - Metal Spacing
     - M8
     - 306.813 to 308.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 23
     - Metal Spacing
     - M8
     - 313.063 to 315.063
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 24
     - Metal Spacing
     - M8
     - 319.313 to 321.313
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 25
     - Metal Spacing
     - M8
     - 325.563 to 327.563
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn
   * - 26
     - Metal Spacing
     - M8
     - 331.813 to 333.813
     - VDD strap and its V7 array, notch
     - strap end and array drawn, notch not drawn

In the GDS
----------

The same spots were looked at with KLayout in the merged GDS of both builds. At each, the M8 strap ends at
x = 338.312 um over its 175 V7 cuts, as in the database, and the outline on the boundary layer is the L with its
notch edge at x = 339.12 um. Nothing of any layer lies in the notch. The strap end is thus drawn 0.808 um from the
notch edge, but the other side of each fault, the notch, is not drawn, so the GDS on its own holds no spacing
fault and no deck that reads it alone can report one. The platform's KLayout deck, run on a clip of M6 to M9 from
the same GDS (x from 326 to 342 um, y from 163 to 339.12 um), gave no spacing marker on M8 or M9. Its only markers
away from the clip's edges were V6.M7.AUX.2 and V7.M8.AUX.2, once on every via cut of the grid.

The faults are real once the block is placed. The abstract blocks the L only and leaves the notch to the
equalizer (Integration notes, Hand-off views), so an M8 shape of the equalizer at the notch edge would stand
0.808 um from a 2 um strap, where the rule asks for 1 um.

Sign-off's DRC was not run for these spots. It draws its 10 um windows at random, ``--seed`` draws others, and no
setting of its configuration aims them. It spent about 45 of the 84 minutes of the top's run on eight threads
(run top_013), and its metal rules hold drawn shapes against drawn shapes, so no window could have shown these 26.

Cause
-----

M8 straps at least 1 um wide need 1 um of space to a shape that they face along 1.8 um or more, and the 2 um end of
a strap faces the notch edge along its whole width. The grid therefore stops every M8 strap of the upper half at
x = 338.12 um, 1 um short of the notch, and the VSS straps end there. The end of each VDD strap, however, lies on
the core grid's last VDD M7 strap, and the grid drew the full V7 array across the width of that M7 strap and
stretched the M8 strap to cover it. That put 27 strap ends at 0.808 um from the notch. The lowest of them (y from
169.313 to 171.313 um) faces the notch edge along only 1.753 um, where the rule asks for 0.04 um, so 26 were faults.

The detailed router counts the faults of its own wires. Faults among fixed shapes, such as a supply strap against
an obstruction, it only mentions, which is why the route and the ECO reported zero markers.

Fix
---

The grid stage (``flow/top/pdn.tcl``) now blocks V7 within 1 um of the notch while the grid is built, so the grid
leaves those 27 crossings without an array and the M8 straps at x = 338.12 um. It then draws at each of them a V7
array as wide as the overlap of the strap end and the M7 strap (0.352 um) allows, with the cut size of 32 nm, the
pitch of 80 nm and the enclosures of the grid's own arrays, which gives 25 rows of 4 cuts. In metal, 27 VDD M8
straps now end at x = 338.12 um instead of 338.312 um, and their 27 V7 arrays on the M7 strap at x = 338.04 um have
100 cuts instead of 175. Strap widths, pitches and offsets, the feed points and every other via are as before. The
grid stage's DEF differs from the old one in these 54 shapes and one via definition, and the bump feed points came
out the same byte for byte.

At 8.2 ohm a cut, each of those arrays rises from 0.047 to 0.082 ohm. A crossing there feeds 67.5 um2 of rows, at
most 0.21 mA at the tiles' 3.1 uA per um2, so the drop moves by under 0.01 mV.

Results
-------

The grid stage was run from a copy of the floorplan checkpoint into a build folder of its own, once with the old
script and once with the new one, and the check ran on each result.

.. list-table::
   :header-rows: 1

   * - database
     - router's check
     - platform deck on the clip, markers away from its edges
   * - final, development checkout
     - 26 (Metal Spacing on M8)
     - V6.M7.AUX.2 1,319, V7.M8.AUX.2 13,844 (merged GDS)
   * - final, release 1.0 rebuilt from a clean checkout
     - 26, the same report
     - \-
   * - grid stage, old script
     - 26, the same markers
     - V6.M7.AUX.2 1,319, V7.M8.AUX.2 13,844 (DEF streamed)
   * - grid stage, new script
     - 0
     - V6.M7.AUX.2 1,319, V7.M8.AUX.2 11,819 (DEF streamed)

The deck's V7 count falls by 2,025, the cuts that the 27 narrower arrays leave out, and it found no marker of a
new rule. The script failed on the old databases and passed on the new one:

.. code-block:: text

   pdn: 27 V7 arrays narrowed to fit at the notch
   drc_list: PASS, no violations in .../3_pdn.odb

Not run
-------

The full top flow with the new grid, from the scan stage to the final views, has not run, so the route's warning,
timing, the drop analysis and sign-off are still to be seen on it. That run is left for the next whole build of the
top. Sign-off's DRC did not run, and the platform's deck saw only the clip of M6 to M9 along the vertical notch
edge.

The other edges of the die carry no obstruction, so the router's check does not judge them. There the M8 straps
start and end 0.54 um inside the left and right edges, and the M9 straps 0.531 um inside the bottom and top edges,
which a neighbor's wide metal at the edge would face under the same 1 um rule. This run leaves them as they are.

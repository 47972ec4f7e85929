Layout pictures and the tile's placement density
================================================

The four pictures under ``runs/`` show each level placed and routed, with
the cells of each unit in their own colour and a legend to the right of the
die. ``make tile-image tile-image-routed top-image top-image-routed`` builds
them from the layout DEFs. Supplies and fill are hidden. The routed
pictures keep the signal wiring of the lower layers and hide the top
layers, whose long runs would cover the cells: M6 in the tile, where its
cyan tinted every unit, and M6 and M7 at the top, where the pink of M7
filled the spine column. The layer that is then most in view is named in
the legend (M4 in the tile, M5 at the top). At the top, hiding M6 also hides
the tiles' M6 shapes, so the tiles are pink in the routed picture and blue
in the placed one.

Most gates come out of synthesis unnamed (``_1234_``), and so do the
``remap`` gates of timing repair. Each of them takes the colour of the unit
that most of its neighbours belong to, found ring by ring out from the named
cells over nets of at most 16 pins. Port buffers, repair buffers, the clock
tree, taps and the cells that no ring reaches stay grey in the tile. In the
top, the port buffers and the clock tree have colours of their own and the
tiles keep their abstract's fill. The picture logs of the release run's
layouts (built from commit ``4573693``) give the count of cells left grey:

=================  ==============  ===============
picture            unnamed cells   left grey
=================  ==============  ===============
tile, placed       14,708          32
tile, routed       14,706          36
top, placed        5,673           1,641
top, routed        5,640           1,388
=================  ==============  ===============

In the placed tile, the response router, which holds the stitch buffers,
takes most of the core. The rotator sits at the west edge beside the segment
outputs, and the splitter, watermark gates, requester and store arbiter are
packed against the east edge near the neighbour links, the watermarks and the
configuration pins. In the top, each spine link sits at its tile boundary in
the east column. The AXI4-Lite interface lies at the north end, and each
tile's configuration registers lie in the column beside that tile.

Placement density of the tile
-----------------------------

Global placement is given a target density of the utilisation plus 0.02
(0.56, in ``flow/tile_global_place.tcl``), so that the cells spread over the
whole core. ``make tile-density`` bins the cell area of the placed and the
routed database over the core (1.080 to 96.336 um by 1.080 to 115.560 um)
in a 6 by 6 grid of bins 15.88 um wide and 19.08 um tall, and in a 10 by 10
grid of 9.53 by 11.45 um bins. Each cell's outline is clipped to the bins.
Taps and end caps are counted, fill is not, so the mean over all bins is the
utilisation of the placement report. The figures below are those of the
release run's layouts (built from commit ``4573693``).

Density of the placed tile in percent, 6 by 6 bins, north at the top:

======  ======  ======  ======  ======  ======
 42.1    54.9    54.2    53.2    51.0    33.4
 57.0    55.6    55.5    55.1    56.3    56.7
 55.2    53.6    52.7    49.5    55.6    61.1
 58.0    56.0    55.2    55.1    52.9    58.4
 59.0    56.1    53.7    55.7    56.1    59.2
 35.5    52.6    55.4    53.2    54.7    38.4
======  ======  ======  ======  ======  ======

The same count on the placed and the routed tile of that run (the routed
one adds the clock tree and the hold cells, and leaves out fill):

===============================  ==================  ==================
6 by 6 bins                      placed              routed
===============================  ==================  ==================
mean                             53.3%               54.7%
lowest bin                       33.4% (north-east)  33.9% (north-east)
highest bin                      61.1% (east edge)   61.7% (east edge)
inner 16 bins                    49.5 to 56.3%,      50.6 to 58.5%,
                                 mean 54.7%          mean 56.2%
20 edge bins                     mean 52.1%          mean 53.4%
corners SW, SE, NW, NE           35.5, 38.4, 42.1,   37.1, 38.8, 43.5,
                                 33.4%               33.9%
===============================  ==================  ==================

The inner bins of the placed tile lie within 5 points of the mean, near
the target density of 0.56. The highest bin lies on the east edge at
mid-height, beside the control band, and the corners stay 11 to 20 points
below the mean. The 10 by 10 grid
shows the corners more sharply:

===============================  ==================  ==================
10 by 10 bins                    placed              routed
===============================  ==================  ==================
mean                             53.3%               54.7%
lowest bin                       13.2% (north-east)  13.8% (north-east)
highest bin                      65.7% (east edge)   66.0% (east edge)
inner 64 bins                    42.3 to 57.6%,      43.1 to 60.9%,
                                 mean 54.8%          mean 56.3%
36 edge bins                     mean 50.6%          mean 51.7%
===============================  ==================  ==================

Before the change to 0.56, global placement was given 0.64 (the utilisation
plus 0.1). On that earlier layout the inner bins of the placed tile ran at
58.0 to 64.0% and the north-east corner was down to 6.5%.

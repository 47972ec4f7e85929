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

The placed tile leaves its corners nearly empty and packs the middle. To put
figures on it, the cell area of the placed DEF was binned over the core
(1.080 to 96.336 um by 1.080 to 115.560 um) in a 6 by 6 grid of bins
15.88 um wide and 19.08 um tall. Each cell's LEF outline is clipped to the
bins. Taps and end caps are counted, fill is not. The mean over all bins,
53.2%, is the utilisation of the placement report. Density in percent, north
at the top:

======  ======  ======  ======  ======  ======
 32.3    52.9    52.5    52.9    33.0     6.5
 61.1    63.8    62.2    62.1    64.0    42.1
 58.1    60.1    59.1    58.0    61.4    68.0
 66.3    63.6    62.4    59.4    59.7    64.0
 59.4    63.9    63.0    62.5    63.1    68.0
 16.3    49.0    52.3    55.5    29.6     8.5
======  ======  ======  ======  ======  ======

The same count on the routed DEF (hold buffers and clock tree added, fill
left out):

===============================  ==================  ==================
6 by 6 bins                      placed              routed
===============================  ==================  ==================
mean                             53.2%               58.9%
lowest bin                       6.5% (north-east)   9.2% (north-east)
highest bin                      68.0% (east edge)   73.5%
inner 16 bins                    58.0 to 64.0%,      61.3 to 73.5%,
                                 mean 61.8%          mean 67.6%
20 edge bins                     mean 46.4%          mean 51.8%
corners SW, SE, NW, NE           16.3, 8.5, 32.3,    18.8, 10.9, 36.4,
                                 6.5%                9.2%
===============================  ==================  ==================

The mean meets the 54% target, but the inner bins of the placed tile run 4
to 10 points above it and the corners 22 to 48 points below. The inner bins
sit close to the target density that global placement is given, 0.64 (the
utilisation plus 0.1, in ``flow/tile_global_place.tcl``). The highest bins lie
on the east and west edges at the height of the control band and the lanes,
where the port buffers are. A 10 by 10 grid (9.53 by 11.45 um bins) gives a
lowest bin of 0.2% in the south-east corner and a highest of 72.0% on the
east edge, with the same mean. The placement settings were not changed.

The binning was done with a short script outside the flow, so these figures
are not rechecked by any make target.

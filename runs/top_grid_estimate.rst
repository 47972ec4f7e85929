Top power grid: strap widths from a drop estimate
=================================================

The first top grid had one 1.6 um M9 strap and one M8 strap per net on each
bump row and column. A static-drop estimate in the layout tool, with one
source point a bump, read 4.8% on VDD against the top's share of 1.8%. M8
and M9 straps may be at most 2 um wide, so the current has to spread over
more straps, not wider ones.

The grid now has a band of five 2 um M9 straps under each bump column and
one 2 um M8 strap per net every 10 um. A bump pad of 14 um feeds the whole
band.

==================================  ==================  =========  =========
grid                                sources             VDD worst  VSS worst
==================================  ==================  =========  =========
one strap per net per bump line     one point a bump    4.84%      --
five M9 straps a bump, M8 at 10 um  one point a bump    1.56%      2.09%
same                                14 um pad           1.20%      1.32%
==================================  ==================  =========  =========

The worst position is ``u_tile_0``, whose 117 um span sits under only two
rows of VSS bumps, while the other positions see two or three rows of each
net depending on where the bump lattice falls. Tiles 1 to 6 read 0.71% to
0.76%, tile 7 1.06%.

This is an estimate for sizing, not a sign-off figure. Each tile was taken
as 44 mW (26 mW measured on the placed tile at the typical corner with an
input activity of 0.2, times 1.3 for the clock tree and 1.25 for the peak
factor), and the pad size is an assumption. The routed top's sign-off run
with the bumps as sources gives the real figure.

The grid builder later drew only three of the five straps of each band,
6 um apart (record Top sign-off), so the bump script now asks for
three. The estimate above was not repeated with three straps.
